Trace Unit Tests
================

The trace testbench drives ``dfl_trace_unit`` alone, with its own ``core``
and ``mem125`` clocks. It is written from :doc:`spec/trace`, the trace
registers in :doc:`interface/trace`, and the sections "Spool port",
"Register bus" and "Trace events" of :doc:`interface`. It sees the RTL
through the ports of ``dfl_trace_unit`` and, for the issue time of each
record, through the record port of its front end, because a record carries
the time its event arrived rather than the time it was issued.

Testbench design
----------------

``tb/trace/tb_trace.v`` holds the clocks, the event sources, the register-bus
driver, the checks and the test sequence. ``tb/trace/spool_responder.v`` is
the trace write port of the spool and a model of the trace ring. Two small
testbenches beside it check the parts of the trace path that sit in the
bridge: ``tb/trace/tb_offload.v`` runs the offload command of
``dfl_usb_command`` alone, and ``tb/trace/tb_cross.v`` runs the bridge's
event crossing ``dfl_trace_cross`` (see `Bridge offload and event
crossing`_).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Behavior
   * - Clocks
     - ``core`` has a 20 ns period. ``mem125`` has an 8 ns period that drifts
       by up to 4 ps per cycle against it, with a start phase that depends
       on the seed.
   * - Event sources
     - Eight sources, each with its own random burst start rate and burst
       length, so that bursts and same-cycle collisions are common. Source,
       code and data are drawn at random, except that code 15 and source 15
       are never drawn. Code 15 is kept for the trigger marker and its
       decoys, so only an injected event can trigger, and source 15 for fill
       records.
   * - Spool responder
     - Raises ``req_ready`` and ``wd_ready`` at random (70 % of cycles),
       takes write beats independently of requests, and pairs them in
       request order. Each beat's enabled bytes are written into a model of
       the first 32,768 and the last 4,096 positions of the trace ring, and
       a write to any other burst fails. ``wr_ack`` is pulsed 1 to 12 cycles after a burst's last
       beat, in request order.
   * - Register driver
     - Makes one access at a time at ``0x2000`` plus the offset and waits for
       the response strobe.

During a mem reset the responder holds ``port_up`` and both ready signals
low and drops the requests, beats and acknowledges in flight. Every core and
mem reset is asserted and released on its own clock.

Test sequence
-------------

The sequence runs once per seed.

1. Release mem, then core. Read every register, write and read back four
   random sets of settings, and access six undefined offsets.
2. Arm a capture whose trigger no random event meets, and run random
   traffic for 16,000 core cycles. Stop the traffic, wait for the idle flush
   and check every record, ``WRITTEN``, ``DROPPED`` and ``OVERFLOW``.
3. Offer single events until a burst is partly written, then enough events
   to complete it and start the next burst, then two more. Each step ends
   with an idle flush.
4. Arm with ``FILL`` set under light traffic for about 4,000 core cycles,
   stop by writing 0 to ``CONTROL``, and check every record.
5. Under traffic, set a trigger and arm again. Offer four decoys that each
   miss the trigger in one masked bit, then the marker, which differs from
   ``TRIGGER_VALUE`` in bits outside the mask. Check the trigger, the start
   and post counts, and the records.
6. Arm, and reset mem for 20 to 60 cycles in mid-capture. On odd seeds
   ``port_up`` and the ready signals rise in the first cycle after the
   release. On even seeds ``port_up`` rises 10 to 39 cycles later, as it can
   after a controller restart. ``ISSUED`` is read right after the
   release.
7. Arm, and reset core for 3 to 15 cycles in mid-capture, with a read of
   ``CONTROL`` offered in the first cycle after the release. Then run a
   triggered capture with ``PRE_COUNT`` above the trigger index.
8. Arm, hold ``req_ready`` low for 12,000 core cycles under heavy traffic,
   release it, then stop the capture by writing 0 to ``CONTROL``.
9. Run the sequenced trigger cases of `Sequenced trigger`_, then reset core
   in stage B and read the sequence registers back, then the cases under
   back-pressure.
10. Reset core after a capture with records, arm four times without a
    record, and run a capture with the write port held. Then arm in the
    cycle in which the capture before issues its first record.
