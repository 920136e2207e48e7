Interface
=========

magelang-cce is seen from outside through four groups of ports: the south ingress (source data and descriptors), the north egress (destination data, size records and the completion count), the east register port on its own clock, and the test pins. Every functional port is registered right behind its pin. This document gives every port, register and ordering rule needed to drive the block and check what it does. The chunk format and the engine's internal rules are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - core_clk
     - in
     - core clock, 1.111 ns in functional and BIST mode, 5 ns in the scan modes
   * - core_rst_n
     - in
     - core reset, active low, asynchronous assertion and release; synchronized inside
   * - mgmt_clk
     - in
     - management clock for the register port, 4 ns in functional and BIST mode, 5 ns in the scan modes, asynchronous to core_clk
   * - mgmt_rst_n
     - in
     - management reset, active low, asynchronous; synchronized inside

Each reset input is synchronized in its own domain by a three-stage synchronizer, so it must be held low for at least two periods of its clock while the clock runs. The logic of a domain is in reset from the cycle after the synchronizer's last stage asserts until the cycle after it releases. The valid and ready registers of the ports are reset from the second stage, so they fall one cycle before the logic behind them enters reset and rise no earlier than the cycle in which that logic leaves it. No port accepts a transfer while the logic behind it is in reset. desc_ready, src_ready, dst_valid and size_valid can still take a transfer at the third rising edge of core_clk after core_rst_n falls, are low from the fourth, and can rise again at the third edge after core_rst_n rises. reg_ack can still be high at the third rising edge of mgmt_clk after mgmt_rst_n falls and is low from the fourth. It rises again at the fourth edge after mgmt_rst_n rises at the earliest, for a request that is already high.

Source and descriptors (south)
------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - desc_valid
     - in
     - 1
     - a descriptor is offered
   * - desc_ready
     - out
     - 1
     - the block accepts the descriptor in this cycle
   * - desc_data
     - in
     - 64
     - the descriptor, laid out below
   * - src_valid
     - in
     - 1
     - a source beat is offered
   * - src_ready
     - out
     - 1
     - the block accepts the beat in this cycle
   * - src_data
     - in
     - 128
     - 16 source bytes, byte 0 of the beat in bits 7 to 0

A transfer happens on a rising edge of core_clk where valid and ready are both high. Valid may rise at any time, and data must stay unchanged while valid is high and ready is low. Valid may also fall again before a transfer, because the block takes an offer only in a transfer. Ready may rise and fall at any time.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 43:0
     - address
     - destination byte address
   * - 47:44
     - reserved
     - ignored
   * - 60:48
     - length
     - decompress: compressed length in bytes, 0 to 8191; compress: ignored, the chunk has 4096 bytes
   * - 61
     - reserved
     - ignored
   * - 62
     - new_run
     - compress: start a new packed run at address
   * - 63
     - mode
     - 0 compress, 1 decompress

The source stream carries the chunks' bytes in descriptor order. Each chunk starts on a new beat. A compress chunk takes 256 beats. A decompress chunk of length L takes ceil(L/16) beats, and the bytes of its last beat beyond L are ignored. A decompress chunk of length 0 takes no beat. Descriptors may run ahead of the source stream by up to 32 chunks in flight, counted from descriptor acceptance to the acceptance of the chunk's size record. desc_ready is low while 32 chunks are in flight.

Destination, size records and completion (north)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - dst_valid
     - out
     - 1
     - a destination beat is offered
   * - dst_ready
     - in
     - 1
     - the beat is taken in this cycle
   * - dst_addr
     - out
     - 44
     - byte address of the beat, a multiple of 16
   * - dst_data
     - out
     - 128
     - 16 bytes, the byte for address dst_addr + i in bits 8i+7 to 8i
   * - dst_strb
     - out
     - 16
     - byte enables, bit i for byte i
   * - size_valid
     - out
     - 1
     - a size record is offered
   * - size_ready
     - in
     - 1
     - the record is taken in this cycle
   * - size_data
     - out
     - 64
     - the size record, laid out below
   * - done_count
     - out
     - 32
     - chunks completed since the core reset, registered

Bytes that a beat's strobes do not enable carry no data and are driven as zero. The output valid signals follow the same rule as the inputs: once valid is high, the beat or record and valid stay unchanged until ready is high.

