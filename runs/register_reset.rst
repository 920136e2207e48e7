Register port under a two-cycle management reset, and hold between the clocks in scan capture
=============================================================================================

Two faults of the register port showed under the shortest management reset that the integration notes allow, two mgmt_clk periods. An access raised as mgmt_rst_n rose could take the acknowledge and read data of the access that the reset aborted, because cce_regs raised reg_ack from the crossing state whether or not the request was still up, and the state is cleared an edge after the request. A CONTROL write aborted by the reset could be carried out after it, because the core half of the crossing (cce_reg_cdc) left reset three core edges after mgmt_rst_n rose, while the management side withdrew its request only when its own third stage asserted, and the released core half took the still-high request as new. Separately, the constraints kept the crossing's false hold paths in the scan modes, where one tester clock pulses both clocks, so no run checked hold from the mgmt_clk registers of the crossing into core_clk.

Tests
-----

The register unit bench (tests/unit/top/regs_tb.sv) gained two tests: a two-cycle management reset at every mgmt_clk cycle of a core-register read's and a CONTROL write's crossing, at five core_clk phases and four reset offsets, with the next access raised as mgmt_rst_n rises (560 cases a run), and the aborted CONTROL write with no later access (140 cases), in which bist_request must not pulse once the reset has reached the core half. On the RTL at 1b34dad they failed 146 of 560 and 55 of 140 cases in the default run, from 80 to 284 and 0 to 55 over the five runs of run.sh.

.. list-table:: Mends of the core half, on the register unit bench
   :header-rows: 1

   * - form
     - result
   * - core half arms only after it has seen the synchronized request low since its reset
     - passes at the core period of 1.111 ns, and hangs the port at 3.9 ns (28 of 560 cases) and 7.3 ns (560 of 560), where the management side raises the next request before the core half is released. Dropped
   * - core half held in reset by mgmt_rst_n and a span register of the management synchronizer (span from stages one to three), top run t14
     - the bench passes in every run, and sign-off's crossings check fails: the span register reads the first stage, which must feed the second stage alone
   * - core half held in reset by mgmt_rst_n and the management synchronizer's second stage (mgmt_reset_early), b3f87eb
     - the bench passes in every run, core periods of 3.9 and 7.3 ns included. The second stage rises before the pin of a two-cycle reset releases and falls no earlier than the edge that clears the request. Laid out in top run t15

In every form cce_regs answers only a request that is still up, and after a reset starts a crossing only once its acknowledge synchronizer has refilled, which the runs at slow core clocks need.

Constraints
-----------

flow/cce_top.sdc keeps the 1 ns bound without hold only in func and bist. The scan modes time core_clk and mgmt_clk as one clock, and the flow mode adds set_min_delay 0 between the two clocks, which OpenSTA times from the common edge with both trees' latency and the library hold, so that hold repair covers the crossing registers. In t14 the hold repair put the crossing data behind chains of HB2xp67 cells, and sign-off's capture mode at FF met hold everywhere: +6.0 ps worst, +6.7 ps at u_reg_cdc.u_request_sync's first stage, +11.5 ps at pending_write, +12.7 ps at pending_index[0] and +14.2 ps at pending_data. The pending row for capture hold is therefore not used.

Top run t14
-----------