11. Reset mem right after the acknowledge of a full burst.
12. Start two captures near the end of the ring through ``arm_index``, one
    that ends with exactly 8,388,608 records counted and one with one more.

Back-pressure in the sequence cases is made by forcing the record
crossing's registered ready flag (``u_records.wr_ready_q``) low, which is
what a full writer buffer shows the front end. The force keeps the
crossing's push and the front end's view in step, and it gives the exact
timing that a case needs, which the write port stall of step 8 cannot.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Rule
   * - Records
     - Every record ``i`` below ``ISSUED`` is written at byte address
       ``0x400_0000 + 8 i`` after the arm. Its bits 23 to 0 equal the source,
       code and data of an event that was offered in exactly the cycle of its
       timestamp, after the same core reset, and no later than its issue.
       Each event stands for at most one record. A record may be up to 68
       core cycles older than the arm (two turns of eight sources times four
       cycles, plus four).
   * - Fill records
     - A record of source 15 and code 0 carries the count of fill records
       before it in the capture and its own issue time. With ``FILL`` set,
       the capture holds one record per four armed cycles, within two, and
       both fill records and events.
   * - Issue spacing
     - Records leave the front end at least four core cycles apart.
   * - Timestamp
     - ``timestamp`` equals the number of core edges since the release plus
       an offset between -1 and 1. The offset is fixed at the first release
       and must be the same after every core reset. A mem reset does not
       change it.
   * - Dropped events
     - An event is lost only while the two kept events before it on its
       source are both still unissued, and kept only when they are not. The
       boundary cycle may go either way, with two cycles of slack. The number of lost events
       equals the rise of ``DROPPED``, and ``OVERFLOW`` does not change.
   * - Trigger
     - ``TRIGGER_INDEX`` is the first record whose bits 23 to 0 meet the
       trigger under the mask, and that record is the marker. ``ISSUED`` is
       ``TRIGGER_INDEX + POST_COUNT + 1``, ``START_INDEX`` is
       ``TRIGGER_INDEX - min(PRE_COUNT, TRIGGER_INDEX)``, and ``CONTROL``
       reads triggered and done. No record past ``ISSUED`` is written later
       than 100 core cycles after the arm.
   * - ``WRITTEN``
     - Never above ``ISSUED`` or above the records acknowledged from index 0.
       After a core reset and four arms without a record it reads 0, and
       with the write port held it stays 0 while ``ISSUED`` reads 6.
       It reaches ``ISSUED`` within 4,000 core cycles after the traffic
       stops (8,000 after back-pressure). After single events it must reach
       ``ISSUED`` within 400 core cycles, which covers the 255 idle
       ``mem125`` cycles of the flush (102 core cycles), the acknowledge, the
       crossing and the polling.
   * - Arming again
     - Right after the arm ``ISSUED`` is at most 8 and ``CONTROL`` reads
       armed only. The new records start at index 0 with timestamps after
       the arm.
   * - Registers
     - After reset ``CONTROL``, ``ISSUED``, ``WRITTEN``, ``DROPPED``,
       ``OVERFLOW`` and ``TIME_HIGH`` read 0, and ``TIME_LOW`` is within 16
       of the timestamp when the read was taken. Settings read back as
       written. Reads and writes of undefined offsets answer with an error
       and change no setting. Every response comes within 16 cycles, a write
       response carries zero data, and no response comes without a request.
   * - Mem reset
     - Records may be missing only up to 100 core cycles after the release.
       A record made later lies at or above the ``ISSUED`` read at the reset,
       and no more than 2,100 records are lost.
   * - Core reset
     - ``rb_req_ready`` is low in every cycle of a core reset. The read
       offered in the first cycle after the release is answered without
       error, and ``CONTROL`` and ``ISSUED`` then read 0.
   * - Arm in the cycle of a first record
     - The record that the old capture issues in the cycle of the arm keeps
       its tag, and the next record, the new capture's first, has another.
       The case measures the issue latency of a quiet source and places the
       event so that it is issued in the arm cycle, and it fails if it
       misses that cycle.
   * - ``BROKEN`` with nothing lost
     - A mem reset that comes one ``mem125`` cycle after the acknowledge of
       the capture's only burst sets ``BROKEN``, ``WRITTEN`` stays below
       ``ISSUED``, and every record is in the ring.
   * - ``WRAPPED``
     - Clear right after the arm and after exactly 8,388,608 records counted
       (``ISSUED`` and ``WRITTEN`` 0), set after one more (``ISSUED`` and
       ``WRITTEN`` 1), clear again after the next arm. ``TRIGGER_INDEX`` and
       ``START_INDEX`` are positions near the ring's end, and the fill counts
       run on from position 8,388,608 - ``N`` across the end to position 0.
   * - Back-pressure and stop
     - ``OVERFLOW`` rises. Events held through the stall are recorded up
       to 16,000 cycles late, and all other record rules hold. After 0 is
       written to ``CONTROL`` it reads unarmed and ``ISSUED`` stays still.
   * - Unknown outputs
     - After each domain's first release no control output is unknown, and
       no data output is unknown while its valid is high. This check runs in
       Icarus only, because Verilator has two states.

