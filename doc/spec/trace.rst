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
its turn. An event in a second entry waits for the first entry's turn and
then for its own, up to 16 slots (64 core cycles). That is the longest wait
in the queues, reached when the event arrives in the cycle in which its
source issues and every other source holds an event for both turns. These
waits assume that the ring writer takes a record in every slot. A slot held
back by back-pressure lengthens every wait by four cycles or more. The
records of one source are always in timestamp order.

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

Sequenced trigger
-----------------

With ``SEQUENCE`` on, the trigger has two stages. The sequence starts in
stage A, where it counts the events that meet the arming condition
(``SEQ_VALUE`` under ``SEQ_MASK``, over the same bits 23 to 0 as the
trigger). The match that brings the count to ``COUNT_A`` completes stage A,
and the sequence moves to stage B. In stage B the first event that meets the
trigger condition (``TRIGGER_VALUE`` under ``TRIGGER_MASK``) and is not
stamped before the event that completed A is the trigger record. The pre-
and post-trigger counts are taken around it as with ``SEQUENCE`` off.

Each condition has its own comparator, and both are evaluated on every
issued event. The sequence moves in the order in which events are issued as
records, as the trigger does, and each issued event moves it by at most one
step. The event that completes A is therefore never the trigger, even when
it also meets the trigger condition, and in stage B an event that meets both
conditions is the trigger. Fill records and lost events never move the
sequence, and with ``SEQUENCE`` on a fill record is never the trigger. With
``SEQUENCE`` off the trigger is exactly that of release 1.0, so every
earlier capture and test stays valid.

If ``WINDOW`` is not zero, a window of ``WINDOW`` core cycles starts when A
completes. If the completing event is issued in cycle ``c``, the window runs
out in cycle ``c + WINDOW``. The sequence then returns to stage A with its
count at 0, and an event issued in that cycle is judged as a stage-A event.
The window behaves as a down-counter of core cycles. The front end keeps the
cycle in which it runs out, as the low 16 bits of the timestamp at ``c``
plus ``WINDOW``, and compares that with the running timestamp, which costs
less than a counter with its own load and zero detect. A trigger in stage B must therefore be issued
less than ``WINDOW`` cycles after the event that completed A. Because
records are issued at least four cycles apart, a ``WINDOW`` of 1 to 4 never
lets stage B fire. A ``WINDOW`` of zero keeps the sequence in stage B until
the trigger. Once the trigger has fired the sequence stays in stage B.

The window counts issue cycles, not timestamps, so the timestamps of A and
the trigger in a capture can differ from ``WINDOW`` by up to the longest
queue wait, 64 core cycles. The records keep their own timestamps, so the
capture still shows when both events happened.

Issue order
~~~~~~~~~~~

An event stamped before the event that completed A never fires the trigger.
An event ``E`` that was stamped at ``tE`` before A (stamped at ``tA``) but
issued after it was waiting in a queue when A was issued in cycle ``c``.
It is issued no later than cycle ``c + 60`` (the 15 slots of the rest of
its source's two turns), and ``tE`` is at least ``c - 63``. The front end
therefore compares the timestamps only for the 63 cycles after ``c``, and
only over their low eight bits. In that time the difference ``tE - tA`` of
any event lies between -62 and 126, which an eight-bit signed difference
holds. An event issued in cycles ``c + 1`` to ``c + 63`` can fire only if
bit 7 of ``(tE - tA) mod 256`` is zero. Any event issued later can fire
without the compare.

The bounds assume that the ring writer takes a record in every slot.
Back-pressure from the writer holds slots back (each counted in
``OVERFLOW``) and lengthens the waits, and an event stamped before A can
then fire the trigger when ``OVERFLOW`` grows between A and the trigger.

Arming and reset
~~~~~~~~~~~~~~~~

Arming clears the stage, the count, the window and the 63-cycle compare, whether the capture was armed before or not. The sequence
registers (``SEQUENCE``, ``SEQ_VALUE``, ``SEQ_MASK``, ``SEQ_COUNT`` and
``SEQ_WINDOW``) can be written only while ``CONTROL`` bit 0 (armed) is
clear. A write while armed answers with an error and changes nothing, so a
sequence never runs on half of a new setting. Write 0 to ``CONTROL`` first
to change them. A core reset returns the sequence registers to their reset
values (``SEQUENCE`` off) and clears the sequence with the rest of the
trace unit. ``CONTROL`` reads the stage and the count reached in A.

.. list-table:: Sequence widths
   :header-rows: 1

   * - Quantity
     - Bits
     - Range
   * - ``COUNT_A`` (``SEQ_COUNT``)
     - 8
     - 1 to 255 matches, and 0 stands for 256
   * - count reached in A
     - 8
     - 0 to 255, and 0 again in stage B
   * - ``WINDOW``, and the end cycle of the window
     - 16
     - 1 to 65,535 core cycles (1.31 ms at 50 MHz), 0 for no window
   * - stored timestamp of the completing A event, and the difference
     - 8
     - difference -128 to 127, of which -62 to 126 occur
   * - compare counter
     - 6
     - 63 core cycles after the cycle in which A completed

Event losses
------------

Every event that a source unit sends and no record carries is counted, in
one of two registers.

.. list-table::
   :header-rows: 1

   * - Loss
     - Where it is counted
     - Register
   * - A new event on a source whose queue is full
     - front end, ``core``
     - ``DROPPED``
   * - An event of the MAC or the bridge that meets a full crossing FIFO
     - crossing, source domain
     - ``DROPPED``
   * - The second and later events of one MAC side in one cycle, of which
       only the first is kept
     - crossing, source domain (``src_lost``)
     - ``DROPPED``
   * - An engine or lane event that replaces a held one of its kind
     - engine, ``core``
     - ``EVENTS_LOST`` of the engine

``dfl_trace_cross`` counts its losses in its own domain, in an eight-bit
count. The count crosses in the event FIFO itself, as an entry with code 0
and the count in data bits 7 to 0, and the front end adds it to ``DROPPED``
instead of queuing it. No source uses code 0, so such an entry never stands
for an event. The count goes into the FIFO in the first source cycle with
room and no event. Once it reaches 128 it goes ahead of an event, which is
then lost and counted in turn. A cycle adds at most five to the count. The
core side reads a waiting entry in every core cycle (the MAC transmit FIFO
in every cycle in which the receive FIFO offers none), so a full FIFO gains
room within eight source cycles and the count stays below 168. Only receive
events in every core cycle for a long time could hold the transmit FIFO
full longer, and no traffic makes them. ``DROPPED`` rises once the count entry reaches ``core``,
which is the crossing latency after the loss, or later if the FIFO stays
full. Events lost while either side of the crossing is in reset are not
counted.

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

The later change is measured by ``make utilization-growth`` (Floorplan,
Growth of the later change). In the release 1.1 run (commit ``4ad067e``) the
trace unit, its SDRAM wait timing and the bridge's crossing grew from 2,639
to 2,836 LUTs (+197, at most +204 allowed) and from 1,897 to 2,026
flip-flops (+129, at most +174), with no new block RAM. The changes after
the first release 1.1 run, chiefly the writer's room and record flags from
registers, took 41 of those LUTs (156 in that run). The four stage-A
settings are write only to stay within the allowance. The run record "Trace Unit with the Sequenced Trigger,
Timing and Size" gives the earlier measurements of ``d3f258d`` and their
spread.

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
