SDRAM Spool and Clock Crossings
===============================

The SDRAM unit (``dfl_sdram``) contains the controller for the four x16 SDR
SDRAMs, the arbiter of the six spool ports and the register-bus target at
0x3000. Each spool port lives in its user's clock domain and has the signals
of the "Spool port" section of the interface document. The controller side
runs on ``mem125`` in the ``mem`` reset domain. The SDRAM Spool
specification describes the design and its timing.

Unit ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mem_clk``, ``mem_rst_n``
     - in
     - 1
     - ``mem125`` and the ``mem`` reset
   * - ``mem_park``
     - in
     - 1
     - parks the SDRAM pins, one cycle ahead of ``mem_rst_n``
   * - ``clk_sdram``
     - in
     - 1
     - PLL output 4.0 ns behind ``mem125`` that is forwarded to the SDRAM
   * - ``tx_rst_n``
     - in
     - 1
     - ``tx`` reset, for the output ring reader
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     - receive clock and reset, for the input ring writer
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset, for the lane ports
   * - ``usb_clk``, ``usb_rst_n``
     - in
     - 1
     - FIFO bridge clock and reset, for trace offload
   * - ``sdram_cold``
     - in
     - 1
     - ``ref`` domain level, set to ask for the 200 us power-up wait
       before the next start (the reset unit's ``power_wait`` in the top
       level). A start that sees it clear issues PRECHARGE ALL at once
   * - ``sdram_initialized``
     - out
     - 1
     - ``mem`` domain level, set when the controller has finished its start
       sequence and cleared by every ``mem`` reset
   * - ``<port>_*``
     - 
     - 
     - the spool ports below
   * - ``rb_*``
     - 
     - 
     - register-bus target in the ``mem`` domain, as in the "Register bus"
       section of the interface document
   * - ``sdram_clk``
     - out
     - 2
     - forwarded clock, each pin drives two chips
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``
     - out
     - 1
     - clock enable (held high) and command
   * - ``sdram_ba``, ``sdram_a``
     - out
     - 2, 13
     - bank and address
   * - ``sdram_dqm``
     - out
     - 8
     - byte masks, bit ``k`` for ``sdram_dq[8k+7:8k]``
   * - ``sdram_dq``
     - inout
     - 64
     - data

That is 72 data and mask pins and 22 clock, address and command pins.
``dfl_spool`` is the same unit without the I/O cells (``dfl_sdram_pins``), for
out-of-context timing.

Spool ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Prefix
     - Clock
     - Reset
     - Direction
     - Priority class
   * - 0
     - ``in_wr_``
     - ``rx_clk``
     - ``rx``
     - write
     - line rate
   * - 1
     - ``out_rd_``
     - ``mem_clk``
     - ``tx``
     - read
     - line rate
   * - 2
     - ``trace_wr_``
     - ``mem_clk``
     - ``mem``
     - write
     - line rate
   * - 3
     - ``in_rd_``
     - ``core_clk``
     - ``core``
     - read
     - lane
   * - 4
     - ``out_wr_``
     - ``core_clk``
     - ``core``
     - write
     - lane
   * - 5
     - ``trace_rd_``
     - ``usb_clk``
     - ``usb``
     - read
     - last
   * - 6
     - register access
     - ``mem_clk``
     - ``mem``
     - both
     - last

A write port has ``req_valid``, ``req_ready``, ``req_addr``, ``wd_valid``,
``wd_ready``, ``wd_data``, ``wd_mask`` and ``wr_ack``. A read port has
``req_valid``, ``req_ready``, ``req_addr``, ``rd_valid``, ``rd_ready`` and
``rd_data``. Neither has ``req_write``, because each port goes one way. Port 6
is internal and is driven through the access registers. Every port also has
``port_up``, in its own domain.

Each port holds up to 16 requests, 16 write beats and 16 read beats. The
arbiter starts a write burst only when all eight of its beats are in the
port, and a read burst only when the port has room for all eight beats, so
you can send the beats before or after the request and take read beats at
any rate.

``port_up`` is high while both the port's own domain and the ``mem`` domain
are out of reset and the crossing between them has restarted. It falls within
three cycles of the port's clock after the ``mem`` reset asserts, and at once
in a reset of the port's own domain. A request that was accepted and not
completed when ``port_up`` falls is lost: a read may return no beats, and a
write may not reach the memory, or may reach it in part, and gets no
acknowledge. You must then restart your current operation from your own
pointers once ``port_up`` is high again. A write burst that has not started
when its port goes down writes nothing.