Sequenced trigger
-----------------

The testbench holds a model of the sequence rules of :doc:`spec/trace`,
section "Sequenced trigger". After a capture has ended and ``WRITTEN`` has
reached ``ISSUED``, the model replays the records of the ring in index
order, which is their issue order, with the issue time that the testbench
saw on the front end's record port. For each record it applies, in this
order:

#. In stage B with a ``WINDOW`` that is not zero, if the record is issued
   ``WINDOW`` or more cycles after the event that completed A, the sequence
   returns to stage A with its count at 0, and the record is judged in
   stage A.
#. A fill record moves nothing.
#. A record issued in the 63 cycles after a cycle in which the testbench saw
   a record at the front end's port not taken (``rec_valid`` high and
   ``rec_ready`` low) moves nothing.
#. In stage A, a record that meets ``SEQ_VALUE`` under ``SEQ_MASK`` adds one
   to the count. The match that brings the count to ``COUNT_A`` (256 for
   0) moves the sequence to stage B and is not judged against the trigger.
#. In stage B, a record that meets the trigger is the trigger record unless
   it is issued within 63 cycles of the completing A and bit 7 of the low
   eight bits of its timestamp less that of A is set.

With ``SEQUENCE`` off the model takes the first record that meets the
trigger, fill records included. The check compares the model's trigger
record with ``TRIGGER_INDEX`` and ``CONTROL`` bit 1, and ``ISSUED`` with the
trigger record plus ``POST_COUNT`` plus one. A capture that the model does
not trigger is stopped by writing 0 to ``CONTROL`` and must read not
triggered.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Case
   * - Sequence settings read back
     - Four random values in each of the five registers while the capture
       is stopped. ``SEQUENCE`` reads bit 0, ``SEQ_VALUE`` and ``SEQ_MASK``
       bits 23 to 0, ``SEQ_COUNT`` bits 7 to 0 and ``SEQ_WINDOW`` bits 15
       to 0.
   * - Sequence writes refused while armed
     - A write to each of the five registers while armed answers with an
       error, every register reads its old value, and the capture stays
       armed. After 0 is written to ``CONTROL`` a write is taken again.
   * - Sequence off as in release 1.0
     - ``SEQUENCE`` off with stage A set to need two events. The first B
       record triggers.
   * - Sequence stage, count and one step
     - ``COUNT_A`` 3 and the trigger set to the A word itself. ``CONTROL``
       reads stage 0 with counts 0, 1 and 2, then stage 1 with count 0 after
       the third A, which does not trigger. The next A triggers.
   * - Sequence B stamped before A
     - A neutral event on source ``n`` sets the round robin. One cycle later
       B events arrive on the seven other sources, and one cycle after that
       A on source ``n + 4``. A is issued fourth, and the four B events
       behind it are stamped one cycle before it and must not trigger
       (design review row C1). A later B triggers.
   * - Sequence window end, A one cycle before, in that cycle, one cycle
       after
     - ``COUNT_A`` 1 and ``WINDOW`` 40 to 116. The testbench measures the
       latency of a quiet source and places a second A at ``WINDOW - 1``,
       ``WINDOW`` and ``WINDOW + 1`` cycles after the first, then a B eight
       cycles later. Only the first placement misses the trigger (design
       review row C5). A placement that misses its cycle fails the check.
       After a trigger ``CONTROL`` must still read stage 1, although the
       window has run out since.
   * - Sequence window runs out
     - ``COUNT_A`` 2 and ``WINDOW`` 60. ``CONTROL`` reads stage 1 after two
       A events and stage 0 with count 0 after 100 cycles. A B then misses,
       and A, A, B triggers.
   * - Sequence ignores fill records
     - ``FILL`` on and stage A set to meet every fill record. After 400
       cycles ``CONTROL`` still reads stage 0 with count 0, and a B does not
       trigger.
   * - Sequence random against the model
     - 24 captures per seed with random ``COUNT_A`` (1 to 5, or 0 in one of
       eight), ``WINDOW`` (0 in one of four, else 8 to 307), masks with and
       without a data bit, a trigger that an A event may also meet, and
       ``POST_COUNT`` 8 to 47. Light random traffic runs while volleys of A,
       B and random events arrive on random sources in two cycles in a row,
       every 20 to 119 cycles. A and B use code 15, which the traffic never
       draws. The check fails unless at least one B stamped before the
       completing A is issued after it, outside the directed case.
   * - Sequence cleared by core reset
     - A core reset in stage B. ``SEQUENCE``, ``SEQ_COUNT`` and
       ``SEQ_WINDOW`` read 0, and ``CONTROL`` reads stage 0 with count 0.
   * - Sequence fill and hold in stage B
     - ``FILL`` on, and the trigger set to code 0, which every fill record
       meets. After A the fill records run in stage B for 200 cycles, then
       records are held for 120 cycles while a B on code 0 arrives. Neither
       fires. A B 300 cycles after the hold fires, as the model says.
   * - Sequence B stamped before A, issued late
     - The directed order case, with records held for 120 cycles right after
       A is issued, so that three of the B events stamped before A are issued
       more than 63 cycles after it. None fires, and a later B does. The
       release 1.1 rule would fire on the first of them.
   * - Sequence armed again in stage B, held
     - Stage B, then records held, and an arm while they are. The A that the
       new capture issues right after the hold does not count (stage 0,
       count 0), an A 100 cycles later completes the stage, and the B after
       it fires at record 2.

