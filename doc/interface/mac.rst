RGMII MAC
=========

The MAC unit (``dfl_mac_top``) contains the RGMII I/O cells, the receive
logic in the ``rx`` domain, the transmit logic in the ``tx`` domain, one
spool port in each of the two, the ring pointer crossings to ``core`` and
the register-bus targets at 0x5000 (``rx``) and 0x4000 (``tx``). The RGMII
MAC and Framing specification describes the design.

Unit ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``clk_rx``, ``rx_rst_n``
     - in
     - 1
     - rx
     - PHY receive clock from its PCLK pin, and the ``rx`` reset
   * - ``clk_mem125``, ``tx_rst_n``
     - in
     - 1
     - tx
     - 125 MHz clock and the ``tx`` reset
   * - ``tx_park``
     - in
     - 1
     - tx
     - idles TXD, TX_CTL, MDC and MDIO, one cycle ahead of ``tx_rst_n``
   * - ``clk_txc``
     - in
     - 1
     - txc
     - 125 MHz, 90 degrees after ``clk_mem125``, only for TXC
   * - ``clk_core``, ``core_rst_n``
     - in
     - 1
     - core
     - core clock and reset, for the pointer crossings and trace events
   * - ``ring_rst_n``
     - in
     - 1
     - any
     - clears the kept registers, low active, asserted asynchronously
   * - ``rx_clock_lost``
     - in
     - 1
     - ref
     - the receive clock watchdog's flag, synchronized inside
   * - ``millisecond_toggle``
     - in
     - 1
     - ref
     - toggles once per millisecond, synchronized inside
   * - ``sdram_cold``
     - in
     - 1
     - ref
     - the SDRAM contents are lost and its start sequence has not yet
       ended, synchronized inside into ``tx`` and ``core``. Each rise while
       ``tx`` runs is one contents loss. ``dfl_top`` drives it from
       ``sdram_cold_late`` of ``dfl_knobs``, which rises 65 ``ref`` cycles
       after ``sdram_cold``, once the engine's spool ports are down.
   * - ``phy_int_n``
     - in
     - 1
     - pin
     - PHY interrupt, low active, synchronized into ``tx``
   * - ``rgmii_rxd``, ``rgmii_rx_ctl``
     - in
     - 4, 1
     - pin
     - RGMII receive data and control
   * - ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``
     - out
     - 1, 4, 1
     - pin
     - RGMII transmit clock, data and control
   * - ``phy_mdc``
     - out
     - 1
     - pin
     - MDIO clock, 1.95 MHz
   * - ``phy_mdio_out``, ``phy_mdio_enable``, ``phy_mdio_in``
     - out, out, in
     - 1
     - pin
     - MDIO data for the top level's tristate buffer
   * - ``in_wr_*``
     - 
     - 
     - rx
     - input ring write port: ``port_up``, ``req_*``, ``wd_*``, ``wr_ack``
       as the interface document's "Spool port" section, no read channel
   * - ``out_rd_*``
     - 
     - 
     - tx
     - output ring read port: ``port_up``, ``req_*``, ``rd_*``, no write
       channel, ``req_write`` is always 0 and not a port
   * - ``in_commit_core``
     - out
     - 20
     - core
     - ``in_commit`` through a Gray-coded two-flop crossing
   * - ``in_free_core``
     - in
     - 20
     - core
     - ``in_free``, crossed to ``rx``
   * - ``record_abort_core``, ``record_unit_core``, ``record_block_core``
     - in
     - 1, 20, 32
     - core
     - the engine's bad-record abort. Each rise of the flag launches a
       ``dfl_cdc_handshake`` request that carries unit and block into
       ``rx``, launched again if a reset of the crossing drops it, so they
       must be stable from the cycle the flag rises until it falls. Block 0xFFFF_FFFF means that the engine does not know the
       block before the record.
   * - ``out_done_core``
     - in
     - 20
     - core
     - ``out_done``, crossed to ``tx``
   * - ``out_free_core``
     - out
     - 20
     - core
     - ``out_free`` through a Gray-coded two-flop crossing
   * - ``rb_rx_*``, ``rb_tx_*``
     - 
     - 
     - rx, tx
     - register-bus targets with the signals of the interface document's
       "Register bus" section
   * - ``ev_valid``, ``ev_code``, ``ev_data``
     - out
     - 1, 4, 16
     - core
     - trace events. The top level supplies ``ev_source``.

Parameter ``TIMEOUT_MS`` (101) sets the partial-block timeout in ticks of
``millisecond_toggle``.

The top level must meet three conditions:

- ``ring_rst_n`` is asserted only while ``rx``, ``tx`` and ``core`` are
  held in reset, and released before any of them leaves reset. Its
  assertion and release then meet no running logic, so it can be taken from
  the ``ref`` reset without a synchronizer.
- The ``rx`` reset is held while ``rx_clock_lost`` is high and for 1 ms of
  stable clock after it falls.
- ``clk_txc`` comes from the same PLL as ``clk_mem125``.

