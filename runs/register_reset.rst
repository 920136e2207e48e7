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
     - the bench passes in every run, core periods of 3.9 and 7.3 ns included. The second stage rises before the pin of a two-cycle reset releases and falls no earlier than the edge that clears the request. Not yet laid out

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

The crossings failure is the span register's, which b3f87eb removes. The port-skew miss is one register of 618: table_write_address[3] sits on leaf clknet_leaf_20_core_clk_regs with eleven other registers beside the offset table, and its clock arrives at 520.5 ps against the mean of 463.7. The tree's level-two buffer clkbuf_2_2__f_core_clk_regs, at y = 214.7 um in the spine, drives 17 leaf buffers from y = 217 to 272 um and the offset table's clock buffer at y = 331 um on one net of 40 fF, so the leaves farthest north see its slowest wire: leaf 20's buffer (x = 86.4, y = 272.4 um) reads 83.6 ps from the level-two output to its own at SS, early, wire from the level-two buffer included, for 6.6 fF of its own load (a probe session on t14's final database with the flow's extraction). Top run t15, with b3f87eb's RTL, was started in a build folder of its own from synthesis and had not finished when this record was written.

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
