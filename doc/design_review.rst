Design Review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. A second review of the plan
followed. Each row below is a fault that was shown with a concrete case, the
fix that the specification now contains, and the test or run that covers it.
A test named here that does not exist yet, or that fails, is listed in the
known issues of the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every position was fetched, compared and extended, and covered results
       were dropped only at the selector. An all-zero 64 KB block ran at
       about 0.015 bytes per cycle per lane, and text with 16-byte repeats at
       about 0.36.
     - serious
     - The greedy selector decides each token before later positions extend
       and feeds the match end back to fetch. Covered positions only hash
       and insert, and covered positions in flight are dropped before they
       use a history port. Only the emitted position extends.
     - ``lane-rate`` on every rate-corpus file (at least 0.625 bytes per
       cycle each), ``unit-tb-full`` token comparison on the same files
   * - R2
     - Bucket epochs survived a core reset, so the first block after it read
       buckets of an earlier block as valid. Random SRAM contents at ASIC
       power-up had the same effect.
     - serious
     - The epoch RAM is swept to the unused value 0 after every core reset
       and at every epoch wrap, and the lane is not ready until the sweep
       ends.
     - ``unit-tb-short`` runs from random SRAM contents in the ASIC view,
       with ``+reset_every`` (a core reset between blocks) and in the
       ``lane_epoch2`` builds (an epoch wrap every three blocks); top-level
       test ``core_reset_between_blocks``
   * - R3
     - An abort in frame 20 of a 45-frame block left 19 frames in the input
       ring. The scheduler waited for ever or took the next stream's bytes
       as the rest of the block, and 28 KB of credit was lost.
     - serious
     - The scheduler sees only the block-commit pointer ``in_commit``. An
       abort rewinds ``in_write`` to it, and credit restarts with each
       stream.
     - top-level test ``link_loss_frame20``; spool model ``spool.m``
   * - R4
     - An asynchronously asserted mem reset changed SDRAM command pins at an
       arbitrary point of the clock, and the restart assumed idle banks.
     - moderate
     - Pin registers park synchronously in deselect with DQM high and DQ
       released, and every restart begins with PRECHARGE ALL, refresh and a
       mode-register load.
     - top-level test ``reset_mem_midtraffic`` against the SDRAM model's
       command checks; SDRAM unit test of a mid-traffic reset
   * - R5
     - A bad FCS on the last frame of the last block was rewound silently,
       so the stream never aborted and the host waited for output.
     - moderate
     - A bad, truncated, out-of-sequence or uncredited input frame aborts
       the open stream with status, and so does a partial block that gets
       no frame for 100 ms.
     - top-level tests ``bad_fcs_last_frame`` and ``stalled_partial_block``
   * - R6
     - The incompressible input limit was taken from the wire rate as
       111 MB/s, ignoring the frame overhead.
     - moderate
     - The specification derives 106.5 MB/s from 1,472-byte payloads and
       batches credit frames.
     - ``worst_literals`` of ``make top-rate``, 106.29 MB/s carried by the
       output wire (``runs/top_rate.rst``)
   * - R7
     - Inputs captured on pin clocks had no hold budget. Bridge data that
       changes 1.0 ns after its clock needs an insertion delay of at most
       0.74 ns, which is not assured.
     - moderate
     - DELAYG on every source-synchronous input, the PHY in RGMII-ID on
       receive with TXC shifted 90 degrees here, and every budget counting
       the insertion delay as an assumed figure until the routed report
       gives it.
     - the External Interface Timing document and ``make io-timing``, which
       recompute every budget from the routed design; nextpnr models no
       delay inside the primary clock network, so that part of the insertion
       delay stays an assumed figure
   * - R8
     - A core reset set through the register bus could never be released,
       because the bus lives in core.
     - moderate
     - Each domain reset is a fixed-length pulse timed in ``ref``, started
       from the reset control register in the ``usb`` side of the host port.
     - top-level test ``core_reset_register_access``

Lesser observations of the first review that need a test:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Observation
     - Rule
     - Covered by
   * - The history lead must be stated exactly and tied to the compared
       position.
     - ``LEAD`` 272 bytes and ``DIST_MAX`` 7,920 in the specification
     - model test at distances 7,920 and 7,921, lane model ``lane.m``
   * - Bursts need byte masks for frame and block tails.
     - every spool write carries ``wd_mask``
     - SDRAM unit test with masks; top-level tests with odd block lengths
   * - A handshake crossing that times out must discard a late
       acknowledge.
     - a crossing whose request timed out issues no newer request until
       the late acknowledge is back, and drops it
     - crossing testbench of ``make sdram-test`` (give-ups in a row,
       answer checked against its own request)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A short block's only output burst waited in the slot-write crossing
       while reassembly released the slot, and the transmit side read the
       previous lap of the ring with a good FCS.
     - serious
     - Every spool port acknowledges a write once its last beat is issued
       to the memory. A slot completes, and a block commits, only on the
       acknowledge of its last write.
     - spool model ``spool.m``; top-level test ``slot_write_before_read``
   * - S2
     - An rx reset cleared the mem125 side of the crossing FIFO
       asynchronously while the ring writer ran, and a mem reset cleared the
       controller while the pin registers sampled it, so a half-changed
       command could reach the SDRAM.
     - serious
     - A reset is asserted synchronously to its own clock while that clock
       runs, and asynchronously only when it has stopped. Pin registers park
       one cycle before the logic behind them is reset.
     - top-level tests of each domain reset in mid-traffic
   * - S3
     - Blocks completed while the link was down were sent into the dead
       link and their slots reused, so the host lost them.
     - serious
     - The transmit side sends nothing while the link is down, keeps every
       slot until the host acknowledges it, and resends from the oldest
       unacknowledged block when the link returns.
     - spool model ``spool.m``; top-level test ``output_resend_after_link``
   * - S4
     - After recovery the only credit frame was lost, and with an empty ring
       no later credit frame followed, so both sides waited for ever.
     - moderate
     - Credit frames repeat at least every millisecond while the link is up.
     - spool model ``spool.m``; top-level test ``credit_frame_lost``
   * - S5
     - Credit spent on lost and discarded frames was never granted again,
       so about 220 aborts left the host without credit.
     - moderate
     - Credit counts restart at every new stream from the free space of the
       ring, and frames of an old stream are dropped without an abort.
     - spool model ``spool.m``; top-level test ``abort_credit_restart``

