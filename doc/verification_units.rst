Lane and Encoder Unit Tests
===========================

The unit testbench drives one match lane, or one lane with its encoder and
bit packer, from the files in ``tests/cases`` and compares what comes out
with the bit-exact model. It is written from :doc:`specification` and
:doc:`interface` alone and sees the RTL only through the ports of
``dfl_lane`` and ``dfl_encoder``, except for the history bank enables and
the count of the last-word race, which look inside the lane. The same
testbench (``tb/unit/tb_unit.sv``) runs in Verilator and in Icarus, and
``tb/unit/run_unit.py`` builds it, prepares the model's output for each
case, runs the simulations and prints the result of each run.

How a run works
---------------

For each case the runner calls ``dflc tokens`` and, for the encoder build,
``dflc compress`` with the block size from the case table
(``tests/cases/MANIFEST.tsv``). It checks the shape of the model's output
before it uses it: every line must parse, the tokens of each block must cover
exactly the block's bytes, every literal must equal its byte, every match must
lie within the specification's limits, and every compressed block must
inflate to its input. A model output that fails any of these fails the run.

The testbench then feeds the case file block by block. It offers the block
handshake as soon as the previous block's beats are out, so the lane itself
must hold ``blk_ready`` low until the end-of-block token has been taken. Data
beats follow the handshake, with random gaps, and the bytes past the end of
the last beat are filled with random values, which the lane must ignore.
``tok_ready`` (lane build) or ``out_ready`` (encoder build) is dropped at
random. Every transfer is checked at the clock edge at which it happens, and
the first error stops the simulation with the case, block, token or byte
index, the expected value and the value seen, for example::

   tb: FAIL rate_zero.bin cycle 899: block 0 token 2: expected M 258 1, got M 258 5

