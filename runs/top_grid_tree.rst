Top runs t3 and t5: grid, tree and ECO
======================================

Run t3 took the top from its floorplan (unchanged) through a new power grid, placement, a changed clock tree stage, global and detailed routing, the ECO stage as it now stands, fill, GDS and views, against engine run e2. It answers the misses of the whole run on the ECO'd top of run t1 (top_signoff): routing markers from lost patches, IR drop, port skew, clock slew and one slew pin. The stages ran on eight threads in build/t3 and were then copied into make's folder build/cce_top.

Grid and bumps
--------------

Signoff's drop map of the ECO'd t1 top (ir/VDD.voltage.csv) gave a median of 2.4 mV but 40.2 mV at the offset table and 33 mV at the engines' pins, where the limit is 14 mV (2%). signoff charges the table with about 6 mW and each engine with 82 mW, about 6 W/mm2 over the engines. Two causes stood out:

- The table's M4 supply bars reached the grid through the one core M5 strap that crossed the table and the one M7 strap above it. A single 0.12 um M5 strap is 3.9 ohm/um, and the M7 strap carried the table's whole current to the nearest M8 strap up to 12 um away.
- The engines' current crossed 1.6 um M8 and M9 straps at a 25 um pitch, each rail's bumps 50 um apart. Over an engine that is about 11 mV on M9, 5 mV on M8 and 6 mV along the M7 straps between M8 straps, by hand.

The grid (flow/cce_top_pdn.tcl) now has M8 and M9 straps of 1.9 um, a VDD and VSS pair every 12.5 um on each layer (the deck allows 2 um at most), and the table has M5, M6 and M7 straps of its own over its area, joined to the M8 straps above it. pdngen reported every shape of both rails connected. The bumps stand on a 25 um checkerboard centred on the die, 46 VDD and 45 VSS pads of 16 um, each over one M9 strap of its rail, which signoff takes as three points along that strap (scripts/bump_sources.py writes the list in signoff/cce_top.toml). M7 stays at 10.8 um, since the top routes on it.

Tree
----

The clock tree stage (flow/cce_top_cts.tcl) gained two steps after the tree builder:

- Leaf buffers that drive registers alone go to the middle of their registers when they lie more than 10 um away. In run t1 a collector leaf stood 44 um from its 14 registers, which read 73.9 ps of clock slew at TT once routed (limit 60 ps). In t3 nine leaves moved, from 10.3 to 25.3 um.
- While a port register is more than 30 ps later than the port registers' mean at SS on placement parasitics, the delay buffer nearest to it on its clock path comes out. The tree builder balances clock gate branches with delay buffers, and in t1 it had clocked the register port's read data 115 ps after the registers' mean at placement and 97 ps after the port registers' mean once routed (limit 55.6 ps). In t3 one delay buffer came out, and the 609 port registers ended between 29 ps before and 25 ps after their mean.

The first attempt of the stage stopped after its repair on a Tcl error that followed the reuse of the names earliest and latest by the port-register step. With the names changed, the stage ran whole on the same placement (run t4, in build/t4, four threads). Run t3 took its tree database from the first attempt and ran the stage's repair part again on it; that gave 5,771 repair cells and setup +57.9 ps, hold +13.5 ps on placement parasitics, where the whole stage in t4 gave 5,896 cells, +62.1 ps and +13.5 ps. So t3's tree is not the database that make rebuilds, though it comes from the same scripts.

Routing
-------

