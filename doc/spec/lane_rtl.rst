Match Lane Micro-architecture
=============================

The match lane (``dfl_lane``) turns one block at a time into the token stream
that the specification defines in section "Match lane". It is built from two
halves joined by a candidate queue. The bucket half hashes every position,
reads and updates its bucket and pushes the position with its candidates. The
fetch half issues history reads for the positions that may still start a
token, compares four bytes per candidate, runs the tournament and decides the
tokens in order with a greedy selector. Ports are listed in the interface
document, section "Match lane".

.. list-table:: Source files
   :header-rows: 1

   * - Module
     - Contents
   * - ``dfl_lane``
     - block handshake, epoch counter, input buffer and its read port, history
       writer, token queue
   * - ``dfl_lane_bucket``
     - lookahead window, hash, way and epoch RAMs, bypass, epoch sweep
   * - ``dfl_lane_fetch``
     - candidate queue and the issue stage
   * - ``dfl_lane_history``
     - the four bank groups
   * - ``dfl_lane_match``
     - rotation, compare, tournament, selector and token forming

Block RAMs
----------

Every RAM is a ``dfl_sram_dp`` with two cycles from address to read data. The
lane uses exactly 26 DP16KD blocks.

.. list-table::
   :header-rows: 1

   * - RAM
     - Shape
     - Blocks
     - Port A
     - Port B
   * - way 0 to 7
     - 1K x 17 (valid, 16-bit offset)
     - 8
     - bucket read
     - insert
   * - epoch
     - 1K x ``EPOCH_BITS``
     - 1
     - bucket read, sweep
     - insert, sweep
   * - history, 4 groups x even and odd bank
     - 1K x 32
     - 16
     - read for ways 0, 2, 4, 6
     - read for ways 1, 3, 5, 7, history write
   * - input buffer
     - 512 x 32
     - 1
     - input beat write
     - lookahead, extension and writer reads

Bucket half
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - B0
     - Takes bytes ``h`` to ``h + 2`` from the lookahead window, computes the
       bucket index and reads the way and epoch RAMs. A position enters only
       when the candidate queue has room for it and for the positions in B1
       to B3, so nothing behind B0 stalls.
   * - B1
     - Array read. The bucket index is compared here with the two inserts
       that will be in the bypass in B2.
   * - B2
     - Merges the bypass, applies the epoch check and writes the insert (way
       0 takes ``h``, way ``k`` takes old way ``k - 1``, the epoch RAM takes
       the current epoch) on port B.
   * - B3
     - Drops candidates farther than ``DIST_MAX``, computes the even-bank
       address of each candidate and pushes the entry.

The two positions behind ``h`` read their bucket before the insert of ``h``
is visible, and the one directly behind reads in the cycle of the write. The
bypass therefore holds the last two inserts, newest first, and replaces the
RAM data and the epoch check when the index matches. The bypass ages by
cycle, not by position, so a bubble in B0 never leaves a stale insert in it.

The lookahead window holds up to four words from word ``floor(h / 4)``. A
position needs the three words from its own, or all remaining words of the
block. The window words travel with the position, so the current bytes of a
first window and of the first extension window never need a read.

The last two positions of a block are pushed without a RAM access and with
no candidates.

Fetch half
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F0
     - Picks an extension window, the first window of the queue head, or
       nothing. Drops a covered head in any cycle. Presents the bank
       addresses.
   * - F1
     - Array read.
   * - F2
     - Orders the even and odd words by parity, rotates each candidate window
       and the current bytes, and compares them bytewise.
   * - F3
     - Carried length per candidate and the first tournament level. The
       selector decides the op here from the same compare results.
   * - F4
     - Last two tournament levels, the winner's distance and the token.

The selector's state reaches F0 four cycles after the op was issued. In the
three cycles between, F0 keeps issuing, so it works ahead of the decisions.
The selector takes every op in issue order and discards what is no longer
needed.

