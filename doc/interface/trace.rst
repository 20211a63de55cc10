Trace Registers
===============

Registers of the trace unit, core domain, at 0x2000.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``CONTROL``
     - read, write
     - bit 0 armed; writing 1 arms a new capture, 0 stops it. Read fields
       below
   * - 0x004
     - ``TRIGGER_VALUE``
     - read, write
     - value compared with record bits 23 to 0
   * - 0x008
     - ``TRIGGER_MASK``
     - read, write
     - bits that take part in the compare
   * - 0x00C
     - ``PRE_COUNT``
     - read, write
     - records before the trigger that the capture start includes
   * - 0x010
     - ``POST_COUNT``
     - read, write
     - records kept after the trigger
   * - 0x014
     - ``ISSUED``
     - read
     - records sent to the ring in this capture, modulo 8,388,608, which is
       the ring position of the next record
   * - 0x018
     - ``TRIGGER_INDEX``
     - read
     - ring position of the trigger record
   * - 0x01C
     - ``START_INDEX``
     - read
     - ring position ``TRIGGER_INDEX`` - ``PRE_COUNT``, or 0 when that is
       below 0; right only while ``WRAPPED`` is clear
   * - 0x020
     - ``WRITTEN``
     - read
     - the ring position below which every record of the current lap is in
       the SDRAM and readable. As a whole count never more than ``ISSUED``,
       but for the stale count of the specification (Ring writer).
       0 from the arm until the first write of the capture is acknowledged,
       and stops growing at a ``mem`` reset until the next arm
   * - 0x024
     - ``DROPPED``
     - read
     - events lost because their source's queue was full, or lost in the
       MAC or bridge crossing, one count per lost event
   * - 0x028
     - ``OVERFLOW``
     - read
     - record slots lost to back-pressure from the ring writer
   * - 0x02C
     - ``TIME_LOW``
     - read
     - timestamp bits 31 to 0
   * - 0x030
     - ``TIME_HIGH``
     - read
     - timestamp bits 39 to 32
   * - 0x034
     - ``FILL``
     - read, write
     - bit 0 makes a fill record in every record slot that no source wants
       while a capture is armed
   * - 0x038
     - ``SEQUENCE``
     - read, write while not armed
     - bit 0 turns the sequenced trigger on
   * - 0x03C
     - ``SEQ_VALUE``
     - write while not armed, reads 0
     - stage-A value compared with record bits 23 to 0
   * - 0x040
     - ``SEQ_MASK``
     - write while not armed, reads 0
     - bits that take part in the stage-A compare
   * - 0x044
     - ``SEQ_COUNT``
     - write while not armed, reads 0
     - bits 7 to 0 ``COUNT_A``, the stage-A matches that complete stage A
       (0 stands for 256)
   * - 0x048
     - ``SEQ_WINDOW``
     - write while not armed, reads 0
     - bits 15 to 0 ``WINDOW``, core cycles that stage B waits for the
       trigger, 0 for no window

Every register resets to 0. Bits that the table does not name read 0 and
are ignored when written. The four stage-A settings are write only, because
their read-back would take about 45 LUTs of the trace unit's growth
allowance; the stage and the count reached in A are shown in ``CONTROL``. Fill records (``FILL``), the sequenced trigger,
the rules of ``WRITTEN`` and ``BROKEN``, the ring across laps, and the
outcome of a domain reset during an offload are described in
:doc:`../spec/trace`. Which ring positions an offload returns is given in
:doc:`usb`.

.. list-table:: ``CONTROL`` read
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - armed
   * - 1
     - triggered
   * - 2
     - done (the post-trigger records are issued)
   * - 3
     - ``BROKEN``, the ring lost records of this capture to a ``mem`` reset,
       or the SDRAM contents are lost; 1 after power-up, cleared by an arm
       once the SDRAM has started
   * - 4
     - sequence stage, 0 for A and 1 for B
   * - 5
     - ``WRAPPED``, more than 8,388,608 records issued since the arm, so the
       ring has overwritten the oldest records of this capture; cleared by
       an arm and by a ``core`` reset
   * - 15 to 6
     - 0
   * - 23 to 16
     - count of stage-A matches in the current pass through stage A, 0 in
       stage B
   * - 31 to 24
     - 0