The input ring write port also holds ``port_up`` low until the controller has
finished its start sequence (about 228 us after configuration, more than
200 us after a LOCK outage of 54.6 us or more, and the short restart
sequence after any other ``mem`` reset). MAC receive grants no credit before
this port is up, so that input frames never arrive while the memory cannot
take them.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two requests of one port
     - served in request order, read beats and acknowledges in that order
   * - a read by any port issued after the acknowledge of a write to the
       same burst
     - returns the written bytes
   * - a read and a write of different ports to one burst, the read issued
       before the write is acknowledged
     - the read returns all eight beats as they were before the write or all
       eight after it, in the grant order, which is free
   * - two writes of different ports to one burst
     - the order is free, each byte holds the value of the later write in
       grant order that enables it
   * - a register access and a port request to one burst
     - as two ports
   * - a request and a refresh
     - the refresh goes first once it is due, the request waits at most
       about 25 cycles
   * - a request of a port whose crossing resets
     - lost, as described under "Spool ports"

Registers
---------

The registers are in the ``mem`` domain at 0x3000. An access is answered two
cycles after it is taken. Counters run freely from the end of each ``mem``
reset and wrap, so you measure a rate from the difference of two reads.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``STATUS``
     - read
     - bit 0 controller running, bit 1 power-up wait asked for
       (``sdram_cold`` as the controller sees it), bits 14 to 8 ``port_up``
       of ports 0 to 6 on the ``mem`` side, bit 16 access busy
   * - 0x004
     - ``REFRESHES``
     - read
     - refresh commands issued
   * - 0x008
     - ``ERRORS``
     - read, write 1 to clear
     - bit 0 refresh late (eight refresh intervals owed), bits 14 to 8 a
       request of port 0 to 6 lost at a reset of that port
   * - 0x010
     - ``CYCLES``
     - read
     - ``mem125`` cycles in units of 256
   * - 0x014
     - ``BEATS``
     - read
     - data beats on the SDRAM bus in units of 256, so the bandwidth in
       MB/s is 1,000 times ``BEATS`` over ``CYCLES``
   * - 0x020 + 4p
     - ``REQUESTS[p]``
     - read
     - bursts granted to port ``p`` (0 to 6)
   * - 0x040
     - ``ACCESS_ADDR``
     - read, write
     - bits 23 to 0 the word address (byte address bits 26 to 3) of a
       register access
   * - 0x044
     - ``ACCESS_LOW``
     - read, write
     - bits 31 to 0 of the word to write or of the word read
   * - 0x048
     - ``ACCESS_HIGH``
     - read, write
     - bits 63 to 32 of the word
   * - 0x04C
     - ``ACCESS_COMMAND``
     - read, write
     - write 1 to read the word, 2 to write it. Read: bit 0 busy

Bit 0 of ``ACCESS_COMMAND`` (and bit 16 of ``STATUS``) is set from the write
that starts an access until the word has been read or the write has been
acknowledged. Poll it until it reads 0 before you take the result or start
the next access.

Every write that the target does not carry out gets an error response and
changes nothing:

.. list-table::
   :header-rows: 1

   * - Write
     - Outcome
   * - ``ERRORS``
     - carried out, the bits written with 1 are cleared
   * - ``ACCESS_ADDR``, ``ACCESS_LOW``, ``ACCESS_HIGH``, ``ACCESS_COMMAND``
       while no access is busy
     - carried out, a command value other than 1 or 2 gets an error and
       starts nothing
   * - ``ACCESS_ADDR``, ``ACCESS_LOW``, ``ACCESS_HIGH``, ``ACCESS_COMMAND``
       while an access is busy
     - error, the registers and the running access are unchanged
   * - a read-only register
     - error
   * - any other address in 0x3000 to 0x3FFF
     - error

A read of any other address in 0x3000 to 0x3FFF also gets an error
response. A write and the access that it would start are judged in the cycle
in which the target takes the write, so the error of a write that meets the
end of an access depends only on which comes first.

Clock-crossing library
----------------------

Every signal that passes between clock domains goes through one of the
modules below. The first flip-flop that samples a signal of another domain is
named with the suffix ``_cdc_meta``, and a register that captures a held data
word of another domain is named with the suffix ``_cdc_data``. The top-level
timing scripts find every crossing by these two suffixes, so you must not
cross a domain in any other way.