Bridge offload and event crossing
---------------------------------

``tb_offload.v`` drives ``dfl_usb_command`` with offload commands and
answers its three register reads with values that the case chooses. Its
offload port returns in each beat a word that names the beat's ring
position, so every returned word can be checked. Each seed runs 400
offloads of 1 to 12 bursts. ``CONTROL`` has random armed and done bits,
and five cases in six are wrapped, with ``WRITTEN`` equal to ``ISSUED``,
just below it, anywhere in the ring, just above it (the writer behind the
lap) or 0. The start burst lies near ``WRITTEN``, near ``ISSUED``, near the
end of the ring, or anywhere. The check computes the rule of the table in
:doc:`interface/usb` (Positions returned) for each beat from integers, apart
from the RTL's runs, and compares the word. It also checks the order of the
three reads, the header and the trailer. A second check fails one of the
three reads in turn and expects its status with no data words.

``tb_cross.v`` drives ``dfl_trace_cross`` with a 125 MHz source at four
event rates and a 50 MHz core side that takes an entry in seven cycles of
eight. Same-cycle losses (``src_lost``) come with one event in ten. While
the crossing stays up, every event must be delivered or counted by a count
entry. Six resets of the source domain alone follow, in mid-traffic at the
full rate. Each may lose no more than the events in flight when the reset
began plus those offered while the FIFO was down, and after it nothing may
be lost again. The crossing is built with its default parameters, so the
check holds for both settings of a ``COUNT_AHEAD`` parameter that leaves
the default logic alone.

Running the tests
-----------------

