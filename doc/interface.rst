Interfaces
==========

This document lists what you see at the ports and registers of the engine and
of the shell units, and what happens when two requests meet on one address or
resource. Signal names are those of the RTL. A handshake transfers on a clock
edge at which both ``valid`` and ``ready`` are high. Once ``valid`` is high it
stays high, with its data unchanged, until the transfer. No port accepts a
transfer while the logic behind it is in reset. A crossing carries a reset to
its far side on the far side's clock, so the far side can accept a transfer in
the up to three of its cycles before it sees the reset. That transfer is lost
with the rest of the data in flight, and the side that was reset starts from
its own pointers.

Match lane (``dfl_lane``)
-------------------------

All signals are in the core clock domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, low active, asserted and released synchronously
   * - ``blk_valid``, ``blk_ready``
     - in, out
     - 1
     - block start handshake; ``blk_ready`` stays low during the epoch sweep
   * - ``blk_len``
     - in
     - 17
     - block length, 1 to 65,536
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - input data handshake
   * - ``in_data``
     - in
     - 32
     - four block bytes, byte ``4k`` in bits 7 to 0 of beat ``k``; the
       unused bytes of the last beat are ignored
   * - ``tok_valid``, ``tok_ready``
     - out, in
     - 1
     - token handshake
   * - ``tok_kind``
     - out
     - 2
     - 0 literal, 1 match, 2 end of block
   * - ``tok_lit``
     - out
     - 8
     - literal byte
   * - ``tok_len``
     - out
     - 9
     - match length
   * - ``tok_dist``
     - out
     - 13
     - match distance
   * - ``busy``
     - out
     - 1
     - high from the block handshake to the end-of-block token

A lane takes a new block handshake only after the end-of-block token of the
previous block has been accepted. The ``ceil(N / 4)`` data beats of a block
follow its block handshake, and the lane may take them at any rate.

Encoder and packer (``dfl_encoder``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``tok_*``
     - in
     - as the lane
     - token stream from the lane
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - packed word handshake
   * - ``out_data``
     - out
     - 64
     - eight stream bytes, byte 0 in bits 7 to 0
   * - ``out_last``
     - out
     - 1
     - last word of the block
   * - ``out_bytes``
     - out
     - 4
     - valid bytes in the word, 1 to 8, always 8 unless ``out_last``
   * - ``out_total``
     - out
     - 17
     - compressed length of the block in bytes, valid with ``out_last``
   * - ``out_count``
     - out
     - 10
     - words held in the output buffer and queue, so that reassembly can
       start a 64-byte burst only when eight words are ready
   * - ``out_ending``
     - out
     - 1
     - high while the last word of a block is among the held words

Spool port
----------

Each SDRAM user has one port of this form in its own clock domain. Addresses
are burst numbers, byte address bits 26 to 6.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``, ``req_ready``
     - out, in
     - 1
     - burst request handshake
   * - ``req_write``
     - out
     - 1
     - 1 for a write burst
   * - ``req_addr``
     - out
     - 21
     - burst address
   * - ``wd_valid``, ``wd_ready``
     - out, in
     - 1
     - write data handshake, eight beats per write request, in request order
   * - ``wd_data``, ``wd_mask``
     - out
     - 64, 8
     - write beat and its byte enables, 1 writes the byte
   * - ``rd_valid``, ``rd_ready``
     - in, out
     - 1
     - read data handshake, eight beats per read request, in request order
   * - ``rd_data``
     - in
     - 64
     - read beat
   * - ``wr_ack``
     - in
     - 1
     - one-cycle pulse per write request, in request order, once its last
       beat has been issued to the memory

Requests of one port are served in order. A read from one port that is
issued after another port's write acknowledge returns the written data.
Otherwise the order between ports is free, and a read that meets an
unacknowledged write to the same burst may return old or new bytes.

Macro wrappers
--------------

.. list-table::
   :header-rows: 1

   * - Module
     - ASIC view
     - FPGA view
   * - ``dfl_sram_dp``
     - behavioral two-port RAM, random contents at start
     - DP16KD block RAMs, output register on
   * - ``dfl_clock_gate``
     - latch-based clock gate, ``ce`` tied high
     - clock passes through, enable becomes ``ce``
   * - ``dfl_clock_div2``
     - divide-by-two flip-flop, ``phase`` tied high
     - clock passes through, ``phase`` toggles every cycle

``dfl_sram_dp`` has parameters ``WIDTH`` and ``DEPTH`` and two ports, A and
B, each with ``en``, ``we``, ``addr``, ``wdata`` and ``rdata``. Read data
appears two cycles after the address (one cycle of array read and one of
output register). Read data is defined only in the second cycle after an enabled read and is
not held after it. When one port writes an address that the other port reads
in the same cycle, the read data is undefined. The ASIC view returns X in
both cases, and the engine never relies on either. The 512-deep shapes are
written on port A and read on port B only. A shape that the FPGA view does not
map stops elaboration.

Register bus
------------

The host reaches every register through the USB FIFO bridge. The host port
in the ``usb`` domain serves the reset and identification registers itself
and passes every other access through a handshake crossing to the target
domain. A target port has these signals, all in the target's clock domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rb_req_valid``, ``rb_req_ready``
     - in, out
     - 1
     - request handshake
   * - ``rb_req_write``
     - in
     - 1
     - 1 for a write
   * - ``rb_req_addr``
     - in
     - 16
     - byte address, bits 1 to 0 are zero
   * - ``rb_req_wdata``
     - in
     - 32
     - write data
   * - ``rb_rsp_valid``
     - out
     - 1
     - one-cycle response strobe, exactly one per accepted request
   * - ``rb_rsp_rdata``
     - out
     - 32
     - read data, zero for a write
   * - ``rb_rsp_error``
     - out
     - 1
     - the address is not decoded

A target answers every accepted request within 16 cycles of its own clock
and has at most one request outstanding. The host port answers with an error
and read data 0xDEAD_0000 plus the target number when the target domain is in
reset, when its clock has stopped, or when no response arrives within 1,024
``usb`` cycles. A request that timed out keeps its crossing busy until its
late response has arrived and been dropped, so a late response is never
taken for a newer request. A newer request to that target waits, and times
out in turn if the late response does not come within 1,024 cycles.

.. list-table:: Address map
   :header-rows: 1

   * - Addresses
     - Target
     - Domain
   * - 0x0000 to 0x0FFF
     - host port: identification, reset control, clock and reset status
     - ``usb``
   * - 0x1000 to 0x1FFF
     - engine
     - ``core``
   * - 0x2000 to 0x2FFF
     - trace
     - ``core``
   * - 0x3000 to 0x3FFF
     - SDRAM controller and port arbiter
     - ``mem``
   * - 0x4000 to 0x4FFF
     - MAC transmit and MDIO (MDIO stays reachable while the receive clock
       is stopped)
     - ``tx``
   * - 0x5000 to 0x5FFF
     - MAC receive and link
     - ``rx``

Trace events
------------

Units report events to the trace front end in the ``core`` domain on an
event port: ``ev_valid`` (1), ``ev_source`` (4), ``ev_code`` (4) and
``ev_data`` (16). Events of other domains are carried into ``core`` first. A
trace record is 64 bits.

.. list-table:: Trace record
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 24
     - timestamp, core cycles since the core reset was released
   * - 23 to 20
     - source
   * - 19 to 16
     - event code
   * - 15 to 0
     - event data
