# magelang-cce

magelang-cce is a copy engine with four compression engines, for ASAP7 at 900 MHz. It moves 4 KiB chunks from a 128-bit source stream to a 128-bit destination stream and compresses each chunk on copy or decompresses it on fill, at up to 16 bytes a cycle. It is built from one hardened engine partition (cce_engine, nine 128x64 register files), placed four times in two mirrored pairs beside a vertical spine, and a top (cce_top) that holds the distributor, the collector, the offset table, the register port on its own clock and the BIST sequencer. The specification is in doc/ (doc/specification.rst, doc/interface.rst, doc/design_review.rst, doc/integration.rst, doc/release_notes.rst).

![Final top (top run t15): four engine partitions beside the spine](runs/register_reset/final_t15.png)

**Both levels of the design at this commit are signed off in whole runs: engine run e9 and top run t15 end SIGNOFF PASS. Release 1.0 is signed off; release 1.1 has not been built as a release.** Release 1.0 (engine run e6, top run t10) ends SIGNOFF PASS at both levels, also under `signoff run --release` at commit b9f4542 (tagged v1.0 locally; runs/release.rst). Release 1.1 takes back the area that hold repair spends (runs/hold_recovery.rst); its engine run e8 and top run t13 ended SIGNOFF PASS in whole runs. Since then the register port answers only a request that is still up and its core half stays in reset until the management side has withdrawn an aborted request, so that a two-cycle management reset neither hands an access another's answer nor carries out an aborted CONTROL write after it, and the scan modes time core_clk and mgmt_clk as the one tester clock that pulses them (runs/register_reset.rst). Engine run e9, built by make from an empty build folder at 1b34dad, ends SIGNOFF PASS with every figure and view equal to e8's, and again at e84f7e9 after its hand-off constraints were written again. Top run t15 lays out the RTL of b3f87eb with the offset table on a clock branch of its own, and its whole run at 2f91ac1 ends SIGNOFF PASS: setup +3.1 ps at SS, hold +3.8 ps at FF, capture hold across the register crossing +7.0 ps, port skew 43.8 ps against 55.6. The own checks on e9 with t15 pass, the read-back of the hand-off constraints included (within 1.97 ps). The hand-off views in handoff/ are e9's and t15's. signoff/pending lists the release build, the top's shift-path hold buffers, the top's clock slew and review row R3-5. The release note is doc/release_notes.rst.

RTL freeze: the RTL is frozen at commit b68ca17. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

