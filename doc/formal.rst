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
       stall.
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
       the history is ready for it, discards candidates with ``p - q >
       DIST_MAX``, and issues the reads of words ``floor(q / 4)`` and
       ``floor(q / 4) + 1`` for every other candidate. The issue pointer then
       moves past ``p``.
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

* ``w <= floor(i / 4) + 67``, where ``i`` is the issue pointer (the oldest
  position that F0 has neither issued nor dropped),
* ``w`` lies inside the block,
* the four bytes of ``w`` are in the lookahead buffer.

F0 issues position ``p`` only when every word up to ``min(floor(p / 4) + 67,
floor((N - 1) / 4))`` is written. Because ``i <= p``, no word beyond
``floor(p / 4) + 67`` is written before ``p`` issues. This is the
specification's history rule, with "compared" read as "issues its first
reads".

A write takes port B of the even or the odd bank (by the parity of ``w``) in
all four groups, and it has priority. Way ``2g`` reads group ``g`` on port A
of both banks and way ``2g + 1`` on port B. In a write cycle the odd ways that
still need a read wait, and F0 (or the extension unit) keeps its position for
one more cycle to issue them. The writer writes at most one word per cycle.

Epoch
~~~~~

The epoch counter is 1 after a core reset and counts up at each end-of-block
token. When it wraps from its largest value it becomes 1 again. After a reset
and at each wrap the lane sweeps every epoch entry to 0 through both ports,
and ``blk_ready`` stays low until the sweep is done.

Decisions taken for the pipeline
--------------------------------

The specification leaves these points open. The model and the RTL both follow
the choice given here.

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
     - To the issue pointer of F0, not to the position in F4. A tie to F4
       would hold F0 at every fourth position until the older positions
       leave the pipeline.
   * - Port conflict
     - The write wins, and the odd ways wait a cycle.
   * - Distance limit
     - Applied in F0, so a candidate beyond ``DIST_MAX`` never reads.
   * - Current bytes
     - From the lookahead buffer, never from the history banks.
   * - Reads past the cap
     - Allowed to return any data, because the compare masks those bytes.
       Every byte inside the cap must come from a word of the current block
       that is not yet overwritten.
   * - Extension start
     - In F3, blocking F0 in the same cycle.

Lane model
----------

``formal/lane.m`` has one rule per clock edge. The rule takes the lane input
(a beat or none) as its nondeterministic choice and advances every stage of
`Lane pipeline`_ from the registers of the previous cycle. The block length
and the bytes are free choices too. All RAMs start undefined, and a read of an
undefined word that reaches a decision is an error. The token output is
always ready.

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
     - 2, 4
   * - Byte values
     - 256
     - 4
   * - Block length
     - 1 to 65,536
     - 1 to 10
   * - ``EPOCH_BITS``
     - 16
     - 2
   * - FIFO entries
     - free
     - 2
   * - Sweep
     - 512 cycles
     - 1 cycle

The hash of the model is the parity of the six bits of ``b[p] | b[p+1] << 2 |
b[p+2] << 4``, which is the specification's slice XOR folded to one bit. The
history ring is four words instead of eight because the ring must wrap inside
a block of ten bytes. With two-byte words the writer lead covers exactly the
last byte that a four-byte match reads, so the lead has no slack.