.. list-table:: Selector
   :header-rows: 1

   * - Op
     - Condition
     - Action
   * - first window of ``p``
     - ``p`` below the match end
     - dropped as covered
   * - first window of ``p``
     - ``p`` is the next position and a live candidate matched all four
       bytes with the cap above 4
     - extension of ``p`` starts
   * - first window of ``p``
     - ``p`` is the next position otherwise
     - literal, or a match of length 3 or 4 (4 only at the cap)
   * - extension window ``k`` of ``x``
     - a live candidate matched all four bytes and the cap is above
       ``4k + 4``
     - live set shrinks to those candidates, match end moves to
       ``x + 4k + 4``
   * - extension window ``k`` of ``x``
     - otherwise
     - match of length ``4k`` plus the longest step length, the
       extension ends
   * - extension window
     - no extension, or not the expected ``k``
     - dropped

The tournament ranks a live candidate one above its step length, so a dead
candidate never wins a tie, and a tie goes to the lower way, which is the
nearer offset.

Extension
~~~~~~~~~

When the selector starts an extension of ``x``, it hands F0 the first-window
bank addresses, rotations and parities of the candidates, the two words that
follow the first window and the cap. F0 then issues window 1 at once. Window
1 takes its current bytes from those two words. Every later window reads one
new current word from the input buffer and reuses the previous one.

While the match is shorter than 12 bytes, F0 issues one window at a time. In
the three cycles until its result arrives, F0 issues the first windows of the
positions where the match may end (``x + 4k`` to ``x + 4k + 2``). If the
extension ends there, these results are already on the way and the next
token costs no bubble. If it grows, they are dropped as covered. From the
third window on, windows go back to back, one per cycle, with no first
windows in between. The windows issued after the last useful one are
dropped.

First windows are allowed during an extension only while a window is in
flight, and F0 pops at most one position per cycle. A first window issued
after window ``k`` is therefore never beyond ``x + 4k + 2``, and the selector
can always decide it when it arrives. Because the selector shows every op
exactly four cycles after its issue, the windows in flight are those issued
in the last three cycles, and F0 keeps them in a three-bit history instead
of counting windows.

History writer and read ports
-----------------------------

The writer writes word ``w`` of the block into the even or odd bank (by the
parity of ``w``) of all four groups on port B, at bank address ``(w >> 1) mod
1024``. It raises the written word count up to ``min(floor(o / 4) + 68,
ceil(N / 4))``, where ``o`` is the oldest position that the selector has not
decided. During an extension that is the extended position.

Writing word ``w`` overwrites word ``w - 2048``. With ``w <= floor(o / 4) +
67`` the newest overwritten word is ``floor(o / 4) - 1981``. Every candidate
that can still be read has ``q >= o - 7920``, so its first word is at least
``floor(o / 4) - 1980``, and nothing that is still needed is lost.

An op waits in F0 until the words it reads are written:

.. list-table::
   :header-rows: 1

   * - Op
     - Words that must be written
   * - first window of ``p``
     - up to ``floor(p / 4) + 1`` (bytes up to ``p + 2``)
   * - extension window ``k`` of ``x``
     - up to ``floor(x / 4) + k + 1``

With ``k <= 64`` the second row never exceeds the writer lead, so an
extension waits only while the writer catches up after a long match. F0
takes both checks from registers of the previous cycle with one word of
margin, so an op may wait one cycle more than it has to, never less.

A write takes a whole F0 slot. F0 issues nothing in a write cycle, so no
candidate loses its port. With one write every four positions, literals go
at 0.8 bytes per cycle.

The input buffer has one read port. The lookahead has priority, then the
extension's current word, then the writer. The buffer takes a beat while it
holds fewer than 512 words from the oldest word still needed by the
lookahead, the selector or the writer.

Conflict counters
-----------------

F0 is the lane's bank arbiter. In every cycle it gives the history bank
ports to the history writer, to an extension window or to the first window
of the queue head, in that order of priority. During an extension a first
window may issue only in the cycles that the extension leaves to it (see
`Extension`_). An extension window from window 2 on also needs the read port
of the input buffer for its current word, and the lookahead has that port
first. Each candidate way has its own bank port, so the eight candidates of
one window never compete with each other. The arbiter's own request and grant
signals are brought out of the lane, so that a testbench can count the same
decisions independently.

