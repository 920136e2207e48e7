# magelang-cce

magelang-cce is a copy engine with four compression engines, for ASAP7 at 900 MHz. It moves 4 KiB chunks from a 128-bit source stream to a 128-bit destination stream and compresses each chunk on copy or decompresses it on fill, at up to 16 bytes a cycle. It is built from one hardened engine partition (cce_engine, nine 128x64 register files), placed four times in two mirrored pairs beside a vertical spine, and a top (cce_top) that holds the distributor, the collector, the offset table, the register port on its own clock and the BIST sequencer. The specification is in doc/ (doc/specification.rst, doc/interface.rst, doc/design_review.rst, doc/integration.rst).

![Final top: four engine partitions beside the spine](runs/closure/final_t6.png)

**The design is not signed off.** Both levels are routed, filled and streamed to GDS, and each has had a whole `signoff run` in every mode and corner. The latest engine, run e3, was built by make; its whole run ends SIGNOFF FAIL with 26 checks passing: timing, DRC (V1.S.3 now clean), LVS, IR drop, routing and the mutants pass, and one tie net's slew and the clock slew behind one leaf buffer fail, with their fixes in the scripts but not yet run. The top's run t6, with a new power grid, a closed abstract and the new pin shapes, is recorded in runs/closure.rst. Every miss is listed with its figure and cause in signoff/pending and in the run records.

RTL freeze: the RTL is frozen at commit b68ca17. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

| target | limit | measured | status | run | commit |
| --- | --- | --- | --- | --- | --- |
| sustained rate, 256-chunk workload | at least 15.0 bytes a cycle | 15.35 (whole run 15.18) | met | bench run workload | b68ca17 |
| fill-only rate | | 15.57 bytes a cycle | no limit | bench run rates | b68ca17 |
| compress rate at 2 KiB a chunk, incompressible | about 8 and 5.3 in the plan | 7.59 and 5.20 | near the plan | bench run rates | b68ca17 |
| memory BIST, all 37 macros | at most 20,000 core cycles | 3,554 on the RTL and on the final netlists | met | bench run bist, `make bist-sim` | b68ca17 |
| bench runs passing | 12 of 12 | 12 of 12, and on the synthesized and final netlists from four starts at both levels (gatesim) | met | gatesim in engine whole run e2 and top whole run t5 | 86bad4f |
| line and branch coverage, both levels | at least 90% | top 99.9% and 99.5%, engine 99.8% and 99.6% | met | top whole run t5, engine whole run e2; also in CI | b68ca17 |
| mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | met | top whole run t5 | 86bad4f |
| mutants caught, engine | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | met | engine whole run e2 | 86bad4f |
| engine cells at synthesis | about 24,000 estimated (WAYS 2 to 4); plan corrected to 31,452 at WAYS 2 (specification, Size) | 31,452 | over the estimate, as the corrected plan | engine run e3 | dcc1dd6 |
| top cells at synthesis | about 16,000 estimated; plan corrected to 16,937 | 16,937 | over the estimate, as the corrected plan | top run t6 | dcc1dd6 |
| engine timing, extracted, every mode | met at SS and FF | setup +17.8 ps, hold +3.8 ps | met | engine whole run e3 (runs/closure/signoff_e3.txt) | 8d37e62 |
| top timing, extracted, every mode | met at SS and FF | met in all 72 items (signoff slack) | met | top whole run t5 (runs/top_grid_tree/signoff_t5.txt) | 86bad4f |
| clocks: port skew and clock slew | port registers within 55.6 ps of their mean; clock slew at most 60 ps | met at both levels | met | engine whole run e2, top whole run t5 | 86bad4f |
| flat timing, both levels, every mode | met at SS and FF | setup +16.6 ps, hold +1.4 ps (t3: hold -2.1 ps at the engine outputs) | met | `make flat-timing` on the final netlists of e2 and t5 (runs/flat_timing_t5.txt) | 7aa5e88 |
| scan shift, four-state reset, netlist BIST | every chain, no unknown control output, 37 macros | pass, pass, pass | met | `make scan-sim reset-sim bist-sim` on the final netlists of e2 and t5 (runs/netlist_sims_t5.txt) | 7aa5e88 |
| engine routing | clean | 0 violations, no wire above M6 | met | engine whole run e3 | 8d37e62 |
| top routing | clean, no global-route overflow | no overflow, no wire above M7, 0 violations | met | top whole run t5 (runs/top_grid_tree.rst) | 7aa5e88 |
| power, workload | | engine 82.3 mW, top 340.2 mW with the four engines | no limit | engine whole run e2, top whole run t5 | 7aa5e88 |
| static IR drop | 1% engine, 2% top | engine 0.95% VDD, 0.91% VSS; top 3.51% VDD, 3.47% VSS at the engines (the offset table 1.42%) | engine met; top open (pending) | engine run e2 (runs/engine_route/ir_e2.txt), top whole run t5 | 7aa5e88 |
| DRC in the sampled windows | clean | engine: 45 markers of V1.S.3; top: 130 of V1.S.3 and 8 of M6.S.2 | open at both levels (pending) | engine whole run e2, top whole run t5 | 7aa5e88 |
| LVS (metal traced to pins) | clean | engine clean; top: one short, net9041 into u_engine1's margin | engine met, top open (pending) | engine whole run e2, top whole run t5 | 7aa5e88 |
| partition utilization | 52% | 52.0% as sized, 57.3% in the final engine | met as sized | `make check-physical` on the final databases of e2 and t5 (runs/own_checks_t5.txt) | 7aa5e88 |
| aspect ratio of the block | about 1.8 | 1.80 (187.3 x 337.5 um) | met | `make check-physical` on the final databases of e2 and t5 (runs/own_checks_t5.txt) | 7aa5e88 |
| channel between the pairs | at most 12 um | 11.38 um | met | `make check-physical` on the final databases of e2 and t5 (runs/own_checks_t5.txt) | 7aa5e88 |
| SLVT share | at most 28% of cells | 9.6% engine, 9.1% top | met | `make check-physical` on the final databases of e2 and t5 (runs/own_checks_t5.txt) | 7aa5e88 |
| scan chain length | at most 500 | engine 407, top 477 | met | `make check-physical`, `make scan-sim` on the final netlists of e2 and t5 (runs/netlist_sims_t5.txt) | 7aa5e88 |
| ingress and egress latency | 5 and 6 cycles | 5 and 5, RTL assertions in every bench run | within | `signoff run signoff/cce_top.toml --only design,bench` | b68ca17 |

The known misses are in signoff/pending. At the top, signoff's drop map draws each engine's current into the grid at the middle of its M6 supply pins, and the top's M7 straps pass that line at 1.1 um and more, so the engines read 3.5%; straps over the engines' middles and a denser M8 need a new top route. A spine net runs in the margin that the engine's abstract leaves open along its edges, which LVS reports as a short into u_engine1; the abstract needs obstructions to the block's edges. Neither level's router knows the deck's 30 nm corner-to-corner rule for V1. Through the engine's views, hold at the engines' outputs reads about 14 ps better than flat, so the top's ECO keeps 15 ps there; flat timing then passes. The engine is 26% over the planned 24,000 cells even at the smallest WAYS: the decoder's read-ahead during a drain and the compress unit's eight-byte test and extension read, which the review of the specification called for, cost about 3,800 cells.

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
