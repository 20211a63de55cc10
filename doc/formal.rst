Protocol Models
===============

Two Murphi models check the protocols whose ordering and replay rules are a
main job of their blocks. ``formal/lane.m`` follows the match lane's bucket and
history pipeline cycle by cycle. ``formal/spool.m`` checks the spool and
credit protocol between the host, MAC receive, the scheduler, reassembly and
MAC transmit. Both run at the smallest size at which requests collide. You run
them with ``make model``, which is not part of CI. It needs the ``rumur``
package from the distribution and fails if the tool is missing, a model
reports an error, or a run takes longer than five minutes.

Lane pipeline
-------------

This section defines the pipeline that the lane RTL implements and that
``formal/lane.m`` models. The figures are those of the product. The model
uses the same stages and rules at the reduced size given in `Lane model`_.

A lane has two halves joined by a FIFO. The bucket half hashes and inserts
every position in order, one per cycle. The fetch half takes the positions
from the FIFO, drops the covered ones, reads the history for the others,
compares and selects. Every SRAM is a ``dfl_sram_dp`` with two cycles from
address to read data, and a read of an address that the other port writes in
the same cycle returns undefined data.

Bucket half
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - B0
     - Needs bytes ``p`` to ``p + 2`` in the lookahead buffer. Computes
       ``h(p)`` and reads the eight way RAMs and the epoch RAM at ``h(p)`` on
       port A. Position ``p`` enters B0 only if the FIFO has a free entry for
       it and for every position already in B1 and B2, so B1 and B2 never
       stall. The FIFO must therefore have at least three entries, or B0
       can never issue in consecutive cycles.
   * - B1
     - Array read.
   * - B2
     - Read data from the output register. Merges the bypass, applies the
       epoch check and forms the candidates. Writes the insert (way 0 takes
       ``p``, way ``k`` takes old way ``k - 1``, the epoch RAM takes the
       current epoch) on port B. Pushes ``p`` with its candidates into the
       FIFO.

The two positions behind ``p`` read their bucket before the insert of ``p``
reaches the RAM. The one directly behind reads in the cycle of the write, so
its RAM data is undefined when the buckets are equal. The lane therefore keeps
the last two inserts (bucket index, eight entries, epoch) in bypass
registers. In B2 the newer register that matches ``h(p)`` replaces the RAM
data, then the older one, and the result goes through the same epoch check as
RAM data. No other bypass is needed, because an insert written in cycle ``t``
is in every read issued from cycle ``t + 1`` on.

The last two positions of a block (``p + 2 >= N``) pass through the bucket
half without a RAM access and reach the FIFO with no candidates.

Fetch half
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - F0
     - Takes the FIFO head ``p``. If ``p`` is below the match end it is
       dropped without a port (one drop per cycle). Otherwise it waits until
       the words of its first window are written, discards candidates with
       ``p - q > DIST_MAX``, and issues the reads of words ``floor(q / 4)``
       and ``floor(q / 4) + 1`` for every other candidate.
   * - F1
     - Array read.
   * - F2
     - Rotation and bytewise compare of each candidate window with bytes
       ``p`` to ``p + 3`` of the lookahead buffer, capped at ``min(LEN_MAX,
       N - p)``. Gives the matched byte count and a full flag per candidate.
   * - F3
     - Carried length and the first tournament level. Starts an extension
       when a candidate matched its whole first window and the cap is above
       4.
   * - F4
     - Last two tournament levels. Emits the token and moves the match end
       to ``p + 1`` for a literal or ``p + L`` for a match.

The fetch half runs ahead of its own decisions. While ``p`` is in F1 to F4,
the positions behind it are already issued. Every cycle the match end that F4
or the extension unit sets is compared with the positions in F0 to F3, and
every position below it is squashed in the same cycle, so its results and
flags are never used. A squashed position has already used its ports, which
costs rate but never changes a token.

Extension
~~~~~~~~~

When position ``x`` reaches F3 with a full first window, it moves to the
extension unit, the two positions in F1 and F2 are squashed (they are ``x +
1`` and ``x + 2``, which the match covers), and F0 issues nothing in that
cycle. From the next cycle the extension unit owns F0. Each cycle it issues
window ``k = 1, 2, ...`` (bytes ``q + 4k`` to ``q + 4k + 3``) for every
candidate that has not yet failed by the latest result, until the window
reaches the cap. Results return to the extension unit through F1, F2 and F3,
three cycles after issue. A candidate grows into window ``k`` only if every
earlier window matched all four bytes. When no window is in flight and no
live candidate can grow, the extension unit runs the tournament, emits the
match, sets the match end to ``x + L`` and releases F0.