A compress chunk of S compressed bytes is written to S consecutive byte addresses. The first chunk of a packed run (new_run set, or the first compress chunk after a core reset) starts at its descriptor's address. Every later compress chunk starts at the byte after the end of the previous compress chunk, whatever decompress chunks lie between them, and addresses wrap at 2^44. new_run is ignored on a decompress descriptor. A BIST run does not end a packed run. A decompress chunk writes 4096 bytes starting at its descriptor's address with the low four bits taken as zero. Each chunk's first and last beats can be partial, and carry only the chunk's own bytes in their strobes. A chunk's last beat is never held back for the next chunk, so two consecutive chunks of a run can each write one beat at the same address. Their strobes are then disjoint, and the memory holds the same bytes whichever write lands first.

.. list-table:: Size record
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - size
     - bytes written to the destination: the compressed size for compress, 4096 for decompress
   * - 13
     - reserved
     - 0
   * - 14
     - mode
     - the chunk's mode
   * - 15
     - error
     - 1 for a malformed decompress chunk
   * - 59:16
     - address
     - the byte address of the chunk's first byte in the destination
   * - 63:60
     - reserved
     - 0

Chunks complete in descriptor order. For each chunk, the size record is offered only after the destination beat holding the chunk's last byte has been taken, and done_count shows the new count from the rising edge that takes the record. The collector never offers a beat of the next chunk ahead of the current chunk's size record being offered, but may offer it while that record waits for size_ready.

Register port (east)
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - reg_req
     - in
     - 1
     - request, held high until reg_ack rises
   * - reg_write
     - in
     - 1
     - 1 for a write, 0 for a read; stable while reg_req is high
   * - reg_addr
     - in
     - 8
     - byte address of a 32-bit register
   * - reg_wdata
     - in
     - 32
     - write data
   * - reg_ack
     - out
     - 1
     - access done; for a read, reg_rdata is valid while reg_ack is high
   * - reg_rdata
     - out
     - 32
     - read data

The port runs a four-phase handshake on mgmt_clk. The master raises reg_req with reg_write, reg_addr and reg_wdata, and holds them until reg_ack is high. It then lowers reg_req, and the block lowers reg_ack. A new request may start once reg_ack is low. Addresses not listed read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - content
   * - 0x00
     - ID
     - read
     - management
     - 0x43434501
   * - 0x04
     - STATUS
     - read
     - management
     - bit 0 core in reset, bit 1 BIST running, bit 2 BIST done, bit 3 BIST passed on every macro, bit 4 last start refused
   * - 0x08
     - CONTROL
     - write
     - core
     - bit 0 set: request a BIST run; reads 0
   * - 0x0C
     - BIST_FAIL0
     - read
     - core
     - bits 8 to 0 engine 0, bits 17 to 9 engine 1, one per macro (below)
   * - 0x10
     - BIST_FAIL1
     - read
     - core
     - bits 8 to 0 engine 2, bits 17 to 9 engine 3, bit 18 offset table
   * - 0x14
     - DONE_COUNT
     - read
     - core
     - done_count
   * - 0x18
     - IN_FLIGHT
     - read
     - core
     - bits 5 to 0 chunks in flight
   * - 0x1C
     - ERROR_COUNT
     - read
     - core
     - malformed chunks completed since the core reset, 16 bits

Within an engine's nine fail bits, bits 3 to 0 are hash banks 0 to 3, bits 7 to 4 history banks 0 to 3, and bit 8 the output FIFO. A fail bit is 1 when that macro failed the last BIST run, and all are 0 after the core reset. Bits of a register above those listed read 0. Only the eight addresses in the table are decoded, so an address whose bits 1 and 0 are not 0 reads 0 and ignores writes, and so does a write to a read-only register. DONE_COUNT and ERROR_COUNT wrap to 0 after their largest value. On a write, reg_rdata carries no meaning.

Registers in the management domain and addresses that are not decoded answer within four mgmt_clk cycles of reg_req, and reg_ack falls within two mgmt_clk cycles after reg_req falls. An access to a core register crosses to the core clock and back through two-flip-flop synchronizers, and takes at most 12 mgmt_clk cycles while the core is running. STATUS bits 1 to 4 are core state brought across by synchronizers, and may lag by up to three mgmt_clk cycles. Bit 0 follows the core domain's reset within three mgmt_clk cycles, so a core reset that holds the core logic in reset for less than one mgmt_clk period may not show in it. After a management reset, bits 0 to 4 read 0 until two mgmt_clk cycles after the register port leaves reset, because their synchronizers restart, so a read during a BIST run can show 0x0 and then 0x2.

