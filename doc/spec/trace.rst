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
back by back-pressure lengthens every wait by four cycles or more, without
limit. The records of one source are always in timestamp order.

While the capture is armed, every record goes to the ring. Record ``i`` of a
capture is stored at ring position ``i`` mod 8,388,608, which is byte address
``0x400_0000`` plus eight times the position. The first record whose bits 23 to 0 equal the trigger value in every
bit set in the trigger mask is the trigger. After it the unit keeps
``POST_COUNT`` more records and then stops. ``PRE_COUNT`` limits how many
records before the trigger the capture start register reports, and the ring
holds up to 8,388,608 records in all, which is 0.67 s at the full rate. A
longer capture overwrites its own oldest records (see `Ring across laps`_).

Arming a new capture restarts the record index at 0. A two-bit capture tag
travels with every record, and an arm steps it when the capture that ends
has issued at least one record, fill records included. Arms that issue
nothing therefore keep the tag, and any two captures whose records can meet
in the writer have different tags. An event that was queued when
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

Back-pressure
~~~~~~~~~~~~~

The bounds above assume that the ring writer takes a record in every slot.
When the writer's buffer is full, the record crossing stops taking records,
the slot is held back (and counted in ``OVERFLOW`` while armed), and a
queued event can wait for any length of time. The front end therefore holds
the sequence still while waits can be long:

   An event issued in the 63 core cycles after a cycle in which a record
   waited at the full record crossing (``rec_valid`` high and ``rec_ready``
   low at the front end) never moves the sequence. It does not count
   towards ``COUNT_A``, does not complete A and does not fire the trigger.

Such an event is still recorded with its own timestamp, and the window runs
out at its cycle as usual. Every event that moves the sequence has then
waited at most 64 cycles, so the eight-bit compare is exact for it, and the
rule that an event stamped before A never fires holds for every wait that
the design allows. The argument is short. Let ``h`` be the last cycle with a
record held at the full crossing. From ``h + 1`` every slot is taken, so the
events that were waiting at ``h + 1`` are issued in the next 16 slots, by
``h + 61``, and are inside the hold. An event that arrives after ``h`` waits
at most 64 cycles. A B stamped before A and issued more than 63 cycles
after A was waiting at A's issue, so a slot was held back after A, and B
falls inside the hold that followed.

The hold costs triggers only under back-pressure, which a capture at the
full rate beside line-rate traffic does not meet. ``OVERFLOW`` tells you
whether a capture met it. With ``SEQUENCE`` off the hold has no effect, and
arming does not clear it, because the events that waited are still queued.

Arming and reset
~~~~~~~~~~~~~~~~

Arming clears the stage, the count, the window and the 63-cycle compare,
whether the capture was armed before or not, and leaves the hold after
back-pressure running. The sequence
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
   * - hold counter
     - 6
     - 63 core cycles after the last cycle with a record held at the full
       record crossing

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
full.

Losses while a crossing is in reset are not counted, and the rule is as
follows. The crossing's FIFO is down from the moment either side enters
reset until both sides have left it and seen each other, a few cycles of
each clock. While it is down, the FIFO takes no entry and the loss count is
held at 0. The entries that it held when it went down (at most eight), the
loss count not yet sent (below 168), and every event offered while it is
down are lost without a count. A ``core`` reset clears ``DROPPED`` too, so
only a reset of the source domain alone (``rx``, ``tx`` or ``usb``) loses
events that ``DROPPED`` then misses. The source unit is in reset for most of
that time and offers nothing, so the uncounted loss is the FIFO's content,
the unsent count, and whatever the unit offers in the few cycles after its
own release before the FIFO is up.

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

The writer reports the capture tag and the end position of the last
acknowledged write. ``core`` polls that pair through a tagged handshake
crossing, because the count jumps by up to eight at an acknowledge and cannot
cross as a Gray-coded pointer. ``WRITTEN`` shows the polled count while its
capture tag is the current one, and 0 from the arm until then. It is not
clipped at ``ISSUED``, because both are ring positions and a clip would be
wrong across a lap. The records are written in issue order, so ``WRITTEN``
never passes ``ISSUED`` as a whole count.