The pointer inputs must change only as Gray-coded counters do, by one step
of the 20-bit pointer at a time as seen by the receiving clock. They are
ring pointers owned by the scheduler and reassembly, so this holds when
each is registered in ``core``.

Receive registers (0x5000)
--------------------------

All registers are 32 bits in the ``rx`` domain. Counters and fields not
listed read 0. An access to an address not listed, or a write to a
read-only register, gets an error response and changes nothing. Counters
restart at 0 at an ``rx`` reset and wrap.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - LINK
     - read
     - 0 in-band link, 2:1 in-band speed, 3 in-band full duplex, 4 link
       down as used, 6:5 speed as used, 7 MDIO link down
   * - 0x04
     - CONTROL
     - read, write
     - 0 in-band status off, 2:1 forced speed (reset 2, 1000 Mb/s)
   * - 0x08
     - DEVICE_MAC_HIGH
     - read, write
     - 15:0 the first two bytes of the device MAC (reset 0x0200)
   * - 0x0C
     - DEVICE_MAC_LOW
     - read, write
     - the last four bytes of the device MAC (reset 0x0000_0001)
   * - 0x10
     - STREAM
     - read
     - 15:0 current stream number, 16 stream open, 17 abort in progress
   * - 0x14
     - LAST_BLOCK
     - read
     - last committed block (0xFFFF_FFFF after a ring reset)
   * - 0x18
     - ABORT
     - read
     - 7:0 last abort code (1 to 14, listed in the RGMII MAC and Framing
       specification), 15:8 abort count
   * - 0x1C
     - FRAMES
     - read
     - input frames committed
   * - 0x20
     - FCS_ERRORS
     - read
     - frames with a bad FCS or a receive error, of any destination
   * - 0x24
     - DROPS
     - read
     - input frames for this device that were not taken and aborted
       nothing (old stream, abort in progress, port down)
   * - 0x28
     - ACKS
     - read
     - acknowledge frames taken
   * - 0x2C
     - IN_WRITE
     - read
     - 19:0 ``in_write``
   * - 0x30
     - IN_COMMIT
     - read
     - 19:0 ``in_commit``
   * - 0x34
     - CREDIT
     - read
     - cumulative credit of the current stream in 64-byte units
   * - 0x38
     - HOST_MAC_HIGH
     - read
     - 15:0 first two bytes of the learned host MAC, 16 learned
   * - 0x3C
     - HOST_MAC_LOW
     - read
     - last four bytes of the learned host MAC

Transmit registers (0x4000)
---------------------------

