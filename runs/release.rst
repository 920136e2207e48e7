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

``make`` of the engine's stages in a checkout of its own with build/ linked to an empty folder: synthesis to detailed routing at ad4e84d, then one make from the ECO to the hand-off text, started at 6f67067, whose checkout moved to 752c177 during the ECO, so that the hold stage, final stage, views, GDS and hand-off text ran with 752c177's scripts. The scripts of every stage that ran are the same at 752c177 (git diff ad4e84d 752c177 touches the hold stage, the final stage, the views and the top's settings only), at eight threads. 57 minutes from synthesis to the hand-off text; detailed routing 18 minutes.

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

The markers: each is a V1 cut whose M1 is no wider than the cut, at a clock gate's 18 nm M1 pin, and every one belongs to the via definition via1_2_120_18_1_3_36_36_2_1. That definition was made by the supply via step (flow/via_supply.tcl) in the ECO, which cut a supply via1 array that the route stage had already trimmed to two cuts down to one. It then stood among the block's via definitions when the ECO routed every net again, and the detailed router took it up for pin access: final.def of t10a places it 12,766 times. The route stage of t10a and every stage of e6 cut no array below two cuts (e6: 46 arrays to two in its route stage and none in its ECO; t10a: 46 to two in its route stage). An array that a trim would leave with one cut is now taken out whole (9ff7cf1).

Because that change reaches no stage of e6 and not t10a's route stage, those results stand: the top's ECO database and everything after it were moved out of the build folder, the changed scripts were given a time before the engine's results in the run's checkout, and make built the top again from its ECO at 9ff7cf1 (t10). A clean checkout builds every stage afresh; the stages that were kept would come out the same, since the branch that changed is not taken in them.
