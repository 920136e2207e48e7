Engine routed
=============

The placed engine (:doc:`engine_place_ways2`) was taken through the tree, global and detailed routing, an ECO on extracted wires, fill and GDS with the stages behind make engine-cts, engine-grt, engine-route and engine-final, on pinned thread counts in build folders of their own (r8 for the tree and routes, r9 for the ECO). Timing at each stage is in the flow mode with the slow and fast corners loaded together. Figures marked signoff come from `signoff run signoff/cce_engine.toml` on the database named.

Tree
----

Two changes to the tree stage came from the first run (:doc:`engine_cts_route`). The scan chains are stitched again once the tree is built, walking the leaves of the tree in strips of 10 um and each leaf's registers in strips of 2 um, so that neighbours in a chain share a leaf. The register files' bank buffers are fed from one level above their nearest leaf and placed beside the bank's clock pins, so that a bank is clocked with the registers rather than 45 ps after them.

.. list-table:: Engine after the tree (placement parasitics)
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF after repair
     - hold buffers
     - into register files
     - scan inputs behind a hold buffer
     - area
   * - first run (chains from placement)
     - +29.9 ps
     - +14.0 ps
     - 7,567
     - 1,127
     - 2,512
     - 7,589 um2
   * - chains restitched, banks fed from above
     - +39.2 ps
     - +14.2 ps
     - 3,142
     - 532
     - 352
     - 7,267 um2