Records leave the buffer in index order and the acknowledges come back in the
order of the writes, so the end index of the last acknowledged write counts
records 0 to ``WRITTEN`` - 1 of the capture, every one of them in the SDRAM.
A partly filled burst counts only its records up to the last one taken. Two
resets would break that prefix, and both are handled:

- When ``core`` restarts, the writer sets the capture tag that it reports to
  3 and the front end starts again at tag 0. Arms that issue nothing keep
  tag 0, so the count of a capture from before the reset is never shown for
  a capture after it, however often you arm. Tag 3 comes back only with the
  fourth capture after the reset that issues records, and by then the writer
  has reported one of them.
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

The tag has four values, so one case remains. If the writer has no write
acknowledged during three captures in a row that each issue a record (the
spool holds the trace port not ready, as in maintenance), the fourth capture
has the tag of the last count that the writer reported, and ``WRITTEN`` can
show that count, even above ``ISSUED``, until its own first write is
acknowledged. Only maintenance holds the trace port that long, so arm at
most three times while the SDRAM is in maintenance, or arm once more after
it ends.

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
SDRAM controller has finished its start sequence. A lock loss also resets
``core``, which clears ``BROKEN`` with the other trace registers. The
controller needs about 0.6 us for its sequence after ``mem`` leaves reset,
or more than 200 us after a long outage, and ``core`` leaves reset at the
same time as ``mem``, so the bit is set again within a few cycles of the
end of the ``core`` reset and stays set.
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
   * - PLL lock loss that keeps the SDRAM contents (under 40 us)
     - 0
     - 0, as after a ``core`` reset
   * - longer PLL lock loss
     - 1 until the first arm after the SDRAM start sequence
     - 0

The rule that holds is this. With ``BROKEN`` clear, every record of the
capture is in the SDRAM once ``WRITTEN`` has reached ``ISSUED``. With
``BROKEN`` set, the records below ``WRITTEN`` are in the SDRAM, and those
from ``WRITTEN`` to ``ISSUED`` - 1 may be missing. ``core`` learns of an
acknowledge only from the next poll, so a ``mem`` reset that comes after the
last acknowledge and before the poll that would carry it sets ``BROKEN``
with nothing lost, and ``WRITTEN`` keeps the older count. The front end
cannot tell that case from a loss, and the records above ``WRITTEN`` are
then in the SDRAM but never offloaded. The trigger and the counts go on
after a ``mem`` reset, and the records issued after it are written at their
own positions, but an offload never returns them either, because they lie
at or above ``WRITTEN``.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect on the trace unit
   * - ``core``
     - The capture stops and the timestamp restarts at 0. The record FIFO is
       reset, and the writer drops its buffered records, ignores the
       acknowledges of writes that it had already started and sets the
       capture tag of its reported count to 3. ``ISSUED``, ``WRITTEN`` and
       ``WRAPPED`` read 0, so the records of the stopped capture can no
       longer be offloaded.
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
settings are write only to stay within the allowance.

Release 1.2 pays for its additions inside the unit. ``make
utilization-growth`` on commit ``ff7523e`` gave 2,818 LUTs (+179, at most
+204) and 2,035 flip-flops (+138, at most +174), no new block RAM. On
``8bbcc9d``, before the tag also stepped for a record issued in the cycle of
the arm, it gave 2,803 LUTs. That one term cost 15 LUTs in the mapping,
which was not looked into. The merge ``b0dbb20``, which brings the
``COUNT_AHEAD`` parameter of ``dfl_trace_cross`` at its default of 0, gave
2,814 LUTs (+175) and 2,035 flip-flops (+138). The 23-bit clip of ``WRITTEN`` at
``ISSUED`` (a compare and a multiplexer), which was wrong across a lap and
guarded only the stale count that the new tag rule removes, is gone. The
24th bit of the issued count, ``WRAPPED``, the tag step, the 6-bit hold
counter and its two gates took part of what that freed. The offload rule
sits in the bridge's command decoder, which is not part of the bounded
row. The run record "Trace Unit with the Sequenced Trigger,
Timing and Size" gives the earlier measurements of ``d3f258d`` and their
spread.

Offload
-------

The host reads the ring through the offload command of the bridge (see
:doc:`usb`), eight records per burst. The offload reads the SDRAM through
the ``usb`` side spool port and never passes through ``core``, so it can run
while a capture is armed and its records keep arriving. The offload port has
the lowest priority at the spool arbiter, so a capture at the full rate
beside line-rate traffic slows the offload down but is never slowed by it.

