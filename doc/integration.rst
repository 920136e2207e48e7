Integration notes
=================

magelang-cce is delivered as one hard block, cce_top, which contains four placements of the hardened partition cce_engine. Its ports, registers and their rules are given in the interface document.

The figures here come from engine run e9 and top run t15, the last whole sign-off runs of both levels (runs/register_reset.rst), and each names its run. The hand-off files in handoff/ are those of the same runs.

Outline and pins
----------------

The block is a rectangle of 187.326 x 337.500 um (t15) with its origin at the lower left corner. It is placed with its south edge toward the fabric and its north edge toward the memory controller, and its signal pins stand on three edges:

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - ports
     - pins (t15)
     - layers
   * - south, over the spine
     - ingress
     - src_*, desc_*
     - 196
     - M5 and M7
   * - north, over the spine
     - egress
     - dst_*, size_*, done_count
     - 288
     - M5 and M7
   * - east, beside the channel between the engine pairs
     - control and test
     - core_clk, core_rst_n, mgmt_clk, mgmt_rst_n, reg_*, test_mode, scan_en, scan_in, scan_out
     - 199
     - M4 and M6

The pin table (handoff/cce_top_pins.txt) gives each pin's edge, layer and the offset of its centre along the edge, and the LEF abstract gives its shape. The block routes its signals on M1 to M7, and its abstract obstructs M1 to M9 over the whole outline, so nothing of the chip may be routed across the block.

The engine partition is 80.946 x 162.000 um (e9) and has its 325 signal pins on its east edge, on M4 and M6, in three groups from south to north: ingress (146 pins, in_* and ctl_start_*), control and test (42), and egress (137, out_*). The left placements (u_engine0 lower, u_engine2 upper) are R0 and the right ones (u_engine1, u_engine3) MY, so every engine faces the spine with the same order and the same offsets. The engine pin table (handoff/cce_engine_pins.txt) lists both placements. Integration never places the engine itself. Its views serve checks of the block against its parts.

Supply
------

The block has one supply, VDD and VSS. Its M8 and M9 carry only the supply mesh: M8 pairs of 1.9 um straps every 5.4 um and M9 pairs of 1.9 um straps every 12.5 um, and the abstract gives the M9 straps as the VDD and VSS pins. The chip's bumps feed the straps from above. They stand on a 25 um checkerboard of 16 um pads, 7 columns by 13 rows, centred on the block (the first centre at 18.663, 18.750 um), with VDD where the sum of row and column is even: 46 VDD and 45 VSS pads. scripts/bump_sources.py prints the points at which each pad meets its straps, which signoff's IR analysis takes as its sources.

The drops of the two levels add, so the 3% limit of the specification is shared as 1% inside the engine and 2% in the top. The figures are signoff's static analysis at 0.70 V with the power of the bench's workload.

The power figures count the macros at their Liberty models' power under the workload plus the specification's allowance of 3 mW for each 128x64 and 1 mW for the 32x46, which signoff adds to each instance. At the top, each engine counts as a macro at its own run's whole power. The drop analysis uses the same power, which lies above the allowance alone (27 mW an engine), so its figures are on the safe side of the specification's basis.

.. list-table::
   :header-rows: 1

   * - level
     - total
     - macros
     - logic
     - run
   * - cce_engine, one copy
     - 82.3 mW
     - 71.9 mW, nine 128x64 at 5.0 mW of model power and 3.0 mW of allowance each
     - 10.3 mW
     - e9
   * - cce_top
     - 340.2 mW
     - 335.0 mW, four engines at 82.3 mW and the offset table at 6.0 mW
     - 5.2 mW
     - t15

.. list-table::
   :header-rows: 1

   * - level
     - power
     - current per rail
     - worst drop, VDD
     - worst drop, VSS
     - limit
     - run
   * - cce_engine, one copy
     - 82.3 mW
     - 118 mA
     - 6.6 mV (0.95%)
     - 6.4 mV (0.91%)
     - 1%
     - e9
   * - cce_top, with its four engines
     - 340.2 mW
     - 486 mA
     - 6.4 mV (0.91%), at port_buffer_done_count_12_, at the north end of the spine
     - 9.1 mV (1.31%), at u_engine1
     - 2%
     - t15

Both levels are within their shares, so the drop from bump to cell is at most 2.26% (0.95% in the engine and 1.31% in the top) against the 3% of the specification.