In the encoder build the testbench also writes every packed block to a file,
and the runner inflates each block with Python's ``zlib`` (raw Deflate,
``wbits=-15``) and compares it with the block's input bytes.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Token stream
     - Every token equals the model's, in order. Kind, byte, length and
       distance are compared as far as the kind uses them. No token may come
       before a block handshake or after the end-of-block token.
   * - Token hold
     - Once ``tok_valid`` is high it stays high, with the same token, until
       the transfer.
   * - Block order
     - A block handshake is never accepted before the end-of-block token of
       the previous block.
   * - ``busy``
     - High from the cycle after the block handshake up to the end-of-block
       transfer. Low when no block is in the lane, except in the cycle right
       after the end-of-block token and the cycle after reset release.
   * - Packed bytes
     - Every byte in ``out_data`` equals the model's stream. ``out_bytes`` is
       8 on every word but the last and 1 to 8 on the last. ``out_last`` comes
       with the model's last byte, and ``out_total`` then equals the model's
       length.
   * - Round trip
     - Each packed block inflates to its input, and its length equals the
       model's.
   * - Reset
     - ``blk_ready`` and ``in_ready`` are low at every edge at which
       ``rst_n`` is low, except the first edge after power-up, where the
       registers still hold their power-up values. The testbench offers a
       block and a beat throughout reset and offers the block again in the
       first cycle after release.
   * - Epoch sweep
     - ``blk_ready`` stays low for at least 512 cycles after each reset
       release, the shortest sweep of 1,024 epoch entries with two ports.
   * - Epoch wrap
     - No more blocks than there are epochs (``2^EPOCH_BITS - 1``) pass
       between two sweeps. A wait of at least 256 cycles from an
       end-of-block token to the next block handshake counts as a sweep. The
       threshold is half the sweep, because the sweep may start before the
       last token has left the lane.
   * - Encoder input stage
     - In a run with long output stalls the encoder must drop ``tok_ready``
       at least once. Otherwise the run fails, because the stalls never
       reached the encoder's input register and its spare register.
   * - Last-word race
     - A run of ``edge_run_end.bin`` with input gaps of 30 % must meet the
       race on the block's last history word at least once (see `CI
       planted-fault table`_).
   * - Progress
     - A run fails if no transfer happens for 100,000 cycles.
   * - Known outputs
     - In Icarus, the control outputs of the lane and the encoder must not be
       unknown at any edge after reset.
   * - Conflict counters
     - Every copy of ``write_steal``, ``candidate_conflict`` and
       ``arbiter_stall`` equals the independent count of its period, and the
       periods copied with CLEAR plus a last copy add up to the count since
       the core reset (see `Conflict counters`_).
   * - Arbiter signals
     - A grant comes only with its request, never both grants or a grant
       with ``arb_write`` in one cycle, the history read enable equals the
       OR of the grants and its write enable equals ``arb_write``. All five
       signals are low while ``rst_n`` is low.

A run passes only if the simulator exits with status 0, prints its pass line,
and reports as many tokens as the model has. A crash, a time-out, a missing
file or an unparsed line fails the run.

Stimulus settings
-----------------

The runner passes these settings to the testbench as plusargs. Percentages
apply to each cycle independently.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Plusarg
     - Default
     - Meaning
   * - ``+seed=``
     - 1
     - seed of the testbench's random stream (and of Verilator's
       ``+verilator+seed+``)
   * - ``+in_gap=``
     - 0
     - percentage of cycles without a block handshake or data beat on offer
   * - ``+tok_stall=``
     - 0
     - percentage of cycles with ``tok_ready`` low (lane build)
   * - ``+out_stall=``
     - 0
     - percentage of cycles with ``out_ready`` low (encoder build)
   * - ``+burst_stall=``
     - 0
     - longest stall of the consumer in cycles. When it is set, the
       consumer ready is also held low for a random 1/2 to 1 times this
       value after every random run of 1 to 1/4 times it.
   * - ``+reset_every=``
     - 0
     - core reset between blocks before every block whose index is a
       multiple of this value
   * - ``+mid_every=``
     - 0
     - core reset at a random cycle after the handshake of every block whose
       index is one less than a multiple of this value
   * - ``+reset_cycles=``
     - 4
     - length of each reset
   * - ``+timeout=``
     - 100,000
     - cycles without a transfer before the run fails
   * - ``+snapshot_every=``
     - 24
     - longest gap between two ``count_snapshot`` pulses in cycles, 0 for
       only the last one
   * - ``+counts_zero``
     - off
     - the run fails if any of the three counts is not zero
   * - ``+conflict_wanted``
     - off
     - the run fails if ``CANDIDATE_CONFLICT`` counts nothing
   * - ``+race_wanted``
     - off
     - the run fails if the last-word race is never met
   * - ``+core_reset_percent=``
     - 0
     - percentage of the resets after power-up in which ``core_rst_n`` goes
       low with ``rst_n``

After a reset the testbench restarts from the oldest block whose output is
not complete (its end-of-block token in the lane build, its last word in the
encoder build), as the scheduler does when it compresses blocks in flight
again from the input ring.

Views
-----

Every test runs in both wrapper views. The ASIC view uses
``rtl/wrappers/asic``. The FPGA view uses ``rtl/wrappers/fpga`` with a
simulation model of the DP16KD block RAM in ``tb/unit/dp16kd_model.v``. The
model is needed because the installed Yosys cell library declares DP16KD as
an empty black box, so there is nothing to simulate in it. The top-level and
encoder testbenches use the same model.

The model covers two shapes. As a true dual-port RAM it has 9- and 18-bit
ports, byte enables on ``ADA1``/``ADA0``, the output register (``REGMODE``
``OUTREG``), the three write modes, chip-select decode and synchronous output
reset. With ``DATA_WIDTH_A`` set to 36 it is the pseudo dual-port RAM that
Yosys maps 36-bit memories to: port A writes ``{DIB, DIA}`` at ``ADA13`` to
``ADA5`` with byte enables on ``ADA3`` to ``ADA0`` whenever ``CEA`` is high,
and port B reads 36 bits (low half on ``DOA``, high half on ``DOB``) or 18 bits
(on ``DOB``). Yosys ties ``WEA`` high in this shape and the effect of a low
``WEA`` is not documented, so the model writes X in that case. Contents start
from ``INITVAL``. A read of a word that the other port writes in the same
cycle returns X, and two writes to one word leave it X. Verilator turns X into
random bits. The model stops the elaboration for 1-, 2- and 4-bit ports and
for asynchronous reset, which it does not cover. It follows the Yosys block
RAM mapping rules and the nextpnr lowering of PDPW16KD, and it has not been
compared with the device. ``make unit-tb-dp16kd`` checks the model itself in
Icarus (latency, ``INITVAL``, byte enables, chip select, write-through, output
reset, the collision X and the 36-bit shape). ``make unit-tb-short`` runs it
first.

Verilator builds with ``--x-initial unique`` and ``--x-assign unique`` and
runs with ``+verilator+rand+reset+2``, so every register and every
uninitialized memory word of the ASIC view starts with random contents drawn
from the run's seed.

Test plans
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Runs
   * - ``make unit-tb-short``
     - The ``ci_`` and ``edge_`` cases in both views: the lane with seeds 1 to
       3 and the lane with the encoder with seed 1, all with 30 % input gaps
       and 30 % output stalls. Every counterexample file in
       ``tests/cases/formal``, as one block each, in the same way. Resets
       between blocks and in mid-block with three seeds. The long output
       stalls. The epoch wrap.
   * - ``make unit-tb-full``
     - The same on every case of the table, including the full-length rate
       corpus, with seeds 1 to 5 for the lane and 1 to 2 for the encoder.
   * - ``make lane-rate``
     - The rate corpus through the lane alone in both views, without gaps or
       stalls (see `Lane rate`_).
   * - ``make unit-tb-icarus``
     - The ``ci_`` cases in both views in Icarus, lane and encoder, with
       stalls and with resets, for the four-state check.
   * - ``make unit-tb-faults``
     - Every row of the fault table (see `Planted faults`_).

Each command ends with a line ``N passed, M failed`` and exits with a
non-zero status if any run failed or none ran. Builds and logs go to
``build/unit_tb``, one folder per run under the plan's name, with the
simulator's log in ``sim.log``.

By default the plans build from the working tree. To record a run against
exactly one commit, export it with ``make unit-tb-snapshot`` and pass
``UNIT_TB_RTL=build/unit_tb/snapshot/rtl`` to the plan. The rate table then
names that commit.

The epoch wrap runs a lane built with ``EPOCH_BITS`` set to 2, so block
epochs run 1, 2, 3 and the counter wraps after every third block. The input
is the first 4 KiB of the text case repeated eight times, in 4 KiB blocks,
so that buckets left by an earlier block with the same epoch would be found.
The second epoch run adds a reset before block 5, which restarts the counter
in mid-cycle.

The long output stalls run one generated case through the lane and through
the lane with the encoder, with ``+burst_stall=12000`` on top of the usual
gaps and stalls. The runner writes the case (``burst_80k.bin``, 80 KiB in
one full block and one 16 KiB block) from a fixed seed. It mixes fresh
random runs of 16 to 512 bytes with copies of 3 to 258 bytes from up to
7,920 bytes back, so that the encoder sees literals and matches of every
size. The random 30 % stalls can never fill the encoder's 512-word output
buffer, so its first stage never stalls while a token arrives and its spare
register is never used. A stall of 6,000 cycles or more fills the buffer
when the compressed output runs at the lane's literal rate. In the ASIC
view with seed 1 the encoder held ``tok_ready`` low for 55,821 of 156,096
cycles.

Lane rate
---------

``make lane-rate`` runs every ``rate_`` case through the lane alone at full
length, with input always offered and ``tok_ready`` always high. The rate of a
file is its size divided by the cycles from the first input beat of the first
block to the end-of-block token of the last, both counted. Every file must
reach 0.625 bytes per cycle, and the target fails if one does not. The tokens
are compared with the model on the same run. The table is written to
``build/unit_tb/lane_rate_table.rst``, and the last measured table is kept in
the lane rate run record under ``runs``.

Conflict counters
-----------------

The lane's conflict counters are defined in :doc:`spec/lane_rtl`, section
"Conflict counters", on the five arbiter ports ``arb_write``,
``arb_ext_request``, ``arb_first_request``, ``arb_ext_grant`` and
``arb_first_grant``. The testbench counts the three conditions from these
ports in every cycle after the release of ``core_rst_n``, in 64-bit totals,
without looking at the lane's counters. ``core_rst_n`` goes low at
power-up with the first ``rst_n``. In the reset runs of the short, full
and Icarus plans it goes low again in half of the resets at random
(``+core_reset_percent=50``), and the totals restart with it. The other
resets leave it high, so the counts must carry on across a restart of the
data path.

``count_snapshot`` is raised for one cycle after a random gap of 1 to
``+snapshot_every`` cycles, so back-to-back copies occur, and
``count_clear`` is set with half of them at random. For a copy in cycle
``t`` the expected value is the count of cycles ``p`` to ``t - 2``, where
``p`` is the cycle before the last copy with CLEAR, or the core reset
release. The testbench compares the three outputs with their expected
values at every edge, so a copy that comes a cycle early or late, or an
output that changes without a copy, fails the run. This is design review
row C4.

At the end of each run the testbench makes one more copy without CLEAR and
adds up the values that it read after every copy with CLEAR and the last
copy. Each of the three sums must equal the independent count up to two
cycles before the last copy. The result line gives the counts, for
example::

   tb: counters WRITE_STEAL 195 CANDIDATE_CONFLICT 232 ARBITER_STALL 432, 386 snapshots, 198 with CLEAR

The runner marks three cases. ``ci_cluster_4k.bin`` is made of runs with
periods of 1 to 8 bytes, 16 to 96 bytes long, each followed by one to three
random bytes. Every bucket then holds eight candidates within 64 bytes, so
all of them read neighbouring words of the same banks, and each run ends in
a new match while an extension is in flight. It must count
``CANDIDATE_CONFLICT``. Each way has its own bank port in this lane, so
clustered candidates never compete with each other, and a conflict is
always a ready first window that loses to an extension window.
``edge_block_1.bin`` and ``edge_block_2.bin`` hold blocks that are too short
to hash and must count nothing. Every other case is checked for exact
counts only.

Each check was seen to fail on a copy of the RTL or the testbench under
``/tmp``, with ``ci_text_100.bin``, ``ci_mix_4k.bin``, ``ci_cluster_4k.bin``
and ``edge_block_2.bin`` in the ASIC view, seed 1:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - First error
   * - CLEAR loads zero instead of the pending bit (``WRITE_STEAL``)
     - ``WRITE_STEAL copy 4, the independent count gives 5 (snapshot 49)``
   * - ``CANDIDATE_CONFLICT`` counts any grant with a first request
     - ``CANDIDATE_CONFLICT copy 2, the independent count gives 0``, also on
       ``edge_block_2.bin``
   * - ``arb_first_grant`` also high when a covered head is dropped
     - ``arb_first_grant without arb_first_request`` on ``ci_mix_4k.bin``
       and ``ci_cluster_4k.bin``
   * - the per-copy comparison removed from the testbench, with the first
       fault planted
     - ``WRITE_STEAL periods sum to 20, the independent count is 21``
   * - ``+counts_zero`` given to ``ci_text_100.bin``
     - ``a case built without conflicts counted some``
   * - ``+conflict_wanted`` given to ``ci_text_100.bin``
     - ``a case built for CANDIDATE_CONFLICT counted none``
   * - the counters cleared by ``rst_n`` instead of ``core_rst_n``, in a
       reset run of ``ci_mix_4k.bin``
     - ``CANDIDATE_CONFLICT copy 0, the independent count gives 3``
   * - the testbench's totals kept over a mid-run ``core_rst_n``, same run
     - ``CANDIDATE_CONFLICT copy 0, the independent count gives 4``

A first try, with ``arb_first_grant`` driven by the first window's issue
condition before the extension's priority, passed every case. That signal
cannot be high together with an extension grant, because a first window
may issue during an extension only when no extension window can, so that
change is equivalent.

Planted faults
--------------

``tb/unit/faults.py`` plants one fault at a time in a copy of ``rtl`` under
``build/unit_tb/faults``, never in the source tree. The fault table
``tb/unit/faults.tsv`` names each fault by file, line, operator and
occurrence on the line, with a hash of the original line. Rows are drawn at
random with ``faults.py draw``, which picks an operator first and then one of
its sites in the lane, encoder and packer files, or added with ``faults.py
add`` at the first line that holds a given text, such as a limit of the
specification. The operators are:

* ``>=`` to ``>``, ``>`` to ``>=``, ``<=`` to ``<`` and ``<`` to ``<=`` in
  comparisons (nonblocking assignments are left alone)
* ``==`` to ``!=`` and back, ``&&`` to ``||`` and back
* a decimal constant plus one
* an ``if`` condition inverted

``make unit-tb-faults`` first runs the fault plan on an unchanged copy. The
plan has every case of the table and every lane counterexample with seeds 1
to 3 and stalls, each case once more at full speed, the reset runs, the long
output stalls, and for a lane fault the epoch wrap, all in the ASIC view. A fault is then judged only
by the runs that passed on the unchanged copy, and it is caught when one of
them fails. A fault is counted as missed if all of them pass. A row whose copy
does not build, or whose line can no longer be found, is listed but not
counted. A line that edits have moved is followed by its hash. The table is
committed before it is run, and new draws only add rows. The target fails if
a fault is missed or if no fault could be judged.

A fault that has been shown to be equivalent to the original stays in the
table with ``equivalent`` in its ``status`` column. Such a row is not
simulated. Instead ``faults.py`` plants it and has Yosys prove that the
module that holds the line still equals the original (``equiv_make`` and
``equiv_simple -seq 2``, then ``equiv_status -assert``). Every other module,
the RAM wrappers among them, is read as a black box, so the proof holds for
both views. A row whose proof fails or cannot run counts as a failure, like
a missed fault. The proof was seen to fail on rows 2 and 16 when they were
marked equivalent in a copy of the table (70 unproven signals for row 16).

CI planted-fault table
----------------------

``make mutants`` runs ``flow/mutants.py`` on the table
``tests/mutants.tsv``, which is separate from the fault table above. Each
row names a line, a fault operator and the check that must catch the fault.
For each row the runner copies the tree under the build folder, plants the
fault in the copy and runs the check there, and the row passes only when the
check fails. Rows are drawn with ``python3 flow/mutants.py draw`` and are
never removed. A row shown to be equivalent keeps its place with status
``equivalent``, is not run, and another row is drawn in its place. A fault
that passed CI when found outside the table is added as a row with status
``reported`` and runs like a drawn one. To run
one row, use for example::

   python3 flow/mutants.py run --build build/mtest --only M005

``make mutants`` does not run an ``equivalent`` row. Its proof is run by
``make proofs`` instead (:doc:`formal`, section "Equivalence proofs"),
which plants the row's fault in a copy of the module and proves every
output equal to the original's from reset.

.. list-table::
   :header-rows: 1
   :widths: 10 45 20 25

   * - Row
     - Fault
     - Check
     - Status
   * - M005
     - ``dfl_lane_fetch.v``, ``&&`` to ``||`` in the update of
       ``ext_words_ok``
     - ``make unit-tb-short``
     - caught by ``edge_run_end.bin``
   * - M006
     - ``dfl_trace.v``, ``written_held`` set instead of cleared at reset
     - ``make trace-tb``
     - listed as argued; proved on the trace RTL of release 1.1, not
       equivalent at the front end's ports since ``8bbcc9d``, equivalent
       inside the trace unit by a written argument only
   * - M007
     - ``dfl_trace.v``, ``||`` to ``&&`` in the update of ``broken``
     - ``make trace-tb``
     - caught
   * - M008
     - ``dfl_trace.v``, the condition of the sequence hold's count-down
       inverted
     - ``make trace-tb``
     - caught
   * - M009
     - ``dfl_knobs.v``, the entry timer reset to all ones
     - ``make knobs-tb``
     - equivalent, proved (``make proofs``)
   * - M010
     - ``dfl_knobs.v``, the condition of the entry timer's count-down
       inverted
     - ``make knobs-tb``
     - caught
   * - M011
     - ``dfl_trace_lane.v``, the condition of the event gap's count-down
       inverted, so no lane event leaves after the first cycle out of reset
     - ``make engine-smoke``
     - reported; caught by the lane event checks (Engine, "Verification")

``ext_words_ok`` tells the fetch stage that the next extension window has
its history words. It is registered one word ahead of the window's need, so
once the need reaches the block's last word (``need`` equal to
``word_total``) it must also wait until the writer has written that word
(``words_done`` equal to ``word_total``). M005 drops that wait. A window
that compares bytes of the last word can then issue before the word is in
the history, and it reads the bytes that the previous block left there.

When the row was drawn, the short plan and the full plan (378 runs) passed
with M005 planted. The history writer runs up to 68 words ahead of the
selector and has normally finished the block long before the last window.
The lane catches up with it only when the input arrives barely ahead of the
lane, and a long extension and the bucket's lookahead reads then take every
cycle of the input buffer's read port, so that the writer waits for a free
cycle.
``edge_run_end.bin`` provokes this. It has 256 blocks of 88 bytes, each one
byte followed by a run of a new byte to the block end, which the model codes
as two literals and a match of 86 at distance 1. The run byte changes from
block to block, so a window that reads the previous block's bytes ends the
match early. Whether a block meets the race depends on the random input gaps
and output stalls, and about one block in a hundred does. With M005 planted
every lane run of the case with 30 % gaps and stalls failed, in both views
and for each of the seeds 1 to 20, first at block 32, 44 and 64 for seeds 1,
2 and 3::

   edge_run_end.bin cycle 2918: block 32 token 2: expected M 86 1, got M 83 1

The same runs passed on the unchanged RTL. Shorter blocks of 40 to 72 bytes
met the race too rarely to catch the fault. The case relies on the input
gaps of the plans. In the ASIC view with seeds 1 to 10 and equal input gaps
and output stalls, no run with M005 planted failed at 0 or 10 %, five of
ten failed at 20 %, and every run failed at 30 to 50 %, as with 30 % input
gaps and no stalls.

On the tree of ``6f4ba03``, ``python3 flow/mutants.py run --build build/mtest
--only M005`` reported the row caught after 155 s. Of the 172 runs of the
short plan, the 12 runs of ``edge_run_end.bin`` (lane, encoder and reset
runs in both views) failed with the error above and the other 160 passed.
Without the fault ``make unit-tb-short`` passed 172 runs in 27.6 s on
simulators already built, against 26.8 s for the 164 runs of the plan
before the case.

The short plan picks the case of each reset run by its seed from the cases
of three blocks or more, so with ``edge_run_end.bin`` seed 2 now resets in
that case and seed 3 in ``edge_distance.bin``, where they used
``edge_distance.bin`` and ``edge_block_end.bin``. The full plan's reset runs
are unchanged. The first reset run on the new case stopped with ``case file
ended early in block 256``, because a mid-block reset armed for block 254
came due after the last block was done and restarted a block that the case
does not have. The testbench now drops a mid-block reset once every block is
done.

Whether a run meets the race is counted by the testbench. The count looks
into the lane's fetch stage, because no port shows the wait, and judges no
behaviour. A race is a run of cycles in which an extension window needs
the block's last word (``need`` equal to ``word_total``), that word is not
yet written (``words_done`` below ``word_total``) in this cycle and in the
one before, from which the lane registers its flag, and every other
condition of the window's issue holds. These are exactly the cycles in
which M005 issues the window early. Each run prints the count, for
example::

   tb: last-word races 3, the first at cycle 2914

In the short and full plans, the runner passes ``+race_wanted`` to every
run of ``edge_run_end.bin`` with input gaps of 30 % or more, and the run
fails when the count is 0. The fault plan of ``make unit-tb-faults`` leaves
it out, because there a fault that only moves the lane's timing would count
as caught. With the testbench and RTL of this change, the 12 runs of
the case in the short plan and the 14 in the full plan passed with 2 to 6
races each. With M005 planted the first wrong token of the ASIC lane runs
with seeds 1, 2 and 3 came 4 to 6 cycles after the first race that the
unchanged RTL counts (cycles 2914, 3752 and 5198, against errors at 2918,
3758 and 5204). An earlier count without the condition that the word is
still unwritten in the cycle of the issue also counted windows that the
writer had just served, which M005 cannot change.

The check was seen to fail on the first 24 blocks of the case (2,112 bytes)
under the same name, where no run of seeds 1 to 3 meets the race::

   tb: FAIL edge_run_end.bin cycle 2343: a case built for the last-word race never met it

The case does not meet the race for every seed. In the ASIC view with seeds
1 to 40 and 30 % gaps and stalls, the lane runs met it 0 to 9 times (mean
4.2) and the encoder runs 1 to 8 times. Lane seed 34 never met it, so a plan
that used that seed would fail the check, and M005 would then pass that
run. The plans use seeds 1 to 5.

M006 was marked equivalent because before the first arm ``issued`` is 0,
so ``WRITTEN`` read 0 whatever ``written_held`` held, and the first arm
clears ``written_held`` either way. ``make proofs`` proved it on the trace
RTL of release 1.1 (:doc:`formal`, section "Equivalence proofs"). Since
``8bbcc9d`` the front end loads ``WRITTEN`` with the acknowledged count
without the clip at ``issued``, and the proof finds a difference: a count of
tag 0 that arrives before the first arm is shown by the original and not by
the faulty copy. With M006 planted on the tree of ``8dea919``, ``make
trace-tb`` passed all 185 runs, so the fault is missed at that check.
Inside the trace unit the count of tag 0 cannot arrive before the first
arm after a core reset, because the writer reports tag 3 once it sees the
core side go down. The case "WRITTEN across a core reset with the port
held" tries the one path that reading suggested around that rule, a core
reset while maintenance holds the writer's port down, and the old count did
not come back. The row is therefore listed as ``argued``: ``make mutants``
skips it, and ``make proofs`` runs its miter as a control that must show the
counterexample at the front end's ports (:doc:`formal`, section
"Equivalence proofs").

M008 was drawn when the M006 proof failed, with ``python3 flow/mutants.py
draw --seed 8 --group rtl/shell/dfl_trace.v``, and the table was committed
before it was run. It inverts the condition of the count-down of the
sequence hold (``else if (hold != 6'd0)``), so the hold is loaded again as
soon as it reaches 0 and the sequence never moves. On ``7d05bd6`` the
runner reported it caught after 122 s, with ``make trace-tb`` at 141 passed
and 44 failed.

M007 turns the OR with ``cold`` into an AND, so a cold SDRAM restart no
longer sets ``broken``, and ``broken`` holds only while ``cold`` is high. On
the tree of ``6f4ba03`` the runner reported it caught after 81 s.
``make trace-tb`` ended with 141 passed and 8 failed, among them ``check
BROKEN from lost SDRAM contents``.

SDRAM head flags
----------------

The SDRAM controller registers the column, precharge and activate flags of
its head a cycle ahead, from the next head's bank (``next_bank``). A fault
that loads them from the current head's bank instead (``next_bank`` set to
``head_bank``) was argued equivalent, and ``make proofs`` now proves it at
the ports of ``dfl_sdram_ctrl`` (proof ``sdram_head_bank``, :doc:`formal`,
section "Equivalence proofs"). It was never a row of ``make sdram-plant``.
Planted in a copy under ``/tmp`` on the tree of ``cc35e4e``, it stopped
``tb_spool`` in Icarus at 8,956 ns through the controller's own flag check
(``a head flag registered ahead differs from the bank flags``), which
compares the flags with the bank flags in every cycle, including the cycle
after a head loads, in which no decision uses them. The planted-fault
runner would count that run as giving no verdict.

Spool arbiter wait bound
------------------------

The SDRAM specification, section "Wait bound", states that a port which is
eligible (a request at its head, and all eight beats in a write crossing or
room for eight in a read crossing) is granted after at most 55 grants to
other ports, counted from the first grant decision that sees it eligible,
and that this holds for a port that is ready only some of the time.
``tb/sdram/tb_arbiter.v`` checks that statement on ``dfl_spool_arbiter``
alone. ``make sdram-arbiter`` runs it in Icarus for 400,000 ``mem125``
cycles (set ``SDRAM_ARBITER_SEED`` for another seed), and ``make sdram-test``
includes it.

The testbench models the port crossings as beat counts and the controller
as one burst at a time, with its eight beats two to four cycles after the
take and a pause of 10 to 21 cycles before one burst in 20, as a refresh
makes. Ports 0 to 4 always have a request and keep their crossings full
(write) or empty (read), so the two other ports get a grant only at their
guard turn:

* port 5, a read user that takes one beat every 1 to 12 cycles
* port 6, a write user that sends the eight beats of a burst 0 to 40 cycles
  apart

Each of the two asks for its next burst 3 to 802 cycles after the last one
has moved all its beats, which spreads its requests over the 56-grant
rotation and lets the arbiter's counts catch up first. The testbench judges
eligibility from the request and from the beat counts of the cycle before,
because the arbiter sees the request at once and the counts through a
register. A pop of a port can then come two cycles after the cycle in
which the testbench sees it eligible, and grants to other ports from that
pop on are counted. The run fails if a slow port waits for more than 55
grants, is granted before it is eligible, loses its eligibility without a
grant, has fewer than 200 bursts, or never waits 51 grants or more, since
then the bound was not approached.

On the SDRAM RTL of ``5cc1e0f`` (the arbiter is unchanged in ``8d1e956``)
seeds 1, 2 and 3 passed in about 1.5 minutes each:

.. list-table::
   :header-rows: 1

   * - Seed
     - Port 5 bursts
     - Port 5 longest wait
     - Port 6 bursts
     - Port 6 longest wait
   * - 1
     - 486
     - 55
     - 393
     - 55
   * - 2
     - 477
     - 55
     - 389
     - 55
   * - 3
     - 485
     - 55
     - 399
     - 55

The longest wait is exactly the bound on both ports, so the count in the
testbench and the bound of the specification agree to the grant. The
release 1.0 arbiter (``rtl/shell/dfl_spool_arbiter.v`` of ``3c9eae8``)
passes too, with the same burst counts and longest waits on seed 1, since its guard port also
rotates at every guard turn. As far as this testbench reaches, the known
issue of release 1.0 lay in the bound that was stated, not in the logic.

The check was seen to fail twice on copies under ``/tmp``. With the bound
set to 54 in the testbench, seed 1 failed with 205 errors (``port 5 waited
for 55 grants``). With the guard port rotated only when it takes its turn,
and the arbiter's own simulation check left out (``-DSYNTHESIS``), seed 1
failed with ``port 5 waited for 56 grants to other ports since cycle
1231``, and port 6 had one burst in the whole run. With that check left
in, the arbiter stopped itself first (``port 2 waited for 56 grants to
other ports``).

Results
-------

With the last-word race count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plans were run from the working tree with the engine RTL of release
1.1, which the merges of this change left untouched. The short and full
plans reused simulators already built.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Result
     - Time
   * - ``make unit-tb-short``
     - ``5753364``
     - 172 passed, 0 failed
     - 13 s
   * - ``make unit-tb-full``
     - ``d1088ef``
     - 392 passed, 0 failed
     - 2 min 22 s
   * - ``make unit-tb-icarus``
     - ``e1ad855``
     - 28 passed, 0 failed
     - not taken

``make unit-tb-faults`` on ``dc03159`` gave 9 caught, 0 missed and 5 proved
equivalent in 5 min 59 s, builds included, as before the count.

With the conflict counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The plans were run on an export of the RTL of commit ``675018a``
(``git archive`` into a folder under ``/tmp``, passed as ``UNIT_TB_RTL``),
whose lane, encoder, packer and wrapper files are those of ``3469f6c``.
These lane files are the first to carry the counter ports, and the
testbench does not build on RTL without them. The
times include the builds, except for the short plan, which reused the
simulators of the full plan.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make unit-tb-short``
     - 164 passed, 0 failed
     - 26 s
   * - ``make unit-tb-full``
     - 378 passed, 0 failed
     - 5 min 23 s
   * - ``make unit-tb-icarus``
     - 28 passed, 0 failed
     - 2 min 29 s
   * - ``make lane-rate``
     - 14 passed, 0 failed, lowest rate 0.7574 bytes per cycle
     - 17 s
   * - ``make unit-tb-faults``
     - 9 caught, 0 missed, 5 proved equivalent (before the mid-run
       ``core_rst_n``, which that plan does not use)
     - 9 min 6 s

Every run of these plans checked the counters, in both views and on every
case of the table. The reset runs of the full plan took ``core_rst_n`` low
18 times after power-up. The cycle counts of ``make lane-rate`` are the same in
both views as those of the lane rate run record under ``runs``, so the
counters cost the lane no cycle. In the ASIC view with
seed 1 and 30 % stalls, ``ci_cluster_4k.bin`` counted 195 write steals, 232
candidate conflicts and 432 arbiter stalls in 386 snapshots, 198 of them
with CLEAR. ``rate_random.bin`` counted no candidate conflict, because it
has no match to extend, and its arbiter stalls equal its write steals
(53,452).

Release 1.0
~~~~~~~~~~~

The last recorded runs used a snapshot of commit
``65a3ee64a9c8610d101ae646ca4dd32373763f02`` (``make unit-tb-snapshot`` and
``UNIT_TB_RTL=build/unit_tb/snapshot/rtl``). Its engine and wrapper RTL is
the same as in ``485c376``, where the plans were last run before the long
output stalls and the equivalence proofs were added. The short and full
plans reused simulators built from identical sources, so their times hold no
builds. The other times include them.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make unit-tb-dp16kd``
     - 10 passed, 0 failed
     - under 1 s
   * - ``make unit-tb-short``
     - 156 passed, 0 failed
     - 22 s
   * - ``make unit-tb-full``
     - 364 passed, 0 failed
     - 2 min 19 s
   * - ``make unit-tb-icarus``
     - 24 passed, 0 failed
     - 1 min 40 s
   * - ``make lane-rate``
     - 14 passed, 0 failed, lowest rate 0.7574 bytes per cycle
     - 17 s
   * - ``make unit-tb-faults``
     - 9 caught, 0 missed, 5 proved equivalent
     - 7 min 38 s

The times depend on the load of the shared machine. The three counterexample
files of the lane model passed in both views. In the epoch runs blocks 3 and
6 waited 514 cycles for ``blk_ready`` after the previous end-of-block token,
which is the wrap sweep after epochs 1, 2 and 3. The epoch sweep took exactly
512 cycles after every reset, the shortest that the check allows. The lane
rates are the same, cycle for cycle, as those recorded on ``485c376``.

The planted-fault table of the continuous integration has a fault in the
encoder (``s0_valid`` left low when the spare register refills the first
stage) that ``make unit-tb-short`` must catch. Before the long output stalls
every run of the short plan passed with it planted. The table runner
(``python3 flow/mutants.py run --only M002``) now reports it caught. Only the
two long-stall encoder runs fail, one in each view::

   fpga_encoder burst_80k.bin block 65536 seed 1: burst_80k.bin cycle 21750: block 0 byte 4178: expected 43, got 6f
   154 passed, 2 failed

.. list-table:: Effect of the changes
   :header-rows: 1

   * - Check
     - On ``485c376``
     - On ``65a3ee6``
   * - ``make unit-tb-short`` with the encoder spare-register fault
     - 152 passed (fault missed)
     - 154 passed, 2 failed (fault caught), 2 min 16 s
   * - ``make unit-tb-faults``
     - 9 caught, 5 missed
     - 9 caught, 5 proved equivalent

The first figure of the first row comes from the same faulty copy, since the
152 earlier runs are unchanged and all passed there. The long-stall lane
runs pass with the fault, because it lies in the encoder.

.. list-table:: Planted faults
   :header-rows: 1

   * - Row
     - Fault
     - Result
   * - 1
     - ``dfl_lane_fetch.v`` constant plus one, ``remain[8:0]`` to
       ``remain[9:0]`` in ``head_cap``
     - equivalent
   * - 2
     - ``dfl_lane_bucket.v`` ``<=`` to ``<`` on the distance limit
     - caught: ``block 0 token 11444: expected M 3 7920, got L 66``
   * - 3
     - ``dfl_lane_match.v`` ``==`` to ``!=``
     - caught: no transfer for 100,000 cycles
   * - 4
     - ``dfl_lane_bucket.v`` constant plus one
     - caught: no transfer for 100,000 cycles
   * - 5
     - ``dfl_lane_history.v`` constant plus one, 11 instead of 10 bits of
       port B read address of the even banks
     - equivalent
   * - 6
     - ``dfl_lane_fetch.v`` ``<`` to ``<=`` in the bank address loop
     - equivalent
   * - 8
     - ``dfl_lane_history.v`` constant plus one, 11 instead of 10 bits of
       port A read address of the even banks
     - equivalent
   * - 9
     - ``dfl_lane_fetch.v`` ``&&`` to ``||``
     - caught: no transfer for 100,000 cycles
   * - 11
     - ``dfl_lane_match.v`` ``&&`` to ``||``
     - caught by the lane's own order check
   * - 12
     - ``dfl_lane_bucket.v`` ``<`` to ``<=``
     - caught: ``block 0 token 4: expected M 258 3, got M 3 4``
   * - 13
     - ``dfl_lane_match.v`` ``>=`` to ``>``, after which equal matches go to the farther candidate
     - caught: ``block 0 token 2: expected M 258 1, got M 258 5``
   * - 14
     - ``dfl_lane_bucket.v`` constant plus one, ``push_offset[p*16 +: 17]``
     - equivalent
   * - 15
     - ``dfl_encoder.v`` ``&&`` to ``||``
     - caught: an output word before the block entered the lane
   * - 16
     - ``dfl_lane_fetch.v`` constant plus one
     - caught: ``block 0 token 1029: expected M 258 996, got L 53``

Rows 7 and 10 were drawn first but their copies did not build, so they left
the table. Line numbers are those of the table, and the script follows a
line that has moved.

Rows 1, 5, 6, 8 and 14 passed all 106 runs of the lane plan on ``485c376``.
Reading the RTL at these lines shows why, and the Yosys proof of every
``make unit-tb-faults`` run confirms it:

* Row 1 takes ``remain[9:0]`` only when ``remain`` is at most 258, where
  bit 9 is zero, and the 9-bit ``head_cap`` drops that bit anyway.
* Rows 5 and 8 widen a read address to 11 bits, and the 10-bit address
  port of the RAM wrapper drops the extra top bit. For group 3 of row 5 that
  bit lies above ``rd_even_addr`` and reads X, which is dropped as well.
* Row 6 runs the address loop once more, with ``a`` at 8. Every part
  select of that pass lies above the 80-bit address buses, so its writes are
  discarded, and the loop variable is read nowhere else.
* Row 14 also writes a zero into the lowest bit of the next way's
  ``push_offset`` field, which the next pass of the loop overwrites. For the
  last way the bit lies above the 128-bit bus.

These faults are equivalent only because an out-of-range select is read as
X and written nowhere, which Verilator, Icarus and Yosys all do. The
simulations cannot judge them, since they see the lane only at its ports.

Not run
-------

Nothing in these tests checks timing, synthesis or the netlist. The FPGA view
is only as good as the DP16KD model, and the effect of a low ``WEA`` in the
36-bit shape is a guess that the model turns into X. The spool counterexamples
in ``tests/cases/formal/spool`` are event lists for the top-level testbench
and are not run here. The epoch
check sees a wrap sweep only as a long wait for ``blk_ready``, so it cannot
tell a sweep that misses some entries from a full one. Stale buckets show only
if they change a token. The ready check skips the first edge after power-up. Random initial
contents come from Verilator only, and Icarus starts from X instead. The reset
runs restart the oldest incomplete block, as the scheduler does, but do not
check what the lane does with a block that is never offered again. The long
output stalls run with seed 1 only, on one generated case, and the testbench
sees the spare register in use only as a low ``tok_ready``. Each
equivalence proof compares one module with the original and says nothing
about the rest of the lane.

The conflict counters are checked in the lane alone. The ``SNAPSHOT``
register, the engine's bus hold in the cycle of the copy and the read path
of the twelve registers belong to the top-level tests. The testbench counts
from the lane's own arbiter ports. It checks the grants against their
requests and against the history enables, but it cannot show that the two
request signals hold in exactly the cycles that the specification names.
``core_rst_n`` goes low only together with ``rst_n``, as the core reset
does, and no counter reaches its wrap at 2^32. The eight candidates of a
window never compete with each other in this lane, so
``CANDIDATE_CONFLICT`` only ever counts an extension window against a
first window.

The arbiter testbench drives ``dfl_spool_arbiter`` alone against a model of
the controller and the crossings. The slow ports are the two of the lowest
class, and a slow port among the line-rate or lane ports was not run. A
port reset, the flush, ``beat_drop`` and ``lost`` are not exercised there.
The bound is checked in grants, and the wait in time (about 9 us in the
specification) is not measured.
