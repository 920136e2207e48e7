# magelang-cce

magelang-cce is a copy engine with four compression engines, for ASAP7 at 900 MHz. It moves 4 KiB chunks from a 128-bit source stream to a 128-bit destination stream and compresses each chunk on copy or decompresses it on fill, at up to 16 bytes a cycle. It is built from one hardened engine partition (cce_engine, nine 128x64 register files), placed four times in two mirrored pairs beside a vertical spine, and a top (cce_top) that holds the distributor, the collector, the offset table, the register port on its own clock and the BIST sequencer. The specification is in doc/ (doc/specification.rst, doc/interface.rst, doc/design_review.rst, doc/integration.rst).

![Final top: four engine partitions beside the spine](runs/closure/final_t6.png)

**The design is not signed off.** Both levels are routed, filled and streamed to GDS, and each has had a whole `signoff run` in every mode and corner. The latest engine, run e3, was built by make; its whole run ends SIGNOFF FAIL with 26 checks passing: timing, DRC (V1.S.3 now clean), LVS, IR drop, routing and the mutants pass, and one tie net's slew and the clock slew behind one leaf buffer fail, with their fixes in the scripts but not yet run. The top's run t6, with a new power grid, a closed abstract and the new pin shapes, ends SIGNOFF FAIL with 26 checks passing: DRC, LVS, IR drop (1.31%), electrical, routing and the mutants pass, and hold at FF (-2.5 ps on 51 scan-input paths) and one clock pin's slew fail (runs/closure.rst). Every miss is listed with its figure and cause in signoff/pending and in the run records.

RTL freeze: the RTL is frozen at commit b68ca17. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

