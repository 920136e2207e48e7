Specification
=============

magelang-cce is a copy engine with four compression engines, built in ASAP7 for a 900 MHz core clock. It moves 4 KiB chunks from a 128-bit source stream to a 128-bit destination stream, and compresses each chunk on copy or decompresses it on fill. Four instances of the block sit on the accelerator, one beside each HBM stack controller. The block is built at two levels: the engine partition cce_engine, hardened once and placed four times, and the top cce_top, which holds the spine logic and the offset table.

The ports, registers and ordering rules seen from outside are in the interface document. This document gives the chunk format, the algorithms that the engines run bit for bit, the pipelines and their latencies, the clocks, resets and modes, the test logic, the floorplan and the rates.

Data flow
---------

Descriptors and source beats arrive at the south edge. The distributor sends each whole chunk to the next engine in the order 0, 1, 2, 3, 0 and so on, so chunk k goes to engine k mod 4. It sends a chunk only when the engine can take it, and holds the source stream until then. The engines work on their chunks at the same time. The collector drains the engines in the same fixed order, packs their output into the destination stream, writes each chunk's size record in chunk order and increments done_count after that record is taken. Because the drain order equals the send order, no tag travels with a chunk. Whole chunks go to one engine because a compressor that sees interleaved words of several chunks loses the matches between neighbouring bytes (Parallel Multi-Compressor thesis, chapter on data distribution).

Each pair of engines shares one 128-bit ingress bus and one 128-bit egress bus in the spine, because the distributor feeds one engine at a time and the collector drains one at a time.

.. list-table:: Fixed latencies without contention
   :header-rows: 1

   * - path
     - registers, by the edge at which each loads
     - cycles
     - bound
   * - ingress
     - south port register (0), distributor (1), spine stage (2), partition input register (3), wrapper register ahead of the BIST multiplexer (4), history write (5)
     - 5
     - 5
   * - egress
     - output FIFO or history read (0), read data registered in the partition (1), partition output register (2), spine stage (3), collector packer (4), north port register (5)
     - 5
     - 6

The ingress path is at its bound, so no stage may be added to it. Every engine sees the same number of stages in both directions. The spine stage of the lower pair sits next to the partitions on ingress and at mid-height on egress, and the upper pair's the other way round, so each stage drives about 160 um of wire.

Compressed chunk format
-----------------------

A chunk is 4096 bytes, seen as 1024 groups of four bytes. Group n holds bytes 4n to 4n+3. The compressed form is a sequence of tokens, each covering one or more whole groups, packed into a bit stream. Bits are numbered from the start of the stream. Bit i is bit (i mod 8) of byte floor(i/8) of the compressed chunk, so the stream fills each byte from its least significant bit. A field of w bits with value v takes the next w bits, least significant bit first.

.. list-table:: Tokens
   :header-rows: 1

   * - token
     - fields in stream order
     - bits
   * - literal
     - 0 (1 bit), the group's four bytes as one 32-bit value with byte 4n in bits 7 to 0
     - 33
   * - match, 1 to 4 groups
     - 1 (1 bit), offset (12), 0 (1 bit), groups minus 1 (2)
     - 16
   * - match, 5 to 20 groups
     - 1 (1 bit), offset (12), 1 (1 bit), 0 (1 bit), groups minus 5 (4)
     - 19
   * - match, 21 to 1024 groups
     - 1 (1 bit), offset (12), 1 (1 bit), 1 (1 bit), groups minus 21 (10)
     - 25

A match with offset d covering g groups from group s copies bytes 4s-d to 4s-d+4g-1 to bytes 4s to 4s+4g-1, byte by byte in increasing order, so an offset below 4g repeats the bytes that the match itself has just written. The offset is 1 to 4095. After the last token the stream is padded with zero bits to a whole byte, and the compressed size is that number of bytes. Every match length is a whole number of groups, so every token starts on a group boundary and the decoder never needs two tokens for one group.

The worst case is 1024 literals: 33,792 bits, or 4224 bytes, an expansion of 128 bytes (3.1%). The smallest is a literal for group 0, which has nothing to match, and one match of 1023 groups: 58 bits, or 8 bytes.

Compress algorithm
------------------

