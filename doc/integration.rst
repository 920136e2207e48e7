Integration notes
=================

magelang-cce is delivered as one hard block, cce_top, which contains four placements of the hardened partition cce_engine. This document gives what chip integration needs beyond the interface document: the outline and pins, the clocks, resets and modes as they are constrained, the test access, and the state of the views.

Outline and pins
----------------

The block is 187.3 x 337.5 um (placement of commit c2c4362), about 1.8 times as tall as it is wide, so that its south edge faces the fabric and its north edge the memory controller.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - south, over the spine
     - src_*, desc_*
     - M5 and M7, alternating, spread in name order
   * - north, over the spine
     - dst_*, size_*, done_count
     - M5 and M7, alternating, spread in name order
   * - east, within 24 um of the horizontal channel
     - core_clk, core_rst_n, mgmt_clk, mgmt_rst_n, reg_*, scan_en, test_mode, scan_in, scan_out
     - M4 and M6, alternating

Signals route on M1 to M7. M8 and M9 hold the supply mesh, a VDD and VSS pair of 1.9 um straps every 12.5 um on each layer, which the chip's bumps feed from above: a 25 um checkerboard of 16 um pads, rails alternating, 46 for VDD and 45 for VSS (scripts/bump_sources.py prints their sites). The block draws its supply from those straps only.

Partition
---------

cce_engine is 80.9 x 162.0 um. Its 325 signal pins are all on its east edge, alternating M4 and M6, in one order from south to north: the ingress group (in_*, ctl_start_*), the control and test group (ctl_reset, ctl_reset_early, ctl_idle, core_clk, bist_*, scan_en, test_mode, scan_in, scan_out), then the egress group (out_*). Its supply pins are the M6 straps at a 5.4 um pitch. The left placements (u_engine0, u_engine2) are R0 and the right ones (u_engine1, u_engine3) MY, so every engine faces the spine with the same order.

Every partition port but the two synchronous resets is registered on both sides of the edge. ctl_reset and ctl_reset_early are registered at the top and fan out unregistered to the engine's registers, so they get more of the period inside. scan_en and test_mode are not registered at either level, and scan_out comes from the last register of each chain through a port buffer. One set of budgets holds in all four placements:

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - input and output budget
   * - ctl_reset, ctl_reset_early
     - func, bist
     - 0.5 ns
   * - all other signal ports
     - func, bist
     - 0.7 ns
   * - all signal ports
     - shift, capture
     - 1.0 ns

Clocks, resets and modes
------------------------

The constraints are flow/cce_top.sdc and flow/cce_engine.sdc, one file a level, which read SIGNOFF_MODE (func, bist, shift or capture). In func and bist core_clk is 1.111 ns and mgmt_clk 4 ns, and in the scan modes both are 5 ns. The two clocks are asynchronous. The register port's crossings are bounded by set_max_delay of 1 ns with set_false_path -hold, and are synchronized inside. core_rst_n and mgmt_rst_n are asynchronous inputs, each synchronized in its own domain by three stages. In test_mode the synchronizers are bypassed so that the tester drives reset from the pins.

Test access
-----------

scan_en and test_mode go unregistered to the flip-flops and clock gates, so they must be held by the tester for the whole of each mode. The block has 59 chains: 12 in each engine (scan_in and scan_out bits 0 to 47, engine 0 first) and 11 at the top (bits 48 to 58), of which bit 58 is the mgmt_clk chain. No chain holds more than 500 flip-flops or mixes clocks. Memory BIST is started and read through the register port, as the interface document describes, and tests all 37 macros in 3,554 core cycles.

State of the views
------------------

Both levels have been taken to detailed placement with scan chains stitched. The partition's abstract LEF and its timing views were written from its power grid and its placed database, and serve the top's placement only: they carry no clock tree and no extracted parasitics. GDS, routed netlists, SPEF and sign-off timing views have not been produced yet.