Clocks
------

core_clk runs at 1.111 ns in the functional and BIST modes and at 5 ns in the scan modes. mgmt_clk runs at 4 ns, and at 5 ns in the scan modes. In the functional and BIST modes the two are asynchronous, and every path between them is bounded by a set_max_delay of 1 ns without clock latency and has no hold check. In the scan modes one tester clock pulses both, and the paths between them are timed as within one clock, hold included, so the crossing registers on core_clk carry hold buffers for mgmt_clk's shorter tree. Each clock port feeds a tree inside the block, whose mean insertion delay to the registers is given below as the sessions that resolve the constraints measure it, with signoff's parasitics at each corner. Every port budget counts from that mean arrival, so a chip register that launches or captures at a port must see its clock that much later than the block's clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - mean insertion delay, slow
     - mean insertion delay, fast
     - run
   * - core_clk, cce_top registers
     - 480.0 ps
     - 289.8 ps
     - t15
   * - mgmt_clk, cce_top registers
     - 167.8 ps
     - 92.9 ps
     - t15
   * - core_clk inside cce_engine, from its own pin
     - 298.6 ps
     - 171.8 ps
     - e9

The budgets themselves are the specification's: 500 ps for the south inputs and 560 ps for the north outputs on core_clk, 1.6 ns for the register port on mgmt_clk, and 1 ns for every port in the scan modes. handoff/cce_top_budgets.txt lists them by port group and mode from the resolved constraints, together with signoff's bounds on them.

Inside the block, one set of engine port budgets holds in all four placements: 700 ps on every registered port and 500 ps on the two synchronous resets in the functional modes, and 1 ns in the scan modes, each counted from the engine's mean register arrival. The top's registers that face an engine see core_clk a little later than that reference, and the paths through the engine's pins keep their slack in every mode:

.. list-table::
   :header-rows: 1

   * - figure, over the four placements
     - slow
     - fast
     - run
   * - core_clk arrival at the engine's pin
     - 169.9 to 171.6 ps
     - 111.9 to 113.3 ps
     - t15 with e9
   * - the facing top registers against the engine's reference
     - 14.9 to 22.7 ps later
     - 7.2 to 13.6 ps later
     - t15 with e9
   * - worst setup slack into and out of an engine, func and bist
     - 7.5 and 59.5 ps
     - 
     - t15 with e9
   * - worst hold slack into and out of an engine, every mode
     - 
     - 74.3 and 6.6 ps
     - t15 with e9

These are timed through the engine's Liberty views in the top's final database with its extracted parasitics. handoff/cce_top_budgets.txt gives each placement and mode, and handoff/cce_engine_budgets.txt the engine's budgets by port group.

Resets
------