Engine run e9 was built by make from an empty build folder at 1b34dad (the engine's sources are unchanged since): SIGNOFF PASS with every figure equal to e8's, and its hand-off views equal to the committed ones (runs/register_reset/signoff_e9.txt). The top was synthesized with the span form (16,577 cells) and built by make in the same folder at the content of 7a4021c, its hold stage at 3c9cf42.

The hold stage stopped twice on GRT-0116 in its incremental global route of 182 hold buffers, with the platform's layer adjustment and with the 0.25 of the other routes alike: the detailed-routed wires already fill some tiles past the global router's capacity. The stage now leaves that overflow to the detailed router, which ended with 0 violations; the engine's hold stage had routed without congestion, so it runs as before. The ECO's last reroute had left -2.7 ps of setup at u_collector.u_packer.partial_data[121], so the top's hold stage also swaps for setup on its last extraction (7 cells to SLVT), through the top's own settings file flow/cce_top_hold_eco.tcl. Each stage's timing line is in runs/register_reset/t14_stages.txt, and the hold stage's attempts and the port-skew probe in runs/register_reset/t14_hold_stage_and_skew.txt.

.. list-table:: Top run t14 against t13, signoff's whole run
   :header-rows: 1

   * - figure
     - t13
     - t14
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL: crossings, clocks
   * - setup at SS, hold at FF
     - +3.3 ps, +3.0 ps
     - +5.5 ps, +6.0 ps
   * - cell area (goal 3,650 um2)
     - 3,603.3 um2
     - 3,619.4 um2
   * - logic power (goal 5.36 mW)
     - 5.11 mW
     - 5.14 mW
   * - synthesized and placed cells
     - 16,937 and 22,562
     - 16,577 and 22,548
   * - port skew (limit 55.6 ps)
     - 35.1 ps
     - 56.9 ps at SS in func and bist, table_write_address[3]'s register
   * - clock slew (limit 60 ps)
     - 29.5 ps
     - 38.4 ps
   * - hold buffers (make hold-buffers)
     - 2,921, 1,859 on shift paths
     - 3,242, 2,400 on shift paths
   * - IR drop, power, mutants
     - 1.31%, 340.1 mW, 27/30 and 17/20
     - 1.31%, 340.1 mW, 27/30 and 17/20

The crossings failure is the span register's, which b3f87eb removes. The port-skew miss is one register of 618: table_write_address[3] sits on leaf clknet_leaf_20_core_clk_regs with eleven other registers beside the offset table, and its clock arrives at 520.5 ps against the mean of 463.7. The tree's level-two buffer clkbuf_2_2__f_core_clk_regs, at y = 214.7 um in the spine, drives 17 leaf buffers from y = 217 to 272 um and the offset table's clock buffer at y = 331 um on one net of 40 fF, so the leaves farthest north see its slowest wire: leaf 20's buffer (x = 86.4, y = 272.4 um) reads 83.6 ps from the level-two output to its own at SS, early, wire from the level-two buffer included, for 6.6 fF of its own load (a probe session on t14's final database with the flow's extraction). Top run t15 below gives the offset table a branch of its own.

.. list-table:: make own-checks parts run on t14
   :header-rows: 1

   * - check
     - result
   * - check-physical, scan-sim, reset-sim, bist-sim, check-bist-mux
     - pass (runs/register_reset/own_checks_t14.txt)
   * - flat-timing
     - pass: setup +3.8 ps at SS and hold +5.6 ps at FF in every mode, capture included; engine views within 1.79 ps of flat at all 1,288 engine ports
   * - check-sdc-readback
     - fails: the top's hand-off constraints read setup at SS 3.8 ps apart from signoff in func and bist (9.29 ps against 5.50) and output setup 3.8 ps apart in every mode, against the limit of 2 ps. The engine's and every hold figure agree. The hand-off constraints name one reference register for both corners, where signoff takes the one nearest the mean at each, and a reference register whose clock arrives 3.8 ps from signoff's at SS would give exactly this pattern (setup up and output setup down by the same amount); that was not confirmed
   * - check-sdc-readback-case, check-pin-order
     - pass
   * - bist-faults, scan-capture
     - not run on t14

.. image:: register_reset/final_t14.png
   :width: 40%

Top run t15
-----------

Top run t15 lays out b3f87eb's RTL. Synthesis, floorplan, grid, scan insertion and placement ran by make in a second build folder at b3f87eb; their results were copied into the build folder of e9, and make ran the tree stage to the views there at 2e56cf6, the hold stage and later stages at the content of 2f91ac1 (the hold stage's retry; the engine's stages are unchanged by it, since its hold stage routed at the first attempt). Each stage's timing line is in runs/register_reset/t15_stages.txt.

- Tree (2e56cf6): the offset table's clock buffer is fed by a twin of the level-two buffer above the nearest leaf, placed beside it and driven from the same net, so that the wire to the table loads no leaf. At placement the latest port register came to 24.2 ps after the port registers' mean (455.5 against 431.3 ps), and no delay buffer had to be taken out for them. Signoff's port skew is 43.8 ps at SS (done_count[22]'s register) and 33.4 ps at FF, against 55.6.
- The routed top read -87.3 ps of setup on the collector's packer paths before the ECO (-30.8 in t14) and +7.3 ps after it, with hold at -10.7 ps and 211 endpoints.
- Hold stage: 247 hold buffers. Its detailed route stopped on DRT-1231 (no access point at u_collector.u_buffer.storage[2][112]'s D pin) at 30% of its first iteration, with 146 violations counted so far. The stage now takes out the wires of that cell's signal nets, gives them guides and routes again (flow/hold_eco.tcl). The second route counted 9,018 violations in its first iteration and stayed at 146 from the fifth to the 64th; signoff's routing check, which runs the router's checker afresh on the final database, found 0 violations, 0 opens and 0 shorts, in a run of its own (runs/register_reset/t15_routing_check.txt) and in the whole run (runs/register_reset/signoff_t15.txt). The 146 were not found on the database, and where the router's count came from was not traced.

Clock slew: signoff's worst register clock pin at TT is g_pair[0].ingress_control[5]'s at 39.4 ps (limit 60). A probe session on t15's final database with signoff's TT parasitics puts it on the leaf net clknet_leaf_10_core_clk_regs, whose BUFx8 at y = 129.3 um drives five clock pins spread from y = 93.0 to 165.6 um of the spine. The same probe found up to 138 ps of slew at TT at the clock pins of clock gates: clknet_leaf_4_core_clk's BUFx8 at (97.7, 237.9) um drives four clock gates from (97.8, 169.2) to (143.5, 308.0) um, and _27414_ and _27413_ at its east end read 138.1 and 137.9 ps. Signoff's clock-slew check counts the 4,838 register clock pins, not the clock gates' own, and the electrical check holds those to the library's limits, which they meet. The tree was not changed for either in this run (runs/register_reset/t15_clock_slew_probe.txt).

Hand-off constraints (2e56cf6): scripts/handoff/sdc.tcl read the parasitics without a corner while both corners were loaded, so the fast corner's arrivals came out 6.7 ps early at the top of t14 (mean 271.9 against signoff's 278.6 ps) and the budgets' reference register was chosen from them. With the parasitics read for each corner, the read-back of t14's constraints still differed by 3.67 ps at SS: signoff's register at SS, g_pair[0].ingress_data[122], sits behind a clock gate and its late arrival lies 3.7 ps after that of the register chosen by middle arrivals, while the timer counts setup budgets from the late arrival. The top's file now names the register whose early and late arrivals at both corners lie nearest those of signoff's register at each corner. On t14 the read-back then passed all 16 top pairs within 1.17 ps (runs/register_reset/readback_t14_probe.txt), and on t15 all 32 pairs within 1.97 ps (top 1.44 ps, engine 1.97 ps). The engine's constraints keep the register nearest the mean at both corners; written again with both corners read, their fast mean arrival is 171.8 ps (166.9 before), and engine run e9's whole sign-off with --record ran again at e84f7e9 with them: SIGNOFF PASS, 29 checks, every figure equal to e9's first run.