All registers are 32 bits in the ``tx`` domain, with the same rules for
unlisted addresses and counters. Counters restart at a ``tx`` reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - STATUS
     - read
     - 0 link up as the framer sees it, 1 receive clock lost, 2 receive side
       in reset, 3 read port up, 4 slot error, 5 restart pending, 7:6 speed
   * - 0x04
     - CONTROL
     - read, write
     - 0 host MAC override, 1 MDIO link polling, 12:8 PHY address
   * - 0x08
     - HOST_MAC_HIGH
     - read, write
     - 15:0 first two bytes of the host MAC used before one is learned or
       with the override set (reset 0xFFFF)
   * - 0x0C
     - HOST_MAC_LOW
     - read, write
     - last four bytes of that MAC (reset 0xFFFF_FFFF)
   * - 0x10
     - OUTPUT_FRAMES
     - read
     - output frames started
   * - 0x14
     - CREDIT_FRAMES
     - read
     - credit frames started
   * - 0x18
     - STATUS_FRAMES
     - read
     - status frames started
   * - 0x1C
     - RESTARTS
     - read
     - restarts from the oldest unacknowledged slot, the one after each
       ``tx`` reset included
   * - 0x20
     - OUT_FREE
     - read
     - 19:0 ``out_free``
   * - 0x24
     - SEND
     - read
     - 19:0 start of the next slot to send
   * - 0x28
     - OUT_DONE
     - read
     - 19:0 ``out_done`` as crossed into ``tx``
   * - 0x2C
     - UNACKED_BLOCK
     - read
     - block number of the slot at ``out_free``
   * - 0x30
     - MDIO_COMMAND
     - read, write
     - write: 15:0 data, 20:16 register, 26 write (1) or read (0), starts
       one access. Read: 15:0 data of the last read, 31 busy.
   * - 0x34
     - MDIO_STATUS
     - read
     - 0 link bit of the last poll, 1 a poll has completed. The
       ``phy_int_n`` pin reads in the bridge's ``BOARD_STATUS``.
   * - 0x38
     - SLOT_ERROR
     - read
     - 15:0 slot errors counted since the ring reset, kept through ``tx``
       resets
   * - 0x3C
     - SLOT_ERROR_BLOCK
     - read
     - block of the last bad slot, kept through ``tx`` resets

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - MDIO_COMMAND written while an access runs
     - error response, the command is dropped, the running access completes
   * - MDIO_COMMAND written while a poll runs
     - the command waits for the poll to end, and busy reads 1 from the write
       on
   * - the MDIO poll reads the link down while the in-band status shows it
       up, or the reverse
     - the link is down (``LINK`` bit 4), the stream aborts once with code 7
       and the framer sends nothing until both are up again or polling is
       switched off
   * - a poll reads a cleared link bit
     - register 1 is read again at once, and only the second value counts
   * - a counter read in the cycle it counts
     - the value before the count
   * - DEVICE_MAC written while a frame arrives
     - the frame is judged against the MAC held in the cycle before its
       first byte. Later frames see the new MAC.
   * - HOST_MAC or CONTROL written while a frame is sent
     - the frame keeps the MAC it started with
   * - an acknowledge with the resend bit and one without, in quick
     - the crossing carries the latest block number with the resend bits
       ORed, so a resend request is never lost
   * - a resend request while output frames are queued
     - the frame on the wire completes, queued frames are dropped, and
       sending restarts at ``out_free``
   * - an acknowledge for a block beyond the slots sent, also after a
       restart
     - ignored. The host must name the block again after its slot has been
       sent.
   * - an acknowledge with both the resend bit and the abort bit
     - both are applied. The block number frees slots and the resend
       restarts output, independently of the abort of the input stream.
   * - an acknowledge with the skip bit while the reader is stopped at a
       bad slot, naming its block
     - the slot is skipped with the size computed from the acknowledge's
       length field, and output goes on with the next slot. The
       acknowledge frees no slot.
   * - a skip that names the bad slot's block while a restart runs, before
       the reader has stopped at the slot again
     - the skip is held and taken when the reader stops there
   * - a skip that names another block, or comes while no slot error is
       open
     - ignored
   * - a skip and another acknowledge before the crossing takes the first
     - both cross, the skip first. A later skip replaces a waiting skip,
       and a later acknowledge a waiting acknowledge.
   * - a restart (resend, link return, read port return, ``tx`` reset)
       while the reader is stopped at a bad slot
     - the slots before the bad one are sent again and the reader stops at
       it again. ``SLOT_ERROR`` does not rise and the stream is not
       aborted. A link return or ``tx`` reset sends its status frame, which
       repeats code 13 and the error block.
   * - ``sdram_cold`` rises while an abort runs
     - the abort takes code 14, ``in_write`` and ``in_commit`` move to
       ``in_free`` at once, and one status frame with code 14 follows
   * - ``sdram_cold`` rises and falls while the receive clock is stopped
     - ``in_commit_core`` shows ``in_free_core`` until the receive side has
       rewound, the reader reads nothing until then, and one code-14 status
       frame follows when the receive clock returns
   * - several contents losses while the receive clock is stopped
     - one code-14 abort
   * - a slot error and a bad record at once
     - both abort in turn, the bad record first. A bad record that waits
       for the block before ``out_done`` waits until the host has skipped
       the bad slot.
   * - an abort request or a bad frame while an abort is running
     - merged into the running abort, which sends one status frame
   * - the last write acknowledge of a block arrives in the cycle of an
       abort or later
     - the block is dropped with the stream, ``in_commit`` does not move,
       and the status frame names the block before it
   * - input frame and abort in the same cycle
     - the abort wins, and the frame is dropped
   * - an abort that starts while an input frame arrives
     - the frame is dropped with the old stream and counted in ``DROPS``,
       even when the abort ends before the frame does
   * - a bad-record abort while another abort runs, or during an ``rx``
       reset
     - it waits and runs as its own abort (code 12) after the other one,
       because it must rewind the ring. A request that the ``rx`` reset
       drops, also while the receive clock is stopped, is sent again after
       the reset. An ``rx`` reset after the rewind and before the engine has
       seen it runs no second code-12 abort.
   * - an access in the first cycle after the target's reset
     - ``rb_req_ready`` is low in that cycle, and the access is taken one
       cycle later

Trace events
------------

.. list-table::
   :header-rows: 1

   * - ``ev_code``
     - Event
     - ``ev_data``
   * - 1
     - stream aborted
     - 15:8 abort code, 7:0 low byte of the new stream number
   * - 2
     - block committed
     - low 16 bits of the block number
   * - 3
     - transmit restart
     - low 16 bits of the first unacknowledged block
   * - 4
     - link change as the framer sees it
     - 0 link up

Codes 5 to 10 report input frames, acknowledges, rejected frames and the
start of output, credit and status frames; :doc:`trace` lists them with the
rest. Two events of one side in the same cycle report only the first in
code order, so an abort and a commit in the same ``rx`` cycle report only the
abort. Each side registers its event in one flop and crosses to ``core`` in
an eight-entry FIFO, and an event that finds its FIFO full is lost.

Pin timing
----------

At 1000 Mb/s the receive data comes centred from the PHY (RGMII-ID) and is
delayed in DELAYG by the clock insertion. TXD and TX_CTL leave ODDRX1F cells
on ``mem125`` and TXC leaves an ODDRX1F on ``clk_txc``, 2 ns later, so the
PHY sees data about 2 ns before and 2 ns after each TXC edge less the skew of
the two ODDRX1F paths. These figures are assumed until the routed report of
the top level gives the insertion and output delays.