.. list-table:: Top, runs t1 and t3 (flow timing: setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - t1
     - t3
   * - global route, before repair
     - -21.6 ps, -5.3 ps
     - +25.3 ps, -4.0 ps
   * - global route, repaired
     - -30.0 ps, +5.0 ps
     - +35.7 ps, +5.1 ps
   * - detailed route passes
     - 7,916, 840, 676, 29, 12 and on
     - 7,961, 897, 724, 36, 12, 11, 11, 0 (20 minutes)
   * - routed, extracted
     - not recorded
     - +17.3 ps, -2.5 ps

Global routing left no overflow; M3 was the fullest layer at 39.2%, then M5 at 34.4% and M7 at 23.1%, with 290,676 um of wire.

.. image:: top_grid_tree/congestion.png

The congestion map (flow/congestion_picture.tcl: the GUI's routing congestion heat map after global routing again in its own session, on t3's global-route database) shows the spine fullest from the channel up to the offset table, as in t1, and the engines full since they block M1 to M6 over their area.

ECO
---

The ECO stage read the engine's e2 views. It moved 185 clock cells onto M5 straps (flow/supply_moves.tcl), swapped three slew drivers to SLVT, repaired at a 10 ps margin (290 cells new or resized) and routed every net afresh: 7,320, 923, 620, 20, 11, 11 and 0 violations in 18 minutes. On the extracted result one more slew driver went to SLVT and two flip-flops of the BIST result register to RVT for hold, which read +4.5 ps at FF. The database was written ahead of extraction, so the router's patches are in it. Fill added 32,577 cells.

.. image:: top_grid_tree/final.png

Sign-off
--------

The whole run (signoff run signoff/cce_top.toml -j 12 --record, 35 minutes for drc's 130 windows, top_grid_tree/signoff_t3.txt) passed 22 checks: slack in all 72 mode and corner items, gatesim 24 of 24, equivalence, rtl, structure, crossings, power (340.2 mW), bench, coverage and mutants among them. It wrote the top's rows of runs/signoff.csv. Its verdict was SIGNOFF FAIL, and by check:

.. list-table:: Top run t3 against the whole run of the ECO'd t1 top
   :header-rows: 1

   * - check
     - t1, ECO'd
     - t3
   * - routing
     - about 8,800 min-area and corner-spacing markers (patches lost)
     - clean; failed only on its pending row, which no longer applied
   * - electrical
     - one pin at 0.327 ns
     - clean; failed only on its pending row
   * - clocks
     - port skew 97 ps at cross_rdata[20], clock slew 73.9 ps at TT
     - clean; failed only on its two pending rows
   * - ir
     - 5.75% VDD, 5.55% VSS at the offset table
     - 3.51% VDD at u_engine0, 3.47% VSS at u_engine2; the table at 1.42%, every other cell under 1.3%
   * - lvs
     - 5 M2 wires missing from the GDS
     - gds/wires clean; one short, net9041 into u_engine1's footprint
   * - drc
     - not finished
     - V1.S.3, 130 markers; M6.S.2, 8 markers at four east pins
   * - levels
     - not finished
     - failed, since the engine's own report then said FAIL (its stale IR rows)
   * - mutants
     - not finished (27 of 30, 17 of 20 in a run of its own)
     - pass

The stale rows were removed from signoff/pending after the run, and the engine was run whole again so that its report carries its current verdict.

IR drop at the engines. The drop map's currents (ir/VDD.current.csv) show each engine's current entering the grid at the middle of its 30 M6 supply pins of each rail: in u_engine1 the M6 segments that start on the line x = 142.5 um carry 96 mA in all, and those at the next M7 crossing to the west 22 mA. The MY engines, whose middle lies 1.1 um from a VDD M7 strap, read 15.9 mV; the R0 engines, whose middle lies farther from one, 24.6 mV. The next grid puts a VDD and VSS pair of M7 straps over each engine's middle and brings the M8 straps closer, which needs a new top route.

LVS short. net9041 runs on M2 along y = 1.54 um from x = 99.7 to 182.7 um and up M3 at x = 182.7 um, inside u_engine1's footprint but in the 1.06 um margin that the engine's abstract leaves without obstructions along its south and outer edges (the abstract is written from the grid database, and its obstructions cover the core, not the die). The abstract needs obstructions to the block's edges.

Flat timing. make flat-timing on signoff's final netlists and parasitics of e2 and t3 (flat_timing_t3.txt) passes setup in every mode (+16.6 ps in func and bist), and misses hold at FF by up to 2.1 ps on 32 paths from u_engine0 and u_engine1's out_data registers into g_pair[0]'s egress registers, in every mode. Signoff's top run, which reads the engine's views, met hold there. The engine's port registers are clocked 8 to 13 ps before the top registers that face them at FF, and the top's ECO repairs against the views with no margin at the engine ports; the closing notes of signoff help give 4 to 6 ps.

Netlist simulations and own checks. make scan-sim, reset-sim and bist-sim on the same netlists pass (netlist_sims_t3.txt): every chain shifts at its traced length, no control output is unknown after reset, and BIST passes all 37 macros in 3,554 core cycles. make check-physical passes at both levels (own_checks_t3.txt): SLVT 9.4% of the top's cells and 9.6% of the engine's, chains of at most 477 and 407.

Run t5: hold margin at the engine outputs
----------------------------------------

Through the engine's fast view, the path from u_engine1's out_data[67] to g_pair[0].egress_data[67] had +11.5 ps of hold at FF; flat, -2.1 ps. The view gives the engine's clock-to-output as 204 ps, where the flat path from the engine's clock pin through its out_data register and port buffer takes 190 ps. The ECO's hold swaps (flow/hold_swap.tcl) now keep 15 ps on paths through a hardened block's outputs. The paths are listed by one report on the extracted database, and the gate that drives each endpoint goes to RVT, all together; reading the points of these paths in Tcl stopped OpenSTA in four attempts (three assertion failures and a segmentation fault, with and without swaps before it), so the endpoints are read from the report's text.

Run t5 is t3 with the ECO stage's last part run again on t3's rerouted database (extraction, slew swaps, hold swaps), then fill, GDS and views. It swapped 62 AO22 gates from SLVT to RVT, each with over 538 ps of setup slack, besides t3's slew swap and two flip-flop swaps. No wire moved.

.. list-table:: Flat timing at FF and SS, every mode (make flat-timing)
   :header-rows: 1

   * - run
     - hold at FF
     - setup at SS (func, bist)
   * - t3
     - -2.1 ps, 32 endpoints
     - +16.6 ps
   * - t5
     - +1.4 ps
     - +16.6 ps

The whole run of t5 (signoff run signoff/cce_top.toml -j 12 --record, top_grid_tree/signoff_t5.txt) is the top's sign-off record of this pass. It ended SIGNOFF OPEN: 25 checks pass, slack in all 72 items, routing, electrical, clocks, gatesim, equivalence, power (340.2 mW) and mutants (27 of 30, 17 of 20) among them, and ir, drc, lvs and levels are open with the figures of t3, since its layout differs only in the swapped cells: 3.51% and 3.47% of drop at the engines, the short into u_engine1, 130 markers of V1.S.3 and 8 of M6.S.2, and the engine's own open drc. It wrote the top's rows of runs/signoff.csv. make scan-sim, reset-sim and bist-sim pass on its netlist (netlist_sims_t5.txt), and make check-physical passes (own_checks_t5.txt, SLVT 9.1% of the top's cells).

Open
----

- IR drop at the engines (3.5% against 2%): M7 straps over the engines' middles and a denser M8, then a new top route.
- LVS short into u_engine1's margin: an engine abstract with obstructions to its edges.
- V1.S.3 at both levels: a router that knows the 30 nm corner rule for V1.
- M6.S.2 at four east pins (reg_wdata[31], scan_in[19], scan_in[41], scan_out[50]): each 32 nm pin bar starts 34 nm east of its access via's M6 pad, a notch that the router does not check; taller pins or another access, and a new route.
- The engine's fast view gives clock-to-output 14 ps longer than the flat path at out_data; the views' writing is not traced further, and the ECO keeps 15 ps at block outputs instead.