History writer and bank arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer holds the index of the next history word ``w``. It writes ``w`` in
a cycle when all of these hold:

* ``w <= floor(o / 4) + 67``, where ``o`` is the oldest position that the
  selector has not decided (the extended position during an extension),
* ``w`` lies inside the block,
* the four bytes of ``w`` are in the lookahead buffer.

Each read waits in F0 until the words that it compares are written. A first
window of ``p`` needs the words up to ``floor(p / 4) + 1``, and extension
window ``k`` of ``x`` the words up to ``floor(x / 4) + k + 1``. Both limits
stay inside the writer lead, so a read waits only while the writer catches up.
All three conditions use the registers of the previous cycle.

A write takes port B of the even or the odd bank (by the parity of ``w``) in
all four groups, and it takes the whole F0 slot. F0 issues nothing in a write
cycle, so every read of a position or window goes out in one cycle. The
writer writes at most one word per cycle, which is one cycle in four at the
literal rate.

Writing word ``w`` overwrites word ``w - 2048``. The newest word that this can
remove is ``floor(o / 4) - 1981``, and every candidate that can still be read
has ``q >= o - 7920``, so its first word is at least ``floor(o / 4) - 1980``.

Epoch
~~~~~

The epoch counter is 1 after a core reset and counts up at each end-of-block
token. When it wraps from its largest value it becomes 1 again. After a reset
and at each wrap the lane sweeps every epoch entry to 0 through both ports,
and ``blk_ready`` stays low until the sweep is done.

Decisions taken for the pipeline
--------------------------------

The specification leaves these points open. The model follows the choice
given here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Choice
   * - Insert timing
     - In B2, two cycles after the bucket read. The bypass covers exactly the
       two inserts in flight.
   * - Bucket half stall
     - Only at B0, by counting FIFO space for every position in B0 to B2.
   * - Writer tie
     - To the oldest undecided position. The specification's "compared
       position" is read as that position.
   * - Port conflict
     - The write takes the whole F0 slot.
   * - Distance limit
     - Applied when F0 takes the entry, so a candidate beyond ``DIST_MAX``
       never reads.
   * - Current bytes
     - From the lookahead buffer, never from the history banks. The writer
       lead also covers them, because a word is written only after its bytes
       arrive.
   * - Reads past the cap
     - Allowed to return any data, because the compare masks those bytes.
       Every byte inside the cap must come from a word of the current block
       that is not yet overwritten.
   * - Extension start
     - In F3, blocking F0 in the same cycle. No first window issues during
       an extension.

The lane RTL follows these choices except in two places, which its own
document lists. It issues first windows of the positions where a match may
end between extension windows, and it pushes the FIFO entry one stage later.
The model does not contain either change.

Lane model
----------

``formal/lane.m`` has one rule per clock edge. The rule takes the lane input
(a beat or none) as its nondeterministic choice and advances every stage of
`Lane pipeline`_ from the registers of the previous cycle. The block length
and the bytes are free choices too. Every RAM starts undefined after a core
reset, and rumur stops with an error when an undefined value is read. A core
reset in the middle of a block leads to the same state as power-up, so the
model has no separate reset rule. The token output is always ready.

Every emitted token is compared with the specification's sequential algorithm,
computed inside the model from the same bytes. Every byte that a compare
uses must come from a history word of the current block with the expected
index that is not yet overwritten. The model also checks that tokens come in position order, that the end of
block follows the last position, and that the pipeline never stops while a
block is open.