``make trace-tb`` builds the testbench in Verilator 5.046 with ``--timing``
(about 30 s on two cores, redone only when a source changes) and runs seeds
1, 2 and 3, about 0.4 s each. Verilator is the main simulator because it
builds the unchanged RTL and makes several seeds cheap. The target then
builds the same testbench in Icarus 13 and runs seed 1 in four states (about
15 s) for the unknown-output check, and then the offload and crossing
testbenches in Icarus on every seed (about 4 s each). Each run lists its failing checks, and
the target ends with ``trace-tb: N passed, M failed`` and a non-zero exit
status when M is not zero. A run that stops without a verdict and a build
that fails each count as one failure. Set ``TRACE_SEEDS`` to choose other
seeds. The plusarg ``+show_writes`` makes the responder print every burst
that it writes, for example::

   ring: burst 426 records 3408 to 3415, beats 11000111, core edge 16848

``make trace-faults`` copies the RTL, plants one fault per copy, and runs
seed 1 on each copy and on the unchanged RTL. A fault is caught only when a
check that passes on the unchanged RTL fails. ``make trace-coverage`` runs
seeds 1 to 3 in a Verilator build with line coverage and prints the figure
of each file that the unit uses. ``make trace-ooc`` places and routes the
unit out of context (see the trace entry under ``runs``).

Every target reads the RTL from ``rtl/shell`` unless you set
``TRACE_RTL_DIR``. To record a run against committed sources only, run
``make trace-snapshot`` and then the target with
``TRACE_RTL_DIR=build/trace/snapshot/rtl/shell``.

Results
-------

``make trace-tb`` on the merge commit ``1e6921d``, and again on ``ff7523e``,
whose tag steps also for a record issued in the cycle of the arm, ended with
``trace-tb: 185 passed, 0 failed``. These were 43 checks on each of seeds 1
to 3 in Verilator, 44 on seed 1 in the four-state Icarus run, and the two
offload and two crossing checks on each of seeds 1 to 3. The case of the arm
in the cycle of a first record, added after that run, brings the count to
189 passed, 0 failed, one more check in each run of the unit testbench. It
fails on the tag rule of ``8bbcc9d``, where both records carry tag 2. On seed 1 the case of the B stamped before
A saw three B records issued more than 63 cycles after A inside the hold,
the mem reset after the last acknowledge left ``BROKEN`` set with ``ISSUED``
8, ``WRITTEN`` 0 and all 8 records acknowledged, and the wrap captures ran
434 and 707 records from positions 8,388,174 and 8,387,902. The offload
testbench returned 9,098 beats and sent 11,022 as zero words over 400
offloads, 334 of them of wrapped captures. Across the six source resets of seed 1 the
crossing left 30 to 143 events uncounted, each time no more than the
events in flight plus those offered while its FIFO was down.

Each new check was seen to fail on a bad input. The release 1.1 command
decoder fails both offload checks (one register read instead of three, and
5,879 wrong beats), a copy that ignores the done bit fails the position
check with 1,463 errors, and a crossing copy that clears its loss count at
every push fails both crossing checks. The trace unit cases fail on the
planted faults below.

The sequenced trigger checks were run on an export of the trace RTL of
commit ``e6096e0`` (``git archive`` into a folder under ``/tmp``, passed as
``TRACE_RTL_DIR``). ``make trace-tb`` ended with ``trace-tb: 145 passed, 0
failed`` in 1 minute 41 seconds with the build on the loaded machine
(45 seconds for the release 1.0 testbench on an idle one), and seeds 1 to 6
with Icarus gave 253 passed, 0 failed. The sequence checks fail on the release 1.0 RTL, which has no
sequence registers. The model met these cases:

.. list-table::
   :header-rows: 1

   * - Run
     - B stamped before A, issued after it (random)
     - A and B in one event
     - Windows run out
     - A at the window end
   * - Verilator seed 1
     - 2
     - 10
     - 8
     - 1
   * - Verilator seed 2
     - 8
     - 7
     - 9
     - 1
   * - Verilator seed 3
     - 1
     - 3
     - 4
     - 1
   * - Icarus seed 1
     - 7
     - 7
     - 7
     - 1

The directed case adds four B records stamped before A on every run. Before
the volleys, random traffic alone at three levels never issued a B stamped
before the A ahead of it in 48 random captures, because a queue that is
always full keeps the round robin in timestamp order. The random captures
with ``COUNT_A`` 0 (256 matches) do not trigger, and the model agrees.