Later findings
--------------

These faults were listed among the design's own known issues after the
reviews and are fixed the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A descriptor with a bad magic value or length, for example from an
       SDRAM fault, halted the scheduler until a core reset. The host saw
       no status and waited for output for ever, and the records behind it
       could not be found.
     - serious
     - The receive side aborts the stream with code 12, rewinds the input
       ring to the bad record and names the block before it as the last
       committed. The engine then restarts its data path from ``in_free``,
       and the host sends the rest again.
     - top-level test ``bad_input_record``

Protocol model
--------------

The spool model of the Protocol Models document checked the framing, credit
and spool rules of the specification and found one fault in them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - After a link recovery the host sent both frames of the next block,
       which used all its credit, and both were lost on the wire. No partial
       block existed to time out and no later frame showed a gap, so both
       sides waited for ever.
     - serious
     - Bit 1 of the acknowledge frame's code asks for an abort, which works
       even when the stream is not open. The host asks when its last sent
       block has not been committed for 200 ms.
     - spool model ``spool.m`` (liveness), its counterexample
       ``lost_block_credit``; top-level replay of the spool cases (not yet
       built)

Interface timing
----------------

Comparing the SDRAM read window of the simulations with the External Interface
Timing budget found one fault in the testbenches.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The top-level testbench passed only with a 2.0 ns board delay, while
       the budget assumes 0.5 ns of trace. The simulation had no pad delays,
       so its read window was 3.3 ns earlier than the budget's and it had no
       setup or hold check at the FPGA. At a 5.0 ns shift, which the budget
       fails, the unit testbench passed.
     - moderate
     - The testbenches delay the SDRAM pins by the budget's pad figures and
       0.5 ns of trace, and the model checks command, write data and every
       read beat against the widened setup and hold windows of the budget.
     - ``make sdram-timing-sweep`` (each shift and trace passes or fails as
       the budget says); ``sdram-tb`` and ``top-tb-short`` at the 4.0 ns
       shift

Review of the later change
--------------------------

The sequenced trigger stage and the bank-conflict counters were reviewed
before their design work by a reviewer who had no part in the change and had
only the requirements and the plan of the change. The five faults below were
fixed in the plan before the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The window was judged on timestamps while the sequence moved in the
       order of issue. With a count of 1 and a window of 100 cycles, an A
       event stamped 1,000 and issued at 1,002 followed by a queued B
       stamped 995 and issued at 1,010 either discarded a valid A or fired
       on a B older than A. An unrelated event stamped 1,150 and issued
       ahead of a B stamped 1,080 closed the window early. Queue waits
       depend on SDRAM back-pressure, so one stimulus could trigger in one
       run and not in the next.
     - serious
     - The sequence follows the order of issue, like the single trigger.
       The window is a down-counter of core cycles that starts when A
       completes. An event stamped before the event that completed A never
       fires B, and the comparison covers the longest queue wait. The
       specification states that the distance between the A and B
       timestamps can differ from the window by that wait.
     - trace unit testbench against a model of the rules, with a B queued
       behind A and stamped before it; top-level test ``trace_sequence``
   * - C2
     - A window judged on 40-bit timestamp differences, with the count of A,
       a second comparator, a stored timestamp and the stage logic, came to
       about 220 LUTs against the trace unit's allowance of 204, before the
       read-back of the new registers.
     - moderate
     - The window is a down-counter, which removes the subtraction and the
       stored timestamp. The specification gives every width with its range.
     - growth table of the release run against release 1.0
       (``make utilization-growth``)
   * - C3
     - The lane allowance was written as exactly a tenth (649 of 6,490
       LUTs), which passes a check but is not under a tenth, and one average
       lane figure served all four lanes.
     - moderate
     - Each lane's allowance is the largest whole number strictly below a
       tenth of that lane's own release 1.0 figures.
     - growth table of the release run, one row per lane
       (``flow/baseline_release_1_0.tsv``)
   * - C4
     - The counters lag their cycle by one. A steal in cycle 99 sits in the
       sample register in cycle 100, and a SNAPSHOT with CLEAR in cycle 100
       copies the count up to cycle 98 and zeroes the counter, so the
       pending count falls in neither period. Steals come in about one cycle
       in five on literal data, so periodic clears lose counts often.
     - moderate
     - CLEAR loads each counter with its pending sample bit instead of zero.
     - lane testbench with SNAPSHOT and CLEAR at short intervals, the sum of
       the periods against an independent count; top-level test
       ``conflict_counters``
   * - C5
     - One comparator chosen by the stage tested the event that closed the
       window against B, not A. With A on code X, B on code Y and a window
       of 100, X at 1,000, X at 1,200 and Y at 1,250 left the sequence in
       stage A with a count of 0, while the rules fire on Y.
     - moderate
     - Each condition has its own comparator, and both are evaluated on
       every issued event. An event issued in the cycle in which the window
       runs out is judged as a stage-A event.
     - trace unit testbench case with the window running out on an event
       that matches A
