Release 1.0
===========

Release 1.0 of magelang-cce is the hard block cce_top with its hardened partition cce_engine, built by make at eight threads from an empty build folder (engine run e6, top run t10; the run record is runs/release.rst) and signed off by ``signoff run --release`` at both levels. The release commit is b9f4542, tagged v1.0: there ``signoff run --release`` ends SIGNOFF PASS at both levels (runs/release/signoff_release.txt).

Hand-off set
------------

make builds every file into build/handoff; the text views are also committed in handoff/, and signoff's rebuilt check compares each committed file with the one just built.

.. list-table::
   :header-rows: 1

   * - file
     - what made it
     - committed
   * - cce_top.gds (engines merged), cce_engine.gds
     - the flow's GDS stage from each level's final DEF (make top-gds, make engine-gds)
     - no: 90.1 MB (top), 52.3 MB (engine)
   * - cce_top.lef
     - flow/views.tcl from the top's final database
     - yes
   * - cce_engine.lef
     - flow/cce_engine_pdn.tcl from the engine's power grid database, pins as placed
     - yes
   * - cce_top_{slow,typical,fast}.lib, cce_engine_{slow,typical,fast}.lib
     - flow/views.tcl, one corner a session, from the final database and its extraction, with an SDC without a driving cell
     - yes
   * - cce_top.v, cce_engine.v
     - flow/final.tcl (final netlists with fill and decap cells)
     - no: 4.9 MB (top), 6.5 MB (engine)
   * - cce_top_{slow,typical,fast}.spef, cce_engine_{slow,typical,fast}.spef
     - signoff's extraction in each level's whole run
     - no: 46.6 MB (top), 70.6 MB (engine), each corner
   * - cce_top_{func,bist,shift,capture}.sdc, cce_engine_{func,bist,shift,capture}.sdc
     - scripts/handoff/sdc.tcl, each mode's constraints resolved on the final database
     - yes
   * - cce_top_pins.txt, cce_engine_pins.txt
     - scripts/handoff/pin_order.tcl from the final databases
     - yes
   * - cce_top_budgets.txt, cce_engine_budgets.txt
     - scripts/handoff/budgets.py and scripts/handoff/port_timing.tcl
     - yes
   * - cce_top_scan_map.txt
     - scripts/handoff/scan_map.tcl from both final databases and the flow's scan maps
     - yes
   * - cce_top_bist_map.txt
     - scripts/handoff/bist_map.py from both final netlists and the BIST RTL
     - yes

Figures
-------

Each figure is from the whole sign-off runs of make signoff on engine run e6 and top run t10 (runs/release.rst), unless it names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - cce_engine (e6)
     - cce_top (t10)
   * - outline
     - 80.946 x 162.000 um
     - 187.326 x 337.500 um
   * - cells at synthesis, placed (fill and taps aside)
     - 31,452, 34,466
     - 16,937, 27,204 (165,068 in the block with its four engines)
   * - setup slack at SS, every mode
     - +28.3 ps
     - +26.2 ps
   * - hold slack at FF, every mode
     - +3.7 ps
     - +6.1 ps
   * - clock slew at TT, port skew
     - 25.3 ps, 43.1 ps
     - 27.5 ps, 39.6 ps
   * - static IR drop, worst rail
     - 0.95% (VDD)
     - 1.31% (VSS)
   * - power on the bench workload
     - 82.3 mW
     - 340.6 mW with the four engines
   * - DRC in the sampled windows, LVS, routing
     - clean (36 windows), clean, clean
     - clean (130 windows), clean, clean
   * - bench runs, gatesim, coverage (lines, branches)
     - 12 of 12, 24 of 24, 99.8% and 99.6%
     - 12 of 12, 24 of 24, 99.9% and 99.5%
   * - mutants caught (all, control)
     - 26 of 30, 18 of 20
     - 27 of 30, 17 of 20

The bench's rates on the RTL (bench runs workload and rates): 15.35 bytes a cycle sustained on the 256-chunk workload (15.18 over the whole run with its changes of mode), 15.57 on fill only. Memory BIST of all 37 macros takes 3,554 core cycles on the RTL and on the final netlists.

Known limits
------------

- The compress rate falls above 1 KiB of compressed size a chunk, as the specification states: 7.59 bytes a cycle at 2 KiB a chunk and 5.20 on incompressible data (bench run rates, against about 8 and 5.3 in the plan).
- The register files have a typical timing view only, so timing through a macro is an estimate under a 10% derate, and their power is the specification's budget for one macro.
- The kit has no LVS deck and no antenna rules: signoff traces metal and vias to the cells' pins, extracts no device, and runs no antenna check. Its DRC deck runs on sampled windows (36 of the engine's 153, 130 of the top's 646).
- The IR figures are static, at the workload's power.
- doc/integration.rst, Known limits, lists these with the hold margins and the constraints' read-back.

Open items
----------

- Review row R3-5: a candidate that needs only a word an earlier candidate already reads is dropped, 3.9% of the workload's candidates and 3.0% of its compressed size on the reference model. The fix is a functional change, left for after this release; the row stands in signoff/pending as the project's own.
- Two of the top's surviving mutants (the bucket update's arrival term and the decoder's current_has_upper) have not yet been analysed, and the engine's and top's other survivors are listed with their reasons in runs/function_checks.rst.