Any other offset, and a write to a read-only register, answers with an
error. A register write and a capture update of the same counter in one
cycle cannot meet, because the counters are read only.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of ``SEQUENCE``, ``SEQ_VALUE``, ``SEQ_MASK``, ``SEQ_COUNT`` or
       ``SEQ_WINDOW`` while ``CONTROL`` bit 0 (armed) is set, even after
       the capture is done
     - The write answers with an error and changes nothing. Write 0 to
       ``CONTROL`` first.
   * - A write of 1 to ``CONTROL`` while a capture is armed
     - A new capture starts, as from a stopped one. The stage returns to A,
       and the count, the window and the order compare are cleared. The
       hold after back-pressure is not, because the events that waited
       through it are still queued.
       An event issued in the cycle of the write belongs to the old capture
       and does not move the new sequence. The sequence registers keep their
       values.
   * - A core reset in mid-sequence
     - The capture stops and every register returns to 0, so ``SEQUENCE``
       is off. Set the sequence again before you arm.
   * - An event that meets both the stage-A condition and the trigger
     - In stage A it counts towards ``COUNT_A`` only, and it is never the
       trigger even when it completes A. In stage B it is the trigger. In
       the cycle in which the window runs out it is judged as a stage-A
       event.
   * - A write of ``TRIGGER_VALUE`` or ``TRIGGER_MASK`` while armed
     - Carried out as in release 1.0, in either stage. The record issued
       in the cycle of the write is compared with the old values.
   * - Back-pressure from the ring writer with ``SEQUENCE`` on
     - An event issued in the 63 core cycles after a cycle in which a
       record waited at the full record crossing moves neither stage. It is
       recorded as usual. The window still runs out at its cycle.
   * - A fill record that meets the trigger in stage B
     - It is not the trigger while ``SEQUENCE`` is on.

Event sources
-------------

Every record carries the source number in bits 23 to 20 and the event code
in bits 19 to 16 (see "Trace events" in :doc:`../interface`). The front end
has eight source slots. Source 0 is never used, so a zeroed ring word never
looks like an event.

.. list-table::
   :header-rows: 1

   * - Slot
     - Source
     - Unit
     - Domain of the event
   * - 0
     - 1
     - engine scheduler and reassembly
     - ``core``
   * - 1
     - 2
     - MAC receive and transmit
     - ``rx``, ``tx``
   * - 2
     - 3
     - SDRAM controller and port arbiter
     - ``mem``, timed in ``core``
   * - 3
     - 4
     - USB bridge command decoder
     - ``usb``
   * - 4 to 7
     - 8 to 11
     - lane 0 to 3 with its encoder
     - ``core``
   * - none
     - 15
     - fill records of the front end
     - ``core``

