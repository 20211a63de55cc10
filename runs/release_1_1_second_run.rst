Release 1.1, Second Run
=======================

The second release run took commit ``8e3eaee`` into a clean clone with an
empty ``build/`` folder and ran ``make release`` there (``RELEASE_JOBS`` 5,
``RELEASE_TOP_TB_JOBS`` 9), beside other runs on the same machine. It
started at 07:55 UTC and ended after 4,828 s. Of its 25 steps, 24 passed,
and ``utilization-growth`` failed:

.. code-block:: text

   unit-growth: Match lane 0: LUTs 6227 to 6312 (+85, at most +622), flip-flops 2661 to 2858 (+197, at most +263), block RAMs 26 to 26: within
   unit-growth: Trace trigger, timestamp and capture: LUTs 2639 to 2923 (+284, at most +204), flip-flops 1897 to 2216 (+319, at most +174), block RAMs 5 to 5: OVER
   release: FAILED or not run: utilization-growth

The commit holds the trace writer's registered room and record flags
(run record "Trace Unit, Writer Flags from Registers"). Before them, the
full and empty compares of the buffer pointers let synthesis prove that a
read never meets a write to the same entry. With the flags in registers it
could not, so it built a bypass around the block RAM that gives the newly
written word, which took 192 flip-flops and 130 LUTs. Commit ``ef939db``
marks the buffer ``no_rw_check``, because the flags keep the head and the
tail apart. It also adds a simulation check meant to stop on a read and a
write of the same entry, but that check can never be the one to fire: with
a depth of 1,024 the two pointers name the same entry only when the buffer
is full or empty, and the writer's existing checks, ahead of it in the same
``if`` chain, already stop on a write into a full buffer and a read from an
empty one. Those two checks are what guard the attribute. The trace unit synthesized alone then takes 2,437 LUT4 and
2,070 flip-flops against 2,422 and 2,068 before the flags.

Every other step passed. The place and route steps gave the figures of
run 11b (record "Place and Route 11"), because the netlist was the same:
the committed seed and seeds 2 and 3 met every clock, seed 4 missed
``mem125`` (123.55 MHz) and ``rgmii_rxc`` (122.62 MHz). The crossing check
listed 71,667 bits with 0 errors, ``make sides`` 43 signals with none
feeding logic, ``make io-timing`` 8 budgets with none failed, and the
bitstream was packed. ``top-coverage`` passed 62 of 62 tests with line
coverage of 97.9 % (2,117 of 2,163 points), and ``netlist-smoke``,
``four-state``, ``top-rate`` (credit run 518 blocks, least credit 6 units),
the unit, trace, SDRAM and MAC testbenches, the planted faults and the three
out-of-context seed runs passed. The release was run again on ``4ad067e``,
which holds the fix (run record "Release 1.1").
