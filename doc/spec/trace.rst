Trace Unit
==========

The trace unit records events of the core domain as 64-bit records in the
trace ring of the SDRAM, so that a capture lines up with the ASIC simulation
of the same stimulus. The timestamp counts core cycles from the release of
the core reset and reads 0 in the first cycle after it.

Capture
-------

Each event source has a queue of one or two entries, and each entry keeps
the event and the core cycle in which it reached the front end. That cycle
is the record's timestamp, so a record of an engine event carries exactly
the cycle in which the engine showed the event on its port. A new event on
a source whose queue is full is dropped and counted in ``DROPPED``. The
parameter ``QUEUED`` gives a source its second entry, which takes an event
that comes while the first waits for its slot. The top level gives it to the
three sources that can send two events closer together than a round of the
arbiter: the engine (one event per 16 cycles), the MAC (receive and transmit
events close together) and the SDRAM (a refresh right after a port wait).
The lanes send at most one event per 40 cycles and the bridge one per
register command, so one entry is enough for them. Every fourth core cycle
the front end takes the first event of one source, round robin over the
sources that have one, and makes a record of it. The record rate is
therefore at most one per four core cycles, which is the 100 MB/s of the
SDRAM budget. A queued event waits through record slots that back-pressure
from the ring writer takes, and each such slot is counted in ``OVERFLOW``.
``SOURCES`` must be a power of two.

Records leave in the order of their issue, which is not the order of their
timestamps, because a source can wait up to eight slots (32 core cycles) for
its turn. The records of one source are always in timestamp order.

While the capture is armed, every record goes to the ring. Record ``i`` of a
capture is stored at byte address ``0x400_0000 + 8 i``, modulo the 64 MiB
ring. The first record whose bits 23 to 0 equal the trigger value in every
bit set in the trigger mask is the trigger. After it the unit keeps
``POST_COUNT`` more records and then stops. ``PRE_COUNT`` limits how many
records before the trigger the capture start register reports, and the ring
holds up to 8,388,608 records in all, which is 0.67 s at the full rate.

Arming a new capture restarts the record index at 0 and steps a two-bit
capture tag that travels with every record. An event that was queued when
the capture was armed goes into it with its own timestamp, so the first
records of a capture can be up to 68 core cycles older than the arm (two
turns of eight slots of four cycles, and the slot under way). Records of the
previous capture that are still in flight are written at their own indices
before any record of the new one, so the new capture overwrites them.

Fill records
~~~~~~~~~~~~

No unit makes events at one per four cycles for long, so the front end has
its own full-rate source. With ``FILL`` set, a record slot in which no
source holds an event makes a fill record instead: source 15, code 0, the
number of fill records since the arm in the data field, and the current
cycle as its timestamp. Fill records only take slots that events leave
free, so they never delay or drop an event. A capture with ``FILL`` set
therefore writes exactly one record per four core cycles, and a gap in the
fill count shows a lost record. Fill records can trigger like any other.

Event sources
-------------

The sources, their codes and their data fields are listed in
:doc:`../interface/trace`. The engine, its four lanes and their encoders
report in ``core``. Each lane reports the start and end of a block, and at
the end of a block the cycles it spent held back by history writes, waiting
for input and waiting for the encoder. Its encoder reports the compressed
length of the block. Counting over the block, rather than reporting each
stall, keeps these events to five per block, so a lane never overruns its
queue entry while its blocks take more than 200 cycles.