| target | limit | measured | status | run | commit |
| --- | --- | --- | --- | --- | --- |
| sustained rate, 256-chunk workload | at least 15.0 bytes a cycle | 15.35 (whole run 15.18) | met | bench run workload | b68ca17 |
| fill-only rate | | 15.57 bytes a cycle | no limit | bench run rates | b68ca17 |
| compress rate at 2 KiB a chunk, incompressible | about 8 and 5.3 in the plan | 7.59 and 5.20 | near the plan | bench run rates | b68ca17 |
| memory BIST, all 37 macros | at most 20,000 core cycles | 3,554 on the RTL and on the final netlists | met | bench run bist, `make bist-sim` on the final netlists of e3 and t6 | b68ca17 (bench), 376ef14 (bist-sim) |
| bench runs passing | 12 of 12 | 12 of 12, and on the synthesized and final netlists from four starts at both levels (gatesim) | met | gatesim in engine whole run e3 and top whole run t6 | 8d37e62 (e3), b13c9c3 (t6) |
| line and branch coverage, both levels | at least 90% | top 99.9% and 99.5%, engine 99.8% and 99.6% | met | top whole run t6, engine whole run e3; also in CI | 8d37e62 (e3), b13c9c3 (t6) |
| mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | met | top whole run t6 | b13c9c3 |
| mutants caught, engine | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | met | engine whole run e3 | 8d37e62 |
| engine cells at synthesis | about 24,000 estimated (WAYS 2 to 4); plan corrected to 31,452 at WAYS 2 (specification, Size) | 31,452 | over the estimate, as the corrected plan | engine run e3 | dcc1dd6 |
| top cells at synthesis | about 16,000 estimated; plan corrected to 16,937 | 16,937 | over the estimate, as the corrected plan | top run t6 | dcc1dd6 |
| engine timing, extracted, every mode | met at SS and FF | setup +17.8 ps, hold +3.8 ps | met | engine whole run e3 (runs/closure/signoff_e3.txt) | 8d37e62 |
| top timing, extracted, every mode | met at SS and FF | setup +16.4 ps; hold -2.5 ps at FF on 51 of 10,483 endpoints | open (pending) | top whole run t6 (runs/closure/signoff_t6.txt) | b13c9c3 |
| clocks: port skew and clock slew | port registers within 55.6 ps of their mean; clock slew at most 60 ps | port skew met at both levels; clock slew at TT 77.8 ps on 31 engine pins and 97.9 ps on one top pin | open (pending) | engine whole run e3, top whole run t6 | 8d37e62 (e3), b13c9c3 (t6) |
| flat timing, both levels, every mode | met at SS and FF | setup +19.0 ps; hold -12.4 ps at FF on 63 scan-input paths | open (pending) | `make flat-timing` on the final netlists of e3 and t6 | b13c9c3 |
| scan shift, four-state reset, netlist BIST | every chain, no unknown control output, 37 macros | pass, pass, pass | met | `make scan-sim reset-sim bist-sim` on the final netlists of e3 and t6 | 376ef14 |
| engine routing | clean | 0 violations, no wire above M6 | met | engine whole run e3 | 8d37e62 |
| top routing | clean, no global-route overflow | no overflow, no wire above M7, 0 violations | met | top run t6 (runs/closure.rst) | 8d37e62 |
| power, workload | | engine 82.3 mW, top 340.4 mW with the four engines | no limit | engine whole run e3, top whole run t6 | 8d37e62 (e3), b13c9c3 (t6) |
| static IR drop | 1% engine, 2% top | engine 0.95%; top 1.31% (VSS, at u_engine1) | met | engine whole run e3, top whole run t6 | 8d37e62 (e3), b13c9c3 (t6) |
| DRC in the sampled windows | clean | clean at both levels (engine 36 windows, top 130) | met | engine whole run e3, top whole run t6 | 8d37e62 (e3), b13c9c3 (t6) |
| LVS (metal traced to pins) | clean | clean at both levels | met | engine whole run e3, top whole run t6 | 8d37e62 (e3), b13c9c3 (t6) |
| partition utilization | 52% | 52.8% as sized in the outline fixed at RTL freeze, 57.6% in the final engine | within 1% as sized | `make check-physical` on the final databases of e3 and t6 | b13c9c3 |
| aspect ratio of the block | about 1.8 | 1.80 (187.3 x 337.5 um) | met | `make check-physical` on the final databases of e3 and t6 | b13c9c3 |
| channel between the pairs | at most 12 um | 11.38 um | met | `make check-physical` on the final databases of e3 and t6 | b13c9c3 |
| SLVT share | at most 28% of cells | 7.6% engine, 8.6% top | met | `make check-physical` on the final databases of e3 and t6 | b13c9c3 |
| scan chain length | at most 500 | engine 407, top 477 | met | `make check-physical`, `make scan-sim` on the final netlists of e3 and t6 | b13c9c3 |
| BIST multiplexers | exactly one 2:1 multiplexer at each macro input, none on read data | 1,296 engine and 104 top inputs, each one AO22 behind its wrapper register; read data clean | met | `make check-bist-mux` on the final netlists of e3 and t6 | b13c9c3 |
| BIST per macro, netlist | each macro's fault sets its own fail bit alone, within 20,000 cycles | 50 of 50 cases (37 single-cell faults, 8 stuck-at cases, 4 address faults), 3,554 cycles each | met | `make bist-faults` on the final netlists of e3 and t6 | f41434c |
| scan capture, netlist | every chain captures as on the scan-stage netlist | 24,361 registers in 59 chains over 32 loads, no difference; 144 of 178 clock gates opened by the loads | met | `make scan-capture` on the final netlists of e3 and t6 | f41434c |
| engine views against flat timing | within 3 ps at every engine port | 1,281 of 1,288 ports; ctl_idle and three other outputs up to 4.3 ps at SS and 6.2 ps at FF | open (pending) | `make flat-timing` on e3 and t6 | b13c9c3 |
| electrical, engine | slew and capacitance limits | 244 to 254 pins of one tie net over the slew limit | open (pending), fix in the placement stage | engine whole run e3 | 8d37e62 |
| ingress and egress latency | 5 and 6 cycles | 5 and 5, RTL assertions in every bench run | within | `signoff run signoff/cce_top.toml --only design,bench` | b68ca17 |

The commit is the one whose scripts made the figure. Engine run e3 ran every stage and its whole signoff run at 8d37e62; top run t6 ran its stages at 5ec148d to 8d37e62 and its whole signoff run at b13c9c3. Open rows are rows of signoff/pending; all other rows are closed.

The known misses are in signoff/pending, each with its figure and cause. In engine run e3 the hash banks' tied write masks hang 256 multiplexer inputs on one tie cell (1.12 ns of slew), and one leaf clock buffer stands 26 um from the far end of its registers (77.8 ps of clock slew); the placement stage now gives each constant pin its own tie cell and the tree stage moves leaves to the middle of their registers, which takes a new engine run. In top run t6, hold misses by 2.5 ps at FF on 51 scan-input paths after the ECO's last reroute (12.4 ps flat), one register hangs on a clock trunk net (97.9 ps of clock slew), and the east M6 pins ended 1 nm beyond the die, now mended in the floorplan. The same-word rule of review row R3-5 costs 3.0% of the workload's compressed size on the reference model and is left for after the release. Run t6 is not a database that make rebuilds: its stages ran one by one, its placement and tree against the earlier engine's views. `make signoff` has not yet been run end to end from a clean checkout.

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