A crossing with two sides (``dfl_cdc_fifo``, ``dfl_cdc_pulse``,
``dfl_cdc_handshake``) resets both sides whenever either side is in reset,
through ``dfl_cdc_pair``. Each side asserts and releases the reset of the far
side on its own clock, two or three of its cycles after the far side changes,
so no running side is ever cleared asynchronously. A side's ``*_up`` output
falls in the same cycle in which its state clears, and it rises only after
both sides have left reset and each has seen the other. Data in flight is lost
at such a reset, and so is a transfer that a side accepts while the reset of
the far side is still on its way (at most three cycles of that side). A reset
of any length is seen by the far side, because a side that leaves reset stays
down until the far side has echoed its reset.

``dfl_cdc_pair``
~~~~~~~~~~~~~~~~

Joint reset of the two sides of a crossing. The other modules use it, and you
can use it to build a crossing of your own.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``a_clk``, ``a_rst_n``
     - in
     - 1
     - clock and reset of side A
   * - ``a_rst_all_n``
     - out
     - 1
     - reset for the state of side A, low while either side is down
   * - ``a_up``
     - out
     - 1
     - side A may transfer
   * - ``b_clk``, ``b_rst_n``, ``b_rst_all_n``, ``b_up``
     - in, in, out, out
     - 1
     - the same for side B

``dfl_cdc_sync``
~~~~~~~~~~~~~~~~

Two-flop synchronizer for ``WIDTH`` independent bits. It must never carry a
multi-bit value, because its bits can arrive in different cycles. The source
must be a flip-flop output. ``STAGES`` adds flip-flops behind the first two.

.. list-table::
   :header-rows: 1

   * - Port or parameter
     - Dir
     - Width
     - Meaning
   * - ``WIDTH``
     - parameter
     -
     - number of independent bits (1)
   * - ``STAGES``
     - parameter
     -
     - flip-flops in the chain (2)
   * - ``RESET_VALUE``
     - parameter
     - ``WIDTH``
     - output value in reset (0)
   * - ``clk``, ``rst_n``
     - in
     - 1
     - destination clock and reset
   * - ``d``
     - in
     - ``WIDTH``
     - bits from the source domain
   * - ``q``
     - out
     - ``WIDTH``
     - bits ``STAGES`` edges later

``dfl_cdc_gray``
~~~~~~~~~~~~~~~~

Crossing for a binary counter. The source value is Gray-coded in a source
register, synchronized and decoded, so the destination always sees either
the old or the new count. Between two source clock edges the value must
change by at most one. The latency is one source cycle and ``STAGES`` + 1
destination cycles, the last for a register behind the decoder. If the two sides can be reset apart, the destination
must be reset no later than the changed count arrives (``dfl_cdc_fifo``
crosses its pointers through three stages and its reset through two).

.. list-table::
   :header-rows: 1

   * - Port or parameter
     - Dir
     - Width
     - Meaning
   * - ``WIDTH``
     - parameter
     -
     - counter width (4)
   * - ``STAGES``
     - parameter
     -
     - synchronizer flip-flops (2)
   * - ``src_clk``, ``src_rst_n``
     - in
     - 1
     - source clock and reset
   * - ``src_value``
     - in
     - ``WIDTH``
     - binary count in the source domain
   * - ``dst_clk``, ``dst_rst_n``
     - in
     - 1
     - destination clock and reset
   * - ``dst_value``
     - out
     - ``WIDTH``
     - binary count in the destination domain

``dfl_cdc_pulse``
~~~~~~~~~~~~~~~~~

Toggle crossing for single-cycle pulses. Each source pulse gives exactly one
destination pulse, as long as pulses are at least three destination cycles
apart. Closer pulses can merge. A pulse while either side is down is
dropped.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``src_clk``, ``src_rst_n``
     - in
     - 1
     - source clock and reset
   * - ``src_pulse``
     - in
     - 1
     - one-cycle pulse
   * - ``dst_clk``, ``dst_rst_n``
     - in
     - 1
     - destination clock and reset
   * - ``dst_pulse``
     - out
     - 1
     - one-cycle pulse, three to four destination cycles later

``dfl_cdc_fifo``
~~~~~~~~~~~~~~~~