Each engine compresses with a hash table of 512 buckets held in its four hash banks, and the chunk itself held in its four history banks. The algorithm below is exact: the reference model runs it as written, and the RTL produces the same tokens for the same data, whatever the stalls on any port. WAYS is the design's sizing parameter (rtl/cce_pkg.sv). It is set to 2, the smallest value that the requirements accept, because the engine synthesized to 29,028 cells at 2, 31,272 at 3 and 34,355 at 4 under these rules, and the workload's compress chunks fit the output FIFO at 2 (623 bytes a chunk on average, against 553 at 3 and 531 at 4). The engine's size at 2 is given under Size.

Memory layout
~~~~~~~~~~~~~

History word w (0 to 511) holds chunk bytes 8w to 8w+7, byte 8w in bits 7 to 0. It lies in history bank w mod 4 at row floor(w/4).

Bucket b (0 to 511) lies in hash bank b mod 4 at row floor(b/4). Its 64 bits hold four ways of 16 bits, way j in bits 16j+15 to 16j. A way holds a position (bits 11 to 0) and a check tag (bits 15 to 12). Way 0 is the newest. Ways from WAYS upwards are always written as zero.

Hash
~~~~

For a position p from 0 to 4092, let x be the 32-bit little-endian value of bytes p to p+3, and

   y = x ^ (x >> 9) ^ (x >> 18) ^ (x >> 27)

with logical shifts. The bucket is y mod 512, so the hash bank is y mod 4 and the row is bits 8 to 2 of y. The check tag is bits 12 to 9 of y.

Insertion of position p with tag t into a bucket shifts ways 0 to WAYS-2 up by one way and writes (p, t) into way 0.

Parse slots
~~~~~~~~~~~

The parse handles one group in each slot, in order, slot n for group n. It reads its own bytes back from history one word at a time, in order, into a window in flip-flops that feeds the hash. Words 0 to 3 are read before slot 0, and m is the next own word to read, starting at 4. In slot n, five things happen, in this order.

1. Forced own read. If m is at most 511 and n has reached the word's deadline (n is at least 2m - 8), the own read takes history bank m mod 4 and m advances.

2. Hash lookups. For each position p = 4n + i, i from 0 to 3, with p at most 4092, the hash gives a bank, a row and a tag. In the order i = 0, 1, 2, 3, a position whose hash bank has already been taken by an earlier position of the same group is dropped, and its position is not inserted. Every other position reads its bucket, seeing every insertion of earlier slots and of earlier positions of this slot, and its own position is then inserted into that bucket. Position 4n always has its bank.

3. Extension offset. If the live set after the decision of slot n-4 was not empty, slot n has an extension offset e, the offset of that live set's first entry in list order (see Decision). The extension read is made only if e is among the offsets of the entries that passed in slot n-3. It goes after the candidates only if e is among the offsets of the ways that passed in slot n-3 and also among those of the ways that passed in slot n-4, and ahead of them otherwise.

4. History reads. The bucket read for position p = 4n gives, for each way j below WAYS, the entry (q, t). The way is a candidate if t equals the tag of p and q is less than p. Its offset is d = p - q. A candidate asks for history word floor(q/8), and also for the next word if q mod 8 is not 0, so that it sees bytes q to q+7. The word after word 511 is word 0, in bank 0. The extension read asks for the word that holds byte r = p - e, and also for the next word if r mod 8 is more than 4. The requests are served in this order: the extension read if it goes ahead, the candidates in the order of j, and the extension read if it goes after them. A request whose banks are all free in this slot takes them. A request whose bank is taken, by the own read or by an earlier request, is dropped and does not pass. A candidate that takes its banks passes if bytes q to q+3 equal bytes p to p+3 of the chunk, and it also extends if n is below 1023 and bytes q+4 to q+7 equal bytes p+4 to p+7. The extension read passes if bytes r to r+3 equal bytes p to p+3.

5. Early own read. If slot n had no forced own read, m is at most 511 and at most floor(n/2) + 8, and bank m mod 4 is still free, the own read takes it and m advances.

The own reads thus run up to eight words ahead of the parse at one a slot, and take a bank ahead of a candidate only when they reach a deadline. A fixed own-read bank in every second slot would collide, slot after slot, with the candidates of data that repeat every 32 bytes (any multiple of 32), and cut every such match after one or two groups.

Entries left from earlier chunks are used as they stand. Their positions point into the current chunk, and every candidate is checked against the current chunk's bytes, so they cost only a read.

Decision
~~~~~~~~

