Hold recovery (release 1.1)
===========================

Release 1.0 closed hold at both levels with 17,694 BUFx2 hold buffers: 2,449 in engine run e6 (178.5 um2 of its 4,772.2 um2 of cells) and 7,898 in top run t10 (575.8 of 3,916.7 um2). This record reads where they came from on the databases of e6 and t10, names the causes, and gives the trials that decided the fixes of release 1.1. The reports were made by scripts/hold_paths.tcl (hold paths at FF by class, with the clock arrival at both registers), scripts/hold_summary.py (the same endpoints at two stages) and scripts/chain_clocks.tcl (clock arrival along each scan chain). Their output is in runs/hold_recovery/.

Where the buffers came from
---------------------------

Every repair step names its buffers hold*, so the step that added each buffer is read from its log. The tree stage repaired on the placement estimate, global route on its own estimate, the ECO on the first extraction before it routes every net again, and the hold stage on the final extraction.

.. list-table:: Hold buffers added by each step in release 1.0
   :header-rows: 1

   * - step and margin
     - engine e6
     - top t10
   * - tree stage, 15 ps
     - 2,416
     - 6,459
   * - global route, 5 ps
     - 16
     - 231
   * - ECO, 10 ps (engine) and 16 ps (top)
     - 17
     - 1,194
   * - hold stage, 6 ps below 3 ps
     - 0
     - 14
   * - final database (make hold-buffers)
     - 2,449
     - 7,898

The tree stage found 1,335 endpoints under its margin in the engine and 4,213 in the top. By class of the two ends (runs/hold_recovery/e6_tree_classes.txt and t10_tree_classes.txt):

.. list-table:: Endpoints under 15 ps at FF before the tree stage's repair
   :header-rows: 1

   * - class
     - engine e6
     - top t10
     - cause
   * - scan shift
     - 335
     - 3,330
     - the top's chains were stitched by location at placement and never walked by leaf (below)
   * - register to register
     - 290
     - 404
     - gated and ungated leaves out of balance, 36 ps (engine) and 44 ps (top) of median skew against hold
   * - input port
     - 213
     - 336
     - the port budgets: an input's minimum delay is 0 from the registers' mean clock arrival, so an input register clocked later than the mean, a short way from its pin, needs that difference, the 8 ps of uncertainty and its hold time from buffers
   * - register file input
     - 497
     - 12
     - each bank is clocked by a buffer of its own, 22 ps after the registers that write it
   * - engine output into the spine
     -
     - 131
     - the engine's clock-to-output against the ingress registers' clock, 10 ps short at the median

The skew in these reports is the late arrival at the capturing register less the early arrival at the launching one, derates included and common path pessimism not taken out, so between two registers of one leaf it is not zero.

Estimate against extraction
---------------------------

The paths that the tree stage repaired ended far above its margin. Set against the final extraction at FF (runs/hold_recovery/e6_stage_to_final.txt and t10_stage_to_final.txt), their hold slack came to a median of 17.1 to 25.5 ps by class in the engine and 13.5 to 36.2 ps in the top. The clock skew of those paths moved against hold from the placement estimate to the final extraction by 7.7 ps (engine) and 9.0 ps (top) at the 10th percentile, and by 10.1 and 19.8 ps at the 1st. The margin of 15 ps and a step of about 13 ps for each BUFx2 at FF were both paid on nearly every path.

The ECO's repair is followed by a reroute of every net. On the endpoints that the first extraction gave under 25 ps, that reroute moved hold slack by -3.8 ps (engine) and -4.2 ps (top) at the 5th percentile and by -8.6 and -7.8 ps at the 1st. The top's margin of 16 ps there had been set from run t8, before the hold stage existed to mend what the reroute leaves.

The top's shift paths
---------------------

The engine's chains are walked again in the order of the tree's leaves once the tree is built (flow/scan_restitch.tcl). The top's were not: they kept the walk by location of the placement stage. At t10's tree stage each top chain of 476 registers changed leaf 309 to 459 times and spread 10 to 44 ps of clock arrival at FF, where an engine chain of 407 changed leaf 43 to 54 times (runs/hold_recovery/chains_1_0.txt). The twenty worst shift paths before repair (runs/hold_recovery/t10_shift_worst20.txt) were launched on the leaf of one clock gate and captured on another or on an ungated leaf, 0.4 to 4.9 um apart, with 59 to 77 ps of skew as defined above. 3,326 of the 3,330 shift paths under the margin crossed between leaves.

Fixes
-----