The model uses these sizes. The rules above hold with the product's figures
replaced by the model's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Product
     - Model
   * - Buckets
     - 1,024
     - 2
   * - Ways (bank groups)
     - 8 (4)
     - 2 (1)
   * - Bytes per history word
     - 4
     - 2
   * - History ring
     - 2,048 words
     - 4 words
   * - Writer lead
     - 68 words
     - 2 words
   * - ``DIST_MAX``
     - 7,920
     - 4
   * - ``LEN_MIN``, ``LEN_MAX``
     - 3, 258
     - 2, 3
   * - Byte values
     - 256
     - 3
   * - Block length
     - 1 to 65,536
     - 1 to 9 in epoch 1, 1 to 5 in later epochs
   * - ``EPOCH_BITS``
     - 16
     - 2
   * - FIFO entries
     - 16 in the RTL
     - 3
   * - Stages from issue to extension start
     - 3 (F0 to F3)
     - 2 (F0 to F2, which also decides)
   * - Sweep
     - 512 cycles
     - 1 cycle

The hash of the model is the parity of the six bits of ``b[p] | b[p+1] << 2 |
b[p+2] << 4``, which is the specification's slice XOR folded to one bit. The
history ring is four words so that it wraps inside a nine-byte block. With
two-byte words the writer lead covers exactly the last byte that a
three-byte match compares. The model's F2 does the work of F2 to F4, so that
at most one younger position is in flight when an extension starts, as at
most three are in the product, and each is covered by the shortest match
that extends.

Three reductions keep the run short. Byte values are used only through
equality and the hash parity, and 1 and 2 have the same parity, so the value
2 may appear only after 1 (the other order is a renaming). Long blocks are
allowed only in epoch 1, which always starts from a swept epoch RAM, because
every later epoch multiplies the block space by its own start states.

The third reduction takes the byte values from 4 to 3. With 4 values the
model had 13,399,087 states and took 133 s on the shared machine at a load
average of about 10, and 261 s in a release run on a busier machine, too
close to the five-minute limit. With 3 values it has 2,342,205 states and
took 19 s under the same load, and 18 s in the run of `Runs`_. The cut is acceptable for
these reasons:

* The model compares bytes only for equality. With two ways a compare
  relates at most three bytes at one offset (two candidates and the current
  byte), and three values give every equality pattern of three bytes.
* Hash collisions between windows that differ remain in every byte of the
  window. The values 1 and 2 share a parity, so ``1 0 0`` and ``2 0 0`` land
  in the same bucket and differ in their first byte, and with two buckets
  half of all pairs of windows collide anyway.
* The three planted faults of `Planted faults`_ that the lane model must
  catch fail at the new size with the same errors: the older bypass register
  at 3,378 states, the missing epoch sweep at 81 states and the longer writer
  lead at 125,819 states.

What the lane model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The RTL's first windows during an extension and its push in B3.
* Partial-window matches. With two-byte words and ``LEN_MIN`` of 2, every
  match fills its first window, so the squash that follows a match decided
  without an extension is never reached.
* Three or four bank groups, the tournament levels and token back-pressure.
* The depth of the lookahead buffer. The model keeps the whole block.
* Blocks of 6 to 9 bytes after an epoch other than 1. Allowing them at 3
  byte values gave 8,349,231 states in 75 s, which was judged too close to
  the limit on a loaded machine.
* Blocks that hold four different byte values, and so two different values
  of the same hash parity in both parity classes at once.

Spool model
-----------

``formal/spool.m`` contains the host, both wires, MAC receive with its input
ring port, the scheduler, the lanes as one completion step, reassembly and
MAC transmit. The rules fire in any order, so every interleaving of the
clock domains is covered. Frames on either wire can be lost, frames to the
prototype can be corrupted, and the link can go down and return at any
time. A partial block can time out whenever no frame is on the wire.

Ring contents are tags (block number, descriptor or payload, frame index)
instead of bytes. The scheduler checks every unit that it reads against the
descriptor, and MAC transmit sends the block number of the slot. An abort
makes every unit past ``in_commit`` and every write still in flight
undefined, so a later read of dropped data is an error.

These properties are checked:

* An input write never lands in a unit that holds a block that is not freed.
* The scheduler reads only committed, complete blocks, in block order.
* A slot write never lands in a slot that the host has not acknowledged.
* Credit never exceeds the free space of the input ring past ``in_write``.
* The pointers stay in order (``in_read <= in_commit <= in_write``, and
  ``tx_next <= out_done <= out_reserve``).
* The host receives every block in order. From every reachable state the
  host can receive its next block (a rumur liveness property), so no block is
  lost and nothing deadlocks as long as the wire delivers now and then.
* Frame types that a side never expects are errors.

