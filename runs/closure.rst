Closure runs e3 and t6
======================

Engine run e3 and top run t6 answer the misses of the whole sign-off runs e2 and t5: the top's IR drop, the LVS short into an engine's margin, V1.S.3 at both levels, M6.S.2 at the top's east pins, the engine views' optimistic hold, and the BIST multiplexers that synthesis had merged into logic. Every fix went into the scripts before the engine's run, and the top's fixes were judged at the grid and at global route before detailed routing.

Engine run e3
-------------

Run e3 is `make signoff-engine` in a separate checkout of the repository at eight threads (commits 5d453f8 to 8d37e62 for the stages it ran), from synthesis to the whole signoff run. An earlier start at dcc1dd6 sized its core from the new netlist at 52% and came out at 81.432 x 163.350 um, over the locked outline goal of 13,250 um2, so it was stopped at global routing, and the floorplan now keeps the outline fixed at RTL freeze (80.946 x 162 um). The netlist after the scan swap fills 52.8% of that core.

What changed against e2:

- The wrappers' BIST multiplexers are AO22 cells with a select inverter (rtl/cce_bist_mux.sv): 31,452 cells at synthesis against 30,267.
- The abstract obstructs M1 to M6 to the outline, and scripts/check_abstract.py passes on it.
- M6 pins reach 0.272 um inward, to where no via on an M5 or M7 track can end within 40 nm of the pin.
- The router gets a 30 nm V1 spacing (flow/via_rules.tcl), and 46 supply via1 arrays gave up an end cut beside a cell's own V1 (flow/via_supply.tcl). Detailed routing ended clean after seven passes.
- The views are written with the new flow/views.tcl. Written again side by side in run t6's folder from the same database, they came out byte for byte the same.

The whole run (closure/signoff_e3.txt) ended SIGNOFF FAIL with 26 checks passing. DRC found no marker of V1.S.3 or any other rule in the 36 sampled windows, and the pending row for V1.S.3 has gone. Slack passes in all 72 items (setup +17.8 ps at SS, hold +3.8 ps at FF), LVS, IR drop (0.95%), routing, gatesim, equivalence and the mutants (26 of 30, 18 of 20) pass. Three checks failed:

- electrical: 244 to 254 pins over the 320 ps slew limit, all on one tie net. The hash banks' write masks are tied to 1 in the RTL, and with the multiplexer built from cells the constant reaches 256 AO22 inputs from one TIEHI cell (1.12 ns at SS), which repair_design leaves alone. The placement stage now runs repair_tie_fanout, which gave 256 tie cells with one load each when the stage ran again on e3's scan database in a scratch folder.
- clocks: 77.8 ps of clock slew at TT against 60 ps on 31 clock pins. The leaf buffer clkbuf_3_6_0__26504_ drove 15 registers up to 26 um away, and the ECO's supply moves took it 4.7 um further onto an M5 strap. The engine's tree stage now moves leaf buffers to the middle of their registers, as the top's has done since run t3 (flow/leaf_moves.tcl); on e3's placement it moved three leaves, one of them 39 um.
- record: the synthesized cell count changed with the multiplexers; the next run with --record writes it again.

Both fixes need a new engine run, which this pass did not make. They are rows of signoff/pending.

.. list-table:: Engine, runs e2 and e3 (signoff, extracted)
   :header-rows: 1

   * - figure
     - e2
     - e3
   * - cells at synthesis
     - 30,267
     - 31,452
   * - placed cells
     - 33,303
     - 34,033
   * - setup at SS, hold at FF
     - +10.5 ps, +3.7 ps
     - +17.8 ps, +3.8 ps
   * - IR drop, VDD
     - 0.95%
     - 0.95%
   * - V1.S.3 markers
     - 45
     - 0
   * - power, workload
     - 82.3 mW
     - 82.3 mW
   * - clock slew at TT
     - passing
     - 77.8 ps (limit 60)
   * - utilization, final
     - 57.3%
     - 58.3%

Top run t6
----------

Run t6 ran the top's stages one by one from a separate checkout at eight threads (flow scripts of 5ec148d to 8d37e62), in its own folder, from the floorplan to the views. Its floorplan, grid, placement and clock tree read the new engine abstract and engine run e2's timing views, since e3's views did not exist yet; its ECO, final stage and views read e3's views, written in t6's folder from e3's final database.

