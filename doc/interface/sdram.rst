SDRAM Spool and Clock Crossings
===============================

Clock-crossing library
----------------------

Every signal that passes between clock domains goes through one of the
modules below. The first flip-flop that samples a signal of another domain is
named with the suffix ``_cdc_meta``, and a register that captures a held data
word of another domain is named with the suffix ``_cdc_data``. The top-level
timing scripts find every crossing by these two suffixes, so you must not
cross a domain in any other way.

Each module that has two sides resets both of them whenever either side is
in reset, and holds both sides not ready (``*_up`` low) until both have left
reset. The reset of the other side is asserted asynchronously through
``dfl_cdc_reset`` and released two cycles of the local clock after it ends.
Data in flight is lost at such a reset. A transfer that is accepted in the
cycle in which the other side enters reset is lost in the same way.

``dfl_cdc_reset``
~~~~~~~~~~~~~~~~~

Reset synchronizer with asynchronous assertion and release on the second
edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - local clock
   * - ``rst_n``
     - in
     - 1
     - reset from any domain, low active
   * - ``rst_sync_n``
     - out
     - 1
     - reset for the local domain

``dfl_cdc_sync``
~~~~~~~~~~~~~~~~

Two-flop synchronizer for ``WIDTH`` independent bits. It must never carry a
multi-bit value, because its bits can arrive in different cycles. The source
must be a flip-flop output.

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
     - bits two edges later

``dfl_cdc_gray``
~~~~~~~~~~~~~~~~

Crossing for a binary counter. The source value is Gray-coded in a source
register, synchronized and decoded, so the destination always sees either
the old or the new count. Between two source clock edges the value must
change by at most one. The latency is one source cycle and two destination
cycles. Both resets must be asserted together (``dfl_cdc_fifo`` does so).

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
high. The counts are conservative: ``wr_count`` can be higher and
``rd_count`` lower than the true fill by the pointer latency of three to four
cycles.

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
tag of the request that it answers, so a response that arrives after a
cancel is dropped. A cancelled request can still reach the target. The
destination side captures the request word once the tag has crossed, so a
request issued right after a cancel can be lost if the cancel comes less
than four destination cycles after the earlier request. The host timeout is
far longer than that.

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