.. list-table::
   :header-rows: 1

   * - Figure
     - Product
     - Model
   * - Input ring
     - 2\ :sup:`19` units
     - 3 units
   * - Frames per block
     - 1 to 45
     - 1 or 2
   * - Output slots
     - 2\ :sup:`19` units
     - 1 slot (2 in ``spool_order``)
   * - Blocks dispatched at once
     - 4 lanes
     - 1 (2 in ``spool_order``)
   * - Stream numbers
     - 2\ :sup:`16`
     - 2
   * - Sequence numbers
     - 2\ :sup:`32`
     - 3
   * - Block numbers
     - 2\ :sup:`32`
     - 4
   * - Credit counter
     - 2\ :sup:`32` units
     - 4 units
   * - Frames on each wire
     - many
     - 1
   * - Input writes in flight
     - many
     - 2

A block costs one unit for its descriptor and one per frame, as in the
specification. Three sequence numbers detect any run of lost frames that the
host can send within a three-unit credit, and four block numbers cover every
block that can be in flight.

The pointers and ring contents are kept relative to ``in_free`` and
``out_free``, the block numbers relative to the host's next expected block,
and the stream number is a scalarset. States that differ only by a rotation
or a renaming are therefore one state.

What the spool model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* More than one block in the input ring. A ring of four units did not
  finish in five minutes (more than 46 million states).
* Liveness with lanes that finish out of order. ``make model`` runs the
  model a second time as ``spool_order`` with two output slots and two
  dispatched blocks, which checks every safety property above but not the
  liveness property, because that proof did not finish in ten minutes.
* The crossing delays between the rx, mem125 and core domains. A pointer
  change is seen at once by its readers.
* The 512-unit trigger of credit frames. Credit frames are sent whenever the
  wire is empty, which includes every timing of the periodic rule.
* Host timers. The host asks for a resend only when no output is on its way
  and for an abort only when its credit is used up.
* Frame reordering, which a direct link cannot do, and the abort codes.

Findings
--------

Lead and current bytes
~~~~~~~~~~~~~~~~~~~~~~

The first lane runs used a two-word lead with ``LEN_MAX`` of 4. Position 1 of
the block ``0 0 0 0 x`` extended against candidate 0 while byte 4 was still
on its way, and the compare used a byte that had not arrived. The lead must
cover the current bytes of the longest match, not only the history bytes. In
the product the lead reaches byte ``p + 268`` and a match compares up to
``p + 257``, so the specification is right. The model now uses ``LEN_MAX`` of
3. This trace became ``lane_lead_zeros.bin``.

FIFO depth and the bypass
~~~~~~~~~~~~~~~~~~~~~~~~~

With two FIFO entries, B0 could never have three positions in flight, so the
older bypass register was never used and the bucket half ran at half rate. A
planted fault that removed the older register passed unnoticed. With three
entries the same fault fails at once. The FIFO needs at least three entries
(the RTL has 16).

Lost block with the credit used up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spool model without a way for the host to end a stream failed its
liveness property in 130,520 states:

#. Block 0 (one frame) is committed, the link goes down and returns, and the
   stream number moves to 1.
#. The host gets the status frame and sends both frames of block 1 against
   its three units of credit.
#. Both frames are lost.
#. The host has no credit left. The prototype has no partial block, so no
   timeout fires, and no later frame shows a sequence gap.

The stream can then never move again. The specification needs a way for the
host to end it. The model uses this fix, and the specification should take
it over in "Framing" and "Aborts":

* Bit 1 of an acknowledge frame's code asks the prototype to abort the
  input stream. The prototype aborts as for a sequence gap, even when the
  stream is not open, and sends a status frame.
* The host sets it when the last committed block in the credit frames has
  not reached the last block that it sent for 200 ms (twice the
  partial-block limit), and it cannot or need not send another frame.

With the fix the model passes. This trace became
``spool/lost_block_credit.txt``.