.. list-table:: Top run t15 against t14 and t13, signoff's whole run
   :header-rows: 1

   * - figure
     - t13
     - t14
     - t15
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL: crossings, clocks
     - SIGNOFF PASS, 30 checks
   * - setup at SS, hold at FF
     - +3.3 ps, +3.0 ps
     - +5.5 ps, +6.0 ps
     - +3.1 ps, +3.8 ps
   * - capture hold across the crossing at FF
     - not timed
     - +6.7 ps
     - +7.0 ps (pending_index[0]), +11.7 ps at u_reg_cdc.u_request_sync's first stage
   * - cell area (goal 3,650 um2)
     - 3,603.3 um2
     - 3,619.4 um2
     - 3,646.8 um2
   * - logic power (goal 5.36 mW)
     - 5.11 mW
     - 5.14 mW
     - 5.21 mW
   * - synthesized and placed cells
     - 16,937 and 22,562
     - 16,577 and 22,548
     - 17,201 and 23,294
   * - port skew (limit 55.6 ps)
     - 35.1 ps
     - 56.9 ps
     - 43.8 ps
   * - clock slew (limit 60 ps)
     - 29.5 ps
     - 38.4 ps
     - 39.4 ps, at g_pair[0].ingress_control[5]'s register
   * - hold buffers (make hold-buffers)
     - 2,921, 1,859 on shift paths
     - 3,242, 2,400 on shift paths
     - 3,395, 2,383 on shift paths
   * - IR drop, power, mutants
     - 1.31%, 340.1 mW, 27/30 and 17/20
     - 1.31%, 340.1 mW, 27/30 and 17/20
     - 1.31%, 340.2 mW, 27/30 and 17/20

The synthesized netlist is 624 cells larger than t14's, although the RTL between the two differs only in rtl/cce_reset_sync.sv and rtl/cce_top.sv (the span register taken out, the core half's reset taken from the second stage); where synthesis put the other cells was not traced. The 15,992 logic cells that signoff counts lie within its 1.5 times the estimate of 16,000. The cell area grew by 27.4 um2 over t14's and stays under the goal by 3.2 um2.

.. list-table:: make own-checks parts run on e9 with t15 (runs/register_reset/own_checks_t15.txt)
   :header-rows: 1

   * - check
     - result
   * - check-physical, check-bist-mux
     - pass
   * - make hold-buffers
     - engine 833 (81 on scan shift), top 3,395 (2,383 on scan shift, 1,012 other)
   * - scan-sim, reset-sim, bist-sim
     - pass: every chain shifts at its traced length; no unknown control output; 37 macros within 3,554 core cycles
   * - bist-faults, scan-capture
     - pass: 50 of 50 fault cases set their own fail bit alone; 24,364 registers in 59 chains over 32 loads, no difference from the placed netlists
   * - flat-timing
     - pass: setup +3.1 ps at SS and hold +3.8 ps at FF in func and bist, hold +3.8 ps in shift and capture; engine views within 2.00 ps of flat at SS and 1.24 ps at FF at all 1,288 engine ports (limit 3)
   * - check-sdc-readback
     - pass: 32 pairs within 1.97 ps of signoff (limit 2)
   * - check-sdc-readback-case, check-pin-order
     - pass

.. image:: register_reset/final_t15.png
   :width: 40%
