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
   * - ``core_rst_n``, ``count_snapshot``, ``count_clear``
     - in
     - 1
     - reset, copy and restart of the conflict counters
   * - ``write_steal``, ``candidate_conflict``, ``arbiter_stall``
     - out
     - 32
     - conflict counters at the last copy
   * - ``arb_write``, ``arb_ext_request``, ``arb_first_request``,
       ``arb_ext_grant``, ``arb_first_grant``
     - out
     - 1
     - the bank arbiter's requests and grants that the counters count

The conflict counter ports are described in "Match Lane
Micro-architecture", section "Conflict counters".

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
   * - 0x6000 to 0x6FFF
     - run-time knobs: receive delay, SDRAM clock phase and capture edge,
       maintenance mode (:doc:`interface/knobs`)
     - ``ref``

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

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one address
or resource that you can reach from the ports and registers. Where it says
that the order is free, a testbench must accept every outcome it lists. The
unit documents add the cases that stay inside one unit
(:doc:`interface/engine`, :doc:`interface/mac`, :doc:`interface/sdram`,
:doc:`interface/trace`, :doc:`spec/knobs`). Each statement below was taken
from the RTL.

SDRAM arbiter
~~~~~~~~~~~~~

The arbiter grants one burst at a time, and the controller runs the granted
bursts strictly in grant order, each as one READ or WRITE command with its
eight beats. A write burst can be granted once all eight of its beats are in
its port, and a read burst once its port has room for eight beats. Among the
ports that can start, the grant goes to the first that applies:

#. On every eighth grant, the port whose turn it is. The turn moves to the
   next port, 0 to 6 and round again, after each of these grants.
#. The port granted last, if its next request goes the same way and it has
   had fewer than four grants in a row.
#. Port 0 (input ring write), then port 1 (output ring read), then port 2
   (trace write).
#. Port 3 (lane input read) or port 4 (slot write). When both can start, they
   take turns.
#. Port 5 (trace offload), then port 6 (register access).

A port that can start at every grant is therefore granted at least once in
56 grants. A port that cannot start when its turn comes loses that turn, so a
port that is only ready now and then has no such bound.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - two requests of one port
     - served in request order, read beats and acknowledges in that order
   * - a read and a write of different ports to one burst
     - The memory sees them in grant order, so the read returns all eight
       beats as they were before the write or all eight after it. The grant
       order is free, except that a read that the port user issues after it
       has seen the write's ``wr_ack`` always returns the written bytes.
   * - two writes of different ports to one burst
     - Each byte holds the value of the later write in grant order that
       enables it. The grant order is free.
   * - a request of a port that goes down (``port_up`` low)
     - lost, as in :doc:`interface/sdram`. A granted write burst whose beats
       are popped after its port went down is written with every byte
       disabled.

The rings keep their writers and readers apart, so a ring read never meets a
write of the same burst in normal operation:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Region
     - Writer
     - Reader
     - Outcome
   * - input ring
     - port 0, MAC receive
     - port 3, scheduler
     - The scheduler reads only records below ``in_commit``, which moves
       after the acknowledge of the record's last write, so it reads the
       written bytes. MAC receive writes only into credit, which ends at
       ``in_free``, so it never overwrites a record the scheduler can still
       read. After an abort the rewritten units go through port 0 behind the
       dropped writes, and the later write wins.
   * - output ring
     - port 4, slot writer
     - port 1, MAC transmit
     - Transmit reads only slots below ``out_done``, which moves after the
       acknowledge of a slot's last write. A slot is reserved again only
       after ``out_free`` has passed it, that is after the host acknowledged
       it and no resend can read it.
   * - trace ring
     - port 2, trace writer
     - port 5, offload
     - The offload returns only positions that the capture holds, see
       `Trace capture and offload`_.
   * - any region
     - port 6, access registers
     - any port
     - as two ports: the order is free unless the access starts after the
       other port's acknowledge, or the other port's read is issued after
       ``ACCESS_COMMAND`` bit 0 has cleared.

Knobs and maintenance
~~~~~~~~~~~~~~~~~~~~~