.. list-table:: Arbiter signals
   :header-rows: 1
   :widths: 22 28 50

   * - Lane port
     - Signal in the RTL
     - High in a cycle in which
   * - ``arb_write``
     - ``write_slot`` (``dfl_lane``)
     - the history writer holds port B of one parity in every bank group,
       so no read issues
   * - ``arb_ext_request``
     - ``ext_request`` (``dfl_lane_fetch``)
     - an extension window is ready except for its ports: the history
       ports, and from window 2 on the input buffer's read port
   * - ``arb_first_request``
     - ``first_request`` (``dfl_lane_fetch``)
     - the first window of the queue head is ready except for the history
       ports and the extension's priority
   * - ``arb_ext_grant``
     - ``issue_ext`` (``dfl_lane_fetch``)
     - an extension window issues
   * - ``arb_first_grant``
     - ``issue_pos`` (``dfl_lane_fetch``)
     - a first window issues

Both requests already include the token queue check, so a lane held back by
its encoder does not count. Each of the three counters counts the cycles in
which its condition on these five signals holds.

.. list-table:: Counters
   :header-rows: 1
   :widths: 25 40 35

   * - Counter
     - Counts a cycle with
     - Meaning
   * - ``WRITE_STEAL``
     - ``arb_write && (arb_ext_request || arb_first_request)``
     - a history write took the ports that a window of the same cycle
       asked for
   * - ``CANDIDATE_CONFLICT``
     - ``arb_ext_grant && arb_first_request``
     - a ready first window lost the ports to an extension window
   * - ``ARBITER_STALL``
     - ``(arb_ext_request || arb_first_request) && !arb_ext_grant &&
       !arb_first_grant``
     - a window was ready and none issued

Every cycle counted in ``WRITE_STEAL`` is also counted in ``ARBITER_STALL``.
The other stall cycles are those in which an extension keeps the ports from
a ready first window without issuing itself, for example after its last
window or while it waits for the writer, and those in which the lookahead
held the input buffer's read port from an extension window and no first
window could issue in its place.

A five-bit register samples the five signals in every cycle, and each
counter adds its condition on the sampled bits one cycle later. The arbiter
signals therefore drive only one flip-flop each more, and the lane's
critical paths gain no logic. A decision of cycle ``t`` sits in the sample
register in cycle ``t + 1`` and is in the counter from cycle ``t + 2``. The
condition on the sample register is called the pending bit of the counter.

The counters are 32 bits wide and wrap, which takes 86 s at 50 MHz. They,
the sample register and the three snapshot registers are cleared by the core
reset (``core_rst_n``) and not by the data path reset (``rst_n``). The five
signals are low while the data path is in reset, so nothing is counted then,
and the counters keep their counts across a restart of the data path. Counting
starts with the decisions of the first cycle after the core reset is released.

.. list-table:: Counter ports
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_rst_n``
     - in
     - 1
     - core reset, low active, synchronous; clears the counters, the sample
       register and the snapshot registers
   * - ``count_snapshot``
     - in
     - 1
     - copy the three counters into the snapshot registers at the end of
       this cycle
   * - ``count_clear``
     - in
     - 1
     - with ``count_snapshot``, restart the counters in the same cycle;
       ignored without it
   * - ``write_steal``, ``candidate_conflict``, ``arbiter_stall``
     - out
     - 32
     - snapshot registers, 0 after the core reset
   * - ``arb_write``, ``arb_ext_request``, ``arb_first_request``,
       ``arb_ext_grant``, ``arb_first_grant``
     - out
     - 1
     - the arbiter signals of the table above

