Changes after release 1.1 (signed off, not released)
====================================================

The register port answers only a request that is still up, and after a management reset it starts a crossing only once its acknowledge synchronizer has refilled. The core half of the register crossing stays in reset from mgmt_rst_n until the management synchronizer's second stage has fallen, which is after the management side has withdrawn an aborted request. A two-cycle management reset therefore neither hands the next access the answer of the aborted one nor carries out an aborted CONTROL write after the reset (interface, Accesses during a reset). In shift and capture the two clocks are timed as the one tester clock that pulses them, so hold is checked across the crossing, and the hand-off constraints of those modes carry no crossing exception.

The top's clock tree feeds the offset table's clock buffer through a twin of the level-two buffer above its nearest leaf, so that the wire to the table loads no leaf. The hand-off constraints read the parasitics for each corner, and the top's name the budget reference register whose early and late arrivals lie nearest those of signoff's register at each corner (integration notes, Hand-off files). The hold stage routes again when its detailed route stops at pin access.

Both levels end SIGNOFF PASS in whole runs: engine run e9 (built by make from an empty build folder at 1b34dad, and its whole sign-off again at e84f7e9) and top run t15 (whole sign-off at 2f91ac1): setup +3.1 ps at SS and hold +3.8 ps at FF at the top, capture hold across the crossing +7.0 ps at FF, port skew 43.8 ps, cell area 3,646.8 um2, logic power 5.21 mW. The own checks of make signoff pass on e9 with t15. These changes are not released: t15's stages ran in two build folders at three commits, and ``signoff run --release`` has not run (signoff/pending, release_rebuild). The record is runs/register_reset.rst.

Release 1.1 (signed off, not yet released)
==========================================

Release 1.1 takes back area that hold repair spent in release 1.0, with the RTL, the bench and its cases, the constraints, the clock uncertainty and the derates as in 1.0. Both levels end SIGNOFF PASS in whole runs. It is not yet released: its figures come from engine run e8, built by one make from an empty build folder at d5490fb, and top run t13, built in the same folder from its tree stage at 3eeca2f after the top's scripts changed, so the single make from an empty folder at one commit through both levels that a release needs has not yet run (signoff/pending, release_rebuild), and ``signoff run --release`` has not been run on 1.1. There is no v1.1 tag. The records are runs/hold_recovery.rst and runs/table.rst.

What changed from 1.0
---------------------

- Hold repair may use the delay cell HB2xp67 (the flow bars every *xp* cell otherwise), through flow/hold_repair.tcl, which frees it around each hold repair alone. One HB2xp67 adds about 24 ps at FF.
- The hold margins of the tree stage and of the ECO came down from 15 and 10 ps (engine) or 16 ps (top) to 5 ps, from the measured difference between each stage's estimate and the routed extraction (runs/hold_recovery.rst). The constraints' own 8 ps of hold uncertainty and 5% early derate are unchanged.
- The engine's scan chains are walked again by the leaves of the built tree, in squares of 20 um from the latest leaf to the earliest (flow/scan_restitch.tcl), so that a shift path runs from a register to one clocked no earlier.
- The top keeps its chains as stitched at placement. Its walk by leaf cut the top's shift-path hold buffers at global route from 2,060 to 95 in trials, but its longer links and the nets between the strip east of the engines and the spine did not close setup in top runs t11 and t12a to t12c (runs/hold_recovery.rst).
- The top's tree stage buffers long nets by length; a port buffer takes a free name when hold repair has put a delay cell ahead of it.
- make signoff runs the read-back of the handed-off constraints (make check-sdc-readback) as an own check, with a 2 ps limit and a shortened clock as its failing case.
- The unit benches run in CI; a row-zero compress case covers the bucket update's stall hazard; the top's last two mutant survivors are analysed (runs/function_checks.rst).
- The specification and the integration notes give the power basis: each macro counts at its model's power plus the specification's allowance, in the power and the drop figures alike, and logic power is reported apart.

Figures
-------

From the whole sign-off runs of e8 and t13 and the own checks of make on their databases (runs/hold_recovery.rst), beside release 1.0's runs e6 and t10.