- Scan chains by the built tree at both levels. After the tree, the core clock's registers are walked again by leaf. The leaves are taken in squares of 20 um, walked west to east in columns, alternately up and down, and within each square from the latest clock arrival at FF to the earliest, so that a chain passes to a leaf clocked later only from one square to the next. The top's chains now get this step too, and its scan ports get their buffers again after it.
- HB2xp67 for hold repair alone. OpenROAD's hold repair takes one buffer cell for a whole run, the one with the most delay for its area. The platform keeps every xp cell out of use. HB2xp67 (RVT) gives about 24 ps at FF for the area of a BUFx2, which gives about 13, and is let in around each hold repair (flow/hold_repair.tcl). HB3xp67 and HB4xp67 give more delay for their area but overshoot the many paths that need less than 24 ps, and stay out of use.
- Margins from the measured difference. The tree stage and the ECO repair to 5 ps at both levels, global route stays at 5 ps and the hold stage at 6 ps below 3 ps.
- Long nets at the top are buffered by length at the tree stage as well as at global route (below).

Not changed: the balance of gated and ungated leaves. Their skew remains the main cause of the register-to-register class. A clock buffer ahead of each early clock gate would add clock power against the logic power goal, and was not tried.

Trials
------

Each trial started from the placement database of e6 or t10 and ran the stages named at 4 or 8 threads in a folder of its own. The top trials read e6's views.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - x1, engine, tree to final database
     - chains sorted by clock arrival whole, HB2xp67, margins of 5 ps
     - 717 hold buffers (667 tree, 24 global route, 26 ECO, none in the hold stage), 45 on shift paths; cell area 4,647 um2 by the database's own count (e6 4,761 on the same count); setup +39.0 ps and hold +3.1 ps on the ECO's extraction; 5.3 mm more wire at global route
   * - x2, top, tree and global route
     - as x1
     - 45 mm more wire (333,773 um against 288,199), overflow 24 at global route, setup -1,057 ps on its estimate; stopped
   * - x3, top, tree and global route
     - leaves by squares of 20 um, HB2xp67, margins of 5 ps
     - 1,354 hold buffers after global route (852 tree, 502 global route), 95 on shift paths; 6.6 mm more wire, no overflow; global route took 40 minutes against x4's 7, waiting on an incremental reroute for each repeater on the longer scan links; setup -22.6 ps at scan_out[47] after its repair
   * - x4, top, tree and global route
     - chains left as stitched at placement, HB2xp67, margins of 5 ps
     - 2,978 hold buffers after global route (2,585 tree, 393 global route), 2,060 on shift paths
   * - x5, top, tree and global route
     - as x3 with BUFx2
     - 1,370 hold buffers at the tree stage against x3's 852; global route stopped on congestion after its hold repair (GRT-0116)
   * - x6, top, tree and global route, and the engine's tree stage
     - as x3, with the top's registers cut into bands of height first, one a chain, and long nets buffered at the tree stage
     - 21.0 mm from register to register along the top's chains against x3's 24.2 (t10 8.7), 26 steps to a later leaf; the engine's tree and tree-stage databases and its scan map byte for byte those of e7 (its walk has one region)

x2 and x3 decided the walk: sorting a whole chain by arrival jumps across its region, while squares keep the links short and leave 21 steps to a later leaf in the whole top. x3 against x4 puts the leaf walk's saving at 1,624 buffers at the top after global route, 1,965 fewer on shift paths and 341 more on other paths. x3 against x5 puts HB2xp67's at 38% of the tree stage's buffers.

Runs of release 1.1
-------------------