An offload never returns a word that is not a record of the current
capture, and never a record older than the last 8,388,608. Before it
requests the first burst, the bridge reads ``CONTROL``, ``WRITTEN`` and
``ISSUED`` over the register bus, in that order, and decides from them which
ring positions it returns. Every other beat is sent as a zero word. The
bursts are still read, so the length of the reply and the beat count of its
trailer do not change. A zero word is never a record, because source 0 is
never used.

.. list-table:: Positions that an offload returns
   :header-rows: 1
   :widths: 30 40 30

   * - Capture when ``CONTROL`` is read
     - Positions returned
     - Oldest record
   * - not wrapped
     - 0 to ``WRITTEN`` - 1
     - position 0
   * - wrapped, and done (bit 2) or stopped (bit 0 clear)
     - every position except those from ``WRITTEN`` up to ``ISSUED`` - 1,
       counted up and across the end of the ring
     - position ``ISSUED``
   * - wrapped, armed and not done
     - 0 to ``WRITTEN`` - 1 when ``WRITTEN`` is not above ``ISSUED``, and
       none when it is (the writer has not yet reached the lap of
       ``ISSUED``)
     - position 0

``WRITTEN`` is read after ``CONTROL``, so it is never behind a capture that
was done or stopped at that read, and ``ISSUED`` is read last, so that
``WRITTEN`` is at most ``ISSUED`` as a whole count. A position is judged
alone, so an offload that starts at or above ``WRITTEN`` in the first rule
returns the positions below ``WRITTEN`` once its addresses wrap to the start
of the ring.

The zero words cover these cases:

- the tail of a partly filled burst, whose other beats still hold records of
  an earlier capture until the burst is completed;
- records that are issued but not yet acknowledged, when an offload runs
  beside an armed capture;
- records issued after a ``mem`` reset in mid-capture (see Broken captures);
- the earlier lap of a wrapped capture that is still armed.

While a wrapped capture is armed, the writer laps the oldest position about
82 us after it reads as the oldest, and a starved offload would return
records up to 0.67 s newer in its place. Only the current lap below
``WRITTEN`` is therefore returned, as in release 1.1. The current lap can
still be overtaken: a position ``p`` below ``WRITTEN`` is written again once
the capture has issued 8,388,608 - ``WRITTEN`` + ``p`` more records, and an
offload that reads it later returns the newer record. Stop the capture
(write 0 to ``CONTROL``) before an offload that must be exact, and offload
it whole afterwards, oldest first from position ``ISSUED``.

The decision is taken once, from the three reads at the start, and the
reply does not follow a later change of the capture. The bridge serves no
other command until the reply has ended, so an arm or a stop from the host
cannot meet its own offload. The table gives the outcome of each change
that can meet an offload of a wrapped capture.

.. list-table:: Changes during an offload of a wrapped capture
   :header-rows: 1
   :widths: 20 80

   * - Change
     - Outcome
   * - the capture runs on (armed at the start)
     - The positions below the ``WRITTEN`` value read at the start are
       returned. Records written while the reply runs come back as zero
       words or, at positions below that value, as the newer record if the
       capture has reached them again.
   * - stop (write 0 to ``CONTROL``), or the capture becomes done
     - The reply keeps the rule of the start. An offload started while
       armed returns only the current lap, and the next offload returns the
       whole ring.
   * - arm (write 1 to ``CONTROL``)
     - The new capture starts at position 0. The reply keeps the rule of
       the start, so a beat that the new capture has already overwritten
       comes back as a record of the new capture. The tag and the index are
       not in the record, so the host cannot tell it apart. It can only be
       injected inside the bridge, as a ``core`` reset can.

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
     - The reply runs to its end with status 0x00 and returns the positions
       that the reads at its start chose, the whole lap less the unwritten
       positions for a wrapped capture that was done or stopped. The capture
       stops, the trace registers return to their reset values (``WRAPPED``
       too), and records not yet written are lost as described above. They
       lie in positions that the reply already sends as zero words.
   * - ``mem``
     - The rest of the reply is sent as zero words and the trailer carries
       status 0x07, as :doc:`usb` describes, wrapped or not. The records
       written before the reset stay in the SDRAM, and a capture that was
       armed is marked broken.