The decision runs once a slot, in slot order, on the passing entries of group n. The candidates that passed come first, in the order of j, with their offsets. The extension read follows if it passed, with offset e. Last comes a carried entry for each candidate of group n-1 that extended, in the order of j, with that candidate's offset. A carried entry needs no read, because the eight bytes tested for group n-1 have already covered group n. Let P be this list. The decision keeps a live set, the entries of the previous group whose offsets are still matching, in the same order, and the group where the current match started.

- An entry of P continues the match if some entry of the live set has the same offset. If the live set is not empty and some entry continues, the group belongs to the match and the live set becomes the entries that continue.
- Otherwise, if the live set is not empty, the match has ended with group n-1. A match token is written with the offset of the live set's first entry in list order and the number of groups from the start group to n-1.
- Then, if P is not empty, a new match starts at group n with P as its live set. If P is empty, the live set is emptied and a literal token is written for group n.

After slot 1023 a match that is still live is written as a token. A slot can write two tokens: the end of a match, then a literal. The live entries all started at the same group and have lasted equally long, so taking the first of them picks one of the longest matches among them, and after any match the parse goes on with the next group.

The decision is a one-cycle loop in the RTL. The equality of the offsets of the entries of consecutive groups, and the pass results, are registered a cycle ahead of it, so the loop is the live set ANDed with a precomputed table and an OR per entry. The reads of slot n never wait for a decision in progress. Its extension offset is registered from the decision of slot n-4, and the tests on slot n-3 use that slot's registered pass results.

A match at offset d goes on at group n while its bytes match and one of three tests sees them:

- a way of the bucket of position 4n holds position 4n-d, which the same four bytes put in the same bucket with the same tag,
- a candidate of group n-1 at offset d extended,
- the extension read, which follows the match from its fifth group on, passed.

The extension read goes ahead of the candidates when the buckets have lately missed the match's offset, and behind them while they find it, so a match that the buckets carry costs the candidates no bank. The extension read also runs on for up to three slots after a match has ended, until the failed group is decided. A match still ends early when, in its first four groups, two groups in a row find no way at its offset, or later when the extension read and the candidates at its offset all lose their banks. A position has no way when it was dropped at insertion, was pushed out of its bucket by WAYS newer entries, or lost its history read. Bank conflicts lower the compression ratio, never the rate and never the correctness.

The hash banks are cleared to zero after the core reset, after BIST, and before the first compress chunk that follows a decompress chunk on the same engine (the decompress chunk uses the hash banks as its input ring). Otherwise their contents carry over from one compress chunk to the next on the same engine, and the reference model reproduces them.

Stalls
~~~~~~

Slot n waits until history words 0 to floor(n/2) + 8 (at most 511) of the chunk have been written, so that every own read it may make finds its word. The parse also stalls when the output FIFO is full, and while the engine's start conditions are not met. Any stall freezes the whole parse pipeline, its history reads included, so which reads are dropped depends on the data alone and never on the timing of the ports. The compressed output is a function of the chunk's bytes and the hash banks' contents at its start.

Token encoder and bit packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot passes at most two tokens, at most 58 bits, to the bit packer. The packer appends them to a 64-bit word at a running bit offset, which closes in one cycle, and writes each full word to the output FIFO. At the chunk's end the last word is written with its unused bits zero. The FIFO holds 128 words (1 KiB) and is a ring shared by consecutive compress chunks. The engine stalls on a full FIFO.

Decompress algorithm
--------------------

The decoder reads tokens in order and writes each group of the chunk once, one group a cycle, into the history banks. A literal writes its four bytes. A match of g groups writes g groups, each copied from offset d back as the format states. The chunk is complete when group 1023 has been written. Bits of the input after the token that completes group 1023 are read from the ring and discarded, so a chunk's whole input always leaves the ring.

A decompress chunk is malformed when any of these occurs, and the first one met, at output byte position E (a multiple of 4), decides:

- the descriptor's length is 0 (E = 0);
- a token needs more bits than the compressed length holds;
- a match offset is 0 or larger than the token's output position;
- a match would write past byte 4095.

In the last three cases E is the first output byte that the token would write.

The output of a malformed chunk is still exactly 4096 bytes. Bytes before E are decoded as usual, and every byte from E onwards is zero. The decoder writes those zeros into history before the chunk can be drained, so no byte of an earlier chunk reaches the destination. The rest of the chunk's input is read and discarded. The size record's error bit is set. The engine never hangs on a malformed chunk.