The trace RTL of ``96d62c7``, which holds stage B once the trigger has
fired, gave ``trace-tb: 145 passed, 0 failed`` with the check of the stage
after the trigger, which was added for it. On ``e6096e0`` that check fails
in the two window-end cases that trigger (``CONTROL shows stage 0 count 0,
expected stage 1 count 0``), as expected of the older RTL.

On the first trace RTL with the sequence (``d512f32``), the count reached
in A read ``COUNT_A`` in stage B and 0 acted as 1. The testbench followed
the change of ``e6096e0``, where it reads 0 in stage B and 0 stands for 256.
Both versions passed their checks.

``make trace-tb`` on the RTL and testbench of commit ``febd65a`` ended with
``trace-tb: 97 passed, 0 failed``: every check passed on seeds 1, 2 and 3 in
Verilator and on seed 1 in the four-state Icarus run. With ``FILL`` set,
seed 1 made 1,087 records in 4,346 armed cycles, 685 of them fill records.

The first run of the testbench, on a snapshot of commit 6004b09 (trace RTL of
commit 158867e, crossing library of commit 050f34e, testbench of commit
c70e3f3), ended with ``trace-tb: 45 passed, 22 failed``. The same seven
checks failed on every seed, and the four-state build failed. Commit 9683091
fixed the six faults below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Seen
     - Cause
   * - Dropped events
     - Seed 1: 5,352 events lost in 4,520 cycles, ``DROPPED`` rose by 4,520.
     - ``DROPPED`` rises by one per cycle in which any source loses an
       event, not once per lost event.
   * - Partial burst completed
     - Records 2,608 to 2,610 are never written, and ``WRITTEN`` counts them.
     - When a partly written burst is completed in the same burst as records
       of the next one, the writer sends all of them to the next burst
       address. The records of the first burst land eight records too far.
   * - ``WRITTEN`` after arming again, after a core reset and after
       back-pressure
     - Seed 1: ``WRITTEN`` reads 13,497 with 667 records issued and keeps
       rising.
     - The copy of the written count that is crossed to ``core`` steps up by
       one per cycle until it equals the count. When an arm restarts the
       count at 0, the copy steps up through the 23-bit wrap instead.
   * - Mem reset in mid-capture
     - Seed 1: record 23, made after the reset, is written although 474
       records were issued before it, and 474 of 1,090 records end up
       missing. The records made after the reset are written from index 0
       again, over the first records of the capture.
     - The writer's record index is cleared by the mem reset, while the
       index of ``core`` runs on.
   * - Register port not ready in reset
     - ``rb_req_ready`` is high in 13 to 17 reset cycles of each run.
     - ``rb_req_ready`` is tied high.
   * - Four-state run
     - Icarus stops in elaboration: ``take`` is used at line 64 of
       ``dfl_trace_writer.v`` before its declaration at line 78.
     - The RTL is not legal Verilog in that order. Verilator accepts it.

After a mem reset the writer's first request came 85 to 97 ``mem125``
cycles after the release (``port_up`` rose 19 cycles late on seed 2),
because the writer collects a full burst first. No request could therefore
be seen in the first cycle after the release.

The other checks pass on all three seeds: registers after reset, settings
read back, undefined offsets, written after idle flush, records of the
capture, control while armed, arming again restarts, trigger and post count,
the core reset with its first-cycle read, the capture after the core reset,
stop by writing 0, records under back-pressure, the timestamp, the register
bus protocol and the write port use. The timestamp read 4 at the fifth core
edge after the first release, which is an offset of 0, and kept that offset
after the core reset.

Planted faults
--------------