The knob registers live in ``ref`` and change only through the bus and
their own controllers, so they meet the data path only through the cells
they move and through maintenance.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - ``RX_DELAY`` or ``SDRAM_PHASE`` written while the knob is stepping
     - The new target replaces the old one at once. The step in progress
       finishes its pulse and wait, and the next step goes toward the new
       target.
   * - receive delay moved while a frame arrives
     - The frame can fail its FCS or be dropped, and an open stream then
       aborts as for a bad frame on the wire.
   * - ``SDRAM_PHASE`` written while maintenance is off
     - error response (status 0x01), nothing changes
   * - ``SDRAM_PHASE`` written in maintenance
     - ``mem`` is held in reset, the phase steps, and the controller runs
       PRECHARGE ALL, eight refreshes and LOAD MODE at the new setting,
       without the 200 us wait. Bit 1 of
       ``MAINTENANCE`` reads 1 until it has finished. Every such write
       restarts the controller, even if the value is unchanged.
   * - maintenance entered with a stream open, committed input blocks,
       unacknowledged output slots, or a trace capture armed or stopped and
       unread
     - The SDRAM contents count as lost (``sdram_cold``) as after a lock loss
       of 40 us or more: the engine's two spool ports go down at once, the
       stream aborts with code 14, the rings and credits restart, and the
       capture is marked broken. 130 ``ref`` cycles after ``sdram_cold``
       rises the other four spool ports go down in the same way as after a ``mem``
       reset, and all six stay down until the leave has finished. The SDRAM
       access registers keep working.
   * - SDRAM access registers and a phase step
     - They cannot meet. A step happens only while ``mem`` is held in reset,
       and an access during that time gets the in-reset status (0x02).
   * - maintenance left
     - ``mem`` is held for 64 ``ref`` cycles, the controller runs PRECHARGE
       ALL, eight refreshes and LOAD MODE without the 200 us wait, and the
       spool ports come up only after ``sdram_cold`` has cleared.
   * - ``mem`` reset, PLL lock loss or a reset of any other domain during a
       step, a scan or maintenance
     - The knobs and their cells keep their settings (:doc:`spec/knobs`,
       Resets). Only a ``ref`` reset returns them to 42, phase 0 and edge 0
       and ends maintenance.

Match lane banks and buckets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests that meet
     - Outcome
   * - history banks, port B of the even or odd bank of every group
     - the history write (one word in every fourth position at most) and
       candidate reads
     - In the write's cycle no candidate read of the lane issues, neither a
       first window nor an extension window. The reads issue one cycle later
       with the same addresses, so the stall never changes a candidate or
       its bytes. A read and a write of one bank address never share a cycle.
   * - history words not yet written
     - a candidate read ahead of the writer
     - A first window issues only when its words are written, and an
       extension window only when its next word is, so no read returns a word
       that the writer has not stored.
   * - bucket way and epoch RAMs
     - the bucket read of position ``p`` and the inserts of ``p - 1`` and
       ``p - 2``, which the RAM does not show yet
     - The read data of a bucket that ``p - 1`` or ``p - 2`` inserted into is
       replaced by a bypass, the newer insert first. When the read meets the
       insert of ``p - 2`` in one cycle, the RAM returns undefined data,
       which the bypass always replaces. Every position therefore sees every
       earlier insert, as the sequential algorithm of :doc:`specification`
       requires.
   * - epoch RAM
     - the sweep after a core reset or an epoch wrap, and a block
     - ``blk_ready`` stays low until the sweep ends, so no bucket is read
       during it.
   * - lane input buffer read port
     - the bucket lookahead, the current word of an extension, and the
       history writer
     - The lookahead goes first. An extension window does not issue while
       the lookahead reads, and the history writer reads only when neither
       does. Whoever waits keeps its address for the next cycle.