Short offsets
~~~~~~~~~~~~~

The decoder keeps the last 32 bytes that it wrote in flip-flops, and serves a match whose offset is at most 32 from them, because those bytes may not have reached history yet. Longer offsets are read from history, two adjacent words a cycle, from reads issued ahead once the token is decoded. During a drain they follow the rule of the next section.

Input ring
~~~~~~~~~~

A decompress chunk's compressed bytes are written into the four hash banks as a ring of 512 words, two words a beat, at up to 16 bytes a cycle, so the distributor can move on. Each chunk starts on a new beat and so on an even word. The decoder reads the ring one word a cycle, 8 bytes, which is more than the 33 bits that one group can need.

Engine organisation
-------------------

.. list-table:: Memories of one engine
   :header-rows: 1

   * - macro
     - compress
     - decompress
   * - hash banks 0 to 3
     - 512 buckets, 128 a bank
     - input ring
   * - history banks 0 to 3
     - the chunk, written as it arrives
     - the decoded chunk
   * - output FIFO
     - compressed words waiting for the collector
     - copy of the first 1 KiB of the chunk being decoded during a drain

Every macro is a fakeregfile_128x64 with one read and one write port, both on core_clk, reached through an SRAM wrapper that registers the functional inputs ahead of its BIST multiplexer. A read requested in cycle t returns its data in cycle t+2. Each macro serves one read and one write a cycle.

Bank ownership
~~~~~~~~~~~~~~

An engine takes a chunk's input only into banks that are free, and raises in_ready for a chunk only when they are.

- A compress chunk enters history after the previous chunk's parse or decode has ended, and, when the previous chunk was a decompress chunk, only behind the collector's read pointer of its drain. Its parse starts only after that drain has ended, so the drain never takes a history read from the parse.
- A decompress chunk enters the input ring after the previous compress parse has released the hash banks, and while the ring has room.
- The next compress chunk starts hashing after the decoder has consumed the ring and the hash banks have been cleared.
- A decompress chunk decodes into history after the previous chunk's history is free: at once after a compress chunk's parse, and behind the drain's read pointer after a decompress chunk.

Decode during a drain
~~~~~~~~~~~~~~~~~~~~~

When the collector reaches a decompress chunk A, it reads the decoded chunk from two history banks a cycle (16 bytes), with priority over everything else. An even beat reads banks 0 and 1, and an odd beat banks 2 and 3. The next chunk B decodes behind that read pointer, so every byte that B has written is in history. During the drain, B's decoder also writes its first 1 KiB into the output FIFO macro, and serves back-references of offset above 32 from that copy and from the two history banks that the drain's next beat does not use. It never reads the pair of the drain's next beat, whether or not the drain reads in that cycle, so drain and decode never compete for a history read.

A group needs the one or two 64-bit words that hold its four source bytes. The first group of a match reads every word it needs. Each later group lies four bytes further on, so it reads at most its upper word and takes the lower one from the group before. A word is read from its history bank when that bank is free, and otherwise from the copy. When the first group of a match straddles two words, one of them is read ahead in the cycle in which the token is taken, from the copy or from a free bank that the current group leaves unused. If neither word could be read then and the group waits for the drain's read pointer, its lower word is read ahead from the copy in its first cycle of waiting. A group that still needs both words, with both in the drain's pair, reads its lower word from the copy and issues one cycle later. The drain's pair changes with every beat, so this happens only when the drain read no beat in the cycle before. While the drain reads a beat every cycle, B's decoder writes one group a cycle for any token stream.

B's decoder stops after writing 1,024 bytes until A's drain has ended, because a longer stall of the destination would otherwise let it reach bytes that the copy does not hold. Without back-pressure the drain lasts 256 cycles, in which the decoder writes at most 1,024 bytes, so this stop costs nothing then.

Spine
-----

The distributor holds a queue of the descriptors' modes and lengths, and sends each chunk's start message, then its beats, to its engine. The offset table (one fakeregfile_32x46) holds one entry per chunk in flight, indexed by the chunk's number modulo 32, written once when the descriptor is accepted: its mode (bit 45), new_run (bit 44) and destination address (bits 43 to 0). The collector reads the entry when it starts the chunk. It keeps the running offset of the packed run in flip-flops, so the table has one writer and a descriptor that arrives while a compress chunk starts needs no ordering between the two.