Grid. signoff's drop map of t5 fed each engine's 82 mW in at the middle of its M6 supply pins, where the top's nearest M7 strap of the rail stood 1.1 um (MY engines) to 3.6 um (R0 engines) away, and the M8 straps stood 12.5 um apart. The grid script now finds the engines as placed and puts a VDD M7 strap of 0.544 um on each engine column's middle line, with VSS beside it, the pairs repeating at 5.938 um (the 17th part of the 100.946 um between the two columns' middles), and M8 pairs of 1.9 um every 5.4 um, the VDD strap over the VDD pins of both engine rows, which stand 0.54 um out of step. Drawn again on t5's routed database with pdngen -ripup in a scratch folder, signoff --only ir read:

.. list-table:: Top drop on t5's database (signoff --only ir)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst place
   * - t5's grid
     - 24.6 mV (3.51%)
     - 24.3 mV (3.47%)
     - the engines' middles
   * - M7 and M8 in the engines' macro grid
     - 18.1 mV (2.59%)
     - passing
     - the offset table
   * - final grid
     - 6.4 mV (0.92%)
     - 9.4 mV (1.35%)
     - the offset table (VDD), the engines (VSS)

The second attempt put the engines' own M7 and M8 straps in their macro grid. pdngen cut the core grid's M8 at the engines' edges, so the offset table reached fewer M9 straps and its drop doubled, and with the engines' halo the margins between the die edge and the engines became channels that pdngen could not repair. The final grid keeps M7 and M8 in the core grid. On t6's routed database the same check read 6.6 mV (0.95%) on VDD and 9.1 mV (1.31%) on VSS. The drop maps are closure/drop_vdd_t5.png and closure/drop_vss_t5.png before, and closure/drop_vdd_t5_new_grid.png and closure/drop_vss_t5_new_grid.png after, each drawn by scripts/drop_map.py with red at the 14 mV limit; closure/drop_vdd_t6.png and closure/drop_vss_t6.png are t6's whole run (6.3 mV and 9.1 mV).

Global routing left no overflow after 16 extra iterations, with M3 the fullest layer at 44.5% and M7 at 28.6%; the denser M7 power straps took 24% of M7's resources against t3. Setup was -13.4 ps and hold -7.0 ps before repair and +20.3 ps and +5.7 ps after it, on global-route parasitics. The congestion map is closure/congestion_t6.png. Detailed routing ended clean.

The ECO stage read e3's views. It moved 206 clock cells onto M5 straps, repaired 624 cells at a 10 ps margin and routed every net afresh in 48 minutes (8,244, 1,333, 1,075 and then 13 violations, clean at the end); on the extracted result 34 cells went to a slower flavour for hold. The hold swaps now keep the same 3 ps at the engine outputs as elsewhere, and one path through a block output was left with nothing to swap. Fill added 33,265 cells.

The whole run (`signoff run signoff/cce_top.toml -j 14`, closure/signoff_t6.txt) started before the top's hand-off views had been written from t6, so its rebuilt check found no built view and failed; written and committed afterwards, they pass (`signoff --only rebuilt`, 12 of 12 at the top and 10 of 10 at the engine). What the run found:

- LVS passes: the short into u_engine1's margin has gone with the closed abstract.
- IR drop passes, as it did on the routed database before the ECO (--only ir: 0.95% on VDD, 1.31% on VSS).
- Placement, grid, equivalence, electrical, crossings, macros, coverage, the bench, routing, gatesim and the mutants pass.
- Electrical passes, with the offset table's 46 tied mask pins still on one tie cell.
- slack fails in the four modes at FF: hold -2.5 ps on 51 of 10,483 endpoints, 56 ps in all, the worst from u_source_port.skid_valid into a scan input of g_pair[1]'s ingress registers. The ECO repairs hold by buffers before it routes again and only by Vt swaps after the final extraction, and the reroute left these.
- clocks fails at TT on one pin: bist_fail_high[10] hangs on the trunk net clknet_2_3_0_core_clk_regs, which drives 16 buffers and this one register over 47 x 36 um, 97.9 ps of slew. The leaf step moves only buffers that drive registers alone.

Own checks on the final netlists of e3 and t6 (closure/own_checks_t6.txt, closure/flat_timing_t6.txt):

- make check-bist-mux passes at both levels (1,296 engine and 104 top macro inputs, each behind one AO22).
- make scan-sim, reset-sim and bist-sim pass (37 macros within 3,554 core cycles), and so do make bist-faults (50 of 50 cases, closure/bist_faults_t6.txt) and make scan-capture (closure/scan_capture_t6.txt, 24,361 registers over 32 loads, no difference from the placed netlists; 144 of 178 clock gates opened by the loads, since their test enable is on scan_en).
- make check-physical fails on the top's pins: the 99 east M6 pins were 0.283 um long and, placed by their centre, ended 1 nm beyond the die. Their length is now even (376ef14), which a rerun of the top's floorplan stage confirmed; the rest passes at both levels (engine 52.8% as sized, 57.6% in the final database, SLVT 7.6% and 8.6%).
- make flat-timing passes setup in every mode (+19.0 ps at SS in func) and fails hold at FF by up to 12.4 ps on 63 endpoints, the scan inputs' paths into the collector's first chain registers, which the top's whole run through the views reads as met. The view comparison is within 3 ps at 1,281 of the 1,288 engine ports at each corner; ctl_idle and three other outputs differ by up to 4.3 ps at SS and 6.2 ps at FF.

DRC passes at the top in all 130 sampled windows: no marker of V1.S.3 or M6.S.2, nor of any other rule that signoff judges. The whole run ended SIGNOFF FAIL with 26 checks passing: setup +16.4 ps at SS, IR drop 1.31% (9.1 mV, VSS, at u_engine1), power 340.4 mW, mutants 27 of 30 and 17 of 20. It failed slack and clocks (above), rebuilt (the views written after the run started), levels (the engine's run e3 fails) and record (the synthesized cell count changed with the multiplexers).

.. list-table:: Top, runs t5 and t6 (signoff, extracted)
   :header-rows: 1

   * - figure
     - t5
     - t6
   * - IR drop, VDD and VSS
     - 3.51%, 3.47%
     - 0.90%, 1.31%
   * - DRC rules failing
     - V1.S.3 (130), M6.S.2 (8)
     - none
   * - LVS
     - one short into u_engine1
     - clean
   * - setup at SS, hold at FF
     - met, met
     - +16.4 ps, -2.5 ps (51 endpoints)
   * - clock slew at TT
     - passing
     - 97.9 ps on one pin
   * - power, workload
     - 340.2 mW
     - 340.4 mW
   * - placed cells (top level)
     - 25,294
     - 25,242

Not done in this pass: a new engine run with the tie and leaf fixes, hold buffers after the top's final extraction, a top run from the floorplan with the even pin lengths, and `make signoff` end to end from a clean checkout.