Accesses during a reset
~~~~~~~~~~~~~~~~~~~~~~~

An access to a core register while the core domain is in reset is held until the core leaves reset, and then completes: a read returns the value after the reset and a write takes effect after it. STATUS bit 0 shows the core reset, so software can poll it instead of waiting. A management reset aborts any access in progress and lowers reg_ack. A core access that the core side has already carried out stays done, and one that still waits there for a core reset to end is dropped. The management reset leaves the rest of the core untouched. A request that is still high when the management reset ends is taken as new.

BIST start
~~~~~~~~~~

A write of 1 to CONTROL bit 0 asks for a BIST run, and a write of 0 does nothing. The block first lowers desc_ready and src_ready and lets its port registers drain for a few cycles. It then checks that the port registers are empty, no chunk is in flight and every engine is idle. If so, the run starts: STATUS bit 1 rises, bits 2 to 4 clear, and all 37 macros are tested in parallel. At the end of the run bits 2 and 3 are set and the fail registers hold the result, and 12 core cycles later STATUS bit 1 falls, so a read that finds bit 1 low after a run also finds bit 2 set. Each engine then clears its hash banks, and desc_ready and src_ready stay low until every clear has ended. A run takes at most 20,000 core cycles from the request to STATUS bit 1 falling. BIST_FAIL0 and BIST_FAIL1 keep the previous run's result, or 0 after a core reset, until the end of a run.

If the check fails, the start is refused: STATUS bit 4 rises, desc_ready and src_ready rise again and traffic goes on. A descriptor or beat taken in the cycles after the request is part of that traffic, so it always refuses the start. A source beat that waits in its port register for its descriptor keeps the port registers from emptying, so a request in that state is refused too. An engine that is clearing its hash banks after a core reset is not idle, and a request in that time is refused.

The start is decided 8 core cycles after the core side carries out the write. STATUS read four mgmt_clk cycles or more after reg_ack of the write rises therefore shows bit 1 for a run that started or bit 4 for a refusal. Bit 4 stays set from a refusal until the next run starts, so it tells nothing about a new request before that wait. A BIST request made while an earlier one is being drained, checked, run or followed by its hash clear is ignored and leaves STATUS unchanged. A core reset clears STATUS bits 1 to 4 and the fail registers.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two register accesses
     - never overlap, because the handshake takes one access at a time
   * - a CONTROL write while an earlier BIST request is drained, checked, run or followed by its hash clear
     - ignored, and STATUS is unchanged. A refused request is not retried
   * - a CONTROL write while the core is in reset
     - held until the reset ends and then carried out. The engines are clearing their hash banks after the reset, so the start is refused and STATUS bit 4 rises
   * - a descriptor or source beat offered in the cycles around a BIST request
     - desc_ready and src_ready fall two core cycles after the core side carries out the write. A descriptor or beat taken before then stays in the block, so the start is refused. Neither is taken from then until the run and its hash clear have ended or the start has been refused, and the offer may stay up
   * - a BIST request while dst_ready or size_ready holds chunks in the block
     - refused, because chunks are in flight
   * - a read of DONE_COUNT, IN_FLIGHT or ERROR_COUNT during traffic
     - returns the value of the core cycle in which the core side serves it. Each is one register, so a value is never torn
   * - a read of BIST_FAIL0 or BIST_FAIL1 during a run
     - returns the previous run's result
   * - size_ready low while destination beats go on
     - the beats of the next chunk may be offered, but not the first beat of the chunk after it, so the destination runs at most one chunk ahead of the size records. done_count steps only as records are taken
   * - dst_ready low on a chunk's last beat
     - that chunk's size record waits for the beat to be taken
   * - back-pressure at both ends at once
     - the order in which dst_ready, size_ready, desc_valid and src_valid fall and rise is free. A stall at the north end fills the engines and then lowers src_ready, and desc_ready falls at 32 chunks in flight. The bytes, strobes, addresses, size records and done_count steps are the same for any pattern of stalls, and none is lost
   * - a core reset during traffic
     - every chunk in flight is dropped. A chunk cut off may have written part of its bytes without its size record. The valid and ready registers of the four core-clock ports are low from one cycle before the logic enters reset until it has left it, so no transfer completes in that time. done_count, ERROR_COUNT and IN_FLIGHT return to 0, and the next compress chunk starts a new packed run
   * - a core reset during a BIST run
     - the run ends, the macros return to their functional inputs, STATUS bits 1 to 4 and the fail registers clear, and the engines clear their hash banks as after any core reset
   * - a management reset during a BIST run or during traffic
     - the run completes and its result is readable afterwards, and traffic goes on