The restitch found 566 leaves (the clock gates' branches count as leaves), kept 12 chains of at most 407 registers and wrote the scan map, build/cce_engine/scan_map.txt.

Routing
-------

Global routing left no overflow, with M3 the fullest at 47.0% and M2 at 36.2% (313,596 um). On global-route parasitics, repair left setup at -15.1 ps on the decoder's clock gate enable (_52033_/ENA) and hold at +2.0 ps. Detailed routing on ten threads took 34 minutes and ended clean after seven passes: 10,033, 1,226, 806, 6, 1, 1 and 0 violations, against 11,461 after the first pass of the earlier run. The wires are 254,416 um, most on M3 (101,129 um) and M2 (56,731 um), none above M6.

The routed database was then judged by signoff (slack, clocks, electrical and parasitics only):

.. list-table:: Routed engine before the ECO (signoff, extracted)
   :header-rows: 1

   * - item
     - figure
   * - setup at SS, every mode
     - +6.8 ps (the decoder's clock gate enable, gated branch clocked 142 ps early)
   * - hold at FF, every mode
     - -3.9 ps, one endpoint: u_output_fifo.u_macro/waddr_in[6]
   * - slew at SS
     - 3 pins over 0.32 ns, the worst 0.357 ns (_45345_/B)
   * - port buffers
     - 10 ports meet logic with no buffer between (out_ready and nine scan outputs)

The flow's own timing on the same database read +163.7 ps of setup and -23.3 ps of hold. extract_parasitics had reached neither corner of the session, which timed ideal wires. The ECO stage now writes the SPEF and reads it for each corner, and then reads +6.8 and -3.9 ps, as signoff does.

A whole signoff run of this database, filled and streamed without the ECO (r8a), failed equivalence at 16 registers (bit 6 of each u_control.entry_size entry) and one register-file input, and the workload failed on its netlist. The cause was a net name. Placement had buffered the first chain's old end, and its net kept the name scan_out[0] when the restitch moved the port to the new end. The written netlist joined that net to the port again, so the port had two drivers and the functional logic behind the old end read the wrong one. With the net renamed, the same database passes equivalence and structure (r8b, --only equiv,structure). The restitch, the port buffers and the final stage now rename such nets.

ECO
---

The ECO stage (make engine-final runs it between routing and fill) times the routed database on extracted wires and repairs what is left. It gave every signal port a buffer of its own (163 BUFx4, where signoff had counted 10 ports that met logic directly, since an input with a second load or an output net that also fed logic counts as unbuffered here), mended two slew misses, resized one cell on the clock gate enable path and added 43 hold buffers at a 10 ps margin. The first attempt routed only the touched nets after incremental global routing, and the detailed router then stopped on 5,476 nets whose guides missed a pin. The stage now destroys every signal wire and routes the database afresh from new guides, which took 32 minutes on eight threads and ended clean after seven passes (10,283, 1,256, 896, 38, 1, 1, 0).

.. list-table:: Engine around the ECO (flow timing with extracted wires read per corner)
   :header-rows: 1

   * - database
     - setup at SS
     - hold at FF
     - routing violations
   * - routed (r8)
     - +6.8 ps
     - -3.9 ps
     - 0
   * - after the ECO (r9)
     - +4.8 ps
     - +4.5 ps
     - 0

Fill added 40,829 filler and decap cells.

The whole signoff run of this database (r9) passed 24 checks, gatesim, equiv, rtl, slack in every mode and corner, power and mutants among them, and failed four: ir, drc, electrical and record. Setup is +4.8 ps at SS and hold +4.5 ps at FF in all four modes, and the workload draws 82.2 mW. electrical found six pins over the 0.32 ns slew limit, up to 0.365 ns, all on write data into hash bank 3. Their seven drivers were then swapped to their SLVT twins on the same database (r10), which moved no wire and left setup and hold where they were. The ECO stage now does that swap itself after its reroute.

.. list-table:: Engine sign-off misses
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ir
     - VDD 1.47%, VSS 1.55% (limit 1%), worst at clock buffers
     - the M1 rails reach the M5 straps only every 5.4 um, with nothing on M2
   * - drc
     - V1.S.3, 34 markers in the 36 windows sampled
     - the technology LEF gives V1 an 18 nm spacing, so the router does not see the deck's 30 nm corner-to-corner rule for vias without an M2 end-cap
   * - electrical (r9 only)
     - 6 pins up to 0.365 ns
     - mended by the Vt swap in r10
   * - record
     - no row yet in runs/signoff.csv
     - the r10 run wrote it

The whole run of the swapped database (r10, make's results folder build/cce_engine, with --record) ended SIGNOFF OPEN: 25 checks passed, electrical among them, and ir and drc failed with the figures above, both listed in signoff/pending. It wrote the engine's rows of runs/signoff.csv. The own physical checks pass on it (make check-physical: utilization 52.0% as sized and 57.3% in the final database with fill left out, no wire above M6, SLVT 9.6% of cells, chains of at most 407).

The report lines are in engine_route/signoff_r9.txt, engine_route/signoff_r10.txt and engine_route/eco.txt.

.. image:: engine_route/final.png

IR drop: clock cells off the rails' dead ends (run e2)
-----------------------------------------------------

The drop map of run r10 (signoff's ir/VDD.voltage.csv and VSS.voltage.csv, read by 10 um tile) put the median cell at 0.33 mV and the 99th percentile at 1.8 mV; only clock cells stood out. The four bank clock buffers at the hash banks' clock pins read 9.2 to 10.3 mV, and tree buffers just east of the hash banks up to 10.9 mV on VSS. All sat where the M1 rails have no strap nearby: the grid's M5 straps stop at a macro's halo, so the rails beside a register file end in stubs of up to 5.4 um with a strap at one end, or run under the halo for up to 20 um, and 70 ohm/um of M1 then carries a BUFx12's current. The grid itself was left as it is.

The ECO stage now moves each cell that drives a clock net and sits more than a micron from the nearest strap on such a stretch onto that strap (flow/supply_moves.tcl), and routes the database again. Run e2 took the routed database that r9 and r10 came from (build/cce_engine/route.odb) through the changed ECO stage: 163 port buffers as before, 116 clock cells moved (legalization displaced none more than 4.2 um), repair at a 10 ps margin and a full reroute on six threads, clean after six passes (10,583, 1,216, 826, 39, 5, 0).

Moving clock cells after the last repair on extracted wires left hold at -4.3 ps at FF on the bucket update's recent_row registers, read on the rerouted and extracted database. The ECO stage now ends with swaps to a slower Vt on the worst hold paths (flow/hold_swap.tcl): eleven launching flip-flops went from LVT to RVT, each with over 180 ps of setup slack, and hold came to +3.7 ps with setup at +10.5 ps, read in a new session, since the swapping session reads setup wrongly after a flip-flop's master changes. The swaps join the list that the final stage applies, so no wire moved. The stage was run twice on the same input, once stopped before the hold swaps and finished by hand, once whole through make; both gave the same eleven swaps.

The engine's latest clock arrival in its slow view rose from 289.8 to 323.9 ps (earliest 216.0 to 218.9 ps), which moves the middle of the range that the top balances against by 18 ps; the top's tree in run t3 was built against the r10 view, and the top's ECO reads the e2 views.

.. list-table:: Engine before and after the supply moves (whole signoff runs)
   :header-rows: 1

   * - run
     - IR drop VDD, VSS
     - worst place
     - setup at SS, hold at FF
     - DRC
   * - r10
     - 1.47%, 1.55%
     - bank and tree clock buffers beside the hash banks
     - +4.8 ps, +4.5 ps
     - 34 markers of V1.S.3
   * - e2
     - 0.95%, 0.91%
     - the hash banks' own M4 supply pins (6.6 mV)
     - +10.5 ps, +3.7 ps
     - 45 markers of V1.S.3

.. image:: engine_route/final_e2.png

The whole run of e2 (build/cce_engine, --record, engine_route/signoff_e2.txt) passed 25 checks with timing in every mode and corner, gatesim 24 of 24, equivalence, lvs, routing, electrical, clocks and mutants, and its power is 82.3 mW. Its verdict was SIGNOFF FAIL only because the two IR rows of signoff/pending no longer failed (signoff asks for such rows to be removed). With the rows removed, the same database was run whole again (-j 8, --record, engine_route/signoff_e2b.txt) and ended SIGNOFF OPEN: 26 checks pass, ir among them, and drc stays open on V1.S.3.

Open
----

- The IR drop is within 1% since run e2, by 0.05 points at the hash banks' own supply pins. A denser grid over the banks would give margin. The V1 corner spacing needs a router that knows the rule, for example a run-time copy of the technology LEF with it, and another route.

- The decoder's clock gate enable is the worst setup path at every stage, 6.8 ps to spare after routing. Its path leaves the parser's bit offset through a buffer with a fanout of 100.