When ``count_snapshot`` is high in cycle ``t``, each snapshot register takes
its counter's value of cycle ``t``, which holds the decisions of every cycle
up to ``t - 2``. The counter adds its pending bit as usual. With
``count_clear`` also high, the counter is loaded with its pending bit, the
decision of cycle ``t - 1``, instead of zero. The new period therefore
starts exactly where the copied one ends, and no decision is lost or counted
twice, however often the counters are cleared. The copies taken with
``count_clear`` added up, plus the copy of any later snapshot, give the count
of the condition over every cycle from the core reset to two cycles before
that snapshot, modulo 2^32.

The counters and their snapshot registers sit in ``dfl_lane``, so they
count in the lane's own row of the utilization table. The engine decodes
the register bus and reads the snapshot registers (see
"Engine Top, Scheduler and Reassembly", section "Conflict counters").

Epoch, sweep and block end
--------------------------

The epoch counter is 1 after a core reset and counts up when the
end-of-block token leaves the lane. When it wraps from its largest value it
becomes 1 again. After a reset and at each wrap, the lane writes 0 into all
1,024 epoch entries through both ports in 512 cycles. ``blk_ready`` stays low
until the sweep is done.

The selector emits the end-of-block token as soon as the last token covers
position ``N - 1``. The bucket half may still be inserting covered positions
then. The end-of-block decision stops it and clears B1 to B3, so that no
insert of the old block is written with the next block's epoch.

Macro wrappers
--------------

Read data of ``dfl_sram_dp`` is defined only in the second cycle after an
enabled read, and it is not held after that. The ASIC view returns X in all
other cycles, for a read that meets a write of the other port at the same
address, and on the port that writes. It fills the array with random
words at start (``+dfl_sram_seed=N`` picks the seed, ``+dfl_sram_zero`` or
the define ``DFL_SRAM_ZERO`` gives zeros). The FPGA view maps:

.. list-table::
   :header-rows: 1

   * - Shape
     - DP16KD blocks
     - Note
   * - ``DEPTH`` 1024, ``WIDTH`` up to 18
     - 1
     - true dual port
   * - ``DEPTH`` 1024, ``WIDTH`` 19 to 36
     - 2
     - true dual port, one block per 18 bits
   * - ``DEPTH`` 512, ``WIDTH`` up to 36
     - 1
     - port A only writes and port B only reads
   * - anything else
     - none
     - elaboration stops

The DP16KD clock enables are tied high and the enables act through the write
enables, so that the output register always holds the read of two cycles
before. ``dfl_clock_gate`` is not used by the lane.

Rates and resources
-------------------

Rates are from the Verilator smoke test (``make lane-smoke-long``), counted
from the first input beat to the last end-of-block token, with the token
output always ready.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes per cycle
   * - ``rate_zero.bin``
     - 0.984
   * - ``rate_repeat.bin``
     - 0.905
   * - ``rate_text.bin``
     - 0.763
   * - ``rate_records.bin``
     - 0.757
   * - ``rate_random.bin``
     - 0.800
   * - ``rate_mix_coarse.bin``
     - 0.834
   * - ``rate_mix_fine.bin``
     - 0.820

Out of context the lane takes 6,644 LUT positions (logic, carry and LUT
RAM), 2,661 flip-flops and 26 DP16KD, with no MULT18X18D, and runs at 88.5
MHz or more on three seeds. That is about a tenth above the 6,000 LUTs of the plan. The
largest part is ``dfl_lane_match``, which rotates and compares eight
candidates in every cycle as the plan's structure requires. The run is
recorded in "Lane Out-of-Context Timing".

The conflict counters add 111 LUT positions and 197 flip-flops and no block
RAM to the release 1.0 lane placed in the same way (6,668 and 2,661), so the
lane takes 6,779 LUT positions and 2,858 flip-flops out of
context and runs at 76.1 MHz or more on seeds 1 to 4 (commit ``6be800b``,
recorded in "Lane Out-of-Context Timing with Conflict Counters"). All of it
is ``dfl_lane``'s own logic (48 carry cells, 8 LUT4 and 197 flip-flops). The
table below is from the earlier run and does not include them.

