# magelang-cce

magelang-cce is a copy engine with four compression engines, for ASAP7 at 900 MHz. It moves 4 KiB chunks from a 128-bit source stream to a 128-bit destination stream and compresses each chunk on copy or decompresses it on fill, at up to 16 bytes a cycle. It is built from one hardened engine partition (cce_engine, nine 128x64 register files), placed four times in two mirrored pairs beside a vertical spine, and a top (cce_top) that holds the distributor, the collector, the offset table, the register port on its own clock and the BIST sequencer. The specification is in doc/ (doc/specification.rst, doc/interface.rst, doc/design_review.rst, doc/integration.rst, doc/release_notes.rst).

![Final top of release 1.1 (top run t13): four engine partitions beside the spine](runs/release_1_1/final_t13.png)

**Release 1.0 is signed off at both levels. The design at this commit is not signed off: its top has not been laid out since its last RTL change, and the last top layout failed sign-off on two checks.** Release 1.0 (engine run e6, top run t10) ends SIGNOFF PASS at both levels, also under `signoff run --release` at commit b9f4542 (tagged v1.0 locally; runs/release.rst). Release 1.1 takes back the area that hold repair spends (runs/hold_recovery.rst); its engine run e8 and top run t13 ended SIGNOFF PASS in whole runs, and it was not released. Since then the register port answers only a request that is still up and its core half stays in reset until the management side has withdrawn an aborted request, so that a two-cycle management reset neither hands an access another's answer nor carries out an aborted CONTROL write after it, and the scan modes time core_clk and mgmt_clk as the one tester clock that pulses them (runs/register_reset.rst). Engine run e9, built by make from an empty build folder at 1b34dad, ends SIGNOFF PASS with every figure and view equal to e8's. Top run t14 laid out the first form of the mend (7a4021c, hold stage at 3c9cf42) and ends SIGNOFF FAIL on two checks: crossings, since its span register read the first stage of the management reset synchronizer, and clocks, since one port register's clock arrives 56.9 ps after the mean at SS against the limit of 55.6. The RTL at b3f87eb replaces the span register by that synchronizer's second stage and passes the register unit bench and signoff's design, bench, coverage and mutant checks, but no layout of it has finished, so the hand-off views are t14's. Capture hold between the two clocks met in t14 (+6.7 ps at the request synchronizer at FF). The own checks on e9 with t14 pass except the read-back of the top's hand-off constraints (3.8 ps against 2 ps); bist-faults and scan-capture were not run on t14. signoff/pending lists the release build, the top's shift-path hold buffers, the top's clock slew and review row R3-5. The release note is doc/release_notes.rst.

RTL freeze: the RTL is frozen at commit b68ca17. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

