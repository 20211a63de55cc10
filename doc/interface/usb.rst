USB Bridge Interface
====================

This document lists the ports of ``dfl_usb``, the timing budget of the bridge
pins and the use of the bridge chip model. The command format and the
registers are in :doc:`../spec/usb`.

Module ports
------------

All signals are in the ``usb`` domain except where the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - bridge clock from the ``usb_clk`` pin
   * - ``rst_n``, ``park``
     - in
     - 1
     - ``usb`` reset (low active) and pin park, from ``dfl_reset_sync``
   * - ``usb_data``, ``usb_be``
     - inout
     - 32, 4
     - bridge data and byte enables
   * - ``usb_txe_n``, ``usb_rxf_n``
     - in
     - 1
     - bridge flags, low when the chip can take a word or has one
   * - ``usb_wr_n``, ``usb_rd_n``, ``usb_oe_n``
     - out
     - 1
     - bridge strobes, high while parked
   * - ``usb_gpio``
     - in
     - 2
     - bridge GPIO pins, shown in ``BOARD_STATUS``
   * - ``phy_int_n``
     - in
     - 1
     - PHY interrupt pin, shown in ``BOARD_STATUS``
   * - ``domain_in_reset``, ``domain_stopped``
     - in
     - 5
     - ``ref`` domain, per domain (``core``, ``mem``, ``tx``, ``rx``, ``usb``):
       held in reset, clock stopped
   * - ``pll_locked``, ``rx_clock_stable``
     - in
     - 1
     - ``ref`` domain status
   * - ``rx_loss_toggle``, ``pll_loss_toggle``
     - in
     - 1
     - ``ref`` domain, toggles once per loss
   * - ``request_toggle``
     - out
     - 5
     - toggles once per reset request, to ``dfl_reset``
   * - ``target_clk``, ``target_rst_n``
     - in
     - 5
     - clock and reset of targets 1 to 5
   * - ``target_req_*``, ``target_rsp_*``
     - out, in
     - 5 sets
     - register-bus target ports of the interface document, each in its
       target's domain, packed with target 1 in the lowest slice
   * - ``offload_up``
     - in
     - 1
     - the offload spool port is up
   * - ``offload_req_valid``, ``offload_req_ready``, ``offload_req_addr``
     - out, in, out
     - 1, 1, 21
     - burst read requests on the trace offload spool port
   * - ``offload_rd_valid``, ``offload_rd_ready``, ``offload_rd_data``
     - in, out, in
     - 1, 1, 64
     - read beats of the offload port

The offload port never writes. The top level ties its write request and data
inputs of ``dfl_spool`` to zero.

Trace offload outcome
---------------------

An offload command (opcode 0x03, :doc:`../spec/usb`) is checked in three
steps before any burst is read. The range is checked first. The bridge then
reads the trace registers ``CONTROL`` (0x2000), ``WRITTEN`` (0x2020) and
``ISSUED`` (0x2014) over the register bus, in that order, and at last it
checks ``offload_up``. The reply always has the length that its granted
count announces.

.. list-table::
   :header-rows: 1

   * - Case
     - Status
     - Granted
     - Data words
   * - start address outside the ring, or a count of zero
     - 0x06
     - 0
     - none
   * - one of the three reads fails: ``core`` in reset, its clock stopped,
       or no answer
     - 0x02, 0x03 or 0x04, as the register bus answered the first read
       that failed
     - 0
     - none
   * - the offload port is down at the start
     - 0x07
     - 0
     - none
   * - the offload runs
     - 0x00
     - the count asked for
     - 16 per burst. A beat at a position that the table below does not
       return is sent as two zero words.
   * - ``mem`` resets during the reply
     - 0x07
     - the count asked for
     - the beats read before the reset, then zero words

The position of a beat is its byte address less 0x400_0000, divided by
eight, and it runs on across the end of the ring to position 0. Each beat is
judged by its position alone, with the three values read at the start
(``WRAPPED`` is ``CONTROL`` bit 5, armed bit 0, done bit 2):

.. list-table:: Positions returned
   :header-rows: 1
   :widths: 35 65

   * - Capture at the ``CONTROL`` read
     - A beat at position ``p`` is returned when
   * - ``WRAPPED`` clear
     - ``p`` < ``WRITTEN``
   * - ``WRAPPED`` set, and done or not armed
     - ``p`` is not in the run of positions from ``WRITTEN`` up to
       ``ISSUED`` - 1, counted across the end of the ring. Every position
       is returned when ``WRITTEN`` equals ``ISSUED``.
   * - ``WRAPPED`` set, armed and not done
     - ``p`` < ``WRITTEN`` and ``WRITTEN`` <= ``ISSUED``