The collector raises out_ready to the engine of the chunk it is draining, packs the engine's beats into 16-byte destination beats at the chunk's address, flushes the last beat with its strobes, and then offers the size record. Output beats of the next chunk may be packed while the size record waits for size_ready.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk
     - mgmt_clk
     - held
   * - func
     - 1.111 ns
     - 4 ns
     - scan_en 0, test_mode 0, BIST multiplexers functional
   * - bist
     - 1.111 ns
     - 4 ns
     - scan_en 0, test_mode 0, BIST multiplexers on the BIST controllers
   * - shift
     - 5 ns
     - 5 ns
     - scan_en 1, test_mode 1
   * - capture
     - 5 ns
     - 5 ns
     - scan_en 0, test_mode 1

mgmt_clk is asynchronous to core_clk. Register accesses cross to the core through a request and acknowledge handshake with two-flip-flop synchronizers. The core side of that handshake is reset by the management reset brought into the core domain, not by the core reset, and acknowledges only while the core is out of reset.

No flip-flop has an asynchronous reset, because ASAP7's scan flip-flops have none. Control flip-flops (valids, states, counters, pointers) have a synchronous reset, and wide data registers, whose contents are qualified by a valid or a pointer, have no reset. The reset synchronizers' flip-flops are the only ones that take the raw reset inputs. A clock gate's enable is forced on while its domain's reset is asserted, so every gated register takes its reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone ends every chunk in flight. The engines, the spine, the offset table's pointers, done_count and ERROR_COUNT return to their reset state, and the hash banks are cleared after the reset before the first chunk is taken. desc_ready, src_ready, dst_valid and size_valid are low from one cycle before the logic enters reset until it has left it, so no transfer is lost halfway. The register port goes on working, STATUS bit 0 is 1, and an access to a core register waits for the reset to end.

A management reset alone resets the register port and the core side of its handshake. Traffic goes on untouched, and a BIST run that is going on completes, with its result readable afterwards.

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for hold, with 30 ps setup and 8 ps hold uncertainty. The macros have a typical view only and carry a 10% derate. SLVT cells are at most 28% of the cells.

Test
----

Memory BIST
~~~~~~~~~~~

Each engine has one BIST controller that runs a March test on its nine macros in parallel, with one comparator and one sticky fail bit per macro. The top has a controller of the same design for the offset table, and a sequencer that starts all five together on a register write and collects the 37 fail bits. Each macro input pin has exactly one 2:1 multiplexer between the functional logic and the pin, inside its wrapper, and read data goes straight to the functional logic and the comparator.

Scan
~~~~

Every flip-flop except the reset synchronizers' first stages is a scan flip-flop. Chains hold at most 500 flip-flops, never mix clocks and never end on a synchronizer's first stage. The engine has 12 chains. The top has 4,833 scan flip-flops, so it has 11 chains: 10 on core_clk, which keeps each under 500, and 1 on mgmt_clk. Clock gates are ICG cells behind a wrapper, with their test enable on scan_en.

Size
----

The requirements estimate the engine at about 24,000 cells and the top at about 16,000, so about 112,000 for the block with its four engines. The design is larger, and the figures below replace that estimate as the plan. Counts are standard cells. The nine 128x64 macros of an engine and the offset table are counted apart, and so are the four engines inside the top.

.. list-table:: Cells by level, at WAYS 2
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed
   * - engine
     - about 24,000
     - 31,452
     - 33,638
   * - top
     - about 16,000
     - 16,937
     - 25,294
   * - block, four engines and the top
     - about 112,000
     - 142,745
     - 159,846

The synthesized figures are those of the flow's flattened netlists after the BIST multiplexers were built from cells. The placed engine is the first placement of that netlist, through its clock tree: 28,542 cells from synthesis, 1,578 buffers of placement repair, 1,222 clock tree cells and 2,296 hold buffers. It has not reached the ECO stage, which adds the port buffers (163 in engine run e2, whose final engine held 33,303 cells). The placed top is the final database of top run t5, which was synthesized before the change and holds 5,898 hold buffers and 515 port buffers. In the release runs the final engine holds 34,466 cells, fill and taps aside, with 2,449 hold buffers (engine run e6), and the final top 27,204 with 7,898 (top run t10): 165,068 in the block with its four engines.

