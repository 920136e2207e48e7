Release pass (trial t9, engine run e6, top run t10)
===================================================

This pass closed the two misses that the rebuild left (runs/rebuild.rst): the top's hold after the ECO's reroute, and the engine's clock slew and hold, whose tree-stage fix (227e114) had run only in trial e5. It added a hold stage after the ECO, tabulated the engine views' check arcs at more input slews, and then built both levels by make at the pinned eight threads in one build folder that started empty: engine run e6 and top run t10.

Hold stage (trial t9)
---------------------

Top run t8's ECO repaired hold to 16 ps on its first extraction, routed every net again, and ended at -10.0 ps at FF. Its worst path, g_pair[0].egress_control[15] to the scan input of g_pair[0].egress_data[23], read in one session on the routed database with its own extraction and in another on the ECO's database with the ECO's extraction, shows two causes:

- The repair timed the nets that it split on their old wires. The scan-out net of g_pair[0].egress_control[15] kept its 14.3 fF of wire in the repair session; once the new buffer stood between the flip-flop and the far loads, the flip-flop drove 1.7 fF and was 22 ps faster (52.3 against 30.3 ps of clock-to-output at FF), while the new buffer added 15 ps.
- The reroute of the clock nets slowed the trunk net after clkbuf_0_core_clk by 8.7 ps (44.9 against 53.6 ps), late on the capture side of that path.

flow/hold_eco.tcl is a stage of its own after the ECO. A first session writes the ECO's swaps into the database (flow/eco_swapped.tcl), because a session that swaps a flip-flop reads setup wrongly afterwards. The hold stage reads that database with the parasitics that the ECO extracted, and when hold at FF is below 3 ps it repairs to 6 ps with buffers, legalizes only the new and resized cells, takes the wires off the nets on their pins (the stage stops if one is a clock net), routes those nets globally and in detail as an incremental round, extracts again, and mends what is left by the ECO's Vt swaps. With hold met it writes the database unchanged. The final stage reads its database and applies its swaps.

Trial t9 ran the stage (6f67067) on a copy of t8's ECO database and extraction, at six threads, followed by the final stage and ``signoff run signoff/cce_top.toml --only slack,electrical,clocks,routing -D results=<trial folder>`` against e4's views (release/trial_t9.txt): 132 hold buffers and 225 cells new or resized, 448 nets routed again in 4.5 minutes to no violation, the stage 10 minutes in all. Hold read +4.5 ps at FF and +9.5 ps at TT in signoff's slack check, in every mode (-10.0 and -4.5 ps in t8), setup +37.5 ps; electrical, routing and clocks passed, and slack failed only on t8's pending row, which no longer matched a miss. The trial's database is not used further.

Engine views
------------

The views' check arcs are tables over the input's slew, measured at a set of slews; between two points the view interpolates in a straight line, while a cell's delay grows ever more slowly with its input slew. u_engine1/scan_in[3] is reached at 156 ps of slew in the top, and with points at 100 and 200 ps it read 3.7 ps more setup margin through e4's slow view than in flat timing, 1.5 ps of it in the first hold buffer's delay alone. With 13 points (5 to 400 ps, 752c177) e4's slow view, written again in a trial folder and timed against t8's flat port slacks, put every input within 2.09 ps of flat timing (1.39 to 3.69 ps before); ctl_idle read as before (4.88 ps), since its buffer's move to the pin is not in e4.

Engine run e6
-------------