Test pins
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - test_mode
     - in
     - 1
     - 1 in the scan modes; held at 0 in functional and BIST mode
   * - scan_en
     - in
     - 1
     - 1 to shift; held at 0 in functional and BIST mode
   * - scan_in
     - in
     - 59
     - chain inputs, 48 for the engines (12 each) and 11 for the top (10 on core_clk, 1 on mgmt_clk)
   * - scan_out
     - out
     - 59
     - chain outputs

scan_en and test_mode are not registered. They are buffered to the flip-flops and clock gates. Each scan input drives its chain's first flip-flop and each scan output comes from its chain's last one. The scan map lists the chains.

Engine partition ports
----------------------

cce_engine is the hardened partition. Its functional ports are registered inside it, and the top's spine stages register them again on the other side, so each is a flop-to-flop path across the partition edge. The exceptions are the two synchronous resets, which fan out unregistered inside the engine, and the test pins.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - core_clk
     - in
     - 1
     - core clock
   * - ctl_reset
     - in
     - 1
     - synchronous reset, active high, from the top's synchronizer
   * - ctl_reset_early
     - in
     - 1
     - the same one cycle earlier, for the port valid and ready registers
   * - ctl_start_valid
     - in
     - 1
     - chunk-start message
   * - ctl_start_mode
     - in
     - 1
     - 0 compress, 1 decompress
   * - ctl_start_length
     - in
     - 13
     - decompress: compressed length in bytes
   * - ctl_start_ready
     - out
     - 1
     - the engine can take four more start messages
   * - ctl_idle
     - out
     - 1
     - no chunk in the engine, output FIFO empty
   * - in_valid
     - in
     - 1
     - a source beat for the engine
   * - in_data
     - in
     - 128
     - the beat
   * - in_ready
     - out
     - 1
     - the engine can take eight more beats of the chunk at the head of its input queue
   * - out_valid
     - out
     - 1
     - an output beat
   * - out_data
     - out
     - 128
     - output bytes, the first in bits 7 to 0
   * - out_count
     - out
     - 5
     - bytes in the beat, 1 to 16
   * - out_last
     - out
     - 1
     - the chunk's last beat
   * - out_error
     - out
     - 1
     - with out_last: the chunk was malformed
   * - out_ready
     - in
     - 1
     - the engine may send; the engine may send up to eight beats after it falls
   * - bist_mode
     - in
     - 1
     - the SRAM wrappers take the BIST controller's inputs
   * - bist_start
     - in
     - 1
     - one-cycle pulse that starts the engine's BIST controller
   * - bist_done
     - out
     - 1
     - the last run has ended
   * - bist_fail
     - out
     - 9
     - sticky fail bit per macro, order as in the fail registers
   * - scan_en
     - in
     - 1
     - scan enable
   * - test_mode
     - in
     - 1
     - test mode
   * - scan_in
     - in
     - 12
     - chain inputs
   * - scan_out
     - out
     - 12
     - chain outputs

in_ready, ctl_start_ready and out_ready carry slack, because the spine adds stages in both directions: each side may send up to eight beats (four start messages) after the other side's ready has fallen, all within eight cycles of the fall, and the receiver must take them. in_ready speaks for the chunk at the head of the engine's input queue, so the distributor waits eight cycles after a chunk's last beat before it sends the next chunk's beats to the same engine. An engine sends the output of its chunks in order and only while out_ready is high, and the collector raises out_ready to one engine at a time. After the beat with out_last, an engine sends nothing until it has seen out_ready low and then high again, and the collector holds out_ready low for at least 16 cycles after any fall. A compress chunk's output is 8 bytes a beat from the output FIFO, with the last beat partial. A decompress chunk's output is 256 beats of 16 bytes, sent only once the chunk is fully decoded.