The engine is 31% above its estimate. At WAYS 2 it synthesized to 26,503 cells before the specification's review. The eight-byte candidate test and the extension read that review row R3-1 called for brought it to 29,028, and the decoder's read-ahead during a drain (row R3-3) to 30,267, about 3,800 cells for the two. Building the BIST multiplexers from cells added 1,194 more. Each of the 1,296 macro inputs now has its own AO22 cell with a select inverter for each group of pins (54), where synthesis had merged the multiplexer into the BIST controller's pattern logic. Every register that feeds a multiplexer input, in the wrapper or in the BIST controller, also keeps an inverter, because the flip-flops that the flow maps to have only an inverted output and an AO22 cell cannot take the inversion in. In the flattened engine, 3,725 cells are inverters against 4,908 flip-flops.

The tables below come from a synthesis with the flow's script and settings that keeps the hierarchy instead of flattening it, so every unit is optimized alone. Constants and equal registers then do not merge across unit boundaries (the hash banks' write masks, for example), and the engine holds 4,649 buffers against 2,909 when flattened. The sums are therefore 37,106 cells for the engine and 17,548 for the top, against 31,452 and 16,937 in the flattened netlists.

.. list-table:: Engine cells by unit, hierarchical synthesis
   :header-rows: 1

   * - unit
     - instance
     - cells
     - flip-flops
   * - compress unit, own logic
     - u_compress
     - 683
     - 96
   * - hash
     - u_compress.u_hash
     - 1,933
     - 488
   * - bucket update
     - u_compress.u_bucket_update
     - 1,927
     - 383
   * - candidates, with the eight-byte test and extension read
     - u_compress.u_candidate
     - 4,546
     - 477
   * - greedy parse
     - u_compress.u_parse
     - 1,149
     - 229
   * - token encoder
     - u_compress.u_encoder
     - 442
     - 81
   * - bit packer
     - u_compress.u_packer
     - 2,038
     - 227
   * - decoder, with the copy reads and read-ahead
     - u_decoder
     - 5,843
     - 773
   * - token parser of the decoder
     - u_decoder.u_parser
     - 5,185
     - 657
   * - engine control and chunk queue
     - u_control
     - 3,316
     - 287
   * - ingress
     - u_ingress
     - 175
     - 20
   * - drain
     - u_drain
     - 1,570
     - 329
   * - macro port sharing
     - u_memory_mux
     - 1,981
     - 0
   * - BIST controller
     - u_bist
     - 2,004
     - 51
   * - nine SRAM wrappers, registers and inverters
     - u_hash_bank_0 to 3, u_history_bank_0 to 3, u_output_fifo
     - 2,619
     - 1,296
   * - BIST multiplexers, 54
     - the wrappers' u_*_mux
     - 1,350
     - 0
   * - partition registers and glue
     - cce_engine
     - 345
     - 157
   * - total
     -
     - 37,106
     - 5,551

.. list-table:: Top cells by unit, hierarchical synthesis
   :header-rows: 1

   * - unit
     - instance
     - cells
     - flip-flops
   * - source port
     - u_source_port
     - 687
     - 261
   * - descriptor queue
     - u_desc_queue
     - 1,800
     - 578
   * - distributor
     - u_distributor
     - 714
     - 230
   * - spine stages, four
     - g_pair[0 to 1].u_ingress, u_egress
     - 1,340
     - 630
   * - collector, own logic
     - u_collector
     - 2,080
     - 433
   * - collector slack buffer
     - u_collector.u_buffer
     - 4,452
     - 1,645
   * - byte packer
     - u_collector.u_packer
     - 3,660
     - 484
   * - destination port
     - u_collector.u_dst_port
     - 993
     - 375
   * - offset table wrapper, registers and inverters
     - u_offset_table
     - 211
     - 104
   * - offset table BIST multiplexers, six
     - u_offset_table.u_*_mux
     - 110
     - 0
   * - offset table BIST controller
     - u_table_bist
     - 335
     - 37
   * - BIST sequencer
     - u_bist_sequencer
     - 349
     - 61
   * - register block and its crossing
     - u_regs, u_reg_cdc
     - 431
     - 111
   * - reset synchronizers
     - u_core_reset, u_mgmt_reset, u_mgmt_reset_core
     - 30
     - 9
   * - top glue
     - cce_top
     - 356
     - 2
   * - total
     -
     - 17,548
     - 4,960

Floorplan
---------