Decisions taken for the spool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Choice
   * - Acknowledges of dropped writes
     - An abort marks every input write still unacknowledged as dropped.
       Their acknowledges never move ``in_commit``, even for the last write
       of a complete block. A planted fault that let them commit failed in
       290 states.
   * - Complete block, writes in flight
     - Dropped by an abort like a partial block, because ``in_commit`` has
       not reached it. The host sends it again.
   * - Order of the frame checks
     - Stream number (another stream is dropped), then sequence, block,
       offset and credit (each aborts), then the writes, then the FCS.
   * - Bad FCS
     - Aborts the open stream whatever the frame's block type says,
       because the type byte cannot be trusted.
   * - Sequence gap before the stream is open
     - Aborts too. Without this the first lost frame of a new stream would
       leave the prototype waiting for sequence 0 forever.
   * - Acknowledge with an old block number
     - Frees the slots before that block only when the block lies within the
       slots sent. Otherwise it frees nothing, so a late acknowledge never
       frees a slot that the host has not received.

Two stream numbers were enough. A frame from two aborts back can carry the
current number, but its sequence or block number then fails the checks, and
the model found no case where such a frame was accepted.

Planted faults
--------------

Each fault was planted in a copy of a model and never committed. The state
count at the error varies from run to run, because two threads search the
states in no fixed order.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Result
   * - lane
     - Older bypass register never matches
     - undefined ``data.epoch`` read in B2, 8,301 states
   * - lane
     - No epoch sweep
     - undefined epoch RAM read in B0, 593 states
   * - lane
     - Writer lead one word longer
     - compare used a byte that is not valid, 339,720 states
   * - lane
     - Read data defined during a colliding write
     - passes, because the bypass always replaces that data (run on the
       model before the writer tie moved, 5.65 million states)
   * - spool
     - Acknowledge of a dropped write commits its block
     - undefined data read at the commit, 290 states
   * - spool
     - Host abort request removed
     - liveness fails, 130,520 states
   * - spool
     - Reassembly releases a slot before its write is acknowledged
     - transmit reads an unwritten slot, 275 states

Equivalence proofs
------------------

A planted fault that no test can catch is listed as equivalent only when a
proof shows it. ``formal/equivalence.py`` builds, for each such fault, a
miter of the unchanged module and a copy with the fault planted, both driven
by the same inputs, and proves with SymbiYosys (``smtbmc`` with yices) that
every output is equal in every cycle from reset. You run the proofs with::

   make proofs

The copy is made from the row of ``tests/mutants.tsv`` with the operator of
``flow/mutants.py``, which follows a line that has moved, so the proof always
uses the row's own fault. Every row listed as equivalent must have a proof,
or the run fails before it starts. A fault planted outside that table is
given by its line and replacement in the script, and a line that is gone
fails its proof. The miter is generated on each run:

* The inputs of both copies are the miter's free inputs. ``rst_n`` is low in
  the first cycle and free after it, so resets in any later cycle are
  covered.
* Registers without a reset start equal in both copies. This is the
  power-up state, which no test controls either.
* Every output is asserted equal in every cycle.
* Every register of the module, found by Yosys after ``proc`` and
  ``flatten``, is asserted equal from the second cycle on, except the ones
  that the fault may set apart. For those, a short invariant file under
  ``formal/equivalence`` states when they may differ. These assertions are
  proved with the outputs, never assumed, and they make the property
  inductive.

The proof is a k-induction: the base case checks the first cycles from
reset, and the step shows that any run whose assertions held so far keeps
them in the next cycle. The run fails when SymbiYosys reports a failure, an
unknown result, an error or a time-out (300 s for each proof, set with
``--timeout``).

When a proof fails, the script builds a second miter with only the outputs
asserted and searches the first 12 cycles from reset for a difference. A
difference means that the fault is not equivalent, and the script names the
output, the cycle and the trace. If none is found, the invariant may be too
weak, and the proof counts as undecided. Either way the run fails.

Each run also proves two controls, which are changes known not to be
equivalent. They pass only when the solver finds a counterexample from
reset, so ``make proofs`` shows in every run that its miters can fail.

Proofs and controls
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 32 18 32

   * - Proof
     - Fault
     - May differ
     - Invariant
   * - ``m006``
     - row M006, ``written_held`` set instead of cleared at reset in
       ``dfl_trace``
     - ``written_held``
     - none, a counterexample is expected, because the row is listed as
       argued (below)
   * - ``m009``
     - row M009, the knob controller's ``entry_timer`` reset to all ones
       instead of 0 in ``dfl_knobs``
     - ``entry_timer``
     - while maintenance is on in either copy, the two timers are equal
   * - ``sdram_head_bank``
     - ``next_bank`` taken from the current head only (``head_bank``), so
       the head flags load from the current head's bank instead of the
       next one, in ``dfl_sdram_ctrl``
     - ``head_column_ok``, ``head_pre_ok``, ``head_active_ok``
     - the three flags are equal while the head is valid and judged
       (``head_valid`` and ``head_known``)
   * - ``control_m007``
     - row M007, which ``make trace-tb`` catches
     - ``broken``
     - none, a counterexample is expected
   * - ``control_sdram_offer_bank``
     - ``next_bank`` taken from the offer only (``addr_bank``)
     - the three head flags
     - none, a counterexample is expected

