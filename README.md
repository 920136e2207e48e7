# magelang-cce

magelang-cce is a copy engine with four compression engines, for ASAP7 at 900 MHz. It moves 4 KiB chunks from a 128-bit source stream to a 128-bit destination stream and compresses each chunk on copy or decompresses it on fill, at up to 16 bytes a cycle. It is built from one hardened engine partition (cce_engine, nine 128x64 register files), placed four times in two mirrored pairs beside a vertical spine, and a top (cce_top) that holds the distributor, the collector, the offset table, the register port on its own clock and the BIST sequencer. The specification is in doc/ (doc/specification.rst, doc/interface.rst, doc/design_review.rst, doc/integration.rst).

![Final top: four engine partitions beside the spine](runs/rebuild/final_t8.png)

**The design is not signed off.** Both levels were rebuilt by make from an empty build folder on a new machine, at the pinned eight threads (engine run e4, top run t8, runs/rebuild.rst). Engine run e4's whole run ends SIGNOFF FAIL with 26 checks passing: setup +28.9 ps, DRC, LVS, IR drop (0.95%), electrical (the tie and slew fixes hold), routing, gatesim and the mutants pass, and hold at FF (-7.5 ps on 15 scan-shift endpoints, after leaf moves in its ECO) and the clock slew behind one clock gate's wide leaves (69.4 ps at TT against 60 ps) fail. The tree-stage fix for both, which splits wide leaves (227e114), ran in trial e5 on e4's placement: there electrical, slack (setup +26.3 ps, hold +3.3 ps) and clocks pass, but the top was already built against e4, so e5 is not the engine of the block. Top run t8, built against e4, ends SIGNOFF FAIL: electrical, LVS, IR drop (1.31%), clock slew, routing, gatesim and coverage pass and setup is +36.2 ps, while hold at FF misses by 10.0 ps on 55 scan-shift endpoints after the ECO's reroute, levels is open on the engine, and clocks and record failed only on two pending rows of t6 that no longer matched a miss and are now gone. That run left out drc and mutants for time; each run alone on it passes (DRC clean in 130 windows, mutants 27 of 30 and 17 of 20). Every miss is listed with its figure and cause in signoff/pending and in the run records.

RTL freeze: the RTL is frozen at commit b68ca17. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

