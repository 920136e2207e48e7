Engine timing views against flat timing
=======================================

The top is timed with the engine partition as a Liberty cell, one view a corner, written by flow/views.tcl with write_timing_model on the engine's final database (engine run e2). Timed flat, the top's paths from the engines' out_data registers read about 14 ps less hold slack at FF than through the fast view (top run t3: +11.5 ps through the view, -2.1 ps flat into g_pair[0].egress_data[67]), so the top's hold swap kept 15 ps on paths through the engines' outputs.

Cause
-----

Three faults of the written arcs add up at the outputs, and a fourth sits in the check arcs of the inputs.

- The SDC's set_load of 10 fF on every output stayed in the clock-to-output arrival that write_timing_model takes, while the table that it builds around that arrival takes off only the port buffer's delay at the pin's own 0.22 fF. The top then adds its own wire on top of 10 fF that was never there. On out_data[67] at FF the arc at 2.88 fF fell from 213.96 ps to 204.62 ps once the load was left out.
- write_timing_model takes clock-to-output from the latest arrival in every corner. Without derates the earliest and latest arrival at FF still differ by about 8 ps (203.25 and 211.44 ps at out_data[67]), because the kit's pins carry a capacitance range and the early analysis uses its low end. The top reads hold from the fast view.
- Derates are not inside the arcs: write_timing_model sets the SDC's derates aside while it measures, and the top applies its own once, as intended. This holds for the setup and hold arcs too, and the top derates only cell and net delays, so no check arc carried the engine's 5% and 10% at all.
- Every arc was measured from an ideal edge. The top's spine wires bring slews of 11 to 140 ps at FF and up to 217 ps at SS to the engine's data pins and about 14 ps (FF) and 23 ps (SS) to its clock pin, and a scalar check arc cannot follow them.

The set_load and the latest arrival explain the reported case: the fast view's arc at the top's load, derated by 0.95 at the top, was 204 ps against 190 ps flat, and the fixed view gives 199.6 ps at 2.88 fF, or 189.6 ps after it.

Fix
---

flow/cce_engine.sdc drops set_load along with the driving cells when TIMING_VIEW is set, and takes the port delays from the clock's edge there instead of a reference register, whose arrival the derates would move. flow/views.tcl marks the clock propagated, which at_mean_arrival did before, sets the clock pin's slew to what the top delivers (23, 18 and 14 ps at slow, typical and fast), writes the view, and then rewrites its tables in the same session:

- every clock-to-output table is measured at its own load points with set_load, from the earliest arrival in the fast view and the latest in the others, without derates;
- every setup and hold arc becomes a table over constrained_pin_transition (5 to 400 ps), whose values are the tool's margin plus the change in the port's slack that the SDC's derates and the input slew make.

The edit fails when a correction finds no arc or a table's size does not match. scan_en and test_mode keep their arcs as written, because the top holds them by case analysis. The top's own views are written as the tool gives them, because flow/cce_top.sdc has no such view branch.

Check
-----

make flat-timing now also times the top through the engine's views in ENGINE_VIEWS (build/cce_engine by default), func at SS and FF, in scripts/view_timing.tcl, and compares every one of the 322 signal ports of each placement with the flat session of the same corner (scripts/port_slack.tcl). An input is compared by the slack through it, an output by the arrival at its loads at the top, and a port fed straight from a top port has that port's arrival taken out, because the top's port budgets count from the session's own mean clock arrival, which differs between the two sessions. The session fails on a difference above 3 ps, a port missing from either table, a port timed on one side only, a missing view or table, or a table without its header. At the resets OpenSTA's pin slack in the flat session read 28 ps more than the worst path through the same pin, so their slack is taken from that path in both sessions.

The views written before the fix fail it. They were kept in build/views/old, and the failure is shown by

    make flat-timing MODES=func ENGINE_VIEWS=build/views/old TOP_NETLIST=build/cce_top/final.v

Results
-------

Commands, with one thread a session:

    BUILD=build/views DESIGN=cce_engine CORNER=fast openroad -exit -no_init -threads 3 flow/views.tcl
    BUILD=build/views DESIGN=cce_engine CORNER=slow openroad -exit -no_init -threads 1 flow/views.tcl
    make -j2 flat-timing MODES=func FLAT=build/views/flat_new TOP_NETLIST=build/cce_top/final.v \
        ENGINE_VIEWS=build/views/cce_engine STA="sta -no_init -no_splash -threads 1 -exit"

The old views were compared against the same flat tables by running scripts/view_timing.tcl with ENGINE_VIEWS=build/views/old, as the make rule does.

::

    flat func slow: setup worst 16.6 ps, TNS 0.0 ps, 0 failing endpoints: PASS
    flat func fast: hold worst 1.4 ps, TNS 0.0 ps, 0 failing endpoints: PASS
    views slow: 1288 ports, worst difference +2.95 ps: PASS
    views fast: 1288 ports, worst difference -1.07 ps: PASS

    views fast: 1288 ports, worst difference +15.15 ps: FAIL (1 failed)      (old views)
    views slow: 1288 ports, worst difference +67.99 ps: FAIL (1 failed)      (old views)

.. list-table:: View against flat at the engine ports, all four placements (ps, positive is slack that only the view shows)
   :header-rows: 1

   * - ports
     - old views, FF
     - fixed views, FF
     - old views, SS
     - fixed views, SS
   * - outputs (644)
     - +10.4 to +15.2
     - -0.9 to +0.9
     - -16.2 to -11.4
     - -1.3 to +0.3
   * - inputs (644)
     - -9.2 to +11.5
     - -1.1 to +1.0
     - +21.8 to +68.0
     - +1.2 to +3.0

.. list-table:: Single ports (ps; arrival at the top's load for outputs, slack for inputs)
   :header-rows: 1

   * - port, corner
     - flat
     - old view
     - fixed view
   * - u_engine1/out_data[67], FF arrival
     - 296.25
     - 310.59
     - 296.97
   * - u_engine1/out_data[50], FF arrival
     - 300.10
     - 314.49
     - 300.69
   * - u_engine1/out_data[67], SS arrival
     - 570.26
     - 583.25
     - 571.42
   * - u_engine1/in_data[5], FF hold slack
     - 69.19
     - 74.94
     - 69.21
   * - u_engine3/out_ready, SS setup slack
     - 647.41
     - 715.40
     - 649.77

The check was also seen to fail with a missing view (``FAIL input: '.../cce_engine_fast.lib' cannot be read``), with a flat table that lost its header (``FAIL flat table: ... no port slack min table``) and with one cut to 1,000 lines (``FAIL ports: 289 ports timed on one side only or missing``).

Hold margin at the top
----------------------

With the views within 3 ps of flat at every engine port, flow/hold_swap.tcl keeps the same 3 ps margin on paths through a hardened block's outputs as elsewhere. Those paths are still read from one report and swapped together, because reading their points in Tcl stopped OpenSTA.

Not run
-------

The typical view was not written or compared. Only func was compared; bist has the same constraints, and the scan modes were not compared. The top's netlist in the signoff folder was missing, so the top's own final.v from the same database (top run t5) was named instead, and its flat results match the run's record. The top was not rebuilt with the new views, so the effect of the 3 ps margin on the top's hold swaps is not measured. The inputs at SS sit between +1.2 and +3.0 ps, close to the limit, and the clock pin's slew is taken from top run t5, so a new top tree can move them.