Engine run e7 and top run t11 were built in one build folder that started empty, at the pinned eight threads. ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` at d73ef65 built every stage of e7, ran its whole sign-off, and built the top to its tree stage. e7's run failed only the rebuilt check, since the committed views were still release 1.0's. With them renewed from e7 (6564bb3), its whole run with ``--record`` ended SIGNOFF PASS, 29 checks passing.

The top did not get past its ECO in this pass. Each stop had a cause of its own, mended in the commit named, and make built the top again from the stage that changed:

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped at
     - cause
     - change
   * - t11a, d73ef65
     - global route, legalization after buffering by length (DPL-0036, three repeaters)
     - the walk of the whole top in columns of squares took scan links across the engines between the spine's registers above and below them, and repair put repeaters on their routes over an engine, out of the legalizer's 27 um reach
     - the top's registers are cut into bands of height first, one a chain, and each band walked alone (1c927a1); the engine, whose walk has one region, gave its tree-stage databases and scan map byte for byte again (trial x6)
   * - t11b, 6564bb3
     - global route, inside setup repair (DPL-0036, one repeater), after 32 minutes of buffering by length
     - a repeater on a route over an engine again; the legalizer inside repair_timing keeps the 27 um reach, and each repeater waited on an incremental reroute
     - long nets are buffered by length at the tree stage only, and placement is legalized 100 um far before setup repair (9672b86); global route then took 12 minutes, with setup at -256.8 ps on its estimate at engine 3's scan inputs, left to the ECO
   * - t11c, 9672b86
     - ECO, port buffers (invalid command NULL)
     - hold repair had put an HB2xp67 between 206 input ports and the buffers that the tree stage gave them, so those ports looked unbuffered and their new buffer's name was taken
     - a new port buffer takes a free name (0d330c4); the engine's ECO, where no name was taken, runs the same
   * - t11d, 0d330c4, from its ECO
     - ECO done with setup at -182.3 ps (TNS -849.5 ps) on its extraction, at engine 3's scan inputs (scan_in[10], [2], [5], [0], [9]); hold stage running when this pass ended (352 buffers, hold -20.4 ps before it)
     - the nets from the top's scan inputs to engine 3 are longer once routed than their placement estimate, and no step after the tree stage buffers them by length any more; the ECO's setup repair does not mend them
     - not yet made: those nets need buffering by length at global route again, with placement legalized 100 um far right after it and before setup repair, or buffers by hand at the tree stage

After t11a the scripts that changed reach only the top, so e7's stages were kept, with each changed script given an older time in the run's checkout. Until a make from an empty build folder at one commit builds both levels through, release 1.1 is not released, and the row release_rebuild stays in signoff/pending.

Second pass: engine run e8 and top runs t12a to t12c
----------------------------------------------------

A new machine started with an empty build folder. ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` at d5490fb, at the pinned eight threads, built engine run e8 and ran its whole sign-off: SIGNOFF PASS, 29 checks passing, with every figure equal to e7's (setup +76.3 ps, hold +5.6 ps at FF, cell area 4,671.2 um2, logic power 10.321 mW, 833 hold buffers by make hold-buffers), so the pinned thread count repeats the engine on another machine of the same kind and the committed views passed the rebuilt check unchanged. The engine took 47 minutes from synthesis to its views.

d5490fb put buffering by length back at the top's global route, with legalization 100 um far right after it. Top run t12a stopped there on DPL-0036 again, inside repair_design itself (wire4148), whose own legalizer looks 27 um far, before the legalization that followed it.

Its tree database, routed globally again in a probe session (runs/hold_recovery/t12a_engine3_scan_in.txt), showed why engine 3's scan inputs fail. scan_in[36] enters at the east edge at y 172.8 um, beside the channel between the engine rows, and feeds u_engine3/scan_in[0] on the engine's west edge at y 256 um. The tree stage's buffering by length put wire3132 in the strip east of engine 3, 43 um north of the channel, on the straight L of its estimate. No top layer crosses an engine horizontally (M6 is blocked over it, M7 runs vertically), so the route from there ran back through the channel and up the spine: 72 fF of wire, a slew of 926 ps at the pin, 309 ps of wire delay and -264.5 ps of setup at SS.

Top run t12b (636eb67) gave each net between the strip and the spine buffers where the channel meets the spine and the strip (flow/channel_buffers.tcl at 636eb67, 193 buffers on 110 nets), and global route went back to buffering by slew alone. Global route read -51.1 ps before its repair (t12a: -442.2 ps) and +12.3 ps and +5.1 ps after it, with no overflow, and detailed routing ended at setup +0.8 ps and hold -1.2 ps on its extraction. The ECO then ended at -997.3 ps of setup with slews up to 1.39 ns: its new global route of every net took spine nets up to four times their length at the route stage (net2337, 23.1 fF routed, 94.9 fF after the ECO; net3003, 18.0 and 63.3 fF), through the crossing of the channel and the spine where the 110 nets' buffers stood. Engine 3's scan_in[9] was reached from a buffer at the channel's strip end, since the tree stage's setup repair had removed buffers that looked needless on placement estimates. The run was stopped after its ECO (excerpts of a probe session on its ECO database: runs/hold_recovery/t12b_eco_probe.txt).

Top run t12c (799096f) gave channel buffers only to the 46 nets into and out of an engine, placed them in the channel a few microns from its ends and spread over 8 um, and kept them through the tree stage's setup repair. Its global route read -728.3 ps before repair and -445.4 ps after it: with no buffering by length there, the nets from the channel's spine end to the scan inputs of engines 2 and 3 were routed at about three times their Manhattan length through the spine (channel_buffer_29 to u_engine2/scan_in[10], 72.9 fF and 377 ps of wire delay behind a BUFx24), and an engine's input pins carry no slew limit that repair_design would read. The run was stopped there (runs/hold_recovery/t12c_grt.txt). The databases of t12b and t12c were overwritten by t13 in the same build folder, so no layout picture of them was kept.