``make trace-faults`` on the RTL and testbench of commit ``febd65a``, with
the fault script of the commit that adds this paragraph, ran in 3.7 minutes.
Twenty-four checks pass on the unchanged RTL with seed 1, and all seven
faults are caught.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Change
     - Caught by
   * - ``rate_limit``
     - ``dfl_trace.v``: the slot counter steps by 2, so a record can follow
       every two cycles
     - fill records at the full rate, one record per four cycles
   * - ``trigger_without_mask``
     - ``dfl_trace.v``: the trigger compares all 24 bits and ignores
       ``TRIGGER_MASK``
     - trigger and post count, capture after core reset
   * - ``post_count_plus_one``
     - ``dfl_trace.v``: the capture stops one record after ``POST_COUNT``
     - trigger and post count, capture after core reset
   * - ``mask_every_beat``
     - ``dfl_trace_writer.v``: every beat of a burst is written with all
       byte enables set
     - partial burst completed, fill records at the full rate, mem reset in
       mid-capture, capture after core reset, records under back-pressure
   * - ``stamp_at_issue``
     - ``dfl_trace.v``: a record carries the cycle of its issue instead of
       the arrival of its event
     - records of the capture and seven more
   * - ``no_second_entry``
     - ``dfl_trace.v``: a source never uses its second queue entry, and a
       second event overwrites the first without a count
     - dropped events
   * - ``fill_skips_count``
     - ``dfl_trace.v``: the fill count steps by 2
     - fill records at the full rate

The fault script with the sequence rows was then run with the final
testbench on the trace RTL of ``96d62c7`` (15.1 minutes on the loaded
machine). Thirty-six checks pass on the unchanged RTL with seed 1, and all
sixteen faults are caught, with the same checks as on ``e6096e0``, where
the earlier testbench also caught all sixteen. The seven faults above are caught as before, and
``post_count_plus_one``, ``trigger_without_mask`` and ``stamp_at_issue`` are
also caught by sequence checks.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Change in ``dfl_trace.v``
     - Caught by
   * - ``window_one_late``
     - the window ends one cycle after ``c + WINDOW``
     - sequence window end, A in that cycle
   * - ``window_end_in_b``
     - an event in the cycle in which the window runs out is judged in stage
       B (design review row C5)
     - sequence window end, A in that cycle
   * - ``no_order_compare``
     - a B stamped before the completing A can fire (row C1)
     - sequence B stamped before A, sequence random against the model
   * - ``completing_a_fires``
     - the event that completes A can also be the trigger
     - sequence stage, count and one step, sequence random against the
       model
   * - ``count_a_written_armed``
     - ``SEQ_COUNT`` is written while armed
     - sequence writes refused while armed
   * - ``fill_moves_sequence``
     - fill records count in stage A
     - sequence ignores fill records
   * - ``window_never_ends``
     - the window never runs out
     - sequence window end, A one cycle before, sequence window runs out,
       sequence random against the model
   * - ``count_a_reads_seven_bits``
     - ``SEQ_COUNT`` reads back seven bits
     - sequence settings read back
   * - ``sequence_on_after_reset``
     - ``SEQUENCE`` resets to on
     - sequence cleared by core reset

The fault script with the release 1.2 rows was run on the trace RTL of
``8bbcc9d`` with the testbench of ``5f13176`` (21 minutes, beside other
jobs), and again on ``ff7523e``. Both times forty-three checks pass on the
unchanged RTL with seed 1, and all twenty-three faults are caught. With the
case of the arm in the cycle of a first record and its fault, the run on
``a5f625e`` had forty-four checks passing unchanged and caught all
twenty-four faults. The six new faults and the checks that catch them:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Change
     - Caught by
   * - ``hold_ignored_by_trigger``
     - ``dfl_trace.v``: the trigger fires in the hold after back-pressure
     - sequence fill and hold in stage B, sequence B stamped before A,
       issued late
   * - ``hold_ignored_in_a``
     - ``dfl_trace.v``: stage A counts in the hold
     - sequence armed again in stage B, held
   * - ``wrapped_at_full_lap``
     - ``dfl_trace.v``: ``WRAPPED`` is set with the 8,388,608th record
       instead of the one after it
     - ``WRAPPED`` at the end of the lap
   * - ``tag_steps_every_arm``
     - ``dfl_trace.v``: every arm steps the capture tag, as in release 1.1
     - ``WRITTEN`` across a core reset
   * - ``writer_tag_not_cleared``
     - ``dfl_trace_writer.v``: the writer keeps the reported tag when
       ``core`` restarts
     - ``WRITTEN`` across a core reset
   * - ``tag_skips_arm_cycle_record``
     - ``dfl_trace.v``: a record issued in the cycle of the arm does not
       step the tag
     - arm in the cycle of a first record