``make`` of the engine's stages in a checkout of its own with build/ linked to an empty folder: synthesis to detailed routing at ad4e84d, then one make from the ECO to the hand-off text, started at 6f67067, whose checkout moved to 752c177 during the ECO, so that the hold stage, final stage, views, GDS and hand-off text ran with 752c177's scripts. The scripts of every stage that ran are the same at 752c177 (git diff ad4e84d 752c177 touches only the hold stage and its Makefile rule, the final stage, the views and a comment in the top's settings), at eight threads. 57 minutes from synthesis to the hand-off text; detailed routing 18 minutes.

- Tree: 26 leaf buffers moved to the middle of their registers, and the wide leaves of the gated H-trees split (flow/leaf_split.tcl); the tree stage read setup +36.9 ps and hold +13.6 ps on its estimate.
- Global route: setup +7.2 ps and hold +8.9 ps after repair, no overflow.
- ECO: 164 port buffers, ctl_idle's buffer among them sized up to BUFx4 and moved to its pin; 112 clock cells moved onto straps; 47 wide nets split; 569 cells new or resized; every net routed again to no violation; setup +26.5 ps and hold +3.7 ps on its last extraction, after 10 Vt swaps for slew on the first extraction and 2 for slew and 2 for hold on the last.
- Hold stage: hold at FF met with 3 ps, nothing added.

Its whole sign-off run, ``signoff run signoff/cce_engine.toml --record -j 6`` at 0ef840f (hand-off views renewed from e6), ended SIGNOFF PASS with 29 checks passing and five not applicable (release/signoff_e6_record.txt), in 14 minutes: setup +28.3 ps at SS and hold +3.7 ps at FF over every mode and corner, clock slew within 60 ps at every pin, electrical, DRC in 36 windows, LVS, IR drop, routing, gatesim 24 of 24, mutants 26 of 30 and 18 of 20 in control (the survivors are those of runs/function_checks.rst), power 82.3 mW, 31,452 cells at synthesis. Its figures are in runs/signoff.csv.

Hold buffers in e6's final database (make hold-buffers): 2,449, of which 584 on scan-shift paths, 59 on macro inputs and 1,806 on other paths.

.. image:: release/final_e6.png
   :width: 30%

Top run t10
-----------

make of the top's stages in the same checkout and build folder, against e6: synthesis at ad4e84d and floorplan and grid at 6f67067 while e6 was routed, and scan insertion to the hand-off text at 0ef840f, at eight threads. The scripts of those stages are the same at 0ef840f, apart from a comment in the top's settings, which came before its floorplan. The first build, t10a, took 58 minutes from scan insertion to the hand-off text (tree 8 minutes, global route 11, detailed route 10, ECO 11, hold stage 7).

- Tree: 34 leaf buffers moved to their registers, no register on a trunk net; setup +25.8 ps and hold +12.5 ps on the tree stage's estimate.
- Global route: setup -97.4 ps before repair and +22.4 ps after, hold +5.1 ps, no overflow.
- ECO: 254 output port buffers moved to their pins (the port-buffer step's move, new in this pass), 163 clock cells moved onto straps, 1,194 hold buffers for a 16 ps margin, 1,853 cells new or resized, every net routed again to no violation; hold -4.1 ps at FF on its last extraction after its swaps.
- Hold stage: 13 buffers, 26 nets routed again to no violation, setup +25.7 ps and hold +6.0 ps.

t10a's whole sign-off run, ``signoff run signoff/cce_top.toml --record -j 8`` at d942c7d (hand-off views renewed from t10a), ended SIGNOFF FAIL with 29 checks passing, in 18 minutes (release/signoff_t10a_record.txt): setup +25.7 ps at SS and hold +6.0 ps at FF over every mode and corner, clocks, electrical, LVS, IR drop (1.31% on VSS), routing, gatesim 24 of 24, coverage, mutants 27 of 30 and 17 of 20, levels (e6's run), power 340.6 mW. drc failed on 40 V1.M1.EN.1 markers in the 130 sampled windows, 39 of them at clock gates in the spine.

The markers: the list puts 39 of the 40 on clock gates (ICGx1) and one on an AND2x6. The three read in t10a's GDS were each a V1 cut of the via definition via1_2_120_18_1_3_36_36_2_1, whose M1 is no wider than its cut, on a clock gate's 18 nm M1 pin. That definition was made by the supply via step (flow/via_supply.tcl) in the ECO, which cut a supply via1 array that the route stage had already trimmed to two cuts down to one. It then stood among the block's via definitions when the ECO routed every net again, and the detailed router took it up for pin access: final.def of t10a places it 12,766 times. The route stage of t10a and every stage of e6 cut no array below two cuts (e6: 46 arrays to two in its route stage and none in its ECO; t10a: 46 to two in its route stage). An array that a trim would leave with one cut is now taken out whole (9ff7cf1).

Because that change reaches no stage of e6 and not t10a's route stage, those results stand: the top's ECO database and everything after it were moved out of the build folder, the changed scripts were given a time before the engine's results in the run's checkout, and make built the top again from its ECO at 9ff7cf1 (t10). A clean checkout builds every stage afresh; the stages that were kept would come out the same, since the branch that changed is not taken in them.

t10, the top again from its ECO at 9ff7cf1 (make, eight threads): the ECO took that one array out (``via supply: 0 supply via1 arrays trimmed, 1 taken out``), repaired and routed as in t10a, and ended at hold -4.9 ps at FF after its swaps; the hold stage added 14 cells, routed 28 nets again to no violation and ended at setup +25.7 ps and hold +6.1 ps. Its whole sign-off run, ``signoff run signoff/cce_top.toml --record -j 8`` at b0f8a07 (hand-off views renewed from t10), ended SIGNOFF PASS with 30 checks passing and four not applicable, in 18 minutes (release/signoff_t10_record.txt): setup +26.2 ps at SS and hold +6.1 ps at FF (+13.8 ps at TT) over every mode, DRC clean in the 130 sampled windows, LVS, IR drop 1.31% (9.15 mV on VSS, at u_engine1; VDD 0.90%), clocks (port skew 39.6 ps, clock slew 27.5 ps at TT), electrical, routing, gatesim 24 of 24, coverage, mutants 27 of 30 and 17 of 20 (the survivors of runs/function_checks.rst), levels (e6's whole run), power 340.6 mW. Its figures are in runs/signoff.csv.

.. image:: release/final_t10.png
   :width: 40%

Figures of the final pass
-------------------------

Hold buffers by what they serve (make hold-buffers on the final databases of e6 and t10): the engine 2,449 (584 on scan-shift paths, 59 on macro inputs, 1,806 on other paths), the top 7,898 (5,667, 8 and 2,223).

Utilization of the engine: 52.8% as sized in the outline fixed at RTL freeze, 58.0% in e6's final database (make check-physical). Placed cells: 34,466 in the engine and 27,204 in the top, fill and taps aside; 165,068 in the block with its four engines.

Clock at the partition ports, from the hand-off session's own extraction of t10 with e6 (handoff/cce_top_budgets.txt, func): core_clk reaches the engines' pins at 163.8 to 167.6 ps at SS and 107.2 to 110.7 ps at FF, a spread of 3.8 and 3.5 ps over the four placements. The engine's mean register arrival from its pin is 295.8 ps at SS and 165.9 ps at FF (e6), and the top registers that face an engine have their mean 8.6 to 16.9 ps later than the engine's reference at SS and 9.4 to 14.4 ps later at FF. Worst slack into and out of an engine: setup 120.8 and 87.3 ps at SS, hold 63.2 and 6.1 ps at FF. Flat timing's clock figures of the same runs are in release/own_checks_t10.txt.

Worst paths by mode, from signoff's slack check:

- Engine (e6): setup +28.3 ps at SS in func and bist from the synchronous reset input ctl_reset, within its 500 ps budget, to ctl_idle's register; hold +3.7 ps at FF in every mode from u_history_bank_2's read address register to the macro's raddr_in[2], a register file input, above the hold stage's trigger of 3 ps, so that stage added nothing. Shift and capture have 3.4 ns or more of setup.
- Top (t10), func and bist: setup +26.2 ps at SS from the input dst_ready, whose budget leaves 500 ps of the period outside the block, to the enable of clock gate _26886_; hold +6.1 ps at FF from u_engine0/out_data[3] to g_pair[0].egress_data[3], an engine output into a spine register, where the hold stage repaired to its margin of 6 ps. Shift and capture: setup +319.1 ps at SS from core_rst_n, which a set_max_delay of 1 ns bounds, to the distributor's clock gate enable; hold +6.1 ps at FF on the same egress hop.

make signoff
------------

At f96433f (runs/signoff.csv holding both levels' recorded figures, signoff/pending without the rows of the misses that these runs closed), ``make signoff`` in the run's checkout found every result up to date and ran ``signoff run`` on the engine and on the top without ``--record``, then the own checks, in 42 minutes 29 seconds (release/make_signoff.txt, release/own_checks_t10.txt):

- cce_engine: SIGNOFF PASS, 30 checks passing, record among them (22 of 22 items: every recorded figure measured again and within its tolerance); setup +28.3 ps, hold +3.7 ps.
- cce_top: SIGNOFF PASS, 31 checks passing, record (23 of 23 items) and levels among them; setup +26.2 ps, hold +6.1 ps, DRC clean in 130 windows.
- make check-physical: 7 of 7 at the engine and 9 of 9 at the top.
- make flat-timing: every mode passes at SS and FF, setup +26.2 ps and hold +3.7 ps (the engines' own paths); the views agree with flat timing within 1.98 ps at SS (inputs +0.87 to +1.98 ps, outputs -1.42 to -0.09 ps) and 0.98 ps at FF at all 1,288 engine ports, ctl_idle among them.
- make scan-sim (every chain at its traced length), reset-sim (every control output known), bist-sim (37 of 37 macros within 3,554 core cycles), check-bist-mux (1,296 engine and 104 top macro inputs, one AO22 each, read data clean) and check-pin-order (325 and 683 pins) pass.

On t10's final netlists, beside the runs above: make bist-faults passes 50 of 50 cases, each fault setting its own macro's fail bit alone within 3,554 core cycles, and make scan-capture finds no difference from the scan-stage netlists in 24,361 registers over 32 loads, 144 of 178 clock gates opened (release/own_checks_t10_netsim.txt). t10a's own checks are in release/own_checks_t10a.txt.

Release 1.0
-----------

At b9f4542, which added to f96433f only this record's earlier sections, the excerpts and the documents, ``signoff run signoff/cce_engine.toml --release -j 8`` and then ``signoff run signoff/cce_top.toml --release -j 8`` ran on the same results (release/signoff_release.txt): cce_engine SIGNOFF PASS, 30 checks passing, in 14 minutes; cce_top SIGNOFF PASS, 31 checks passing, in 19 minutes. b9f4542 is tagged v1.0. ``make handoff`` then built the whole hand-off set into build/handoff from these results (GDS of the top 90.1 MB and of the engine 52.3 MB, netlists 4.9 and 6.5 MB, SPEF 46.6 and 70.6 MB a corner, and the text views, which the rebuilt check compares with handoff/).

From an empty build folder, make took 57 minutes for the engine and 58 for the top (scan insertion to the hand-off text), and make signoff 42 minutes for both whole runs and the own checks, at eight threads on 15 cores. A clean clone of b9f4542 passed .ci/run (make ci) with an empty HOME, 8 steps of 8, in 14 minutes.

What this pass did not do: it did not build every stage in one make from an empty folder at one commit, since the engine's stages and the top's stages before its ECO were kept when the supply via step changed (above); the read-back of the handed-off constraints against signoff's slack was not repeated; the two surviving top mutants that runs/function_checks.rst lists as not analysed were not analysed.