To read the last 8,388,608 records of a wrapped capture that is done or
stopped oldest first, offload from the burst that holds position ``ISSUED``
to the same burst one lap later, in commands of at most 65,535 bursts, and
drop the beats of the first burst below ``ISSUED`` and those of the last
burst from ``ISSUED`` on. The records not yet written come back as zero
words. The trailer's
second word counts the beats that came from the memory, including those sent
as zero words. The bridge serves no other command while a reply runs, and
the outcome of resets and of changes of the capture during a reply is given
with the trace unit (:doc:`../spec/trace`, Offload).

Pin timing budget
-----------------

The chip drives CLK, and both sides work from the edge at the FPGA pin. The
FPGA registers every bridge pin in its I/O cell and delays each input (DATA,
BE, TXE_N and RXF_N) by a DELAYG of 80 steps. Figures marked "assumed" come from no data sheet or
routed report yet and must be confirmed on the board.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Clock period
     - 10.0 ns
     - bridge specification
   * - Chip clock to output, minimum and maximum
     - 1.0 ns, 7.0 ns
     - assumed
   * - Chip input setup and hold
     - 2.0 ns, 0.5 ns
     - assumed
   * - Board trace delay, each direction
     - 0.5 ns
     - assumed
   * - Clock insertion delay, PCLKT0_0 to the I/O registers
     - 2.0 ns to 2.5 ns
     - assumed until the routed design gives it
   * - I/O input register setup and hold
     - 0.3 ns, 0.26 ns
     - assumed
   * - DELAYG step
     - 25 ps, so 80 steps are 2.0 ns
     - assumed
   * - I/O output register clock to pad
     - 2.0 ns to 3.5 ns
     - assumed

Inputs from the chip (DATA, BE, TXE_N, RXF_N):

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - Setup
     - 10.0 + 2.0 (earliest insertion) - 7.0 - 2.0 (DELAYG) - 0.3
     - 2.7 ns
   * - Hold
     - 1.0 + 2.0 (DELAYG) - 2.5 (latest insertion) - 0.26
     - 0.24 ns

Without the DELAYG the hold margin would be -1.76 ns.

Outputs to the chip (DATA, BE, WR_N, RD_N, OE_N):

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - Setup at the chip
     - 10.0 - (2.5 + 3.5 + 0.5 + 0.5) - 2.0
     - 1.0 ns
   * - Hold at the chip
     - (2.0 + 2.0 + 0.5 + 0.5) - 0.5
     - 4.5 ns

The hold margin of the inputs is 0.24 ns and rests entirely on assumed
figures. You can change the DELAYG value with the ``USB_DATA_DELAY`` parameter
of ``dfl_top`` once the insertion delay is known.

Bridge chip model
-----------------

``tb/models/fifo_bridge.py`` models the chip for cocotb testbenches. It drives
CLK, TXE_N, RXF_N and its own side of the data bus, and checks the FPGA side.
The harness gives the chip side of each bus as a value register and an enable
register, so that a word driven by both sides shows as X on the resolved net:

.. code-block:: verilog

   wire [31:0] usb_data = chip_data_oe ? chip_data_drive : 32'bz;
   wire [3:0]  usb_be = chip_be_oe ? chip_be_drive : 4'bz;

.. list-table::
   :header-rows: 1

   * - Call or field
     - Use
   * - ``FifoBridge(clk, data, data_drive, data_oe, be, be_drive, be_oe, txe_n, rxf_n, wr_n, rd_n, oe_n, period_ns, seed, host_busy, host_space)``
     - build the model on the harness signals; ``host_busy`` is the share of
       cycles in which the host side neither takes nor gives a word, and
       ``host_space`` the words the chip can hold toward the host
   * - ``start()``
     - start the clock and the chip
   * - ``send(words)``
     - queue words for the FPGA
   * - ``from_fpga``, ``take(count)``
     - words received from the FPGA
   * - ``await stop_clock_for(ns)``
     - hold CLK low for a while
   * - ``errors``
     - protocol errors seen: a strobe that is X, WR_N low while OE_N is low,
       RD_N low while OE_N is high, a written word with X bits or partial
       byte enables

The model starts driving the bus 2 ns after OE_N falls and stops 2 ns after it
rises, without the clock, as the chip does.