``fill_skips_count`` and ``sequence_on_after_reset`` are now also caught by
the check of ``WRAPPED``, and ``no_order_compare`` by the late B case.

The model was checked the same way. With the window's end moved one cycle
late in a copy of the testbench (``>`` for ``>=`` in the run-out test),
seed 1 on ``e6096e0`` failed sequence window end, A in that cycle, with
``trigger at record 2, the model has none``.

A copy of the fault script with a fault whose edit matches no line stopped
with ``plant: stale_line did not change rtl/shell/dfl_trace.v`` and a
non-zero exit status.

Out-of-context timing
---------------------

``make trace-ooc-seeds`` on the trace sources of ``ff7523e`` met both clocks
on seeds 1 to 4: ``core_clk`` 72.68, 70.71, 71.48 and 71.04 MHz against
67 MHz, ``mem_clk`` 193.84, 189.68, 191.94 and 192.01 MHz against 167 MHz
(run record "Trace Unit Across Laps, Out of Context").

``make trace-ooc`` on the merge commit ``6094e0e`` placed and routed the
unit, with all eight sources given a second queue entry, at seed 1:
``core_clk`` 76.72 MHz against 67 MHz and ``mem_clk`` 193.84 MHz against
167 MHz, both met. The arrival times lowered ``core_clk`` from the 83.0 MHz
of the last recorded run. The same seed on commit ``036cc15``, whose trace
RTL differs only in the older ``dfl_cdc_handshake``, gave ``mem_clk``
147.82 MHz and missed. Its worst path ran from the record FIFO's up flag
through the pop to the clock enable of the writer's head pointer, logic that
this change did not touch, so the figure moves with placement by more than
the margin. Other seeds were not run.

Line coverage
-------------

``make trace-coverage`` on the snapshot of commit 6004b09 reached every line that
Verilator counts in the seven files that the unit uses (233 of 233 lines,
among them 71 of 71 in ``dfl_trace_writer.v``). Verilator counts statement
blocks rather than every source line, and it does not count branches or
toggles. Full line coverage does not mean correct behavior, as the failures
above show. Before the late ``port_up`` of even seeds was added, the writer
branch for a port that is down while mem is out of reset (5 lines) was never
reached.

What was not run
----------------

- The unit testbench drives the event ports directly. The event sources of
  the other units and their crossings are checked only by the top-level
  trace tests (see :doc:`verification_top`).
- The timestamp was never run past 2^32 cycles, so ``TIME_HIGH`` was only
  seen at 0. The wrap of the ring was reached only through ``arm_index``,
  a few hundred records before the end of the ring, never over a whole lap.
  A wrapped capture whose ``START_INDEX`` is clipped at 0 was not run, and
  the host's count of the records that the ring holds is not checked here.
- The idle flush is only bounded by 400 core cycles. Its 255-cycle figure
  is not measured exactly.
- ``DROPPED`` is compared with the lost events only in a capture without a
  trigger, and not under back-pressure, where the specification does not
  say whether a held event waits through lost slots.
- After a mem reset only ``WRITTEN <= ISSUED`` is checked, because the
  specification does not say what ``WRITTEN`` shows once records are lost.
- Writes to the read-only offsets, and a core reset while a register access
  is in flight, were not tested.
- The sequence checks run on the trace unit alone. The top-level sequence
  test in mid-traffic is not part of this testbench. The testbench was run
  on the trace RTL of ``e6096e0`` only, not on its merge with the change to
  the ring writer, whose front end differs.
- The back-pressure of the sequence cases is made by forcing the record
  crossing's ready flag, not by a full writer buffer. The write port stall
  of step 8 fills the buffer but runs with ``SEQUENCE`` off, and the random
  sequence captures meet no back-pressure.
- A write of ``TRIGGER_VALUE`` while armed was not run with the sequence on.
- The stale count that a fourth capture can show when the writer has
  acknowledged nothing during three captures with records (maintenance) is
  stated in the specification but not run.
- The offload testbench drives the command decoder alone, with register
  values that it chooses. An offload of a wrapped capture through the whole
  bridge, the spool and the SDRAM is left to the top-level wrap tests. The
  crossing testbench resets the source domain only, never ``core``.