Asynchronous FIFO with Gray-coded pointers and first-word fall-through on
the read side. Storage is distributed RAM, written in the write domain and
read without a register, so ``rd_data`` is valid whenever ``rd_valid`` is
high. With ``BLOCK_RAM`` set the words are in block RAM, and the word popped
in one cycle appears on ``rd_data`` in the next cycle instead, which suits a
reader that pops at known times. ``wr_ready`` and ``rd_valid`` are
registered. The counts are
conservative: ``wr_count`` can be higher and ``rd_count`` lower than the true
fill by the pointer latency of five to six cycles. A word written appears
on the read side six to seven read cycles later.

.. list-table::
   :header-rows: 1

   * - Port or parameter
     - Dir
     - Width
     - Meaning
   * - ``WIDTH``
     - parameter
     -
     - word width (8)
   * - ``DEPTH``
     - parameter
     -
     - words, a power of two of at least 2 (16)
   * - ``BLOCK_RAM``
     - parameter
     -
     - 1 to store the words in block RAM with its output register (0)
   * - ``wr_clk``, ``wr_rst_n``
     - in
     - 1
     - write clock and reset
   * - ``wr_up``
     - out
     - 1
     - both sides out of reset, in the write domain
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1
     - write handshake, ``wr_ready`` low while either side is down
   * - ``wr_data``
     - in
     - ``WIDTH``
     - word to write
   * - ``wr_count``
     - out
     - log2(``DEPTH``) + 1
     - words held, as seen by the write side
   * - ``rd_clk``, ``rd_rst_n``
     - in
     - 1
     - read clock and reset
   * - ``rd_up``
     - out
     - 1
     - both sides out of reset, in the read domain
   * - ``rd_valid``, ``rd_ready``
     - out, in
     - 1
     - read handshake, ``rd_valid`` low while either side is down
   * - ``rd_data``
     - out
     - ``WIDTH``
     - word at the head
   * - ``rd_count``
     - out
     - log2(``DEPTH``) + 1
     - words held, as seen by the read side

``dfl_cdc_handshake``
~~~~~~~~~~~~~~~~~~~~~

Request and response crossing for the register bus. The source side sends
one request at a time and may abandon it with ``src_cancel`` (after its
timeout). Each request toggles a one-bit tag, and the destination returns the
tag of the request that it answers. A cancelled request stays outstanding,
with ``src_req_ready`` low and ``src_busy`` high, until its acknowledge is
back, and that acknowledge is dropped without ``src_rsp_valid``. A cancelled
request can still reach the target. Because no newer request is issued while
a cancelled one is outstanding, a late answer is never taken for a newer
request, however many requests in a row are given up. A target that never
answers keeps the crossing busy until either side is reset.

.. list-table::
   :header-rows: 1

   * - Port or parameter
     - Dir
     - Width
     - Meaning
   * - ``REQ_WIDTH``, ``RSP_WIDTH``
     - parameter
     -
     - request and response widths (49, 33)
   * - ``src_clk``, ``src_rst_n``
     - in
     - 1
     - source clock and reset
   * - ``src_up``
     - out
     - 1
     - both sides out of reset, in the source domain
   * - ``src_req_valid``, ``src_req_ready``
     - in, out
     - 1
     - request handshake, ready only while up and idle
   * - ``src_req_data``
     - in
     - ``REQ_WIDTH``
     - request word
   * - ``src_cancel``
     - in
     - 1
     - abandon the outstanding request
   * - ``src_busy``
     - out
     - 1
     - a request is outstanding
   * - ``src_rsp_valid``
     - out
     - 1
     - one-cycle strobe with the response of the outstanding request
   * - ``src_rsp_data``
     - out
     - ``RSP_WIDTH``
     - response word, held until the next response
   * - ``dst_clk``, ``dst_rst_n``
     - in
     - 1
     - destination clock and reset
   * - ``dst_up``
     - out
     - 1
     - both sides out of reset, in the destination domain
   * - ``dst_req_valid``, ``dst_req_ready``
     - out, in
     - 1
     - request handshake to the target
   * - ``dst_req_data``
     - out
     - ``REQ_WIDTH``
     - request word
   * - ``dst_rsp_valid``
     - in
     - 1
     - one-cycle response strobe, exactly one per accepted request
   * - ``dst_rsp_data``
     - in
     - ``RSP_WIDTH``
     - response word