.. list-table::
   :header-rows: 1

   * - figure
     - cce_engine 1.0 (e6)
     - cce_engine 1.1 (e8)
     - cce_top 1.0 (t10)
     - cce_top 1.1 (t13)
   * - hold buffers (make hold-buffers)
     - 2,449
     - 833
     - 7,898
     - 2,921
   * - on scan-shift paths, macro inputs, other paths
     - 584, 59, 1,806
     - 81, 0, 752
     - 5,667, 8, 2,223
     - 1,859, 0, 1,062
   * - placed cells (fill and taps aside)
     - 34,466
     - 33,019
     - 27,204
     - 22,562
   * - placed cells of the block with its four engines
     -
     -
     - 165,068
     - 154,638
   * - cell area
     - 4,772.2 um2
     - 4,671.2 um2 (goal at most 4,700)
     - 3,916.7 um2
     - 3,603.3 um2 (goal at most 3,650)
   * - logic power (total less the macros)
     - 10.39 mW
     - 10.32 mW (goal at most 10.40)
     - 5.35 mW
     - 5.11 mW (goal at most 5.36)
   * - setup slack at SS, every mode
     - +28.3 ps
     - +76.3 ps
     - +26.2 ps
     - +3.3 ps
   * - hold slack at FF (at TT), every mode
     - +3.7 ps (+16.7 ps)
     - +5.6 ps (+11.4 ps)
     - +6.1 ps (+13.8 ps)
     - +3.0 ps (+7.3 ps)
   * - port skew, clock slew at TT
     - 43.1 ps, 25.3 ps
     - 43.5 ps, 24.9 ps
     - 39.6 ps, 27.5 ps
     - 35.1 ps, 29.5 ps
   * - static IR drop, worst rail
     - 0.95%
     - 0.95%
     - 1.31%
     - 1.31%
   * - power on the bench workload
     - 82.3 mW
     - 82.3 mW
     - 340.6 mW
     - 340.1 mW
   * - mutants caught (all, control)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

Flat timing of both levels (make flat-timing on e8 and t13) reads setup +1.8 ps at SS and hold +3.0 ps at FF in every mode, and the engine's views agree with it within 1.65 ps at SS and 1.51 ps at FF at all 1,288 engine ports. make bist-faults passes 50 of 50 cases and make scan-capture finds no difference in 24,361 registers over 32 loads on the final netlists of e8 and t13.

Two of the top's figures are worse than 1.0's. Setup at SS is +3.3 ps against +26.2, on scan_in[36] to u_engine3/scan_in[0], whose repeater the tree stage's new buffering by length put in the strip east of engine 3, 43 um north of the channel; the clock slew at TT is 29.5 ps against 27.5, within the limit of 60 ps, with its cause not traced (runs/hold_recovery.rst).

Open in 1.1
-----------

- The top's shift paths hold 1,859 hold buffers, against the target of 15% of its 4,833 scan flip-flops (725). Its walk by leaf took them to 95 in trials, but did not close setup in three forms (top runs t11 and t12a to t12c).
- No make from an empty build folder at one commit has built both levels through, and ``signoff run --release`` has not run on 1.1.
- The top's clock slew at TT, 29.5 ps against 1.0's 27.5 ps (limit 60 ps), has no traced cause.
- Review row R3-5, as in 1.0.


Release 1.0
===========

Release 1.0 of magelang-cce is the hard block cce_top with its hardened partition cce_engine, built by make at eight threads from an empty build folder (engine run e6, top run t10; the run record is runs/release.rst) and signed off by ``signoff run --release`` at both levels. The release commit is b9f4542, tagged v1.0: there ``signoff run --release`` ends SIGNOFF PASS at both levels (runs/release/signoff_release.txt).

Hand-off set
------------

make builds every file into build/handoff; the text views are also committed in handoff/, and signoff's rebuilt check compares each committed file with the one just built.