The block is a rectangle about 1.8 times as tall as it is wide, because the fabric lies below it and the memory controller above. A vertical spine runs up its middle. The lower pair of engines sits either side of the spine at the bottom and the upper pair at the top, with a plain horizontal channel between the pairs. The left engines are placed R0 and the right ones MY, so each pair mirrors across the spine and all four keep one pin order from south to north. The distributor sits at the bottom of the spine next to the south pins, the collector and the offset table at the top next to the north pins, and the register block and the BIST sequencer at mid-height, where the channel brings the east pins in.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - size
     - derivation
   * - engine partition
     - 80.7 x 161.5 um
     - cells and macros at 52% utilization after the scan swap (core 78.5 x 159.3 um), in the plan's aspect
   * - bank column
     - 134.4 um of the core's 159.3 um
     - four 8.36 x 33.6 um macros with 2.16 x 1.08 um halos set by script
   * - spine
     - 20 um
     - per pair one 128-bit ingress and one egress bus with their controls, about 300 wires at the busiest cut, against about 700 vertical M5 and M7 tracks
   * - channel between the pairs
     - 11.34 um
     - at most 12 um, enough for the east pins' wires to reach the spine
   * - die
     - 186.8 x 336.4 um
     - two engines, the spine and margins across; two engines and the channel up; aspect 1.80

Partition. All the engine's signal pins are on its east edge, on M4 and M6, in one order: ingress pins low, egress pins high, and test and control between, so data enter each engine from below and leave above, as they cross the block from south to north. The four history banks stand in a column at the far (west) edge, placed MY so their pins face inwards. The four hash banks stand in a second column facing them, so the compare and address logic sits between the two columns. The encoder, packer, decoder, interface registers and BIST controller sit between the hash column and the pin edge, with the output FIFO near the egress pins. The macros block M1 to M4 only, so M5 and M6 cross them. Each column's pin side keeps room for the hold buffers that every macro input needs at FF, because the macro's hold time is 50 ps against a scan flip-flop and one multiplexer.

Layers and power. Partitions route signals on M1 to M6, and the top on M1 to M7. M8 and M9 carry power only. The partition grid is M1 rails with M5 and M6 straps at a 5.4 um pitch, and its supply pins are the M6 straps. The top adds M7 straps that cross the partitions' M6 pins with a via at every crossing, and an M8 and M9 mesh fed from the bumps, since the four engines draw about 330 mW on 0.06 mm2. An engine's current spreads along its M6 pins, and the drop analysis feeds it in at their middle, so a VDD M7 strap of 0.544 um stands on each engine column's middle line, with VSS beside it, and the pairs repeat at 5.938 um, the 17th part of the distance between the two columns' middle lines. M8 pairs of 1.9 um repeat every 5.4 um, the pitch of the engines' supply pins, with the VDD strap over the VDD pins of both engine rows, which stand 0.54 um out of step. M9 carries one VDD and VSS pair of 1.9 um straps every 12.5 um, under the bumps, since M8 and M9 straps may be at most 2 um wide. The script places the M7 and M8 straps from the engines as placed. The offset table has M5, M6 and M7 straps of its own over its area. The static IR-drop limit of 3% is shared out as 1% inside a partition and 2% at the top, because the drops of the two levels add. Each 128x64 macro is given 3 mW and the 32x46 1 mW for the drop analysis, so the allowance alone comes to 27 mW an engine. The sign-off tool adds that allowance to the power that each macro's own Liberty model gives under the workload, about 5 mW for a 128x64, so the power and drop figures count a 128x64 at about 8 mW and an engine's nine banks at about 72 mW. The drop analysis uses that sum, which lies above the allowance, because the tool can add to a model's power but not take it away. Logic power, the total less the macros, is reported apart.

Rates
-----

Throughput is counted in uncompressed bytes: source bytes for compress and destination bytes for decompress. One engine takes 1024 slots for a chunk, at four bytes a cycle in either mode, so the four engines give up to 16 bytes a cycle and about 15.8 in steady state. In decompress mode the decoder writes one group a cycle whatever the tokens, including while the previous chunk drains, and loses a cycle there only after a cycle in which the drain read no beat.

In compress mode the collector drains one chunk at a time at 8 bytes a cycle from the output FIFO, so each engine must hold about three quarters of its chunk's output until its turn. The FIFO holds 1 KiB, so the full rate holds while chunks compress to 1 KiB or less, and an engine stalls on a full FIFO beyond that. The workload's text-like chunks compress to 623 bytes on average and 771 at most at WAYS 2, so the workload keeps the full rate.

