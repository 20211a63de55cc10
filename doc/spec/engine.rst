Engine Top, Scheduler and Reassembly
====================================

The engine (``dfl_engine``) holds the stream scheduler (``dfl_sched``), four
match lanes, four encoders and the reassembly (``dfl_reasm``), all in the
core clock domain. The scheduler reads block records from the input ring
through one spool port and hands each block to a lane. Each lane feeds its
own encoder, and the reassembly writes the encoder's words into the output
slot that the scheduler reserved for the block, through a second spool port.
Ports and registers are listed in the interface document, section "Engine".

Block flow
----------

#. When ``in_commit`` differs from ``IN_READ``, a whole record starts at
   ``IN_READ``, because the receive side commits whole blocks only. The
   scheduler reads its descriptor burst and checks the magic value 0xDF10
   and the length.
#. The block waits until a lane is free, the block table has room and the
   output ring has room for a slot of worst-case size. It then goes to the
   lowest-numbered free lane, and ``IN_READ`` and ``OUT_RESERVE`` move past
   the record and the slot.
#. The data bursts of the record are read into the lane's region of the
   staging buffer and passed to the lane four bytes per beat.
#. The reassembly writes the encoder's words to the slot, starting at its
   second unit, in bursts of eight beats. Bytes past the end of the stream
   are masked off in the last burst.
#. After the last data burst the reassembly writes the descriptor into the
   first unit of the slot: magic value 0xDF20, stream and block number in
   beat 0, original length in bits 31 to 0 and compressed length in bits 63
   to 32 of beat 1, and zero in beats 2 to 7.
#. A slot is complete when the acknowledge of its descriptor write has
   arrived. Acknowledges come in request order, so all data bursts of the
   slot are acknowledged by then. ``out_done`` and ``in_free`` advance over
   complete slots strictly in block order.

A lane takes its next block only after the descriptor burst of its previous
block has been sent, so each encoder holds the words of one block at a time.
The lane therefore waits for the tail of its block to be written, which
takes a few tens of cycles when the slot port is free.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - record of an N-byte block
     - ``1 + ceil(N / 64)`` units, at most 1,025
     - descriptor and data, from the spool record format
   * - slot of an N-byte block
     - ``1 + ceil(ceil((9N + 10) / 8) / 64)`` units, at most 1,154
     - descriptor and the worst compressed size
   * - staging buffer
     - 512 words of 64 bits, 128 words per lane
     - two block RAMs in pseudo dual-port mode
   * - bursts asked per lane
     - while at most 120 of its words are reserved
     - a burst never finds its region full, so read data is never held
       back and one lane never blocks another
   * - read requests in flight
     - 8 bursts
     - tag queue of eight entries
   * - block table
     - 16 blocks between dispatch and release
     - distributed RAM
   * - slot writes in flight
     - 31 bursts
     - acknowledge queue of 32 entries

Only the words that belong to the block are stored, so the last burst of a
record leaves its unused beats behind. The space check treats ``out_free``
as the end of the free space, so the slots between ``out_free`` and
``OUT_RESERVE`` never exceed the ring of 2^19 units.

Rates
-----

A lane holds one staged word at a time and asks for the next as soon as it
has sent the last beat of the word. With the two-cycle read latency of the
staging buffer, a lane gets two beats every five cycles at most, or 1.6
bytes per cycle, twice what a lane takes on literals. A slot burst takes a
request cycle, eight beats and one idle cycle, so the reassembly writes up
to 6.4 bytes per cycle (320 MB/s at 50 MHz) while the port is always ready.
Output at line rate needs 125 MB/s, and draining a backlog needs 180 MB/s.

Reset and restart
-----------------

The data path (scheduler, lanes, encoders, reassembly) is reset by the core
reset, while either spool port reports ``port_up`` low, and for one cycle
after the rewind that follows a bad input record (see `Errors`_). While it is
in reset, the scheduler and the reassembly load ``in_free_start`` into
``IN_READ`` and ``in_free``, and ``out_done_start`` into ``OUT_RESERVE``
and ``out_done``. The shell must hold these inputs at the last valid
``in_free`` and ``out_done``. ``pointers_valid`` is low while the data path
is in reset and goes high in the first cycle after it, and the shell must
update its copies only while it is high.

``pointers_valid`` also falls as soon as the core reset is asserted, before
any clock edge. The engine's registers are reset synchronously, so a reset
that stops the clock (the reset pin, a lock loss) leaves them at their old
values until the clock runs again, and the shell must not copy them at the
first edge. While ``pointers_valid`` is low, the ``in_free`` and ``out_done``
outputs show ``in_free_start`` and ``out_done_start``. After the reset pin
both therefore read 0, the value to which the shell's copies are cleared,
from before the first edge of the restarted clock. A pointer update made in
the last cycle before a restart is dropped, and the block is compressed
again, but no pointer ever steps back outside the reset pin.

