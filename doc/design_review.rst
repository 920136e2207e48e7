Design review
=============

The plan was reviewed against the requirements before design work began, and again later from the plan alone. Each row is a case that was worked through the plan and failed, with the fix that the specification now carries and the test or run that shows it. Rows DR-1 to DR-17 come from the first review, rows R2-1 to R2-5 from the second, rows R3-1 to R3-7 from a review of the specification's departures from the plan (match extension, own reads, whole-group tokens, WAYS and the decoder's copy reads), rows R4-1 to R4-8 from the misses of the first whole sign-off runs (engine run e2, top run t5), rows R4-9 to R4-12 from the rebuild of both levels (engine run e4, top run t8), and rows R4-13 and R4-14 from the release pass (trial t9, engine run e6, top run t10). No requirement was eased by any fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A compress chunk for engine 0 overwrites history while the engine still decodes its earlier decompress chunk, and a decompress chunk's input overwrites hash buckets that a parse still uses.
     - high
     - An engine takes a chunk's input only into free banks, and the distributor waits for in_ready (specification, Bank ownership).
     - bench run mode_switch, checked byte for byte against the model
   * - DR-2
     - A match found at one position needs a history address that is registered ahead of the BIST multiplexer, so the parse loop would take three cycles.
     - high
     - Matches start only at the first position of a group, every read is issued ahead of the decision, and the decision closes in one cycle on registered results. Extension uses the next group's own candidate reads.
     - placed timing of the decision loop; RTL assertion of one group decided per cycle
   * - DR-3
     - scan_en passing through a scan flip-flop at the port drops scan enable for a cycle during shift.
     - high
     - scan_en and test_mode are buffered, not registered, and held by case analysis.
     - scan shift simulation of every chain: make scan-sim on the final netlists of e6 and t10, in make signoff (runs/release.rst)
   * - DR-4
     - A BIST start with chunks in flight overwrites history, the FIFOs and the offset table.
     - high
     - The sequencer accepts a start only with no chunk in flight and every engine idle, and refuses it otherwise with a status bit. The ports stay closed until the hash clear after BIST ends.
     - bench run bist
   * - DR-5
     - Fill traffic: the drain holds two history banks a cycle while the next chunk's decoder needs them.
     - high
     - The drain has priority, and the decoder serves back-references from a copy of the new chunk's first KiB in the idle output FIFO.
     - bench runs workload and rates (fill rate)
   * - DR-6
     - Compress chunks of 1,200 bytes after fill chunks fill the 1 KiB output FIFO before the collector comes.
     - high
     - The specification states the rate against compressed size, and the workload's compress data stay within 1 KiB a chunk.
     - bench run rates (2 KiB and incompressible figures)
   * - DR-7
     - A 64-chunk run measured from the first beat cannot show 15 bytes a cycle.
     - high
     - The workload runs 256 chunks and counts from the 32nd completion, and prints the whole-run figure beside it.
     - bench run workload, goal bench_sustained_bytes_per_cycle
   * - DR-8
     - Own read-back and two-word candidates leave about 1.2 ways compared a lookup and drop a third of the lookups.
     - medium
     - An own window in flip-flops fed by one own read at most a slot, a one-word test for word offsets up to 4, and priority for the group's first position.
     - compared candidates per lookup, printed by the reference model on the workload
   * - DR-9
     - A size record leaves while the chunk's last beat is still held by back-pressure.
     - medium
     - The record is offered only after the beat with the chunk's last byte is taken, and the tail beat is flushed with strobes.
     - bench run dst_stall
   * - DR-10
     - A core reset during a register read turns the acknowledge into a pulse that the management clock may miss.
     - medium
     - The core side of the handshake is reset by the management reset and acknowledges only while the core is out of reset. STATUS bit 0 shows the core reset.
     - bench run resets
   * - DR-11
     - src_ready still reads 1 in the first cycle of a core reset, so a beat is taken and lost.
     - medium
     - Three-stage reset synchronizers, and the port valid and ready registers are reset from the second stage.
     - bench run resets
   * - DR-12
     - A cut across the spine carries four 128-bit buses and overflows its tracks.
     - medium
     - One shared ingress bus and one egress bus per pair of engines.
     - global route of the top with no overflow (top run t10, runs/release.rst)
   * - DR-13
     - The wrapper register makes ingress five cycles, not four.
     - low
     - The latency table counts five, and no stage may be added on ingress.
     - RTL assertions on ingress and egress latency
   * - DR-14
     - A clock gate whose enable is a reset-cleared valid never passes the clock during reset.
     - low
     - The gate wrapper forces its enable on while its domain's reset is asserted.
     - four-state simulation after reset: make reset-sim on the final netlists of e6 and t10, in make signoff (runs/release.rst)
   * - DR-15
     - A decompress descriptor of length 0 sends no beat, so its engine never starts.
     - low
     - Length 0 is a malformed chunk, delivered as a start message, with 4096 zero bytes and the error bit.
     - bench run malformed
   * - DR-16
     - Descriptor acceptance and the collector's offset update both write the offset table.
     - low
     - The running offset lives in collector flip-flops, and the table is written only at acceptance.
     - bench run desc_race
   * - DR-17
     - Hold repair on about 1,300 macro inputs per engine, and four banks do not fit a column with 10 um halos.
     - low
     - Halos of a few microns set by script, and room for hold buffers on each column's pin side.
     - hold at FF in signoff's slack check of e6 (+3.7 ps, 59 hold buffers on macro inputs) and t10 (runs/release.rst)
   * - R2-1
     - During a fill drain stalled by dst_ready, the next chunk's decoder passes its first KiB and reads back-references that the copy does not hold.
     - high
     - The decoder stops after writing 1,024 bytes until the previous drain has ended.
     - bench run dst_stall (500-cycle stall in mid-drain)
   * - R2-2
     - A malformed chunk can send the previous chunk's bytes from history to the destination.
     - high
     - Every byte from the error onwards is zero, written into history before the drain, and the rest of the input is discarded.
     - bench run malformed, against the model's zeros
   * - R2-3
     - A descriptor taken in the same cycle as a BIST start loses its offset-table write to the March test.
     - high
     - On a start request the sequencer first closes the ports and lets their registers empty, then checks for idle.
     - bench run bist (descriptor offered with the start request)
   * - R2-4
     - Matches that end inside a group make the decoder spend two cycles on one group.
     - high
     - Match lengths are whole groups, so every token starts on a group boundary.
     - compressed format; bench runs workload and rates
   * - R2-5
     - Drops during a drain depend on dst_ready, so the model cannot predict the compressed output.
     - medium
     - A compress parse starts only after the preceding drain has ended, and every stall freezes the parse and its reads together.
     - bench run mixed with back-pressure, checked byte for byte
   * - R3-1
     - Random bytes repeating every 3, 13 or 33 bytes: a live match ends whenever the next group's bucket lacks its offset (dropped at insertion, pushed out, or its read lost), so period 33 compresses to 1,789 bytes in 851 short matches.
     - high
     - Candidates test eight bytes and carry a passing offset into the next group, and an extension read of the first live entry's offset goes ahead of the candidates when the buckets missed it. Period 3, 13 and 33 now compress to 8, 41 and 41 bytes.
     - model tests of the carried offset and the extension read; compress unit bench with period data at WAYS 2, 3 and 4
   * - R3-2
     - At WAYS 2 the same period data compress to 1,373 to 1,620 bytes against 14 to 690 at WAYS 4, so WAYS changes the compress rate through the ratio.
     - high
     - With R3-1 most period data compress to a few dozen bytes at every WAYS, but not all: a pattern can keep losing its match to bank conflicts, and the named patterns of the specification's Rates section give 2,093, 1,048 and 1,052 bytes at WAYS 2 against 10, 44 and 76 at WAYS 4. Over 1,000 random patterns, 184 of period 33 exceed 70 bytes at WAYS 2 and 186 at WAYS 4, and 95 and 74 of period 13. WAYS 2 was kept for size. WAYS also moves the ratio of mixed text (623 bytes a chunk at 2, 531 at 4), which matters only for chunks above 1 KiB.
     - model figures per WAYS in the specification (scripts/period_sizes.py)
   * - R3-3
     - Fill traffic of period-33 data: during a drain, every other group's copy read straddles two words and takes two cycles, so the block falls to about 14.6 bytes a cycle.
     - high
     - See the decode-during-a-drain rule in the specification.
     - engine unit bench with straddling fill chunks
   * - R3-4
     - Every match offset in the bench's text data is a multiple of four, so no run exercises straddling reads.
     - medium
     - A straddle case of unaligned text is added to the bench.
     - bench run roundtrip (straddle case)
   * - R3-5
     - A candidate that needs only a word that an earlier candidate already reads is dropped.
     - low
     - Not fixed. On the workload's 128 compress chunks the reference model drops 8,361 of the 214,893 candidates found (3.9%), and 21,491 extension reads, whose words an earlier request of the same slot already reads. Served from that read, they would make the output 3.0% smaller (604.4 bytes a chunk against 623.3, ratio 6.78 against 6.57), and the 2 KiB chunks of compress_2k 0.05% smaller. The largest workload chunk is 771 bytes, under the output FIFO's 1 KiB, so the workload's rate does not depend on the ratio. A shared read would put a row comparator on the arbitration path, and it is left for after the release.
     - reference model on the workload and compress_2k cases, with the rule and with such requests served from the earlier read
   * - R3-6
     - Input after a well-formed chunk's last token was said to be ignored, which could leave it in the ring and stop the distributor.
     - low
     - The specification now says that it is read from the ring and discarded, as the decoder does.
     - decoder unit bench (garbage after the last token, length 8191)
   * - R3-7
     - The Rates section gave no rate against compressed size, no stall at a change of mode and no candidates count.
     - low
     - The Rates section gives them, from the bench's rate runs and the model.
     - bench run rates
   * - R4-1
     - signoff's drop map feeds each engine's current in at the middle of its M6 supply pins, and the top's M7 straps passed that line 1.1 um or more away, with M8 straps every 12.5 um: 3.51% on VDD and 3.47% on VSS against 2%.
     - high
     - A VDD M7 strap on each engine column's middle line at a pitch that divides the columns' distance (5.938 um), and M8 pairs every 5.4 um with the VDD strap over both engine rows' VDD pins, placed by query from the engines (specification, Power grid).
     - signoff's ir check on the top, drop maps before and after in runs/closure
   * - R4-2
     - A spine net ran on M2 and M3 in the 1.06 um margin that the engine's abstract left unobstructed, which LVS reported as a short into u_engine1.
     - high
     - The abstract obstructs M1 to M6 up to the outline (flow/abstract.tcl).
     - scripts/check_abstract.py on the written LEF, seen to fail on e2's abstract; signoff's lvs check on the top
   * - R4-3
     - The router's technology gives V1 18 nm of spacing, and the deck wants 30 nm corner to corner between cuts without an M2 end-cap (V1.S.3): 45 markers in the engine and 130 at the top, some of them cells' own V1 against supply via arrays.
     - medium
     - A 30 nm V1 spacing for the router (flow/via_rules.tcl), supply via1 arrays trimmed beside cells' V1 (flow/via_supply.tcl), and a repair step for what remains (flow/via_repair.tcl).
     - signoff's drc check at both levels
   * - R4-4
     - A via pad on the M7 track just short of a 32 nm M6 pin bar ended 34 nm from it, under M6.S.2's 40 nm: 8 markers at four east pins of the top.
     - medium
     - Every M6 pin reaches inward to where no via on a track of M5 or M7 ends within 40 nm of it, found by query (flow/pin_geometry.tcl).
     - signoff's drc check at both levels
   * - R4-5
     - The engine's fast view gave 204 ps of clock-to-output where the flat path took 190 ps, so the top read hold at the engine outputs 14 ps too well.
     - high
     - The view's SDC has no load or driver, and the views' check and clock-to-output arcs are rewritten from measured arrivals (flow/views.tcl); the top's hold repair keeps the same margin at block outputs as elsewhere.
     - the view-against-flat comparison in make flat-timing, seen to fail on e2's views (runs/engine_views.rst)
   * - R4-6
     - Synthesis merged the wrappers' BIST multiplexers into the BIST pattern logic: every macro input of e2's engine came from an AOI21 gate or an inverter.
     - medium
     - The multiplexer is built from an AO22 cell per bit with a select inverter (rtl/cce_bist_mux.sv), and the outline stays at its RTL-freeze size.
     - make check-bist-mux on the final netlists, seen to fail on e2's netlist and on tests/cases/bist_mux
   * - R4-7
     - The engine synthesizes to 31,452 cells at WAYS 2 against the estimate of about 24,000.
     - low
     - The specification's Size section gives the corrected plan with cells by unit; nothing is padded or cut.
     - hierarchical synthesis by unit, synthesis report of the engine
   * - R4-8
     - The top's databases of runs t3 and t5 were not the ones that make rebuilds, and make had not been run end to end.
     - medium
     - The engine is rebuilt by make at a pinned eight threads from a clean build of its stages; see the run record for what the top's run took from the scripts.
     - runs/closure.rst
   * - R4-9
     - The stage scripts took their thread count from THREADS, which make did not export, so every stage ran at four threads while the Makefile pinned eight.
     - low
     - make exports THREADS and a stage without it stops (flow/setup.tcl).
     - engine run e4 and top run t8 (runs/rebuild.rst)
   * - R4-10
     - The ECO routes every net again from fresh guides, and a 117-load enable net of the engine went from 260 ps at its far loads to 347 to 406 ps, past the 320 ps limit, where no Vt swap helps.
     - medium
     - Ahead of the reroute, nets of more than 40 loads that read over 60% of the limit are split into strips of at most 30 loads, each behind its own buffer (flow/load_split.tcl), and nets within 40% of the limit are repaired; a plain limit of 32 loads a net strung slow fanout buffers on the decoder's paths and is not used.
     - signoff's electrical check on engine run e4
   * - R4-11
     - An engine output left by placement behind a BUFx2 41 um from its pin (ctl_idle) was taken for port-buffered. Through the engine's views the top read its load up to 8.7 ps apart from flat timing; with the buffer sized up to BUFx4 alone, still 6.1 ps at FF and 4.9 ps at SS, where every output behind a buffer at its pin agreed within 1.6 ps.
     - medium
     - A buffer that alone drives an output is sized up to the port buffer where weaker and moved to the pin (flow/port_buffers.tcl). The move is in engine run e6, where every engine output, ctl_idle among them, agrees with flat timing within 1.42 ps at SS and 0.98 ps at FF.
     - the view-against-flat comparison of make flat-timing on e4 and t8 (runs/rebuild.rst), failing on ctl_idle, and on e6 and t10 in make signoff, passing (runs/release.rst)
   * - R4-12
     - The leaves of a clock gate's H-tree held registers over boxes of up to 63 um of half perimeter, and the leaf moves passed over leaves with a dummy load: 75 ps of clock slew at TT against 60 ps behind them. Moving such leaves in the ECO, after its extraction, cost 7.5 ps of hold.
     - medium
     - The tree stage splits a leaf wider than 30 um in two, again until no part is wider, and moves every leaf to its registers, dummy loads or not (flow/leaf_split.tcl, flow/leaf_moves.tcl); the ECO moves no leaf.
     - signoff's clocks check on engine run e4 (failing) and on trial e5 (runs/rebuild.rst)
   * - R4-13
     - The ECO repairs hold on its first extraction and then routes every net again, the clock nets too. In top run t8 hold at FF went from the repair's 16 ps margin to -18.4 ps ahead of the swaps (-10.0 ps after them): the repair timed nets that it split on their old wires (a scan-out net kept 14.3 fF in the repair and drove 1.7 fF once routed, 22 ps faster), and the new route slowed the clock trunk net after clkbuf_0_core_clk by 8.7 ps.
     - high
     - A hold stage after the ECO reads the ECO's database with its swaps made and the parasitics extracted from it, repairs the misses left to 6 ps with buffers and routes again only the nets on new or resized cells, so no clock wire moves (flow/hold_eco.tcl). Keeping the clock wires through the ECO's own reroute had crashed the router (trial t8b).
     - trial t9 on t8's ECO database: 132 buffers, hold +4.5 ps at FF and +9.5 ps at TT in signoff's slack check; the release runs e6 and t10 (runs/release.rst)
   * - R4-14
     - The supply via step trims a via1 array beside a cell's own V1, and run again in the ECO it cut an array that the route stage had trimmed down to one cut. That one-cut via, with no M1 beyond its cut, joined the block's via definitions ahead of the ECO's reroute, and the detailed router used it 12,766 times for pin access: 40 V1.M1.EN.1 markers at clock gates' 18 nm M1 pins in signoff's drc of the top's first build (t10a).
     - high
     - An array that a trim would leave with one cut is taken out whole; the rail keeps its arrays at the other straps (flow/via_supply.tcl). The top ran again from its ECO.
     - signoff's drc on t10a (failing) and on t10 (runs/release.rst)