Each module is proved at the parameters of its instance in ``dfl_top``:
``dfl_trace`` with ``SOURCES`` 8, ``QUEUED`` ``8'b0000_0111`` and
``CROSSED`` ``8'b0000_1010``, ``dfl_sdram_ctrl`` with its defaults, which the
design uses. The SDRAM control alone sets ``INIT_REFRESHES`` to 1, so that
the controller starts within the 24 cycles of its base case.

On the trace RTL of release 1.1, M006 holds because a record is issued only
while ``armed`` is high, and ``armed`` is set only by the arm write, which
also clears ``issued`` and ``written_held`` in both copies. Before the first
arm ``issued`` is 0, and ``WRITTEN`` was then loaded with the smaller of the
acknowledged count and ``issued``, so with 0 whatever ``written_held``
held. Without the invariant the induction step fails (unknown after 2.6 s):
a state with ``written_held`` apart and ``issued`` above 0 cannot be
reached, but it agrees with every other assertion.

Commit ``8bbcc9d`` loads ``WRITTEN`` with the acknowledged count unclipped,
because the clip was wrong across a lap of the ring, and on that RTL M006 is
not equivalent. The search finds this difference from reset:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Inputs
     - Original
     - With M006
   * - 0
     - ``rst_n`` low
     - ``written_held`` 0
     - ``written_held`` 1
   * - 1
     - ``written_valid`` with capture 0 and count 1, ``written_up`` low
     - ``written_view`` takes 1
     - ``written_view`` stays 0
   * - 2
     - read of ``WRITTEN`` (0x020)
     -
     -
   * - 3
     -
     - ``rb_rsp_rdata`` 1
     - ``rb_rsp_rdata`` 0

Inside the trace unit the writer reports tag 3 after a core reset, so an old
count of tag 0 can reach a front end that has not yet been armed only when
the writer missed that core reset. Reading the writer suggested that this
happens when the core reset comes and goes while the writer's SDRAM port is
down, because the writer's branch for a port that is down comes ahead of its
branch for a core side that is down. Maintenance holds the port down without
a ``mem`` reset, so the trace unit testbench gained the case "WRITTEN across a
core reset with the port held": it holds the port down, resets ``core``,
releases the port and reads ``WRITTEN`` before and after the first arm. The
old count never came back (``6751efd``, trace-tb 193 passed), so the input
that the counterexample needs did not occur in that run, and ``make
trace-tb`` does not catch M006.

M006 is therefore listed as ``argued`` in ``tests/mutants.tsv``. Its
equivalence inside the trace unit rests on the written argument about the
writer's tag, not on a proof, and ``make proofs`` runs its miter as a
control that must show the counterexample at the front end's ports, so the
argument stays tied to the case that it excludes. ``make mutants`` skips the
row as it skips equivalent ones, and M008 was drawn in its place. The
argument is listed in the README's known issues.