core_rst_n and mgmt_rst_n are active low and may assert and release at any time. Each is synchronized in its own clock domain by three stages, and every register resets synchronously, because the kit's scan flip-flops have no asynchronous reset. A reset must therefore be held for at least two periods of its clock while the clock runs. The logic of a domain enters reset three edges after its reset input asserts and leaves it three edges after it releases. The core-clock half of the register crossing enters reset with mgmt_rst_n, three core_clk edges after it asserts, and leaves it three core_clk edges after the management domain's early reset (its synchronizer's second stage) releases, which is no earlier than the edge at which the management side withdraws an aborted request, so it never takes a request that the reset aborted. The interface document states what each reset does alone and what the ports show around it.

Modes
-----

The mode is set by test_mode and scan_en, which go unregistered to the flip-flops and clock gates, and by the BIST start on the register port. The tester or the chip holds them for the whole of each mode, because the constraints time them as constants.

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk
     - mgmt_clk
     - test_mode
     - scan_en
     - held by the chip or tester
   * - func
     - 1.111 ns
     - 4 ns
     - 0
     - 0
     - both test pins low, resets as the system drives them
   * - bist
     - 1.111 ns
     - 4 ns
     - 0
     - 0
     - as func. The block holds its south ports off for the whole run
   * - shift
     - 5 ns
     - 5 ns
     - 1
     - 1
     - both clocks pulsed together from one tester clock, core_rst_n and mgmt_rst_n high, scan_in driven within 1 ns after each rising edge
   * - capture
     - 5 ns
     - 5 ns
     - 1
     - 0
     - both clocks pulsed together from one tester clock, core_rst_n and mgmt_rst_n high unless the pattern resets

In test_mode the reset synchronizers are bypassed, so the reset pins reach the registers directly.

Scan
----

The block has 59 chains (t15). Chains 0 to 47 each pass through one engine copy and hold no register of the top: scan_in and scan_out bits 12e to 12e + 11 are chains 0 to 11 of u_engine e. Chains 48 to 57 hold the top's core_clk registers and chain 58 its mgmt_clk registers. The engine chains hold 406 or 407 registers (e9), the top's core_clk chains 476 or 477 and the mgmt_clk chain 69 (t15), so a full load takes 477 shift edges. No chain mixes clocks. Each register passes its scan data on from its inverting output, so a chain inverts when it holds an odd number of registers and no inverter lies between.

handoff/cce_top_scan_map.txt gives every chain with its ports, clock, length, inversion, first and last register and the engine copy it passes through, and states the shift protocol in its first lines. The flow's own scan maps (build/cce_top/scan_map.txt and build/cce_engine/scan_map.txt) list every register of every chain in shift order.

Memory BIST
-----------

All 37 macros are tested at once by five controllers, one in each engine and one for the offset table, which the register port starts and reads. handoff/cce_top_bist_map.txt gives each macro's instance, engine, role, controller and fail bit, and the start and read sequence. Every controller runs March C- on four data backgrounds and then a pass over each half of the bit mask, 27 elements in all. An engine's controller takes 3,484 core cycles and the offset table's 892, and a whole run takes 3,554 core cycles from the register write to the fall of STATUS bit 1, measured in the bench on the RTL and on the final netlists of e9 and t15. The ports hold off traffic for the whole run, as the interface document describes.

Hand-off files
--------------

make handoff writes the views into build/handoff from the final databases in build/cce_engine and build/cce_top and from signoff's outputs in build/signoff. The parasitics come from signoff's whole run of each level, so make signoff runs first. make handoff-text writes only the text views, which need no signoff output. The variables ENGINE_RESULTS, TOP_RESULTS and SIGNOFF_RESULTS point both at another run. The text views are also kept in handoff/ at the root of the repository, make signoff builds them ahead of each level's run, and signoff's rebuilt check compares each committed file with the one just built. make handoff-refresh copies a new set into handoff/.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
     - made by
   * - cce_top.gds
     - layout of the block with the four engines merged
     - 
     - the flow's GDS stage (make top-gds, build/cce_top/final.gds)
   * - cce_engine.gds
     - layout of the engine alone
     - 
     - the flow's GDS stage (make engine-gds)
   * - cce_top.lef
     - abstract of the block, pins and obstructions
     - 
     - flow/views.tcl, from the final database
   * - cce_engine.lef
     - abstract of the engine
     - 
     - flow/cce_engine_pdn.tcl, from the power grid database, with the pins as placed
   * - cce_top_slow.lib, _typical.lib, _fast.lib and the same for cce_engine
     - timing views, each written in a session of its own corner from the final database with its extracted parasitics
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - flow/views.tcl
   * - cce_top.v, cce_engine.v
     - final netlists, with the fill and decap cells that the GDS holds
     - 
     - flow/final.tcl (build/LEVEL/final.v)
   * - cce_top_slow.spef, _typical.spef, _fast.spef and the same for cce_engine
     - parasitics of the final layout
     - SS, TT, FF
     - signoff's extraction, build/signoff/LEVEL/parasitics/SS.spef, TT.spef and FF.spef
   * - cce_top_func.sdc, _bist.sdc, _shift.sdc, _capture.sdc and the same for cce_engine
     - constraints of one mode, resolved
     - func, bist, shift, capture
     - scripts/handoff/sdc.tcl from flow/cce_top.sdc and flow/cce_engine.sdc
   * - cce_top_pins.txt, cce_engine_pins.txt
     - pin order: edge, layer and offset of every pin, by group
     - 
     - scripts/handoff/pin_order.tcl from the final database
   * - cce_top_budgets.txt, cce_engine_budgets.txt
     - port budgets by group and mode, signoff's bounds, insertion delays, and the engine ports measured in the four placements
     - slow and fast
     - scripts/handoff/budgets.py from the resolved constraints and scripts/handoff/port_timing.tcl
   * - cce_top_scan_map.txt
     - the 59 chains and the shift protocol
     - shift
     - scripts/handoff/scan_map.tcl from both final databases and the flow's scan maps
   * - cce_top_bist_map.txt
     - the 37 macros, their controllers and fail bits, and the BIST sequence
     - bist
     - scripts/handoff/bist_map.py from both final netlists and the BIST RTL

The kit has one set of extraction rules, so signoff writes the same parasitics under the three corner names, and the three SPEF files of a level are equal. The timing views are made from the flow's own extraction with the same rules.

The flow's constraints are one file a level, which read the environment variable SIGNOFF_MODE and take their budgets from the register nearest the mean clock arrival through a procedure of the sign-off tool. A chip's timing flow reads one plain SDC file a mode and has neither, so the constraints are handed over resolved: scripts/handoff/sdc.tcl reads each mode's constraints onto the final database with its parasitics, the slow and fast corners loaded together so that one reference register serves both, and writes them as the timer holds them. Signoff reads the constraints one corner a session and takes the register whose middle arrival lies nearest that corner's mean, and the timer counts a budget from that register's late arrival for setup and its early arrival for hold. The top's file therefore names the register whose early and late arrivals at both corners lie nearest those of signoff's register at each corner; the engine's names the register nearest the mean at both corners. Their times are in ps and capacitances in fF. make check-sdc-readback, one of the own checks of make signoff, reads each level back in OpenSTA in every mode from the handed-off SDC with the final netlist, signoff's parasitics of the corner and, at the top, the engine's view, and compares the worst setup and output setup slack at SS and hold and output hold slack at FF with signoff's. It fails on a difference above 2 ps. One reference register serves both corners where signoff takes its own at each corner, and that register's clock arrival is the only difference between the two. On e9 and t15 every figure agreed within 1.97 ps: the top's within 1.44 ps and the engine's within 1.97 ps (runs/register_reset.rst). The port delays name their reference register by its pin in the block's netlist, so the files time the block from its netlist and parasitics. With the block's Liberty view alone, the chip applies its own constraints at the block's pins against the budgets above.

The pin-order check (make check-pin-order, one of the own checks of make signoff) compares the committed pin tables with both final databases and fails on any pin that moved, changed layer or direction, appeared or went. make check-pin-order-case moves in_valid of the engine by 0.864 um in a copy of the database (tests/cases/pin_order/move_pin.tcl) and passes only when the check fails on that copy.

Known limits
------------

Both levels are signed off: engine run e9 and top run t15 end SIGNOFF PASS in every check that applies (runs/register_reset.rst). These limits of the block and of its sign-off remain:

- The register files have a typical view only, so every timing figure through a macro is an estimate under a 10% derate, and their power is their model's under the workload plus the specification's allowance for a macro (Supply above).
- The kit has no LVS deck: signoff traces the GDS's metal and vias to the cells' pins and extracts no device. It has no antenna rules either, so no antenna check ran.
- The DRC deck ran on sampled windows: 36 of the engine's 153 and 130 of the top's 646, drawn by signoff's default seed. The other windows were not run.
- The IR figures are static, at the bench workload's power, with the supplies ideal at the engine's M6 pins and at the top's bump points.
- The compress rate falls above 1 KiB of compressed size a chunk and depends on where in the chunk the output arises, as the specification states: 7.59 bytes a cycle on the compress_2k case's noisy chunks of 2,007 bytes, from the 4th to the 32nd of 32 completions, and 5.20 on incompressible data (bench run rates, against about 8 and 5.3 in the plan). Chunks of the same size ran at 5.20 with their output early in the chunk and at 15.56 with it late (runs/rate_probe.rst). Fill runs at 15.57.
- The same-word rule (design review, R3-5) drops 3.9% of the workload's candidates and costs 3.0% of its compressed size on the reference model; a fix is a functional change for after this release.
- The hold margin at FF is 5.6 ps inside the engine and 3.8 ps in the top, and the top's setup margin at SS is 3.1 ps (signoff, e9 and t15); flat timing of both levels together reads setup +3.1 ps and hold +3.8 ps (make flat-timing in make signoff).
- The top's clock gates see up to 138 ps of clock slew at TT at their own clock pins, where one leaf net of the tree reaches four gates over up to 140 um; the registers behind them see at most 39.4 ps (t15). Signoff's clock-slew limit of 60 ps counts the registers' clock pins; the gates' pins meet the library's limits.