| target | limit | measured | status | run | commit |
| --- | --- | --- | --- | --- | --- |
| sustained rate, 256-chunk workload | at least 15.0 bytes a cycle | 15.35 (whole run 15.18) | met | bench run workload | b68ca17 |
| fill-only rate | | 15.57 bytes a cycle | no limit | bench run rates | b68ca17 |
| compress rate at 2 KiB a chunk, incompressible | about 8 and 5.3 in the plan | 7.59 and 5.20 | near the plan | bench run rates | b68ca17 |
| memory BIST, all 37 macros | at most 20,000 core cycles | 3,554 on the RTL and on the final netlists | met | bench run bist, `make bist-sim` on the final netlists of e4 and t8 | b68ca17 (bench), efd34c0 (bist-sim) |
| bench runs passing | 12 of 12 | 12 of 12, and on the synthesized and final netlists from four starts at both levels (gatesim) | met | gatesim in engine whole run e4 and top run t8 | 43e6897 (e4), efd34c0 and 3c70874 (t8) |
| line and branch coverage, both levels | at least 90% | top 99.9% and 99.5%, engine 99.8% and 99.6% | met | top run t8, engine whole run e4; also in CI | 43e6897 (e4), 3c70874 (t8) |
| mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | met | `signoff run --only mutants` on top run t8 | efd34c0 |
| mutants caught, engine | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | met | engine whole run e4 | 43e6897 |
| engine cells at synthesis | about 24,000 estimated (WAYS 2 to 4); plan corrected to 31,452 at WAYS 2 (specification, Size) | 31,452 (34,469 placed, with tree, hold, split and port buffers) | over the estimate, as the corrected plan | engine whole run e4 | 43e6897 |
| top cells at synthesis | about 16,000 estimated; plan corrected to 16,937 | 16,937 (26,907 placed) | over the estimate, as the corrected plan | top run t8 | 3c70874 |
| engine timing, extracted, every mode | met at SS and FF | setup +28.9 ps; hold -7.5 ps at FF on 15 of 11,086 endpoints (trial e5 with the tree fix: +26.3 ps and +3.3 ps) | open (pending) | engine whole run e4 (runs/rebuild.rst); trial e5 with `--only` | 43e6897 (e4), 227e114 (e5) |
| top timing, extracted, every mode | met at SS and FF | setup +36.2 ps; hold -10.0 ps at FF on 55 of 10,483 endpoints and -4.5 ps at TT on 4 | open (pending) | top run t8 (runs/rebuild.rst) | 3c70874 |
| clocks: port skew and clock slew | port registers within 55.6 ps of their mean; clock slew at most 60 ps | port skew met at both levels; clock slew met at the top (t8), 69.4 ps at TT on 7 engine pins (e4; met in trial e5) | open (pending) at the engine | engine whole run e4, top run t8, trial e5 | 43e6897 (e4), 3c70874 (t8), 227e114 (e5) |
| flat timing, both levels, every mode | met at SS and FF | setup +36.2 ps; hold -10.0 ps at FF on 118 endpoints | open (pending) | `make flat-timing` on the final netlists of e4 and t8 | efd34c0 |
| scan shift, four-state reset, netlist BIST | every chain, no unknown control output, 37 macros | pass, pass, pass (37 macros within 3,554 core cycles) | met | `make scan-sim reset-sim bist-sim` on the final netlists of e4 and t8 | efd34c0 |
| engine routing | clean | 0 violations, no wire above M6 | met | engine whole run e4 | 43e6897 |
| top routing | clean, no global-route overflow | no overflow, no wire above M7, 0 violations | met | top run t8 | 3c70874 |
| power, workload | | engine 82.3 mW, top 340.6 mW with the four engines | no limit | engine whole run e4, top run t8 | 43e6897 (e4), 3c70874 (t8) |
| static IR drop | 1% engine, 2% top | engine 0.95%; top 1.31% (9.1 mV, VSS) | met | engine whole run e4, top run t8 | 43e6897 (e4), 3c70874 (t8) |
| DRC in the sampled windows | clean | clean at both levels (engine 36 windows, top 130) | met | engine whole run e4, `signoff run --only drc` on top run t8 | 43e6897 (e4), efd34c0 (t8) |
| LVS (metal traced to pins) | clean | clean at both levels | met | engine whole run e4, top run t8 | 43e6897 (e4), 3c70874 (t8) |
| partition utilization | 52% | 52.8% as sized in the outline fixed at RTL freeze, 57.9% in the final engine | within 1% as sized | `make check-physical` on the final databases of e4 and t8 | efd34c0 |
| aspect ratio of the block | about 1.8 | 1.80 (187.3 x 337.5 um) | met | `make check-physical` on the final databases of e4 and t8 | efd34c0 |
| channel between the pairs | at most 12 um | 11.38 um | met | `make check-physical` on the final databases of e4 and t8 | efd34c0 |
| SLVT share | at most 28% of cells | 7.6% engine, 8.1% top | met | `make check-physical` on the final databases of e4 and t8 | efd34c0 |
| scan chain length | at most 500 | engine 407, top 477 | met | `make check-physical`, `make scan-sim` on the final netlists of e4 and t8 | efd34c0 |
| BIST multiplexers | exactly one 2:1 multiplexer at each macro input, none on read data | 1,296 engine and 104 top inputs, each one AO22 behind its wrapper register; read data clean | met | `make check-bist-mux` on the final netlists of e4 and t8 | efd34c0 |
| BIST per macro, netlist | each macro's fault sets its own fail bit alone, within 20,000 cycles | 50 of 50 cases (37 single-cell faults, 8 stuck-at cases, 4 address faults), 3,554 cycles each | met | `make bist-faults` on the final netlists of e4 and t8 | efd34c0 |
| scan capture, netlist | every chain captures as on the scan-stage netlist | 24,361 registers in 59 chains over 32 loads, no difference; 144 of 178 clock gates opened by the loads | met | `make scan-capture` on the final netlists of e4 and t8 | efd34c0 |
| engine views against flat timing | within 3 ps at every engine port | every output but ctl_idle within 1.6 ps; ctl_idle 6.1 ps at FF and 4.9 ps at SS, five scan_in inputs up to 3.7 ps at SS | open (pending) | `make flat-timing` on e4 and t8 | efd34c0 |
| electrical, engine | slew and capacitance limits | met: a tie cell for each of the 256 tied multiplexer pins, and no slew miss after the ECO splits wide high-fanout nets | met | engine whole run e4 | 43e6897 |
| ingress and egress latency | 5 and 6 cycles | 5 and 5, RTL assertions in every bench run | within | `signoff run signoff/cce_top.toml --only design,bench` | b68ca17 |