The walk by leaf thus met the top's routing in three forms (columns across the engines in t11a, buffering by length at global route in t11b and t12a, buffers along the channel in t12b and t12c), and none closed setup. The top therefore keeps its chains as stitched at placement, with long nets buffered by length at global route as in release 1.0 (3eeca2f), and keeps the rest of this release's hold recovery: HB2xp67 for hold repair, margins of 5 ps at the tree stage and the ECO. Trial x4 measured that arrangement at global route: 2,978 hold buffers, 2,060 of them on shift paths. The shift-path target of the top (at most 725) is listed as missed after these three attempts, with its figure from the run below.

Top run t13
-----------

make in the same build folder at 3eeca2f, at the pinned eight threads, built the top again from its tree stage against e8 (its synthesis, floorplan, grid, scan insertion and placement were those of the make at d5490fb, whose scripts 3eeca2f does not change), 60 minutes to its whole sign-off. Tree stage: setup +41.0 ps and hold +4.0 ps after repair. Global route: setup -297.7 ps before repair, +2.6 ps after, hold +5.0 ps, no overflow. Detailed route: setup -6.3 ps and hold -0.1 ps on its extraction. ECO: setup +3.2 ps and hold +3.0 ps on its last extraction, so the hold stage added nothing (each stage's timing line, the hold-buffer count and the path to u_engine3/scan_in[0]: runs/hold_recovery/t13_stages.txt, with e8's stages).

Its first whole sign-off run, ``signoff run signoff/cce_top.toml -j 8 --record`` from make, failed only the rebuilt check, since the committed views were still release 1.0's. With the views renewed (b1081a3), the whole run was repeated with ``--record``; its verdict is in runs/release_1_1/signoff_t13.txt. Figures (the first run, whose databases and extraction the second reads again): setup +3.3 ps at SS and hold +3.0 ps at FF (+7.3 ps at TT) in every mode; cell area 3,603.3 um2 (t10 3,916.7), against the goal of 3,650; logic power 5.11 mW (t10 5.35), against 5.36; 22,562 placed cells (t10 27,204); port skew 35.1 ps, clock slew 29.5 ps at TT (t10 39.6 and 27.5); IR drop 1.31%; power 340.1 mW; mutants 27 of 30 and 17 of 20.

Hold buffers of t13's final database (make hold-buffers): 2,921, of which 1,859 on scan-shift paths, 0 on macro inputs and 1,062 on other paths (t10: 7,898, of which 5,667 shift). The total is within the target of 3,949; the shift paths are not within 15% of the 4,833 scan flip-flops (725), since the top keeps its chains as stitched at placement. With the four engines of e8 the block holds 6,253 hold buffers in 154,638 placed cells (release 1.0: 17,694 in 165,068).

Two figures are worse than t10's. Setup at SS is +3.3 ps against +26.2, on scan_in[36] to u_engine3/scan_in[0]: the tree stage's buffering by length, new in this release, put that net's repeater (wire3128) in the strip east of engine 3, 43 um north of the channel, on the straight L of the placement estimate, and global route buffered the rest through the channel and the spine from there, so the path runs 43 um up the strip and back. The clock slew at TT is 29.5 ps against 27.5, at size_data[56]'s register, within the limit of 60 ps; its cause was not traced.

After t13, the top's settings lost the setting scan_bands, which only the walk by leaf read; make rebuilds the top from its floorplan after that change, and the stages would come out as in t13, since nothing reads the setting.

.. image:: release_1_1/final_t13.png
   :width: 40%

.. list-table:: Hold buffers added by each step, counted on each stage's database
   :header-rows: 1

   * - step and margin
     - engine e6
     - engine e7
   * - tree stage (15 ps in e6, 5 ps in e7)
     - 2,416
     - 701
   * - global route, 5 ps
     - 16
     - 54
   * - ECO (10 ps in e6, 5 ps in e7)
     - 17
     - 27
   * - hold stage, 6 ps below 3 ps
     - 0
     - 51
   * - final database (make hold-buffers)
     - 2,449 (584 shift, 59 macro, 1,806 other)
     - 833 (81 shift, 0 macro, 752 other), 822 HB2xp67 and 11 BUFx2

The engine's final database is pictured in runs/release_1_1/final_e7.png. In e7 the tree stage found 191 shift endpoints under 15 ps where e6 found 335 (runs/hold_recovery/e7_tree_classes.txt), and its chains passed to a later leaf 1 to 20 times each (runs/hold_recovery/chains_e7.txt). The endpoints that the tree stage repaired ended at a median of 13.7 to 26.8 ps of hold at FF by class (runs/hold_recovery/e7_stage_to_final.txt), against 17.1 to 25.5 in e6. The input ports keep most of the excess, since one HB2xp67 step of 24 ps is more than most of them need.