Registers against the data path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most registers are written only by the bus or only by the data path. The
registers below are changed by both, or read by the data path in the cycle
that the bus writes them.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Register
     - Data path change
     - Outcome in one cycle
   * - SDRAM ``ERRORS`` (0x3008)
     - sets a flag at a late refresh or a lost request
     - The new flag is kept. Writing 1 clears only flags that were set
       before that cycle.
   * - SDRAM ``ACCESS_ADDR``, ``ACCESS_LOW``, ``ACCESS_HIGH``,
       ``ACCESS_COMMAND`` (0x3040 to 0x304C)
     - the word read by an access
     - They cannot meet. A bus write while ``ACCESS_COMMAND`` bit 0 is set
       is dropped and still answers without error, and the read word is
       stored only while that bit is set.
   * - SDRAM ``REFRESHES``, ``CYCLES``, ``BEATS`` and ``REQUESTS``
     - counted in a RAM that is read, stepped and written back over three
       cycles
     - A read returns the value before or after a count that is in flight.
       No count is lost.
   * - trace ``CONTROL`` (0x2000) with ``ISSUED``, ``TRIGGER_INDEX``,
       ``START_INDEX`` and ``WRITTEN``
     - a record issued, a trigger, an acknowledged burst
     - Writing 1 to bit 0 wins. A record issued in that cycle keeps the old
       capture's tag and index, and neither it nor a later acknowledge of
       the old capture counts in the new one. The arm clears ``BROKEN``
       unless the SDRAM contents are marked lost or the writer's poll
       crossing is down in that cycle.
   * - trace ``TRIGGER_VALUE``, ``TRIGGER_MASK``, ``POST_COUNT``
     - compared with the record issued in that cycle
     - The record is compared with the old values.
   * - engine ``CONTROL`` (0x1004)
     - the dispatch hold check
     - The check sees the old value.
   * - MAC receive and transmit counters, host-port loss and timeout counters
     - counted by the data path
     - A read returns the value before the count.
   * - engine counters (0x008, 0x00C, 0x020, 0x100 to 0x134)
     - one shared adder visits each counter at least once in 18 cycles
     - A read can miss the counts of the last 18 cycles.
   * - MAC ``DEVICE_MAC``, ``HOST_MAC``, ``CONTROL``, ``MDIO_COMMAND``
     - frames and MDIO polls
     - as listed in :doc:`interface/mac`

Trace capture and offload
~~~~~~~~~~~~~~~~~~~~~~~~~

Record ``i`` of a capture is written to beat ``i`` mod 8 of burst
``0x10_0000 + i / 8``, and every capture starts again at record 0. A burst
whose records are not yet written, or whose write is not yet acknowledged,
still holds what the memory held before: records of an earlier capture, or
the power-up contents. The writer flushes a partly filled burst after 255 idle
cycles and writes the rest of it later with the other byte masks.

The bridge orders each offload against the writer. Before the first burst it
reads ``CONTROL``, ``WRITTEN`` and ``ISSUED``. ``WRITTEN`` counts only
records of the current capture whose writes are acknowledged, and the bridge
sends every beat at a ring position that the capture does not hold as zero
words (USB Bridge Interface, Trace offload outcome). An offload therefore
returns only records of the current capture that were in the SDRAM when the
command was taken, whether the capture is still armed or not, and never the
old beats of a half-written burst. A capture that has wrapped the ring is
returned whole only once it is done or stopped. After a ``mem`` reset
in mid-capture ``WRITTEN`` stops at the records written before the reset and
``CONTROL`` bit 3 (``BROKEN``) is set, as :doc:`spec/trace` describes.

The first cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The table
gives what each port does in the first cycle after its domain's reset ends.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Domain
     - Port
     - First cycle after the reset
   * - every target
     - register-bus target port
     - ``rb_req_ready`` is low, and a request is taken from the next cycle on.
       The engine stays not ready for 16 more cycles while it clears its
       counters. The host port answers every access to the domain with the
       in-reset status until its crossing is up again, so the first access
       from the host reaches the target some cycles later (13 to 27 target
       cycles in the top-level tests).
   * - every domain but ``ref``
     - spool ports
     - ``port_up``, ``req_ready`` and ``wd_ready`` are low and ``rd_valid``
       is low. They rise once both sides of every crossing of the port have
       left reset and seen each other, at least five cycles of the port's
       clock and two of ``mem125`` later. The input ring write port also
       waits for the controller's restart sequence.
   * - ``mem``
     - SDRAM pins
     - deselect with DQM high and DQ released, as in the reset. The restart
       sequence follows (PRECHARGE ALL, eight refreshes, mode-register load).
   * - ``core``
     - lane block input
     - ``blk_ready`` is low for the 512 cycles of the epoch sweep.
   * - ``usb``
     - FIFO bridge pins
     - WR_N, RD_N and OE_N are high, and the bridge flags read as not ready
       while the pins are parked. A command that the reset cut is lost.
   * - ``rx``
     - RGMII receive
     - The receiver hunts for a preamble. A frame already under way is
       skipped up to its end, unless its bytes at that point look like
       preamble, in which case the rest is taken as a frame and dropped for
       its bad FCS.
   * - ``tx``
     - RGMII transmit
     - TX_CTL is low, and the transmitter takes no byte while parked.
       Sending resumes from the oldest unacknowledged slot.