The bridge serves a write of ``RESET_CONTROL`` only after the reply in
progress, so a reset that the host requests never meets its own offload. A
``usb`` reset can still cut a reply, because a stopped bridge clock resets
``usb`` too. A ``core`` reset cannot meet an offload in this design, and
its outcome is given because the top-level test requests it by flipping the
request toggle inside the bridge.

Ring across laps
----------------

A capture that runs longer than the ring overwrites its oldest records,
which is the normal case when a rare trigger is armed and left for minutes.
The front end counts issued records in 24 bits and shows the low 23 bits in
``ISSUED``. ``CONTROL`` bit 5 (``WRAPPED``) is set when a record is issued
while bit 23 of that count is set, that is once more than 8,388,608 records
have been issued since the arm. It stays set until the next arm, and a
``core`` reset clears it. ``ISSUED``, ``WRITTEN``, ``TRIGGER_INDEX`` and
``START_INDEX`` are ring positions, the whole index modulo 8,388,608.

A capture that ends with exactly 8,388,608 records issued reads ``ISSUED``
0 and ``WRAPPED`` 0, and once its last write is acknowledged ``WRITTEN``
reads 0 too, so an offload returns none of it although the ring holds all
of it. A done capture shows this case as ``TRIGGER_INDEX`` plus
``POST_COUNT`` plus 1 equal to 8,388,608. Offload such a capture as a
wrapped one, from position 0.

``START_INDEX`` is ``TRIGGER_INDEX`` less ``PRE_COUNT``, or 0 when that is
below 0, computed on positions, which is right only while the capture has
not wrapped. A clamp to what the ring still holds would cost more LUTs than
the trace unit has left, so the host works out the records that the ring
holds from the registers. For a triggered capture that is done or stopped,
with ``R`` = 8,388,608 and ``A`` = (``ISSUED`` - ``TRIGGER_INDEX`` - 1) mod
``R`` the records issued after the trigger:

.. list-table:: Records of a triggered capture in the ring
   :header-rows: 1
   :widths: 22 40 38

   * - ``WRAPPED``
     - Records before the trigger in the ring
     - First of them
   * - 0
     - ``TRIGGER_INDEX`` - ``START_INDEX``
     - position ``START_INDEX``
   * - 1
     - min(``PRE_COUNT``, ``R`` - 1 - ``A``)
     - position (``TRIGGER_INDEX`` - that number) mod ``R``

The trigger record and the ``A`` records after it are in the ring in both
cases, because ``POST_COUNT`` is below ``R``. For a wrapped capture the
second row is exact whether the trigger came in the first lap or later,
because a trigger in the first lap lies more than ``R`` - 1 - ``A`` records
after record 0. Positions from ``WRITTEN`` up to ``ISSUED`` - 1 are missing
from an offload, as the table of positions above says, and a ``BROKEN``
capture can miss them for good.

Reaching a wrap in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lap takes 0.67 s at the full rate, far more than a top-level simulation
can run. For simulation the front end has a 23-bit register ``arm_index``
that exists only when ``SYNTHESIS`` is not defined. It reads 0 unless a test
writes it, and an arm loads the issued count with it instead of 0. A
top-level test writes ``u_top.u_trace.u_front.arm_index`` of the harness
(the RTL build gives every signal public access) to 8,388,608 - ``N``
before it arms, and the capture wraps after ``N`` records. The first record
of the capture then has index 8,388,608 - ``N`` and lands at that position,
``WRAPPED`` is set with the record after the ``N``-th, and the writer, the
offload rule and the host tool see a capture that is ``N`` records from its
first wrap. Write 0 to ``arm_index`` again before any other capture.

This leaves unchecked: the positions below 8,388,608 - ``N`` of the first
lap, which the capture never writes (an offload returns what the SDRAM
model holds there, which is not a record of the capture, so a test compares
only the positions that the capture wrote); the carries of the low bits of
the issued count and of the writer's burst address across a whole lap;
0.67 s of SDRAM refresh and arbitration beside the capture; the fill count
and ``TIME_HIGH`` over a lap; and the synthesized netlist, which has no such
register, so a wrap test cannot run in the netlist smoke test.