Random bytes that repeat with a short period mostly compress to a few dozen bytes, but a match ends wherever a bank conflict drops the read that would continue it, and some patterns lose their matches again and again. The repeated pattern c5 52 bb gives 2,093 bytes at WAYS 2, because every third group the forced own read takes the bank of the next offset-3 candidate. That happens to a period-3 pattern whose positions 0 and 2 fall in one bucket with different tags, about one in a thousand. A chunk above 1 KiB runs at the reduced rate below.

.. list-table:: Compressed size of periodic chunks in bytes, reference model (scripts/period_sizes.py, seed 1)
   :header-rows: 1

   * - period
     - pattern
     - WAYS 2
     - WAYS 3
     - WAYS 4
   * - 3
     - c5 52 bb
     - 2,093
     - 10
     - 10
   * - 13
     - 0c 2d 5e aa 61 42 d8 71 ee cf b7 8e 6a
     - 1,048
     - 44
     - 44
   * - 33
     - 6d a2 2e 5d 98 8a 9a 7c 2e 35 f3 ba e0 b3 7a 01 f5 33 11 41 44 7c fa f1 6d e1 53 6e 57 5e 26 78 16
     - 1,052
     - 177
     - 76

.. list-table:: 1,000 random patterns of each period, reference model (scripts/period_sizes.py, seed 1)
   :header-rows: 1

   * - period
     - above 70 bytes at WAYS 2
     - largest at WAYS 2
     - above 70 bytes at WAYS 4
     - largest at WAYS 4
   * - 3
     - 1
     - 2,093
     - 0
     - 16
   * - 13
     - 95
     - 957
     - 74
     - 953
   * - 33
     - 184 (10 above 1 KiB)
     - 1,412
     - 186 (5 above 1 KiB)
     - 1,167
   * - 64
     - 5
     - 76
     - 3
     - 76

.. list-table:: Measured rates, bench runs workload and rates
   :header-rows: 1

   * - traffic
     - compressed size a chunk
     - bytes a cycle
   * - workload, 256 chunks in runs of 32 of one mode, from the 32nd completion
     - 623 (compress chunks)
     - 15.35
   * - the same over the whole run, from the first source beat
     - 623
     - 15.18
   * - fill only, 64 chunks
     - 623
     - 15.57
   * - compress only, noisy text
     - 2,007
     - 7.59
   * - compress only, random bytes
     - 4,224
     - 5.20

Above 1 KiB a chunk the collector waits on each engine in turn. An engine's output FIFO fills where the chunk's output arises, and from then on the chunk holds the collector for about as long as the engine needs to parse the rest of the chunk, so the rate depends on where the output arises and not on the compressed size alone. The table's 7.59 bytes a cycle holds for the noisy chunks of the compress_2k case (2,007 bytes each, noise spread evenly), from the 4th to the 32nd of 32 completions. Chunks of about 2,040 bytes ran at 5.20 with their output in the first 1,568 bytes of input and at 15.56 with it in the last 1,568 (runs/rate_probe.rst). No data fills the FIFO sooner than incompressible data, so its 5.20 is about the lowest compress rate. Incompressible fill is further bounded by the south port at 16 x 4096 / 4224, or 15.5.

A change of mode on an engine costs a stall. A compress chunk that follows a decompress chunk waits, before its parse starts, for the collector to drain the decompress chunk and for the hash clear of 128 cycles, which overlaps that wait. A decompress chunk that follows a compress chunk waits for the parse to release the hash banks before its input enters the ring. In the workload, whose eight runs give seven changes of mode on each engine, the whole run reaches 15.18 bytes a cycle against 15.57 for fill only.

On the workload the parse compares 1.03 candidates a group, of 1.64 found in the buckets, and 39% of hash lookups are dropped by bank conflicts within their group (reference model, WAYS 2). At WAYS 4 the workload would compress to 531 bytes a chunk, which leaves its rate unchanged, because both sizes stay under 1 KiB.

Verification
------------

The reference model in model/ implements this document: the chunk format, each engine's hash banks from chunk to chunk, the parse and its drops, the decoder with its malformed cases, the collector's packing, size records and completion order. It writes the expected results of each bench case into tests/cases/. The self-checking bench in tb/ drives the top's ports and compares every destination beat, size record and done_count step with them.