.. list-table:: Event codes and data
   :header-rows: 1
   :widths: 10 8 40 42

   * - Source
     - Code
     - Event
     - ``ev_data``
   * - 1
     - 1
     - block dispatched to a lane
     - 15:14 lane, 13:0 low bits of the block number
   * - 1
     - 2
     - block released to the transmit side
     - 15:14 lane, 13:0 low bits of the block number
   * - 1
     - 3
     - a lane has waited 255 cycles for input from the ring
     - 15:14 lane
   * - 2
     - 1
     - stream aborted
     - 15:8 abort code, 7:0 low byte of the new stream number
   * - 2
     - 2
     - block committed to the input ring
     - low 16 bits of the block number
   * - 2
     - 3
     - transmit restart
     - low 16 bits of the first unacknowledged block
   * - 2
     - 4
     - link change as the framer sees it
     - 0 link up
   * - 2
     - 5
     - input frame accepted
     - low 16 bits of its block number
   * - 2
     - 6
     - acknowledge frame received
     - low 16 bits of the acknowledged block
   * - 2
     - 7
     - input frame rejected
     - bit 0 bad FCS or truncated, bit 1 outside the open stream
   * - 2
     - 8
     - output frame started
     - low 16 bits of its block number
   * - 2
     - 9
     - credit frame started
     - low 16 bits of the credit count
   * - 2
     - 10
     - status frame started
     - 15:8 abort code, 7:0 low byte of the stream number
   * - 3
     - 1
     - refresh issued
     - refreshes since the core reset, low 16 bits
   * - 3
     - 2
     - a spool port has waited 1,024 core cycles for a grant
     - 2:0 port (0 input ring write, 1 output ring read, 2 trace write,
       3 input ring read, 4 output slot write, 5 trace offload, 6 register
       access)
   * - 4
     - 1
     - command taken
     - 15:8 opcode, 7:0 tag
   * - 4
     - 2
     - offload reply finished
     - 15:8 status, 7:0 tag
   * - 8 to 11
     - 1
     - block started in the lane
     - block length, low 16 bits (a 65,536-byte block shows 0)
   * - 8 to 11
     - 2
     - end-of-block token taken by the encoder
     - history-port stalls of the block: cycles in which a history write
       held back a candidate or extension read
   * - 8 to 11
     - 3
     - input wait of the block, sent with code 2
     - cycles in which the lane could take input and had none
   * - 8 to 11
     - 4
     - token back-pressure of the block, sent with code 2
     - cycles in which a token waited for the encoder
   * - 8 to 11
     - 5
     - last packed word of the block taken by reassembly (encoder)
     - compressed length in bytes, low 16 bits
   * - 15
     - 0
     - fill record
     - fill records since the arm, low 16 bits

Counts in lane events saturate at 65,535. Bits of ``ev_data`` that the table
does not name are zero. On each side of the MAC only one event is kept per
cycle, the first in table order, and the others are counted in
``DROPPED``. The engine and each lane hold one event of
each kind and send at most one every 16 (engine) or 40 (lane) core cycles.
A lane sends its held kinds lowest code first. Echo commands sent back to
back, as when the host finds its place again, come faster than the bridge's
single queue entry drains, and the lost events show in ``DROPPED``. A
new event that replaces a held one of its kind is lost and counted in the
engine's ``EVENTS_LOST``.

Event crossings
---------------

The MAC and bridge events are registered in their own domain and cross in a
``dfl_cdc_fifo`` of eight entries, whose read side never stalls. Each
crossing counts the events that it loses, and sends the count through the
same FIFO as an entry of code 0, which the front end adds to ``DROPPED``
(see "Event losses" in :doc:`../spec/trace`). The SDRAM
domain gives a refresh pulse, one toggle flop per port grant and one flop per
port with a request at its head. ``dfl_trace_sdram`` takes the refresh
through a ``dfl_cdc_pulse`` and the flags through three-stage synchronizers,
and times the waits in ``core``. The latency from the source flop to the
stamp is derived in :doc:`../spec/trace`.

.. list-table:: Event ports of the units
   :header-rows: 1

   * - Port
     - Module
     - Domain
     - Meaning
   * - ``lane_ev_valid`` (4), ``lane_ev_code`` (16), ``lane_ev_data`` (64)
     - ``dfl_engine``
     - ``core``
     - lane events, lane 0 in the lowest slice
   * - ``ev_valid``, ``ev_code``, ``ev_data``
     - ``dfl_usb``
     - ``usb``
     - bridge events, not registered
   * - ``ev_refresh``
     - ``dfl_sdram``
     - ``mem``
     - high for one cycle after each refresh command
   * - ``ev_grants`` (7)
     - ``dfl_sdram``
     - ``mem``
     - toggles at each grant of a port
   * - ``ev_waiting`` (7)
     - ``dfl_sdram``
     - ``mem``
     - a port has a request at its head
   * - ``src_lost`` (3)
     - ``dfl_trace_cross``
     - source
     - events that the source lost in this cycle besides the one it offers,
       0 for the bridge