M009, drawn in the knob controllers with ``--seed 9``, sets the entry timer
to all ones at reset. The timer is reloaded by every entry into maintenance
and is read only while maintenance is on, so the fault is equivalent. The
proof (``m009``, 0.8 s on ``95d5445``) asserts the two timers equal whenever
either copy is in maintenance. M010 was drawn in its place with ``--seed
10`` and is caught by ``make knobs-tb``. The miter takes the active-high
``rst`` of ``dfl_knobs`` (``reset`` and ``reset_high`` in the proof's entry).

The SDRAM fault was argued equivalent because a new head's bank has no
ACTIVE pending in the cycle in which the flags load. The proof rests on a
different fact. The flags take part in a command only while the head is
valid and judged, and the head is judged one cycle after it loads. In that
cycle ``req_ready`` is low, so both copies load the flags from
``head_bank``, and in the load cycle itself the flags are not used. Note
that the simulation check in ``dfl_sdram_ctrl``, which compares the flags
with the bank flags in every cycle, stops ``tb_spool`` on this fault
(``a head flag registered ahead differs from the bank flags`` at 8,956 ns in
Icarus). The fault is equivalent at the ports of the controller, and the
check is stricter than the ports need.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 24 16

   * - Proof
     - RTL
     - Result
     - Time
   * - ``m006``
     - ``1584f48`` (trace RTL of release 1.1)
     - proved, induction depth 1
     - 32 s
   * - ``m006``
     - ``8dea919`` (trace RTL of ``8bbcc9d``)
     - not equivalent, ``rb_rsp_rdata`` differs in cycle 3
     - 3 s and the search
   * - ``m006``
     - ``307400d``, as a control of the argued row
     - counterexample, ``written_view`` differs in step 2
     - 2.5 s
   * - ``m009``
     - ``95d5445``
     - proved, induction depth 1
     - 0.8 s
   * - ``sdram_head_bank``
     - ``1584f48``, and ``8dea919`` with the capture edge input
       ``capture_late`` free
     - proved, induction depth 1
     - 2 to 4 s
   * - ``control_m007``
     - ``1584f48`` and ``8dea919``
     - counterexample, ``rb_rsp_rdata`` (cycle 5 on ``7d05bd6``)
     - 10 to 29 s
   * - ``control_sdram_offer_bank``
     - ``1584f48`` and ``8dea919``
     - counterexample, ``req_ready`` (cycle 20 on ``7d05bd6``)
     - 19 to 34 s

``make proofs`` runs two proofs side by side. It took 36 s on ``1584f48``
(4 passed) at a load average of about 10, 33 s on ``7d05bd6`` (3 passed,
``m006`` failed) at a load average of 25, and 25 s on ``7e14fea``, the last
merge of the integration branch, with the same results at a load average of
10, on the shared 15-core machine.

These assumptions hold in every proof:

* The view with ``SYNTHESIS`` defined, so simulation checks are left out.
  The sources are read with ``read_slang``, while synthesis reads them with
  ``read_verilog``.
* One step is one clock edge, and the asynchronous reset is made
  synchronous (``async2sync``). Both copies see the same reset, so a
  reset between edges cannot set them apart.
* Registers without a reset start equal in both copies.
* The proof covers the module at its ports. Any design that contains it then
  behaves the same with either copy.

Counterexample tests
--------------------

``formal/cases.py`` writes these files and checks them with ``--check``. The
lane testbench runs every file in ``tests/cases/formal`` as one block. The
three lane files passed on the ASIC and FPGA views with seeds 1 to 3 and the
testbench's input gaps and token stalls. The spool files are event lists for
the top-level testbench, one event a line (actor, action and fields), with
``expect`` lines for the outcome. The top-level testbench does not replay
them yet.

.. list-table::
   :header-rows: 1

   * - File
     - Source
     - Content
   * - ``lane_bypass_alternate.bin``
     - older bypass fault
     - buckets equal two positions apart, then on every position, then never
   * - ``lane_lead_zeros.bin``
     - lead finding
     - maximum-length matches whose last byte is the newest input byte
   * - ``lane_distance_edge.bin``
     - writer lead fault
     - a match at exactly 7,920 and one just beyond, after the ring wraps
   * - ``spool/lost_block_credit.txt``
     - lost block finding
     - a whole block lost with the credit used up, then the abort request
   * - ``spool/stale_commit.txt``
     - dropped-write fault
     - a bad last frame whose write acknowledges arrive after the abort

Runs
----

``make model`` generates each verifier with ``rumur --threads 2 --pack-state
off``, compiles it with ``-O2 -mcx16`` and runs it under a five-minute
limit. ``make model-lane`` and ``make model-spool`` run one model. A run is
repeated only when the model, the runner or the rumur version changes. The
figures below are from one ``make model`` on ``d1088ef``, with the shared machine
at a load average of about 18, 2 minutes 39 seconds in all. Before the lane
model was cut to 3 byte values, the same target took about 4.7 minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - lane
     - 2,342,205
     - 3,609,149
     - 18 s
   * - spool
     - 3,743,406
     - 20,399,648
     - 38 s
   * - spool_order (safety only)
     - 13,801,030
     - 77,436,394
     - 83 s