After the restart the scheduler reads again every record from ``in_free``
on, and the reassembly rewrites their slots from ``out_done`` on. Blocks are
compressed on their own, so each rewritten slot is identical to the one that
was lost. Complete slots stay complete, because a slot counts as complete
only when its writes are acknowledged. The register block and its counters
are reset only by the core reset, and the counters count the repeated blocks
again. The conflict counters of the lanes are also reset only by the core
reset. The register bus answers during a restart of the data path, and its
target is not ready while the core reset is asserted and for the 16 cycles
after it in which the counters are cleared.

Errors
------

A descriptor with the wrong magic value or a length outside 1 to 65,536
sets the record error bit of ``STATUS``. The scheduler reads no further
record, because the length of a bad record cannot be trusted, but blocks
already dispatched go on. The engine then asks the receive side to abort the
stream and rewind the input ring:

#. One cycle after the error, ``record_unit`` takes ``IN_READ`` (the start
   of the bad record) and ``record_block`` the block of the last dispatch
   since the data path last restarted, or 0xFFFF_FFFF without one.
#. One cycle later ``record_abort`` rises and stays high. The receive side
   aborts the stream with code 12, sets ``in_write`` and ``in_commit`` to
   ``record_unit`` and the last committed block to ``record_block``.
#. Blocks dispatched before the bad record finish meanwhile. Once
   ``in_commit`` has equalled ``record_unit`` for four cycles in a row, and
   as soon as no input read or slot write is in flight, ``record_abort``
   falls and the data path is reset in the same cycle, for one cycle. It
   then reads again from ``in_free``, which has reached the bad record by
   then.

The host sends the bad block and every later block again in the new stream,
and they land where the bad record was. The check of four cycles keeps a
Gray crossing that is still moving from ending the wait early, because
``in_commit`` can equal the record only after the rewind. The restart waits
for the spool ports to go quiet, because they stay up through it, and a read
beat or write acknowledge that arrived after it would be taken for a new
request. A read that the scheduler issues in the cycle of the check counts
as in flight, and a request issued in the next cycle is cleared by the reset
before the port can take it. This matters when the spool ports go down while
``record_abort`` is high. Their restart of the data path clears the record
error, so the scheduler reads from ``in_free`` again as soon as the ports
return, and the restart after the rewind then waits until that read has
been answered. The slot overrun bit is a check on the slot size rule and is
never expected to be set.

A contents loss drops a waiting record abort. The receive side then drops
its bad-record request and sets ``in_commit`` to ``in_free`` in place of the
record, so the four-cycle check would end the wait only if the records that
the host sends again happened to end at ``record_unit``, and until then the
engine would take no new bad record. The shell therefore raises
``ring_lost`` while the contents count as lost, which it does with both
spool ports held down. ``record_abort`` falls in the next cycle and stays
low while ``ring_lost`` is high, and the record error bit of ``STATUS``
clears with it, because the scheduler restarts with the ports.
``record_unit`` and ``record_block`` keep their values. The data path
restarts from ``in_free`` when the ports return, and the next bad record is
taken as a new one. A ``mem``
reset that keeps the contents takes the ports down without ``ring_lost``,
and the abort waits for its rewind as before.

Conflict counters
-----------------

Each lane counts the decisions of its bank arbiter in three 32-bit counters,
``WRITE_STEAL``, ``CANDIDATE_CONFLICT`` and ``ARBITER_STALL``. Their
definition, the sample register and the rule for a restart are in "Match
Lane Micro-architecture", section "Conflict counters". The engine's share
is the register access.

A write to ``SNAPSHOT`` that is accepted in cycle ``t`` is registered and
raises ``count_snapshot`` of all four lanes in cycle ``t + 1``, with
``count_clear`` set from bit 0 of the written word. The twelve snapshot
registers are loaded together at the end of cycle ``t + 1``. They then hold
the decisions of every cycle up to ``t - 1``, and after a CLEAR the new
period starts with the decisions of cycle ``t``. The register target is not
ready in cycle ``t + 1``, so no read is accepted in the cycle of the copy,
and a read of a counter accepted after the write returns the new copy. Note
that ``rb_req_ready`` falls right after the edge that accepts a SNAPSHOT, so
a master must take the handshake at that edge and not from ``rb_req_ready``
after it. The copy is registered in the lane, so the engine adds only the decode, one
flip-flop pair for the request, and the twelve inputs of the read
multiplexer.