| target | limit | measured | status | run | commit |
| --- | --- | --- | --- | --- | --- |
| sustained rate, 256-chunk workload | at least 15.0 bytes a cycle | 15.35 (whole run 15.18) | met | bench run workload | b68ca17 |
| fill-only rate | | 15.57 bytes a cycle | no limit | bench run rates | b68ca17 |
| compress rate above 1 KiB a chunk: compress_2k (noisy, 2,007 bytes a chunk, 4th to 32nd of 32 completions), incompressible | about 8 and 5.3 in the plan | 7.59 and 5.20; the rate depends on where in the chunk the output arises: chunks of about 2,040 bytes ran at 5.20 with it early and 15.56 with it late | near the plan for these data | bench run rates; rate probe (runs/rate_probe.rst) | b68ca17; d6c0bd3 |
| memory BIST, all 37 macros | at most 20,000 core cycles | 3,554 on the RTL and on the final netlists | met | bench run bist; `make bist-sim` on the final netlists of e9 and t14 | b68ca17 (bench), 6f2c37c (bist-sim) |
| bench runs passing | 12 of 12 | 12 of 12, and on the synthesized and final netlists from four starts at both levels (gatesim, 24 of 24) | met | gatesim in the whole runs of e9 and t14 (as in e8 and t13) | 1b34dad, 6f2c37c |
| line and branch coverage, both levels | at least 90% | top 99.9% and 99.4% (t14), engine 99.8% and 99.6% (e9) | met | whole runs of e9 and t14; also in CI | 1b34dad, 6f2c37c |
| mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (t14, as t13; also on the RTL of b3f87eb) | met | whole run of t14; `signoff run --only mutants` at b3f87eb | 6f2c37c, b3f87eb |
| mutants caught, engine | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | met | whole runs of e8 and e9 | 3eeca2f, 1b34dad |
| engine cells at synthesis | about 24,000 estimated (WAYS 2 to 4); plan corrected to 31,452 at WAYS 2 (specification, Size) | 31,452 (33,019 placed in e8, 34,466 in e6, with tree, hold, split and port buffers) | over the estimate, as the corrected plan | whole runs of e6 and e8 | f96433f, 3eeca2f |
| top cells at synthesis | about 16,000 estimated (limit 1.5 times that); plan corrected to 16,937 | 16,577 in t14 (22,548 placed); 16,937 in t13 (22,562 placed) and t10 (27,204) | within the limit, over the estimate | whole runs of t14 and t13 | 6f2c37c, b1081a3 |
| engine timing, extracted, every mode | met at SS and FF | setup +76.3 ps, hold +5.6 ps at FF (+11.4 ps at TT); e6 +28.3 and +3.7 | met | whole runs of e8 and e9 (the same figures) | 3eeca2f, 1b34dad |
| hold buffers, engine (make hold-buffers) | at most 1,224 (half of 1.0's 2,449) | 833: 81 on scan shift, 0 on macro inputs, 752 other (822 HB2xp67, 11 BUFx2) | met | e7 and e8 final databases | d73ef65, d5490fb |
| hold buffers, top | at most 3,949, and on scan shift at most 15% of the 4,833 scan flip-flops (725) | t14: 3,242, 2,400 on scan shift, 0 on macro inputs, 842 other; t13: 2,921 and 1,859 (t10: 7,898, 5,667 on shift) | total met; shift open after three attempts (signoff/pending, top_shift_hold_buffers) | t14 and t13 final databases | 6f2c37c, 3eeca2f |
| cell area, engine (goal) | at most 4,700 um2 | 4,671.2 um2 (4,772.2 in e6) | met | whole runs of e8 and e9 | 3eeca2f, 1b34dad |
| cell area, top (goal) | at most 3,650 um2 | 3,619.4 um2 in t14, 3,603.3 in t13 (3,916.7 in t10) | met | whole runs of t14 and t13 | 6f2c37c, b1081a3 |
| logic power, engine and top (goals) | at most 10.40 mW and 5.36 mW | engine 10.32 mW (e9, as e8); top 5.14 mW (t14; t13 5.11, t10 5.35) | met | whole runs of e9 and t14 | 1b34dad, 6f2c37c |
| handed-off constraints read back | every slack within 2 ps of signoff's | t14: the top's setup at SS 3.8 ps apart in func and bist (9.29 against 5.50 ps) and its output setup 3.8 ps apart in every mode, every hold and every engine figure within; fails on its shortened-clock case as intended (e8 with t13: within 1.53 ps) | missed in t14; the pattern fits a reference register 3.8 ps from signoff's at SS, not confirmed (runs/register_reset.rst) | `make check-sdc-readback` | 6f2c37c |
| top timing, extracted, every mode | met at SS and FF | t14: setup +5.5 ps, hold +6.0 ps at FF, capture hold between core_clk and mgmt_clk +6.7 ps; t13: +3.3 and +3.0 | met in t14, whose RTL is one change behind this commit | whole runs of t14 and t13 | 6f2c37c, b1081a3 |
| register port under a two-cycle management reset | the next access answered with its own register, an aborted CONTROL write carried out at most once and never after the reset reached the core half | 0 of 560 and 0 of 140 cases failed in each of the five runs of the register unit bench (146 and 55 at 1b34dad) | met on the RTL | tests/unit/top/run.sh in make ci | b3f87eb |
| clock-domain crossings, top | every crossing with its listed scheme | t14: the reset scheme fails, since the span register read the management synchronizer's first stage; b3f87eb takes the second stage instead | open until the top of b3f87eb is laid out | whole run of t14 | 6f2c37c |
| clocks: port skew and clock slew | port registers within 55.6 ps of their mean; clock slew at most 60 ps | engine: port skew 43.5 ps, clock slew 24.9 ps (e9, as e8); top t14: port skew 56.9 ps at SS (table_write_address[3]'s register, 520.5 ps against the mean of 463.7), clock slew 38.4 ps; t13: 35.1 and 29.5 ps | engine met; top port skew missed in t14, since one level-two tree buffer drives 17 leaves and the offset table's clock buffer over 116 um of spine (runs/register_reset.rst); t14's clock slew above 1.0's (signoff/pending, top_clock_slew) | whole runs of e9 and t14 | 1b34dad, 6f2c37c |
| flat timing, both levels, every mode | met at SS and FF | setup +3.8 ps at SS, hold +5.6 ps at FF, in every mode (e9 with t14; e8 with t13: +1.8 and +3.0) | met | `make flat-timing` | 6f2c37c |
| engine views against flat timing | within 3 ps at every engine port | within 1.79 ps at SS and 1.31 ps at FF at all 1,288 engine ports of the four placements (e9 in t14) | met | `make flat-timing` | 6f2c37c |
| scan shift, four-state reset, netlist BIST | every chain, no unknown control output, 37 macros | pass, pass, pass (37 macros within 3,554 core cycles) on e9 and t14 | met | `make scan-sim reset-sim bist-sim` | 6f2c37c |
| engine routing | clean | 0 violations, no wire above M6 | met | whole runs of e8 and e9 | 3eeca2f, 1b34dad |
| top routing | clean, no global-route overflow | no wire above M7, 0 violations after detailed routing; the hold stage's incremental global route leaves its overflow to the detailed router (t14) | met | whole run of t14 | 6f2c37c |
| power, workload | | engine 82.3 mW (e9), top 340.1 mW with the four engines (t14) | no limit | whole runs of e9 and t14 | 1b34dad, 6f2c37c |
| static IR drop | 1% engine, 2% top | engine 0.95% (6.6 mV, e9); top 1.31% (9.14 mV, t14) | met | whole runs of e9 and t14 | 1b34dad, 6f2c37c |
| DRC in the sampled windows | clean | clean at both levels | met | whole runs of e9 and t14 | 1b34dad, 6f2c37c |
| LVS (metal traced to pins) | clean | clean at both levels | met | whole runs of e9 and t14 | 1b34dad, 6f2c37c |
| partition utilization | 52% | 52.8% as sized in the outline fixed at RTL freeze, 57.2% in the final engine (e9, as e8) | within 1% as sized | `make check-physical` on e9 | 6f2c37c |
| aspect ratio of the block | about 1.8 | 1.80 (187.3 x 337.5 um) | met | `make check-physical` on t14 (as on t13 and t10) | 6f2c37c |
| channel between the pairs | at most 12 um | 11.38 um | met | `make check-physical` on t14 (as on t13 and t10) | 6f2c37c |
| SLVT share | at most 28% of cells | 8.0% engine (e9), 7.6% top (t14) | met | `make check-physical` | 6f2c37c |
| scan chain length | at most 500 | engine 407, top 477 | met | `make check-physical`, `make scan-sim` (e9, t14) | 6f2c37c |
| BIST multiplexers | exactly one 2:1 multiplexer at each macro input, none on read data | 1,296 engine and 104 top inputs, each one AO22 behind its wrapper register; read data clean | met | `make check-bist-mux` on e9 and t14 | 6f2c37c |
| BIST per macro, netlist | each macro's fault sets its own fail bit alone, within 20,000 cycles | 50 of 50 cases on e8 and t13; not run on t14 | met on t13, not measured on t14 | `make bist-faults` on the final netlists of e8 and t13 | b1081a3 |
| scan capture, netlist | every chain captures as on the scan-stage netlist | 24,361 registers in 59 chains over 32 loads, no difference, on e8 and t13; not run on t14 | met on t13, not measured on t14 | `make scan-capture` on the final netlists of e8 and t13 | b1081a3 |
| electrical, both levels | slew and capacitance limits | met at every corner and mode | met | whole runs of e9 and t14 | 1b34dad, 6f2c37c |
| same-word rule (design review, R3-5) | | drops 3.9% of the workload's candidates, 3.0% of its compressed size (reference model) | open, a functional change after the release (signoff/pending, review_r3_5) | reference model on the workload (design review, R3-5) | 21e628a |
| ingress and egress latency | 5 and 6 cycles | 5 and 5, RTL assertions in every bench run | within | `signoff run signoff/cce_top.toml --only design,bench` | b68ca17 |
| release 1.1 built and released | one make from an empty build folder at one commit through both levels, `signoff run --release` at both levels, tag v1.1 | engine e9 from empty at 1b34dad; top t14 in the same folder at 7a4021c and 3c9cf42, failing two checks; the top of b3f87eb not laid out; no `--release` run, no tag | open (signoff/pending, release_rebuild) | e9, t14 | 1b34dad, 6f2c37c |


The commit is the one at which the figure's run ran. Engine run e9 ran every stage by make from an empty build folder at 1b34dad, with its whole sign-off. Top run t14 ran in the same folder by make, synthesis to the ECO with the sources of 7a4021c and its hold stage and later stages at 3c9cf42, and its whole sign-off with `--record` at 6f2c37c after its views were renewed. Engine run e8 ran every stage by make from an empty build folder at d5490fb, and its whole sign-off again, with the same figures, in the make at 3eeca2f; its figures equal e7's (every stage at d73ef65, whole sign-off at 6564bb3). Top run t13 ran synthesis to placement in that make at d5490fb and its tree stage to the hand-off text at 3eeca2f; its first whole sign-off failed only the rebuilt check, and the whole run with `--record` after its views were renewed ran at b1081a3; the own checks ran on the first run's extraction at b1081a3. Rows that still name e6 or t10 were not measured again in 1.1. Engine run e6 ran synthesis to detailed routing at ad4e84d and its later stages at 752c177; top run t10 ran synthesis at ad4e84d, its floorplan and grid at 6f67067, scan insertion to detailed routing at 0ef840f and its ECO and later stages at 9ff7cf1; the scripts of each stage are the same at f96433f, where `make signoff` found every result up to date and ran both whole sign-off runs and the own checks in 42 minutes (runs/release.rst). The first whole runs of 1.0, with `--record`, ran at 0ef840f (e6) and b0f8a07 (t10).

The hand-off set that `make` builds in build/handoff also holds files that are not committed: the GDS of the top with its engines merged (90.1 MB) and of the engine (52.3 MB), the final netlists (4.9 MB and 6.5 MB) and their parasitics at each corner (46.6 MB and 70.6 MB a file).

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command), OpenROAD with OpenROAD-flow-scripts in $FLOW_HOME, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3. It uses only the ASAP7 platform of OpenROAD-flow-scripts.

The test command, which CI runs, is

    make ci

It runs the reference model's tests and the check that the bench cases are current, the file-list lint, the unit benches (compress, engine and decoder, top collector and registers, memories, BIST, synchronizers and clock gate), the lock, design, bench, coverage and mutant checks of `signoff` at both levels, the flow of cce_engine through placement with its constraint checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and the floorplan check, and `signoff run --early` on both levels. It closes with a count of passed and failed steps, and took 11 minutes on 15 cores from a clean clone of 41cf051 with an empty HOME.

Other targets:

| target | what it does |
| --- | --- |
| `make` | every stage of both levels and the hand-off views in build/handoff: GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints |
| `make signoff` | the same stages, then `signoff run` on the engine and on the top, then the own checks |
| `make synth` | synthesis of both levels |
| `make engine-place`, `make top-place` | the own stages to placement |
| `make engine-cts`, `engine-grt`, `engine-route`, `engine-final`, `engine-gds` | the engine past placement (tree, global route, detailed route, ECO, hold stage and fill, GDS) |
| `make top-cts`, `top-grt`, `top-route`, `top-final`, `top-gds` | the same for the top |
| `make early` | `signoff run --early` on each level |
| `make check-floorplan` | the floorplan check on the placed engine |
| `make check-physical` | utilization, aspect, channels, pin sides and order, macro orientation, routing layers, SLVT share and scan chains at both levels |
| `make flat-timing` | both levels timed flat in every mode at SS and FF from the final netlists and SPEF, with the clock arrival at the partition ports |
| `make scan-sim`, `reset-sim`, `bist-sim` | scan shift through every chain, the four-state reset run and memory BIST, on the final netlists |
| `make check-bist-mux`, `make check-pin-order` | the trace of every macro input to its one BIST multiplexer, and the committed pin tables against the final databases |
| `make bist-faults`, `make scan-capture` | memory BIST with one stuck cell or address line in one macro at a time, and one scan capture compared register by register with the scan-stage netlists |
| `make hold-buffers` | the hold buffers of both final databases by what they serve |
| `make handoff-refresh` | copies the text views just built into handoff/ |

`signoff` checks the rest and is the sign-off: only SIGNOFF PASS signs a level off. The own checks cover what it does not measure, and each was seen to fail on a spoilt input (runs/own_checks.rst, runs/flat_timing.rst, runs/netlist_sims.rst).

Results go to build/, which is never committed.

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | the SystemVerilog of both levels, one module per file |
| sim/ | simulation models of the two register-file macros |
| tb/ | the self-checking top-level bench |
| model/ | the Python reference model |
| tests/ | the bench cases and their generator, the model's tests, unit benches |
| flow/ | constraints by mode, synthesis settings and the own Tcl stages |
| mk/ | make rules of the stages and checks past placement |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | the own physical checks, flat timing, netlist simulations and the CI driver |
| runs/ | the run table, run records and layout pictures |
| doc/ | specification, interface, design review and integration notes |