.. list-table::
   :header-rows: 1

   * - file
     - what made it
     - committed
   * - cce_top.gds (engines merged), cce_engine.gds
     - the flow's GDS stage from each level's final DEF (make top-gds, make engine-gds)
     - no: 90.1 MB (top), 52.3 MB (engine)
   * - cce_top.lef
     - flow/views.tcl from the top's final database
     - yes
   * - cce_engine.lef
     - flow/cce_engine_pdn.tcl from the engine's power grid database, pins as placed
     - yes
   * - cce_top_{slow,typical,fast}.lib, cce_engine_{slow,typical,fast}.lib
     - flow/views.tcl, one corner a session, from the final database and its extraction, with an SDC without a driving cell
     - yes
   * - cce_top.v, cce_engine.v
     - flow/final.tcl (final netlists with fill and decap cells)
     - no: 4.9 MB (top), 6.5 MB (engine)
   * - cce_top_{slow,typical,fast}.spef, cce_engine_{slow,typical,fast}.spef
     - signoff's extraction in each level's whole run
     - no: 46.6 MB (top), 70.6 MB (engine), each corner
   * - cce_top_{func,bist,shift,capture}.sdc, cce_engine_{func,bist,shift,capture}.sdc
     - scripts/handoff/sdc.tcl, each mode's constraints resolved on the final database
     - yes
   * - cce_top_pins.txt, cce_engine_pins.txt
     - scripts/handoff/pin_order.tcl from the final databases
     - yes
   * - cce_top_budgets.txt, cce_engine_budgets.txt
     - scripts/handoff/budgets.py and scripts/handoff/port_timing.tcl
     - yes
   * - cce_top_scan_map.txt
     - scripts/handoff/scan_map.tcl from both final databases and the flow's scan maps
     - yes
   * - cce_top_bist_map.txt
     - scripts/handoff/bist_map.py from both final netlists and the BIST RTL
     - yes

Figures
-------

Each figure is from the whole sign-off runs of make signoff on engine run e6 and top run t10 (runs/release.rst), unless it names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - cce_engine (e6)
     - cce_top (t10)
   * - outline
     - 80.946 x 162.000 um
     - 187.326 x 337.500 um
   * - cells at synthesis, placed (fill and taps aside)
     - 31,452, 34,466
     - 16,937, 27,204 (165,068 in the block with its four engines)
   * - setup slack at SS, every mode
     - +28.3 ps
     - +26.2 ps
   * - hold slack at FF, every mode
     - +3.7 ps
     - +6.1 ps
   * - clock slew at TT, port skew
     - 25.3 ps, 43.1 ps
     - 27.5 ps, 39.6 ps
   * - static IR drop, worst rail
     - 0.95% (VDD)
     - 1.31% (VSS)
   * - power on the bench workload
     - 82.3 mW
     - 340.6 mW with the four engines
   * - DRC in the sampled windows, LVS, routing
     - clean (36 windows), clean, clean
     - clean (130 windows), clean, clean
   * - bench runs, gatesim, coverage (lines, branches)
     - 12 of 12, 24 of 24, 99.8% and 99.6%
     - 12 of 12, 24 of 24, 99.9% and 99.5%
   * - mutants caught (all, control)
     - 26 of 30, 18 of 20
     - 27 of 30, 17 of 20

The bench's rates on the RTL (bench runs workload and rates): 15.35 bytes a cycle sustained on the 256-chunk workload (15.18 over the whole run with its changes of mode), 15.57 on fill only. Memory BIST of all 37 macros takes 3,554 core cycles on the RTL and on the final netlists.

Known limits
------------

- The compress rate falls above 1 KiB of compressed size a chunk and depends on where in the chunk the output arises, as the specification states: 7.59 bytes a cycle on the compress_2k case's noisy chunks of 2,007 bytes, from the 4th to the 32nd of 32 completions, and 5.20 on incompressible data (bench run rates, against about 8 and 5.3 in the plan). Chunks of the same size ran at 5.20 with their output early in the chunk and at 15.56 with it late (runs/rate_probe.rst).
- The register files have a typical timing view only, so timing through a macro is an estimate under a 10% derate, and their power is the specification's budget for one macro.
- The kit has no LVS deck and no antenna rules: signoff traces metal and vias to the cells' pins, extracts no device, and runs no antenna check. Its DRC deck runs on sampled windows (36 of the engine's 153, 130 of the top's 646).
- The IR figures are static, at the workload's power.
- doc/integration.rst, Known limits, lists these with the hold margins and the constraints' read-back.

Open items
----------

- Review row R3-5: a candidate that needs only a word an earlier candidate already reads is dropped, 3.9% of the workload's candidates and 3.0% of its compressed size on the reference model. The fix is a functional change, left for after this release; the row stands in signoff/pending as the project's own.
- Two of the top's surviving mutants (the bucket update's arrival term and the decoder's current_has_upper) have not yet been analysed, and the engine's and top's other survivors are listed with their reasons in runs/function_checks.rst.