.. list-table:: LUTs by module, synthesized without flattening
   :header-rows: 1

   * - Module
     - LUT4
     - Carry cells
     - LUT RAM cells
     - Flip-flops
   * - ``dfl_lane_match``
     - 2,608
     - 168
     - 0
     - 1,194
   * - ``dfl_lane_fetch``
     - 793
     - 193
     - 78
     - 551
   * - ``dfl_lane_bucket``
     - 684
     - 229
     - 0
     - 841
   * - ``dfl_lane`` (its own logic)
     - 154
     - 115
     - 8
     - 134
   * - ``dfl_lane_history`` and wrappers
     - 119
     - 0
     - 0
     - 0

A carry cell holds two LUT positions. The candidate queue is 16 entries of
312 bits in LUT RAM.

Differences from the protocol model
-----------------------------------

The Protocol Models document, section "Lane pipeline", describes the pipeline
that the Murphi lane model checks. The RTL keeps its stages, bypass, epoch rules
and token rules, and differs where the table says.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Point
     - RTL
     - Reason
   * - Extension
     - First windows of the possible next positions are issued between
       windows, and the extension ends on the first result without a live
       candidate.
     - With the model's extension (no first windows until the match is
       emitted, and a wait for every window in flight) the token stream of
       ``rate_text.bin`` gives about 0.54 bytes per cycle, below the
       specification's 0.625. That figure is computed from the model's
       tokens, not simulated.
   * - Writer tie
     - To the oldest undecided position, not to the F0 issue pointer.
     - F0 runs ahead of an extension, and a tie to it would let the writer
       overwrite words that the extension still reads.
   * - Issue condition
     - A first window waits only for its own bytes, an extension window for
       the words it reads.
     - A position issued ahead of the selector cannot wait for its own full
       lead, because the writer may not pass the oldest undecided position.
       "Compared" in the specification's history rule is read as "extended".
   * - Write cycle
     - No op issues, instead of the odd ways waiting.
     - Same rate, and every op reads all its candidates in one cycle.
   * - Distance limit
     - Applied in B3.
     - Keeps a subtraction out of F0. The result is the same.
   * - Push
     - In B3, one cycle after the insert.
     - Keeps the distance check and the push off the RAM output path.

Verification
------------

``make lane-smoke`` compares the lane with ``dflc tokens`` in Verilator.

.. list-table::
   :header-rows: 1

   * - Runs
     - Purpose
   * - a planted wrong token
     - must be reported, so that a broken comparison cannot pass
   * - every edge and short-frame case
     - tokens, block ends, distance and length limits
   * - the short cases with 30 % stalls on both handshakes and another SRAM
       fill
     - back-pressure, random start contents
   * - two files built with ``EPOCH_BITS`` of 2
     - several epoch wraps and their sweeps
   * - a core reset between blocks, and one in mid-block with the block sent
       again
     - the sweep after reset, and a clean restart
   * - two files in Icarus
     - tokens, and no X or Z on ``blk_ready``, ``in_ready``, ``tok_valid``
       or ``busy`` after reset

``make lane-smoke-long`` adds the rate corpus and fails below 0.625 bytes per
cycle. ``make lane-lint`` runs Verilator with all warnings and elaborates the
lane in yosys through ``read_verilog`` and ``read_slang``.

On copies of the RTL, removing the sweep at an epoch wrap made the wrap runs
fail (51 wrong tokens, one of them a match at distance 0), and removing the
sweep after reset made the run with a reset between blocks fail (144 wrong
tokens). The power-up runs with random SRAM did not catch the missing reset
sweep, because random offsets almost never point at real data.

The smoke test is not the official lane testbench and measures no coverage.
The unit testbench in ``tb/unit`` was also run on the lane at commit
``ee99f36``, with its own builds placed in the lane's build directory. Its
rate plan passed 14 of 14 runs, its short plan 128 of 128 and its Icarus plan
24 of 24, in the ASIC view and in the FPGA view. The FPGA view ran on that
testbench's behavioral DP16KD model, since the model in the installed yosys
is a black box, so the mapping onto the real block is checked only as far as
that model follows it.