| target | limit | measured | status | run | commit |
| --- | --- | --- | --- | --- | --- |
| sustained rate, 256-chunk workload | at least 15.0 bytes a cycle | 15.35 (whole run 15.18) | met | bench run workload | b68ca17 |
| fill-only rate | | 15.57 bytes a cycle | no limit | bench run rates | b68ca17 |
| compress rate above 1 KiB a chunk: compress_2k (noisy, 2,007 bytes a chunk, 4th to 32nd of 32 completions), incompressible | about 8 and 5.3 in the plan | 7.59 and 5.20; the rate depends on where in the chunk the output arises: chunks of about 2,040 bytes ran at 5.20 with it early and 15.56 with it late | near the plan for these data | bench run rates; rate probe (runs/rate_probe.rst) | b68ca17; d6c0bd3 |
| memory BIST, all 37 macros | at most 20,000 core cycles | 3,554 on the RTL and on the final netlists | met | bench run bist; `make bist-sim` on the final netlists of e9 and t15 | b68ca17 (bench), 2f91ac1 (bist-sim) |
| bench runs passing | 12 of 12 | 12 of 12, and on the synthesized and final netlists from four starts at both levels (gatesim, 24 of 24) | met | gatesim in the whole runs of e9 and t15 | e84f7e9, 2f91ac1 |
| line and branch coverage, both levels | at least 90% | top 99.9% and 99.5% (t15), engine 99.8% and 99.6% (e9) | met | whole runs of e9 and t15; also in CI | e84f7e9, 2f91ac1 |
| mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (t15, as t14 and t13) | met | whole run of t15 | 2f91ac1 |
| mutants caught, engine | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | met | whole runs of e8 and e9 | 3eeca2f, e84f7e9 |
| engine cells at synthesis | about 24,000 estimated (WAYS 2 to 4); plan corrected to 31,452 at WAYS 2 (specification, Size) | 31,452 (33,019 placed in e8 and e9, 34,466 in e6, with tree, hold, split and port buffers) | over the estimate, as the corrected plan | whole runs of e9 (31,452 at synthesis), e8 and e6 | e84f7e9, 3eeca2f, f96433f |
| top cells at synthesis | about 16,000 estimated (limit 1.5 times that); plan corrected to 16,937 | 17,201 in t15 (15,992 logic cells, 23,294 placed); 16,577 in t14 (22,548 placed); 16,937 in t13 (22,562 placed) and t10 (27,204) | within the limit, over the estimate | whole runs of t15, t14 and t13 | 2f91ac1, 6f2c37c, b1081a3 |
| engine timing, extracted, every mode | met at SS and FF | setup +76.3 ps, hold +5.6 ps at FF (+11.4 ps at TT); e6 +28.3 and +3.7 | met | whole runs of e8 and e9 (the same figures) | 3eeca2f, e84f7e9 |
| hold buffers, engine (make hold-buffers) | at most 1,224 (half of 1.0's 2,449) | 833: 81 on scan shift, 0 on macro inputs, 752 other (822 HB2xp67, 11 BUFx2) | met | `make hold-buffers` on the final database of e9 (as on e7 and e8) | 2f91ac1 |
| hold buffers, top | at most 3,949, and on scan shift at most 15% of the 4,833 scan flip-flops (725) | t15: 3,395, 2,383 on scan shift, 0 on macro inputs, 1,012 other; t14: 3,242 and 2,400; t13: 2,921 and 1,859 (t10: 7,898, 5,667 on shift) | total met; shift open after three attempts (signoff/pending, top_shift_hold_buffers) | t15, t14 and t13 final databases | 2f91ac1, 6f2c37c, 3eeca2f |
| cell area, engine (goal) | at most 4,700 um2 | 4,671.2 um2 (4,772.2 in e6) | met | whole runs of e8 and e9 | 3eeca2f, e84f7e9 |
| cell area, top (goal) | at most 3,650 um2 | 3,646.8 um2 in t15, 3,619.4 in t14, 3,603.3 in t13 (3,916.7 in t10) | met | whole runs of t15, t14 and t13 | 2f91ac1, 6f2c37c, b1081a3 |
| logic power, engine and top (goals) | at most 10.40 mW and 5.36 mW | engine 10.32 mW (e9, as e8); top 5.21 mW (t15; t14 5.14, t13 5.11, t10 5.35) | met | whole runs of e9 and t15 | e84f7e9, 2f91ac1 |
| handed-off constraints read back | every slack within 2 ps of signoff's | all 32 pairs within 1.97 ps on e9 with t15 (top within 1.44 ps, engine 1.97 ps); fails on its shortened-clock case as intended. t14's constraints had read 3.8 ps apart at SS: the fast corner's parasitics were read without a corner, and the top's reference register was chosen by middle arrival where the timer counts from the late one (runs/register_reset.rst) | met | `make check-sdc-readback` on e9 and t15 | 2f91ac1 |
| top timing, extracted, every mode | met at SS and FF | t15: setup +3.1 ps, hold +3.8 ps at FF, capture hold between core_clk and mgmt_clk +7.0 ps at FF; t14: +5.5 and +6.0; t13: +3.3 and +3.0 | met | whole runs of t15, t14 and t13 | 2f91ac1, 6f2c37c, b1081a3 |
| register port under a two-cycle management reset | the next access answered with its own register, an aborted CONTROL write carried out at most once and never after the reset reached the core half | 0 of 560 and 0 of 140 cases failed in each of the five runs of the register unit bench (146 and 55 at 1b34dad) | met on the RTL | tests/unit/top/run.sh in make ci | b3f87eb |
| clock-domain crossings, top | every crossing with its listed scheme | signoff's crossings check passes all 13 items, 423 crossings counted (t15); t14 failed the reset scheme, since its span register read the management synchronizer's first stage | met | whole run of t15 | 2f91ac1 |
| clocks: port skew and clock slew | port registers within 55.6 ps of their mean; clock slew at most 60 ps | engine: port skew 43.5 ps, clock slew 24.9 ps (e9, as e8); top t15: port skew 43.8 ps at SS (done_count[22]'s register), clock slew 39.4 ps at TT; t14: 56.9 and 38.4 ps; t13: 35.1 and 29.5 ps | met; the top's clock slew stays above 1.0's, on one leaf net spread over 72.6 um of the spine (signoff/pending, top_clock_slew), and clock gates' own clock pins read up to 138 ps at TT, which the check does not count (runs/register_reset.rst) | whole runs of e9 and t15 | e84f7e9, 2f91ac1 |
| flat timing, both levels, every mode | met at SS and FF | setup +3.1 ps at SS and hold +3.8 ps at FF, the worst over every mode (e9 with t15; e9 with t14: +3.8 and +5.6; e8 with t13: +1.8 and +3.0) | met | `make flat-timing` on e9 with t15 | 2f91ac1 |
| engine views against flat timing | within 3 ps at every engine port | within 2.00 ps at SS and 1.24 ps at FF at all 1,288 engine ports of the four placements (e9 in t15) | met | `make flat-timing` on e9 with t15 | 2f91ac1 |
| scan shift, four-state reset, netlist BIST | every chain, no unknown control output, 37 macros | pass, pass, pass (37 macros within 3,554 core cycles) on e9 and t15 | met | `make scan-sim reset-sim bist-sim` on e9 and t15 | 2f91ac1 |
| engine routing | clean | 0 violations, no wire above M6 | met | whole runs of e8 and e9 | 3eeca2f, e84f7e9 |
| top routing | clean, no global-route overflow | no wire above M7, 0 violations, opens or shorts in signoff's checker (t15); the hold stage leaves its incremental global route's overflow to the detailed router and routes again when that stops at pin access | met | whole run of t15 | 2f91ac1 |
| power, workload | | engine 82.3 mW (e9), top 340.2 mW with the four engines (t15) | no limit | whole runs of e9 and t15 | e84f7e9, 2f91ac1 |
| static IR drop | 1% engine, 2% top | engine 0.95% (6.6 mV, e9); top 1.31% (9.14 mV, t15) | met | whole runs of e9 and t15 | e84f7e9, 2f91ac1 |
| DRC in the sampled windows | clean | clean at both levels | met | whole runs of e9 and t15 | e84f7e9, 2f91ac1 |
| LVS (metal traced to pins) | clean | clean at both levels | met | whole runs of e9 and t15 | e84f7e9, 2f91ac1 |
| partition utilization | 52% | 52.8% as sized in the outline fixed at RTL freeze, 57.2% in the final engine (e9, as e8) | within 1% as sized | `make check-physical` on e9 | 2f91ac1 |
| aspect ratio of the block | about 1.8 | 1.80 (187.3 x 337.5 um) | met | `make check-physical` on t15 (as on t14, t13 and t10) | 2f91ac1 |
| channel between the pairs | at most 12 um | 11.38 um | met | `make check-physical` on t15 (as on t14, t13 and t10) | 2f91ac1 |
| SLVT share | at most 28% of cells | 8.0% engine (e9), 6.8% top (t15) | met | `make check-physical` on e9 and t15 | 2f91ac1 |
| scan chain length | at most 500 | engine 407, top 477 | met | `make check-physical`, `make scan-sim` (e9, t15) | 2f91ac1 |
| BIST multiplexers | exactly one 2:1 multiplexer at each macro input, none on read data | 1,296 engine and 104 top inputs, each one AO22 behind its wrapper register; read data clean | met | `make check-bist-mux` on e9 and t15 | 2f91ac1 |
| BIST per macro, netlist | each macro's fault sets its own fail bit alone, within 20,000 cycles | 50 of 50 cases on e9 and t15 (also on e8 and t13) | met | `make bist-faults` on the final netlists of e9 and t15 | 2f91ac1 |
| scan capture, netlist | every chain captures as on the scan-stage netlist | 24,364 registers in 59 chains over 32 loads, no difference, on e9 and t15 (24,361 on e8 and t13) | met | `make scan-capture` on the final netlists of e9 and t15 | 2f91ac1 |
| electrical, both levels | slew and capacitance limits | met at every corner and mode | met | whole runs of e9 and t15 | e84f7e9, 2f91ac1 |
| same-word rule (design review, R3-5) | | drops 3.9% of the workload's candidates, 3.0% of its compressed size (reference model) | open, a functional change after the release (signoff/pending, review_r3_5) | reference model on the workload (design review, R3-5) | 21e628a |
| ingress and egress latency | 5 and 6 cycles | 5 and 5, RTL assertions in every bench run | within | `signoff run signoff/cce_top.toml --only design,bench` | b68ca17 |
| release 1.1 built and released | one make from an empty build folder at one commit through both levels, `signoff run --release` at both levels, tag v1.1 | engine e9 from empty at 1b34dad; top t15 from a second folder's placement at b3f87eb, its tree stage onward at 2e56cf6 and 2f91ac1; both SIGNOFF PASS in whole runs; no `--release` run, no tag | open (signoff/pending, release_rebuild) | e9, t15 | e84f7e9, 2f91ac1 |


The commit is the one at which the figure's run ran. Engine run e9 ran every stage by make from an empty build folder at 1b34dad, with its whole sign-off, and its whole sign-off with `--record` again at e84f7e9 after its hand-off constraints were written again. Top run t15 ran synthesis to placement by make in a second build folder at b3f87eb, and its tree stage to the views by make in e9's folder at 2e56cf6, the hold stage and later stages at the content of 2f91ac1; its hand-off views were renewed and its whole sign-off with `--record` ran at 2f91ac1, and the own checks after it. Top run t14 ran in e9's folder by make, synthesis to the ECO with the sources of 7a4021c and its hold stage and later stages at 3c9cf42, and its whole sign-off with `--record` at 6f2c37c. Engine run e8 ran every stage by make from an empty build folder at d5490fb, and its whole sign-off again, with the same figures, in the make at 3eeca2f; its figures equal e7's (every stage at d73ef65, whole sign-off at 6564bb3). Top run t13 ran synthesis to placement in that make at d5490fb and its tree stage to the hand-off text at 3eeca2f; its first whole sign-off failed only the rebuilt check, and the whole run with `--record` after its views were renewed ran at b1081a3; the own checks ran on the first run's extraction at b1081a3. Rows that still name e6 or t10 were not measured again in 1.1. Engine run e6 ran synthesis to detailed routing at ad4e84d and its later stages at 752c177; top run t10 ran synthesis at ad4e84d, its floorplan and grid at 6f67067, scan insertion to detailed routing at 0ef840f and its ECO and later stages at 9ff7cf1; the scripts of each stage are the same at f96433f, where `make signoff` found every result up to date and ran both whole sign-off runs and the own checks in 42 minutes (runs/release.rst). The first whole runs of 1.0, with `--record`, ran at 0ef840f (e6) and b0f8a07 (t10).

The hand-off set that `make` builds in build/handoff also holds files that are not committed: the GDS of the top with its engines merged (90.1 MB) and of the engine (52.3 MB), the final netlists (4.9 MB and 6.5 MB) and their parasitics at each corner (46.6 MB and 70.6 MB a file).

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command), OpenROAD with OpenROAD-flow-scripts in $FLOW_HOME, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3. It uses only the ASAP7 platform of OpenROAD-flow-scripts.

The test command, which CI runs, is

    make ci

It runs the reference model's tests and the check that the bench cases are current, the file-list lint, the unit benches (compress, engine and decoder, top collector and registers, memories, BIST, synchronizers and clock gate), the lock, design, bench, coverage and mutant checks of `signoff` at both levels, the flow of cce_engine through placement with its constraint checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and the floorplan check, and `signoff run --early` on both levels. It closes with a count of passed and failed steps, and took 19 minutes on 15 cores from a clean clone of d07ba9b with an empty HOME.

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
