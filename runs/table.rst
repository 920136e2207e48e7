Runs
====

Slack is the worst at SS for setup and at FF for hold, in ns, over the four modes unless the record says otherwise. Overflow comes from global routing and the DRC count from detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area (um2)
   * - :doc:`engine_place_scan_enable`
     - engine placement
     - -0.811 (flow mode), +0.068 (func)
     - -1,374 (flow mode)
     - -0.014
     - not routed
     - not routed
     - 6,469
   * - :doc:`engine_place_supplies`
     - engine placement
     - +0.096
     - 0
     - -0.011
     - not routed
     - not routed
     - 6,435
   * - :doc:`engine_place`
     - engine placement
     - +0.092
     - 0
     - -0.011
     - not routed
     - not routed
     - 6,696
   * - :doc:`top_place`
     - top placement
     - +0.020
     - 0
     - -0.010
     - not routed
     - not routed
     - 55,371
   * - :doc:`engine_place_ways2`
     - engine placement
     - +0.079
     - 0
     - -0.011
     - not routed
     - not routed
     - 6,842
   * - :doc:`top_place_eleven_chains`
     - top placement
     - +0.026
     - 0
     - -0.010
     - not routed
     - not routed
     - 55,720
   * - :doc:`engine_cts_route`
     - engine global route
     - +0.027 (flow mode)
     - 0
     - -0.006 (flow mode)
     - 0
     - not routed
     - 7,592
   * - :doc:`engine_route`
     - engine final, whole signoff (r10)
     - +0.0048 (every mode, extracted)
     - 0
     - +0.0045
     - 0
     - 0 (router); 34 V1.S.3 markers (DRC deck)
     - 7,275
   * - :doc:`top_signoff`
     - top final, whole signoff (ECO'd)
     - met in every mode (extracted)
     - 0
     - met
     - 0
     - about 8,800 (patches lost in the ECO)
     - 56,512
   * - :doc:`engine_route` (e2)
     - engine final, whole signoff
     - +0.0105 (every mode, extracted)
     - 0
     - +0.0037
     - 0
     - 0 (router); 45 V1.S.3 markers (DRC deck)
     - about 7,275 (r10's; e2 added 11 swaps and moved cells)
   * - :doc:`top_grid_tree` (t3)
     - top final, whole signoff
     - met in every mode (extracted); flat +0.0166
     - 0
     - met (signoff); flat -0.0021
     - 0
     - 0 (router); 130 V1.S.3 and 8 M6.S.2 markers (DRC deck)
     - 56,484 (global route)
   * - :doc:`top_grid_tree` (t5)
     - top final, whole signoff
     - met in every mode (extracted); flat +0.0166
     - 0
     - met (signoff); flat +0.0014
     - 0
     - 0 (router); 130 V1.S.3 and 8 M6.S.2 markers (DRC deck)
     - 56,484 (t3's global route; t5 swapped 62 cells)
   * - :doc:`closure` (e3)
     - engine final, whole signoff (make)
     - +0.0178 (every mode, extracted)
     - 0
     - +0.0038
     - 0
     - 0 (router); 0 (DRC deck, 36 windows)
     - 7,259 (cells, final)
   * - :doc:`closure` (t6)
     - top final, whole signoff
     - met in every mode (extracted); flat +0.0190
     - 0
     - -0.0025 (signoff, 51 endpoints); flat -0.0124
     - 0
     - 0 (router); 0 (DRC deck, 130 windows)
     - 56,326 (cells and macros, final)
   * - :doc:`rebuild` (e4)
     - engine final, whole signoff (make, from an empty build folder)
     - +0.0289 (every mode, extracted)
     - 0
     - -0.0075 (signoff, 15 endpoints)
     - 0
     - 0 (router); 0 (DRC deck, 36 windows)
     - 4,769 (cells, final)
   * - :doc:`rebuild` (e5, trial)
     - engine final from e4's placement, signoff electrical, slack and clocks
     - +0.0263 (every mode, extracted)
     - 0
     - +0.0033
     - 0
     - 0 (router); DRC not run
     - not measured
   * - :doc:`rebuild` (t7, trial)
     - top ECO against e3's committed views
     - +0.0083 (flow, extracted)
     - 0
     - +0.0032 (flow)
     - 0
     - 0 (router)
     - 56,482 (global route)
   * - :doc:`rebuild` (t8)
     - top final, signoff without drc and mutants (make, from an empty build folder)
     - +0.0362 (every mode, extracted); flat +0.0362
     - 0
     - -0.0100 (signoff, 55 endpoints); flat -0.0100
     - 0
     - 0 (router); 0 (DRC deck, 130 windows)
     - 3,898 (cells, final)
   * - :doc:`release` (t9)
     - hold stage on t8's ECO database (trial), signoff slack, electrical, clocks, routing
     - +0.0375 (flow)
     - 0
     - +0.0045 (signoff)
     - 0
     - 0 (router)
     - not measured (t8's cells and 132 buffers)
   * - :doc:`release` (e6)
     - engine final, whole signoff with --record and again in make signoff (make, from an empty build folder): SIGNOFF PASS
     - +0.0283
     - 0
     - +0.0037
     - 0
     - 0 (router); 0 (DRC deck, 36 windows)
     - 4,772 (cells, final)
   * - :doc:`release` (t10a)
     - top final, whole signoff with --record: SIGNOFF FAIL on drc (40 V1.M1.EN.1 markers)
     - +0.0257
     - 0
     - +0.0060
     - 0
     - 0 (router); 40 (DRC deck, 130 windows)
     - 3,917 (cells, final)
   * - :doc:`release` (t10)
     - top final from its ECO, whole signoff with --record and again in make signoff: SIGNOFF PASS
     - +0.0262; flat +0.0262
     - 0
     - +0.0061; flat +0.0037 (inside the engines)
     - 0
     - 0 (router); 0 (DRC deck, 130 windows)
     - 3,917 (cells, final)
   * - :doc:`hold_recovery` (x1)
     - engine from e6's placement to its final database (trial): chains sorted by arrival, HB2xp67, margins of 5 ps
     - +0.0390 (ECO's extraction)
     - 0
     - +0.0031 (ECO's extraction)
     - 0
     - not checked
     - 4,647 (cells by the database's count, e6 4,761 on it)
   * - :doc:`hold_recovery` (x2)
     - top from t10's placement to global route (trial): chains sorted by arrival
     - -1.0573 (global route estimate)
     - -19.4
     - -0.2933 (global route estimate)
     - 24
     - not routed
     - not measured
   * - :doc:`hold_recovery` (x3)
     - top from t10's placement to global route (trial): leaves by squares, HB2xp67, margins of 5 ps
     - -0.0226 (global route, repaired)
     - -0.0226
     - +0.0052 (global route, repaired)
     - 0
     - not routed
     - not measured
   * - :doc:`hold_recovery` (x4)
     - top to global route (trial): chains as stitched at placement, HB2xp67, margins of 5 ps
     - +0.0249 (global route, repaired)
     - 0
     - +0.0050 (global route, repaired)
     - 0
     - not routed
     - not measured
   * - :doc:`hold_recovery` (x5)
     - top to global route (trial): as x3 with BUFx2; stopped on congestion after its hold repair
     - -0.1314 (global route estimate)
     - -0.1314
     - -0.0277 (global route estimate)
     - GRT-0116
     - not routed
     - not measured
   * - :doc:`hold_recovery` (e7)
     - engine final, make from an empty build folder, whole signoff with --record: SIGNOFF PASS
     - +0.0763
     - 0
     - +0.0056
     - 0
     - 0 (router); 0 (DRC deck)
     - 4,671 (cells, final)
   * - :doc:`hold_recovery` (x6)
     - top tree and global route with its chains in bands of height, and the engine's tree stage (trial): the engine's databases byte for byte e7's
     - +0.0378 (top, tree stage)
     - 0
     - +0.0039 (top, tree stage)
     - not judged (stopped)
     - not routed
     - not measured
   * - :doc:`hold_recovery` (t11a to t11c)
     - top of release 1.1: stopped twice at global route (DPL-0036) and once at the ECO (a taken port buffer name), each mended
     - -0.1575 (t11c, first extraction)
     - -0.2442
     - -0.0006 (t11c, first extraction)
     - 0
     - routed, not checked
     - not measured
   * - :doc:`hold_recovery` (t11d)
     - top of release 1.1 from its ECO: ECO done, hold stage not finished
     - -0.1823 (ECO extraction, engine 3's scan inputs)
     - -0.8495
     - not measured
     - 0
     - routed, not checked
     - not measured
   * - :doc:`hold_recovery` (e8)
     - engine final, make from an empty build folder on a new machine, whole signoff with --record: SIGNOFF PASS, every figure equal to e7's
     - +0.0763
     - 0
     - +0.0056
     - 0
     - 0 (router); 0 (DRC deck)
     - 4,671 (cells, final)
   * - :doc:`hold_recovery` (t12a)
     - top global route: stopped on DPL-0036 inside repair_design
     - -0.4422 (global route estimate, before repair)
     - -2.8358
     - -0.0171 (global route estimate)
     - not judged (stopped)
     - not routed
     - not measured
   * - :doc:`hold_recovery` (t12b)
     - top ECO, with buffers along the channel on 110 nets: stopped after the ECO
     - -0.9973 (ECO extraction)
     - -8.2219
     - +0.0025 (ECO extraction)
     - 0
     - routed, not checked
     - not measured
   * - :doc:`hold_recovery` (t12c)
     - top global route, with buffers along the channel on 46 nets: stopped after global route
     - -0.4454 (global route, repaired)
     - -1.2511
     - +0.0032 (global route, repaired)
     - 0
     - not routed
     - not measured
   * - :doc:`hold_recovery` (t13)
     - top final, from its tree stage at 3eeca2f against e8, chains as stitched at placement; whole signoff with --record after its views were renewed
     - +0.0033
     - 0
     - +0.0030
     - 0
     - 0 (router); 0 (DRC deck)
     - 3,603 (cells, final)
   * - :doc:`register_reset` (e9)
     - engine final, make from an empty build folder at 1b34dad; whole signoff
     - +0.0763
     - 0
     - +0.0056
     - 0
     - 0 (router); 0 (DRC deck)
     - 4,671 (cells, final)
   * - :doc:`register_reset` (t14)
     - top final, register-port mend with the span register, scan modes timed as one clock; hold stage at 3c9cf42; whole signoff with --record (FAIL: crossings, clocks)
     - +0.0055
     - 0
     - +0.0060
     - 0
     - 0 (router); 0 (DRC deck)
     - 3,619 (cells, final)
   * - :doc:`register_reset` (t15)
     - top final, register-port mend with the management synchronizer's second stage (b3f87eb), the offset table's own tree branch, the hold stage's pin-access retry; whole signoff with --record at 2f91ac1 (PASS)
     - +0.0031
     - 0
     - +0.0038
     - 0
     - 0 (router, signoff's checker); 0 (DRC deck)
     - 3,647 (cells, final)
   * - :doc:`register_reset` (e9, again)
     - engine final of e9, hand-off constraints written with both corners' parasitics; whole signoff with --record at e84f7e9 (PASS)
     - +0.0763
     - 0
     - +0.0056
     - 0
     - 0 (router); 0 (DRC deck)
     - 4,671 (cells, final)
