Rebuild from an empty build folder (runs e4 and t8)
===================================================

This pass rebuilt both levels by make from an empty build folder on a new machine, with every fix of the closure pass in the scripts: a tie cell for each constant pin, leaf buffers moved to their registers at both levels, a register on a clock trunk net moved onto a leaf, M6 pins of even length, and the top's ECO with more hold margin ahead of its reroute. The runs named here are engine run e4 and top run t8; top run t7 was a trial of the top's stages against engine run e3's committed views, in a folder of its own.

Thread count
------------

The Makefile pins eight threads, but make did not export THREADS, and the stage scripts fell back to four: every earlier run's stages ran at four threads. make now exports it, and a stage that finds no THREADS stops (commit 2fb1967). Engine run e4 took 33 minutes from synthesis to the routed database at eight threads.

Engine run e4
-------------

make signoff-engine from an empty build folder, in a checkout of its own: synthesis to detailed routing at commit 2fb1967 (the scripts of those stages are the same at bb052f9), the ECO four times as its script changed (19befac, 8a2d953, 185c776, bb052f9), and the stages after it again each time. make at bb052f9 finds every engine result up to date.

.. list-table:: Engine run e4 by stage (flow's own timing at SS and FF, placement or global-route parasitics before routing)
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 31,461 cells (31,452 in e3)
   * - placement
     - 256 tie cells, one for each constant pin of the hash banks' write masks (e3 had one tie cell for all 256)
   * - tree
     - 3 leaf buffers moved to the middle of their registers; hold -44.8 ps before repair, 2,424 cells added in repair (59 on paths to macro inputs); setup +36.2 ps, hold +14.0 ps
   * - global route
     - no overflow; setup -4.9 ps before repair, +11.3 ps after it, hold +8.7 ps
   * - detailed route
     - clean; setup +9.7 ps and hold +3.0 ps on the first extraction
   * - ECO, first run (19befac)
     - 163 port buffers, 56 hold buffers, every net routed again (clean); on the last extraction 62 pins over the 320 ps slew limit, all loads of one enable net (below)
   * - ECO, second run (8a2d953)
     - nets over 32 loads split and a 40% slew margin: 513 buffers in 334 nets; the slew misses went, but chains of BUFx2 fanout buffers on the decoder's paths cost 66.7 ps of setup (-66.7 ps at u_decoder.u_parser.words[114])
   * - ECO, third run (185c776)
     - 40% slew margin alone (177 buffers in 117 nets): setup +31.8 ps, but the enable net kept 94 loads and read 347 ps at 30 of them
   * - ECO, fourth run (bb052f9)
     - 42 nets of more than 40 loads split into strips of at most 30 (124 buffers) and the 40% slew margin (120 buffers in 76 nets): no slew miss, setup +24.3 ps (core_clk), hold +3.6 ps after 4 Vt swaps, routing clean

   * - whole signoff run on the fourth ECO (``--record``, 11 minutes at -j 8)
     - SIGNOFF FAIL, 27 checks pass: slack in all 72 items (setup +23.7 ps, hold +3.6 ps), DRC, LVS, IR drop, routing, electrical (no slew miss: the tie cells and the load splits hold), gatesim, mutants; clocks failed at TT on 13 of 4,882 clock pins, 75.4 ps behind clkbuf_3_6_0__26504_, and electrical and record failed only on pending rows that no longer match a miss
   * - ECO, fifth run (43e6897)
     - 20 leaf buffers moved to the middle of their registers ahead of the repairs, and ctl_idle's BUFx2 sized up to the port buffer; routing clean, no slew miss
   * - whole signoff run on the fifth ECO (``--record``, 10 minutes), the engine of top run t8
     - SIGNOFF FAIL, 26 checks pass: setup +28.9 ps, DRC, LVS, IR drop, routing, electrical apart from its stale pending row, gatesim, mutants (26 of 30, 18 of 20), power 82.3 mW. Failed: slack, hold -7.5 ps at FF on 15 of 11,086 endpoints (scan shift in u_compress.u_hash); clocks, 69.4 ps at TT on 7 pins behind clkbuf_3_1_0__26504_; record, on its stale pending row

The enable net: u_control.input_pointer[1] drives 117 NAND2 gates of the entry-size compare through one BUFx24 over about 15 x 20 um. On the first extraction its far loads read 210 ps (rise) and 260 ps at worst; after the ECO's reroute, which routes every net again from fresh guides, they read 406 ps in the first run and 347 ps in the third, mostly on M2 and M3. A Vt swap can't mend a wire, and repair_design, run on the first extraction, left 94 loads on the net, since the nets that it changes have no parasitics until the next extraction. flow/load_split.tcl, sourced by the ECO before its repairs, cuts each such net into strips of loads along the longer side of their box, each strip behind a BUFx8 at its middle.

The clock slew, first pass: the tree stage moves a leaf buffer to the middle of its registers only when it drives registers alone, and the tree builder hangs a dummy load cell (clkload*) on many leaves of the gated subtrees. clkbuf_3_6_0__26504_, a leaf of the clock gate _26504_, kept its place 16 um beside the box of its 14 registers, and the ECO's supply moves took it 4.7 um further onto a strap; the same buffer was behind e3's 77.8 ps. The ECO now moves such leaves, dummy loads left where they are, before its supply moves. The tree stage's own step has the same gap; it is left as it is in this pass, since a change there would send both levels back to their trees.

The clock slew, second pass: moving the leaves did not close it. The leaves of the gate _26504_'s H-tree hold 6 to 14 registers over boxes of up to 28 x 37 um (63 um of half perimeter, against at most 37 um elsewhere), so that no place of the buffer serves them all: clkbuf_3_1_0__26504_, moved 15.4 um to the middle of its 9 registers, still left 7 clock pins at 69.4 ps. The moves also cost hold: the ECO repaired hold on the clock wires as extracted before the moves, and 15 scan-shift endpoints under the neighbouring gate _26484_, four of whose leaves had moved, missed by up to 7.5 ps, where the fourth ECO had met hold at +3.6 ps. The fix goes to the tree stage (227e114): a leaf whose registers span more than 30 um of half perimeter is split in two along the longer side of their box, the far half behind a copy of the leaf buffer fed from the same net, and split again until no part is wider; the leaf moves no longer pass over a leaf with a dummy load; and the ECO no longer moves leaves. ``-sink_clustering_max_diameter 20`` on the tree builder, tried on e4's placement, left the gated H-trees as they were (63 um). Trial e5, below, runs the new tree stage on e4's placement.

ctl_idle: in flat timing of e4's netlist (fourth ECO) with top trial t7's extracted netlist, every engine output agreed with the engine's views within 1 ps at its load in the top except ctl_idle, 8.7 ps (u_engine1) and 2.1 to 3.2 ps (the others) at FF and up to 5.2 ps at SS, the views reading worse than flat in both. ctl_idle alone was driven by a BUFx2 left by placement, which the port-buffer step took for a port buffer; it drove 16 fF of the top's wire to one AND2 with 94 ps of slew at the load, where the view's table model of that weak driver and flat timing's cell and wire part ways. The port-buffer step sized such a buffer up to the port buffer, BUFx4, in e4's fifth ECO. That did not close it: make flat-timing on e4 and t8 still reads ctl_idle 6.1 ps apart at FF (u_engine0) and 4.9 ps at SS, and every other output within 1.6 ps. The buffer stands 41 um from its pin (y 38.6 against 79.6 um), and the fast view gives the pin 3.32 fF of capacitance against 0.08 fF at outputs whose port buffer stands at the pin, so the difference lies in the engine's own wire between buffer and pin. The step now also moves such a buffer to its pin (flow/port_buffers.tcl, tried on e4's routed database, not yet in a routed engine). At SS, five scan_in inputs also read up to 3.7 ps apart, the view the more optimistic, on paths with over 1.1 ns of setup slack.

ECO timing figure: the ECO session's summary line reads setup -1,336.8 ps over every path group with both corners loaded, while its core_clk paths read +24.3 ps; a session of the SS corner alone on the first run's ECO database read +2.8 ps. Sign-off is the judge of slack, below.

.. image:: rebuild/final_e4.png
   :width: 300

Top trial t7
------------

Stages of the top from synthesis to the ECO, against engine run e3's committed views, at six threads beside engine run e4, to try the top's new steps before the engine was ready. The tree stage found no register on a trunk net (the step moved none), and moved 7 leaf buffers, one by 37.5 um. Global routing left no overflow; setup was -208.4 ps before repair (a 480 ps wire on scan_out[56]'s path, which repair_design buffers by length) and +0.1 ps after it, hold +5.3 ps. The ECO with 16 ps of hold margin ended at setup +8.3 ps and hold +3.2 ps on its last extraction. The trial's ECO scripts were edited while it ran, and the openroad session read the edited file as it went on: it stopped at its end on a broken line. Its figures are a trial's only; no database of it is used.

The trial's extracted netlist also served the comparison of the views with flat timing before the top was routed against e4 (below).

Engine trial e5
---------------

The tree stage of 227e114 (leaf split, leaf moves over dummy loads, no leaf moves in the ECO) on e4's placement, in a folder of its own at six threads, through the ECO and the final stage; then ``signoff run signoff/cce_engine.toml --only electrical,slack,clocks -D results=<trial folder>``. The leaf split added 13 buffers, and no leaf's registers span more than 30 um of half perimeter (63 um before); the leaf moves moved 26 leaves (3 in e4).

.. list-table:: Engine e4 (fifth ECO) against trial e5, signoff
   :header-rows: 1

   * - figure
     - e4
     - e5
   * - setup at SS, every mode
     - +28.9 ps
     - +26.3 ps
   * - hold at FF, every mode
     - -7.5 ps on 15 endpoints
     - +3.3 ps
   * - clock slew at TT
     - 69.4 ps on 7 pins
     - within 60 ps (clocks passes)
   * - electrical
     - pass
     - pass
   * - clock skew, port skew
     - 84.9 ps, 35.1 ps
     - 75.5 ps, 43.1 ps

In e5 the three checks pass on every item and fail only on e4's pending rows, which no longer match a miss. e5 is a trial: the top of this pass was placed and routed against e4, and e5's other checks were not run.

Top run t8
----------

make in the checkout of the engine's run: synthesis, floorplan and grid at 8a2d953, placement to detailed routing against engine run e4's fifth ECO at efd34c0. The ECO stage stopped there on RSZ-0060: with 16 ps of hold margin the repair reached its cap of 2% of the cells (620 buffers). The ECO then ran by hand at 3c70874 (no leaf moves, a cap of 5% for the top), and make at efd34c0 built the final database, views, GDS and hand-off views from it, with scripts for those stages equal to 3c70874's.

.. list-table:: Top run t8 by stage (flow's own timing at SS and FF)
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 46 TIEHI and 9 TIELO cells, one for each constant pin
   * - tree
     - 5 leaf buffers moved to their registers and no register left on a trunk net; engine pins at 188.4 ps at SS after 2 balance buffers, 269.8 ps ahead of the registers' mean; hold -49.8 ps before repair, 6,428 cells added; setup +63.0 ps, hold +12.7 ps
   * - global route
     - no overflow; setup -326.0 ps before repair (long nets, buffered by length), +18.3 ps after, hold +5.1 ps
   * - detailed route
     - clean; setup +26.9 ps and hold -1.9 ps on the first extraction
   * - ECO (3c70874)
     - 174 clock cells moved onto straps, 23 nets split (65 buffers), 122 buffers from the slew margin, 1,106 hold buffers at 16 ps of margin, every net routed again (clean); on the last extraction hold -10.0 ps at FF, 2 Vt swaps, and 31 paths through engine outputs with nothing to swap

Sign-off of t8: ``signoff run signoff/cce_top.toml --record --only`` every check but drc and mutants, left out for time (8 minutes at -j 8). The run read e4's whole run for its levels check.

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   OPEN  slack        64 of 72 items passed
         fail hold/func/FF: -0.010043 ns (at least 0), g_pair[0].egress_control[15]$_SDFF_PP0_/QN to g_pair[0].egress_data[23]$_DFF_P_/SI; 55 of 10483 endpoints miss
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  clocks       32 of 33 items passed
         fail pending/slew/*: nothing fails under the pending row cce_top:clocks:slew/*: remove the row
   OPEN  levels       0 of 1 items passed
   FAIL  record       0 of 1 items passed
         fail pending/synth_cells: nothing fails under the pending row cce_top:record:synth_cells: remove the row

Every other check that ran passed: rebuilt (12 of 12 against the views committed from t8), placement, grid, routing, parasitics, corners, crossings, macros, power (340.6 mW), bench, coverage (99.9% of lines, 99.5% of branches), equivalence, constraints and exceptions. Setup is +36.2 ps at SS in every mode, IR drop 1.31% (9.1 mV, VSS), clock slew at TT within 60 ps at every pin (t6's register on a trunk net is gone), and the east pins no longer reach past the die (make check-physical passes at both levels). The two failing items of clocks and record are t6's pending rows, which no longer match a miss and have been taken out.

Hold buffers by what they serve (make hold-buffers on the final databases):

.. list-table::
   :header-rows: 1

   * - level
     - in all
     - scan shift
     - macro inputs
     - other
   * - cce_engine, e4
     - 2,474
     - 551
     - 59
     - 1,864
   * - cce_top, t8
     - 7,595
     - 5,373
     - 7
     - 2,215

Utilization of the engine: 52.8% as sized in the outline fixed at RTL freeze, 57.9% in e4's final database (make check-physical).

Clock at the partition ports in t8 (handoff/cce_top_budgets.txt, the hand-off session's own extraction, func):

.. list-table::
   :header-rows: 1

   * - figure, over the four placements
     - SS
     - FF
   * - core_clk arrival at the engine's pin
     - 167.5 to 172.9 ps
     - 109.1 to 114.4 ps
   * - facing top registers' mean against the engine's budget reference
     - +4.3 to +21.7 ps
     - +10.6 to +18.8 ps
   * - worst slack into and out of an engine
     - setup 104.7 and 40.9 ps
     - hold 77.6 and -4.2 ps

Worst paths by mode: setup at SS is +36.2 ps in func and bist, limited by the collector's pack logic behind the register tree's branches, and 3.4 ns or more in the scan modes; hold at FF is -10.0 ps in every mode, on scan-shift hops into the egress and collector chains (g_pair[0].egress_control[15] to g_pair[0].egress_data[23] the worst), which the ECO's reroute moved after its repair.

Top ECO trial t8b
-----------------

t8's hold after the ECO fell from the repair's 16 ps margin to -10.0 ps once every net, the clock nets too, had been routed again, with 174 clock cells moved onto straps before the repair. A copy of the ECO that kept the wires of the 671 clock nets whose cells had not changed ran on a copy of t8's routed database: its detailed route found four clock nets (mgmt_clk among them) whose kept wires and fresh guides missed pins, and the router stopped with a segmentation fault. That change is not kept. The hold drift of the top's ECO stays open; repairing hold again on the last extraction needs a second routing round of its own.

Own checks on the final netlists and databases of e4 and t8 (rebuild/own_checks_t8.txt, rebuild/flat_timing_t8.txt): make check-physical passes at both levels, the east pins included; make scan-sim, reset-sim, bist-sim, check-bist-mux and check-pin-order pass. make flat-timing passes setup in every mode and fails hold at FF (-10.0 ps on 118 endpoints) and the view comparison (ctl_idle, five scan_in inputs at SS). make bist-faults passes 50 of 50 cases on them (rebuild/bist_faults_t8.txt), make scan-capture finds no difference from the placed netlists in 24,361 registers over 32 loads (rebuild/scan_capture_t8.txt), and ``signoff run --only mutants`` on t8 catches 27 of 30 and 17 of 20 in control (rebuild/mutants_t8.txt). ``signoff run --only drc`` on t8 passes in all 130 sampled windows (18 minutes, rebuild/drc_t8.txt), with no V1.S.3 or M6.S.2 marker. The report excerpts of the sign-off runs are rebuild/signoff_e4.txt, rebuild/signoff_e5.txt and rebuild/signoff_t8.txt.

Flow log lines of e4's fifth ECO, trial e5's tree and ECO, t8's two ECO runs and trial t8b are in rebuild/eco_excerpts.txt. Each ECO run of e4 wrote over the log of the one before, so the figures of its first four runs above were read from their logs while they stood and have no excerpt.