The MAC, the SDRAM controller and the bridge run in other domains. Each
registers its events in a flop of its own domain, and nothing else is added
there, so the tight ``mem125`` and ``rx`` paths gain only the load of that
flop. The event then crosses into ``core`` and is stamped there. The SDRAM
gives a refresh pulse, a toggle per port grant and a flag per port with a
request at its head. The wait of each port is timed in ``core`` from these
flags, and a wait of 1,024 core cycles (20.5 us, the time that the ring
writer's buffer covers at the full rate) makes one event. Wait events leave
at least 40 cycles after the last event of the source, so the SDRAM never
has more than a wait and a refresh in its queue.

Crossing latency
~~~~~~~~~~~~~~~~

The latency below runs from the source-domain edge that sets the event flop
(S0) to the stamp, counted as the difference between the stamp and the
timestamp in the cycle that contains S0. Ts is the source clock period and
Tc the core period of 20 ns.

For the MAC and the bridge, the FIFO write pointer steps one source cycle
after S0 and its Gray copy changes one more cycle later, at S0 + 2 Ts. The
first core edge after that takes it into the first of three synchronizer
stages. The decoded pointer is registered at the fourth core edge and the
read valid at the fifth, and the front end stamps the event in the cycle
after that edge. The stamp is therefore 5 more than the timestamp at
S0 + 2 Ts, and the timestamp steps between S0 and S0 + 2 Ts as many times as
core edges fall in that interval.

.. list-table::
   :header-rows: 1

   * - Source domain
     - Ts
     - Core edges in (S0, S0 + 2 Ts]
     - Latency in core cycles
   * - ``rx`` (MAC receive), ``tx`` (MAC transmit)
     - 8 ns
     - 0 or 1
     - 5 or 6
   * - ``usb`` (bridge)
     - 10 ns
     - 0, 1 or 2, since 2 Ts is one core period within the clock tolerance
     - 5 to 7

A synchronizer that resolves late adds one cycle to each figure. A transmit
event also waits one cycle when a receive event leaves the other MAC FIFO in
the same cycle. The bounds are therefore 5 to 7 for ``rx``, 5 to 8 for
``tx`` and 5 to 8 for ``usb``.

An SDRAM refresh sets its flop at S0, and the toggle of ``dfl_cdc_pulse``
changes at S0 + Ts. Three synchronizer stages, the edge detector and the
event register of ``dfl_trace_sdram`` make the stamp 4 more than the
timestamp at S0 + Ts. With 0 or 1 core edge in (S0, S0 + Ts], the latency
is 4 or 5 core cycles, and 4 to 6 with a late synchronizer. A port wait
event is stamped in the cycle after ``core`` has seen the port's flag for
1,024 cycles without a grant, and that flag reaches ``core`` 3 or 4 cycles
after the SDRAM domain set it.

Events of ``core`` take no crossing. Their records carry the cycle in which
the unit showed them on its event port.

Ring writer
-----------

Each record crosses to ``mem125`` with its capture tag and its index, through
an asynchronous FIFO, and waits in a 1,024-record buffer (6 block RAMs), which
covers 20 us of SDRAM latency at the full record rate. The writer places
record ``i`` in beat ``i`` mod 8 of burst ``i / 8`` and sends the burst when
it is full, when the next record belongs to another burst, or after 255 idle
cycles. A burst that was sent partly filled is completed later by a second
write with the other byte masks. Because every record carries its index, a
mem reset loses only the records in flight and never moves a later record.

The writer reports the capture tag and the end index of the last acknowledged
write. ``core`` polls that pair through a tagged handshake crossing, because
the count jumps by up to eight at an acknowledge and cannot cross as a
Gray-coded pointer. ``WRITTEN`` shows the polled count only while its capture
tag is the current one, and never more than ``ISSUED``.

Records leave the buffer in index order and the acknowledges come back in the
order of the writes, so the end index of the last acknowledged write counts
records 0 to ``WRITTEN`` - 1 of the capture, every one of them in the SDRAM.
A partly filled burst counts only its records up to the last one taken. Two
resets would break that prefix, and both are handled:

- When ``core`` restarts, the writer sets the capture tag that it reports to
  0, which the first capture after the reset never has. Otherwise the count
  of a capture from before the reset could be shown for the next capture that
  gets the same tag.
- When ``mem`` resets, the poll crossing goes down in ``core``. From then on
  ``WRITTEN`` keeps the count that it showed and ignores the poll until the
  capture is armed again, because the writer has lost the records in flight
  and its later acknowledges would carry the count past them. An arm while
  the crossing is still down does not release the count, and it starts a
  capture that is already broken, so arm only once ``RESET_STATUS`` shows
  ``mem`` out of reset.

The trace write port of the spool goes down only with a ``mem`` reset, which
also resets the writer, so the poll crossing sees every loss of records in
the writer.

Broken captures
~~~~~~~~~~~~~~~

``CONTROL`` bit 3 (``BROKEN``) tells you that the ring does not hold the whole
capture. It is set in ``core`` in two cases:

- The poll crossing to ``mem`` goes down while the capture is armed and not
  done, or while ``WRITTEN`` is below ``ISSUED``. This is a ``mem`` reset,
  alone or with a PLL lock loss, in mid-capture.
- The SDRAM contents are marked lost. The reset unit's ``sdram_cold`` level
  (``ref`` domain) is taken into ``core`` through a ``dfl_cdc_sync`` and sets
  the bit in every cycle in which it is high.

``sdram_cold`` is high from power-up, and again after a PLL lock loss longer
than the contents limit of the specification (Clocks and resets), until the
SDRAM controller has finished its full power-up sequence. A lock loss also
resets ``core``, which clears ``BROKEN`` with the other trace registers. The
controller needs more than 200 us for its sequence after ``mem`` leaves
reset, and ``core`` leaves reset at the same time as ``mem``, so the bit is
set again within a few cycles of the end of the ``core`` reset and stays set.
An arm (``CONTROL`` bit 0 written with 1) clears it, unless ``sdram_cold`` is
still high.

.. list-table:: What you see after each event
   :header-rows: 1

   * - Event
     - ``BROKEN``
     - ``ISSUED`` and ``WRITTEN``
   * - power-up
     - 1 until the first arm after the SDRAM start sequence
     - 0
   * - ``mem`` reset in mid-capture
     - 1 until the next arm
     - ``ISSUED`` runs on, ``WRITTEN`` keeps the records written before the
       reset
   * - ``core`` reset
     - 0
     - 0
   * - PLL lock loss that keeps the SDRAM contents (44 us or less)
     - 0
     - 0, as after a ``core`` reset
   * - longer PLL lock loss
     - 1 until the first arm after the SDRAM start sequence
     - 0

``BROKEN`` can also be set when no record was lost, if the last records were
acknowledged just before the ``mem`` reset and the poll had not yet brought
their count to ``core``. ``WRITTEN`` then stays below ``ISSUED`` although the
records are in the SDRAM. The trigger and the counts go on after a ``mem``
reset, and the records issued after it are written at their own indices, but
an offload never returns them, because they lie above ``WRITTEN``.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect on the trace unit
   * - ``core``
     - The capture stops and the timestamp restarts at 0. The record FIFO is
       reset, and the writer drops its buffered records, ignores the
       acknowledges of writes that it had already started and sets the
       capture tag of its reported count to 0. ``ISSUED`` and ``WRITTEN`` read 0, so the records of
       the stopped capture can no longer be offloaded.
   * - ``mem``
     - The buffered records, the partial burst and the writes in flight are
       lost. ``WRITTEN`` stays at the count that it showed before the reset,
       and ``BROKEN`` is set as described above.

Size
----

The figures below are the LUT estimate of ``flow/check_report.py`` (a LUT4
each, two per carry cell, six per distributed RAM block) after
``synth_ecp5 -nowidelut``. ``make synth`` on commit ``c9fec0c``, before the
event sources, gave 44,918 for the whole design. On commit ``febd65a`` it
gave 47,142, with 129 block RAMs in both. The parts were synthesized alone on
``febd65a``.

.. list-table::
   :header-rows: 1

   * - Part
     - LUTs
   * - trace unit (``dfl_trace_unit``), before the change
     - 1,469
   * - trace unit with the arrival times, the three second queue entries and
       the fill records
     - 2,221
   * - SDRAM wait timing and refresh crossing (``dfl_trace_sdram``)
     - 299
   * - bridge event crossing (``dfl_trace_cross``)
     - 77
   * - event block of one lane (``dfl_trace_lane``), four in all
     - 192

The trace unit and its crossings stay well inside the 4,500 LUTs and 12
block RAMs of the plan, and the change adds no block RAM. Each lane grows by
about 3 % of its 6,000. The arrival times cost the most, a 40-bit time per
queue entry.

Offload
-------

The host reads the ring through the offload command of the bridge (see
:doc:`usb`), eight records per burst, from ``START_INDEX`` to ``ISSUED``
once ``WRITTEN`` has reached ``ISSUED``. The offload reads the SDRAM through
the ``usb`` side spool port and never passes through ``core``, so it can run
while a capture is armed and its records keep arriving.

An offload never returns a record that was not written in the current
capture. Before it requests the first burst, the bridge reads ``WRITTEN``
over the register bus, and every beat at a ring position at or above that
count is sent as a zero word. The bursts are still read, so the length of the
reply and the beat count of its trailer do not change. A zero word is never a
record, because source 0 is never used. The clip covers three cases:

- the tail of a partly filled burst, whose other beats still hold records of
  an earlier capture until the burst is completed;
- records that are issued but not yet acknowledged, when an offload runs
  beside an armed capture;
- records issued after a ``mem`` reset in mid-capture (see Broken captures).

An offload that meets an armed capture therefore returns the records below
the ``WRITTEN`` value that the bridge read when it took the command. Records
written while the reply runs come back as zero words, and a later offload
returns them. The offload port has the lowest priority at the spool arbiter,
so a capture at the full rate beside line-rate traffic slows the offload down
but is never slowed by it.

The clip compares ring positions, not whole indices. A capture of more than
8,388,608 records overwrites its own oldest records, and its ``ISSUED`` and
``WRITTEN`` counts wrap. The offload then returns only the positions below
the wrapped ``WRITTEN``, and the records of the earlier lap above it come
back as zero words. An offload that starts at or above ``WRITTEN`` returns no
record, even where its addresses wrap to the start of the ring.

.. list-table:: Reset of one domain during an offload
   :header-rows: 1

   * - Domain
     - Outcome
   * - ``usb``
     - The reply stops at the reset and its trailer never comes. The bridge
       drops the command, the offload port is reset and the spool discards
       its reads in flight. The ring, the capture and the trace registers do
       not change. The host finds its place with echo commands and offloads
       again, and gets the same records.
   * - ``core``
     - The reply runs to its end with status 0x00 and the records below the
       ``WRITTEN`` value read at its start. The capture stops, the trace
       registers return to their reset values, and records not yet written
       are lost as described above.
   * - ``mem``
     - The rest of the reply is sent as zero words and the trailer carries
       status 0x07, as :doc:`usb` describes. The records written before the
       reset stay in the SDRAM.

The bridge serves a write of ``RESET_CONTROL`` only after the reply in
progress, so a reset that the host requests never meets its own offload. A
``usb`` reset can still cut a reply, because a stopped bridge clock resets
``usb`` too. A ``core`` reset cannot meet an offload in this design, and
its outcome is given because the top-level test requests it by flipping the
request toggle inside the bridge.