The counters start at the release of the core reset. The register target is
not ready for 16 cycles after it, so a SNAPSHOT written in that time waits,
and its copy includes the cycles of the wait.

Trace events
------------

The engine reports a dispatch, a slot release and a lane that has waited 255
cycles in a row for input. It sends at most one event per 16 cycles to keep
below the rate at which the trace front end takes events from one source.
An event that arrives while the previous one of its kind still waits replaces
it and is counted in ``EVENTS_LOST``. Events of one-byte blocks can arrive
faster than that, so the counter is not zero after such a stream.

Resources
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Out-of-context result
   * - scheduler, reassembly and engine top
     - 3,000 LUTs, 8 block RAMs
     - about 3,100 LUTs, 2 block RAMs
   * - whole engine
     - 33,000 LUTs, 120 block RAMs (4 lanes, 4 encoders and the part above)
     - 36,038 LUTs, 114 block RAMs, 77 MHz

The scheduler, reassembly and engine top are about 3 % over their LUT
budget. Most of the logic is per-lane state repeated four times and the
64-bit data paths: the lane holding words and their beat selection, and the
encoder word select and descriptor beats of the slot writer. The counters
share one adder to save about 400 LUTs. The part uses two of its eight
block RAMs, and the four encoder buffers are counted with the encoders. The
run record of the engine gives the figures of each run.

The register access of the conflict counters is not in these figures.
Synthesized without flattening (``synth_ecp5 -nowidelut -noflatten``), the
engine top's own logic grows from 429 LUT4 and 278 flip-flops at release 1.0
to 771 and 280 at commit ``09d4899``. Most of the growth is the read
multiplexer of the twelve 32-bit copies, which selects a lane and then a
counter. Synthesized alone, that multiplexer takes 327 LUT4, because
``-nowidelut`` leaves out the wide multiplexer cells. The counters and their
copies are counted with the lanes.

Verification
------------

The development testbench ``tb/encoder_smoke/tb_engine.v`` runs the whole
engine with the ASIC wrappers under Icarus Verilog against a behavioral
spool memory with random latency and random ready signals. Both rings start
a few dozen units before their ends, so both wrap. The test compares every
slot, descriptor and compressed stream with ``dflc compress``, inflates
every stream with Python's zlib and checks the final ``out_done``, the
register values, the event codes and the lane events (see below). Its runs
are listed below. Run them with ``make engine-smoke``, and with the FPGA
wrappers and the DP16KD model of the unit testbench with ``make
engine-smoke-fpga``. The runs are independent and run seven side by side.
All seven runs pass in both views, and CI runs ``make engine-smoke``.

.. list-table::
   :header-rows: 1

   * - Run
     - Condition
   * - plain
     - ports always ready, records committed every 0 to 50 cycles
   * - stalls
     - 40 % random stalls on every handshake, commits up to 400 cycles apart,
       and the hold bit set for the first 3,000 cycles
   * - tight
     - 300 units of free output space, so blocks wait for slot space
   * - reset
     - a core reset in cycle 6,000, in mid-traffic
   * - ports
     - both spool ports down for 30 cycles from cycle 9,000
   * - badrecord
     - the magic value of record 20 spoiled, so the engine must stop after
       the slots of records 0 to 19 with the record error bit set (the
       testbench does not rewind ``in_commit``, so the engine waits)
   * - lanes
     - 18 blocks of 1,000 to 4,096 bytes with 20 % random stalls; a lane
       takes about 1.3 cycles per byte, far more than the 200 cycles in
       which it sends a block's five events, so no lane event is replaced

The spool memory of the testbench checks three rules of "Errors" in every
run: no read is taken while ``pointers_valid`` is low, nothing is in flight
on either port (read, slot write or write acknowledge) in a cycle in which
the data path restarts with the ports up, and no unit is read again while its
first request is still in flight.

The lane events are checked at ``lane_ev_valid``, ``lane_ev_code`` and
``lane_ev_data`` in the runs without a restart (plain, stalls, tight and
lanes). In each of them every lane sends at most one event per 40 cycles,
every code is 1 to 5, a block start carries the length of some block of the
run and a packed length the ``dflc`` length of some block. The testbench
waits 250 cycles after the last slot, long enough for a lane to send all
five kinds it holds, and then requires ``EVENTS_LOST`` to cover every event
not seen. Each block gives five lane events and two engine events (dispatch
and release), so the count must be at least seven per block less the lane
events and the dispatch and release events seen. The lanes run has no
replaced lane event, so it checks more:

.. list-table::
   :header-rows: 1

   * - Check in the lanes run
     - Rule
   * - count
     - exactly five lane events per block, the same number of each code on
       each lane
   * - order
     - on each lane the n-th event of code c comes after the n-th event of
       code c − 1, for c from 2 to 5
   * - block data
     - the (block length, packed length) pairs formed by the n-th code 1
       and the n-th code 5 of each lane equal those of the blocks, as a set
       over all lanes
   * - lane bytes
     - the block starts of each lane add up to its ``LANE_BYTES``
   * - counts of codes 2 to 4
     - each at most the cycles from the block's code 1 to its code 2 plus
       44, because code 1 leaves within one 40-cycle gap of the block start
       and the counts stop at the end-of-block token

The counts of codes 2 to 4 are bounded from above only, and their exact
values are not checked here. ``make engine-lane-plant`` plants six faults in
``dfl_trace_lane.v`` and requires each to fail the plain or the lanes run
with the expected message: the inverted count-down of the event gap, a gap
one cycle short, the highest held kind sent first, counts not restarted at a
block start, the packed length shifted by one bit, and replaced events left
uncounted. All six are caught, and CI runs the target. Planted fault M011
of the CI table is the first of them. The testbench also fails any register
read that returns unknown bits, since an unknown ``EVENTS_LOST`` would
otherwise pass the loss check.

``make engine-rewind`` builds the same testbench with Verilator and sweeps a
bad record's rewind against a return of the spool ports, as a ``mem`` reset
or a maintenance entry makes it. Each trial lays three blocks, a bad record
and one block after it at the current ``in_commit`` and commits them. Both
ports go down 3 cycles after ``record_abort`` rises, for 6 to 35 cycles, and
``in_commit`` is rewound to ``record_unit`` from 8 cycles before to 12
cycles after the ports return, 630 trials in all. Once ``record_abort``
falls the testbench mends the record in memory and commits it again, as the
host's resend would land it. Every trial must end within 100,000 cycles with
its five slots equal to ``dflc compress``, and the sweep stops at the first
trial that does not.

The same run then sweeps a contents loss against a waiting abort, in 540
trials of the same records. Both ports go down with ``ring_lost`` high 1 to
1,600 cycles after ``record_abort`` rises (18 delays) and stay down for 6 to
35 cycles. When they return, ``ring_lost`` falls and the testbench sets
``in_commit`` to ``in_free``. It overwrites the input ring from ``in_free``
and the incomplete slots with a fill pattern, and some cycles later lays the
records from ``in_free`` again, with the bad record mended and the last
record spoiled, and commits them. Each trial checks that:

- ``record_abort`` is low in every cycle that follows a cycle with
  ``ring_lost`` high,
- no input read is requested with the ports down once ``pointers_valid``
  has been low for a cycle,
- after the return, the record error bit of ``STATUS`` is clear,
  ``record_unit`` and ``record_block`` hold their values, and no read is
  taken while ``in_commit`` equals ``in_free``,
- the spoiled record raises ``record_abort`` again, with its own
  ``record_unit`` and the mended record's block, and its rewind to
  ``record_unit`` ends the abort,
- all five slots equal ``dflc compress`` within 100,000 cycles.

The scheduler is reset through the registered run flag, so a read request
raised just before the drop can stay valid for two cycles after
``port_up`` falls. It is never taken, because ``in_req_ready`` is low while
the port is down, and the request check therefore starts one cycle later.
In 388 trials the blocks dispatched ahead of the bad record had not all
finished when the ports went down, and in 152 they had. The run fails
unless both cases occur.

.. list-table::
   :header-rows: 1

   * - Trials
     - Count
     - Cycles
   * - rewind against the port return
     - 630
     - 1,305,645
   * - contents loss during the abort
     - 540
     - 1,683,487

The whole target took 25 s, of which the simulation took 11.1 s and the
Verilator build most of the rest. To see the contents-loss checks fail, hold
``ring_lost`` low in those trials, as a ``mem`` reset leaves it, with
``run_engine.py --rewind-sweep --lost-only --ring-lost-off``. With the loss
100 cycles after ``record_abort`` (``--delays 100``) the first abort never
ends and the second bad record is not taken. With the loss at 1,400 cycles
the abort ends only because ``in_free`` has reached ``record_unit``, and the
abort and ``STATUS`` checks of every trial fail.

``make engine-smoke-long`` adds a 64 KiB block, which keeps one lane busy for
about 100,000 cycles while the other blocks wait for it in the release
order. The test does not reset the shell side of the spool ports and does not
check the trace timing against the trace unit.