The commit is the one whose scripts made the figure. Engine run e4 ran synthesis to detailed routing at 2fb1967 and its last ECO, final stage, views and whole signoff run at 43e6897; top run t8 ran synthesis to its grid at 8a2d953, placement to detailed routing at efd34c0, its ECO at 3c70874 and its later stages and signoff run at efd34c0, whose scripts for those stages are 3c70874's (runs/rebuild.rst). Rows that name e3 or t6 are from the closure pass at the commits given. Open rows are rows of signoff/pending; all other rows are closed. The scripts at HEAD carry fixes that no finished run of the block has used yet: the tree stage's leaf split (run on the engine in trial e5) and the port buffer moved to its pin, so make at HEAD rebuilds both levels from the engine's tree.

The known misses are in signoff/pending, each with its figure and cause. Engine run e4 misses hold at FF by 7.5 ps on 15 scan-shift endpoints, after leaf moves in its ECO, and clock slew at TT by 9.4 ps on 7 pins behind one clock gate's wide leaves; trial e5 with the tree stage's leaf split passes both. Top run t8 misses hold at FF by 10.0 ps on 55 scan-shift endpoints after the ECO's reroute; its drc and mutants ran apart from its main run, and pass. Flat timing agrees with the views within 1.6 ps at every engine output but ctl_idle (6.1 ps), whose buffer stands 41 um from its pin inside the engine. The same-word rule of review row R3-5 costs 3.0% of the workload's compressed size on the reference model and is left for after the release. `make signoff` has not yet ended in SIGNOFF PASS at either level.

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command), OpenROAD with OpenROAD-flow-scripts in $FLOW_HOME, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3. It uses only the ASAP7 platform of OpenROAD-flow-scripts.

The test command, which CI runs, is

    make ci

It runs the reference model's tests and the check that the bench cases are current, the file-list lint, the lock, design, bench, coverage and mutant checks of `signoff` at both levels, the flow of cce_engine through placement with its constraint checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and the floorplan check, and `signoff run --early` on both levels. It closes with a count of passed and failed steps, and took 18 minutes on 15 cores from a clean clone (39 minutes beside other runs).

Other targets:

| target | what it does |
| --- | --- |
| `make` | every stage of both levels and the hand-off views in build/handoff: GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints |
| `make signoff` | the same stages, then `signoff run` on the engine and on the top, then the own checks |
| `make synth` | synthesis of both levels |
| `make engine-place`, `make top-place` | the own stages to placement |
| `make engine-cts`, `engine-grt`, `engine-route`, `engine-final`, `engine-gds` | the engine past placement (tree, global route, detailed route, ECO and fill, GDS) |
| `make top-cts`, `top-grt`, `top-route`, `top-final`, `top-gds` | the same for the top |
| `make early` | `signoff run --early` on each level |
| `make check-floorplan` | the floorplan check on the placed engine |
| `make check-physical` | utilization, aspect, channels, pin sides and order, macro orientation, routing layers, SLVT share and scan chains at both levels |
| `make flat-timing` | both levels timed flat in every mode at SS and FF from the final netlists and SPEF, with the clock arrival at the partition ports |
| `make scan-sim`, `reset-sim`, `bist-sim` | scan shift through every chain, the four-state reset run and memory BIST, on the final netlists |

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
