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
   * - L2
     - A bad output slot descriptor stopped the ring reader until a restart,
       which read the same descriptor again. Only bit 4 of the transmit
       ``STATUS`` register showed it, no frame told the host, and output
       stopped for good.
     - serious
     - The reader counts the error, the stream aborts with code 13, and
       the status frame names the slot's block. The host submits that
       block again and answers with a skip acknowledge that carries its
       original length, from which the reader computes the slot size and
       goes on.
     - top-level test ``bad_slot_descriptor``
   * - L3
     - After a PLL lock loss longer than the SDRAM contents limit, both
       rings held lost data, and the engine read the lost input records.
       After every lock loss a status frame with the code of the abort
       before (0 after power-up) left ahead of the code-9 one.
     - serious
     - On the rise of ``sdram_cold`` the receive side aborts with code 14,
       sets ``in_commit`` and ``in_write`` to ``in_free`` at once, and the
       transmit side moves ``out_free`` to ``out_done``. No status frame
       leaves before the first receive report after a ``tx`` reset, nor
       while an abort is in progress.
     - top-level tests ``pll_lock_loss_10us`` (code 9, contents kept) and
       ``pll_lock_loss_100us`` (code 14)
   * - L4
     - The bad-record flag, unit and block crossed into ``rx`` through one
       synchronizer per bit that relied on the data settling a cycle
       early. An ``rx`` reset after the rewind and before the engine saw it
       ran the code-12 abort again, which could rewind blocks of the new
       stream. After a core reset the block came from the bad descriptor.
     - moderate
     - The request crosses in a handshake and is kept through ``rx``
       resets until its abort has run. After a core reset the engine names
       no block, and the receive side takes the block before ``out_done``
       from the transmit side.
     - top-level tests ``bad_record_length``, ``bad_record_after_core_reset``
       and ``bad_record_rx_reset_before_rewind``
   * - L5
     - With in-band status off a link loss was seen up to 10 ms late, and
       the PHY interrupt pin did nothing. The link-down limit was derived
       only at 1,000 Mb/s. A speed change with the link up switched the
       transmit side in the middle of a frame.
     - moderate
     - A falling edge of ``phy_int_n`` starts a poll at once (131.1 us
       bound). The limit is 546 ns at 100 Mb/s and 4,236 ns at 10 Mb/s.
       The transmit side takes a new speed only between frames.
     - top-level tests ``phy_interrupt``, ``link_down_limit_100``,
       ``speed_change_link_up`` and ``rx_clock_stop_autoneg``
   * - L6
     - A write to a read-only engine register, for example ``STATUS`` or a
       counter, changed nothing and answered without an error, while every
       other target answered such a write with an error. Host software that
       wrote a wrong offset of the engine could not tell that the write had
       been dropped.
     - moderate
     - The engine answers every write that it does not carry out with an
       error. Only ``CONTROL`` and ``SNAPSHOT`` take writes.
     - top-level test ``register_map``, which writes a read-only register of
       every target and expects an error
   * - L7
     - Of two MAC events of one side in one cycle only the first was kept,
       and an event that met a full crossing FIFO was dropped. Neither loss
       was counted, so a capture could miss events with ``DROPPED`` at 0.
     - moderate
     - Each crossing counts, in its source domain, the events that it drops
       and those that the MAC drops in one cycle, and sends the count into
       ``core`` as an entry of its own, which the front end adds to
       ``DROPPED``.
     - top-level test ``trace_losses``
   * - L8
     - ``WRITTEN`` also counted records lost at a ``mem`` reset, so an
       offload below it could return stale records of an earlier capture,
       and a partly filled burst completed later could be read half old.
       Nothing showed the host that a capture had lost records.
     - moderate
     - ``WRITTEN`` counts only the gap-free prefix of records in the SDRAM
       and stops at a ``mem`` reset. The bridge sends every ring position at
       or above ``WRITTEN`` as a zero word. ``CONTROL`` bit 3 ``BROKEN``
       shows a capture that lost records or SDRAM contents.
     - top-level tests ``trace_offload_beside_capture`` and
       ``trace_offload_mem_reset``
   * - L9
     - A write to the SDRAM access registers while ``ACCESS_COMMAND`` was
       busy was dropped but answered success, so the host could not tell
       that its address or data had not been taken.
     - moderate
     - The write answers with an error and changes nothing, as does an
       ``ACCESS_COMMAND`` other than read or write.
     - SDRAM unit testbench; top-level test ``register_write_errors``
   * - L10
     - A PLL lock loss over about 44 us postpones more than eight refreshes
       and loses the SDRAM contents, but the restart skipped the 200 us
       power-up wait and nothing noticed the loss.
     - serious
     - ``dfl_reset`` times the lock loss in ``ref`` and sets ``sdram_cold``
       after 40 us, below the 44.45 us limit. The MAC then aborts with code
       14 and restarts the rings (row L3). The controller repeats its
       power-up wait after an outage of 54.6 us or more.
     - SDRAM unit testbench cold restart; top-level tests
       ``pll_lock_loss_10us`` and ``pll_lock_loss_100us``
   * - L11
     - Seed 4 of the release 1.0 run missed ``mem125`` at 120.9 MHz on the
       path from the controller's ``running`` flag and the refresh strobe
       through eight LUTs into the arbiter's request decision.
     - moderate
     - The arbiter's grant decision no longer uses the controller's ready
       flag, and the controller judges a new head one cycle after loading
       it. A burst that meets an idle controller starts up to two cycles
       later.
     - SDRAM unit out of context at 167 MHz on four seeds; the full device
       on four seeds in the release run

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

Review of release 1.2
---------------------

The adjustable captures, the maintenance mode, the identification
register, the trace ring across laps and the host tool's bench commands were
reviewed before their design work by a reviewer who had no part in the
change. The reviewer had the requirements, the whole plan and the design at
release 1.1, and worked cases through the plan of release 1.2 against the
rest of the design and its budgets. The six faults below were fixed in the
plan before the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A scan sets the receive delay to 60 taps on a board where 42 fails.
       A renegotiation stops the receive clock for more than 10 us, so
       ``rx`` is held in reset. A controller reset with ``rx`` either loads
       42 into the cell, and every later frame fails its FCS, or keeps
       counting from 42 while the cell holds 60, so a later write of 60
       moves the cell to 78. A phase controller reset by ``mem`` or a lock
       loss reports the static phase while the PLL keeps the moved one, so
       writing the scan's setting back lands 0.75 ns further, past read
       setup. A reset that cuts a MOVE or PHASESTEP pulse leaves an
       uncounted step.
     - serious
     - The controllers, their targets and their counts sit in ``ref`` and
       share the reset of the cell that they track. No reset cuts a step
       pulse. On its own reset a controller loads the cell's reset value.
     - top-level ``rx_scan_moved_window`` and ``rx_delay_survives_resets``
       (link loss, ``rx`` reset, ``mem`` reset and lock loss after the scan);
       ``make knobs-tb`` (reset values, step pulses, the ``ref`` reset) with
       ``make knobs-plant``
   * - B2
     - A scan was allowed whenever no stream was open and no capture was
       armed. After a link loss, committed input blocks and up to 31
       unacknowledged output slots are still in the SDRAM, and a stopped
       capture can be unread. The scan's address-line test writes into the
       rings and into trace record 0, and at 18 of 32 phase steps the
       controller's own bursts and refreshes are mis-sampled. The engine
       then compresses overwritten input into valid Deflate, the reader
       resends overwritten slots, and an offload returns pattern words as
       records with ``BROKEN`` clear.
     - serious
     - The SDRAM knob moves only in a maintenance mode. Entering it declares
       the contents lost as a long lock loss does: streams abort with code
       14, the rings and credits restart, the capture is marked broken, and
       every spool port is held not ready. Leaving it restarts the
       controller at the chosen setting.
     - top-level ``maintenance_drops_spool``,
       ``phase_write_outside_maintenance`` and ``knob_write_while_stepping``
   * - B3
     - A wrapped capture that is still armed was offloaded oldest first. The
       oldest position is where the writer goes next, about 82 us later,
       and the offload has the lowest priority, so while the lanes drain
       the writer overtakes the read pointer. The reply then carries
       records up to 0.67 s newer in place of the oldest, with good status
       and no zero words.
     - serious
     - Earlier-lap positions are returned only for a capture that is done or
       stopped. While a capture is armed, an offload returns the current
       lap below ``WRITTEN``, as in release 1.1.
     - top-level ``trace_wrap_late_trigger`` and
       ``trace_wrap_offload_armed``; the bridge offload testbench in ``make
       trace-tb``
   * - B4
     - On the assumed figures the SDRAM phase passes from 2.853 ns (command
       setup) to 4.927 ns (read setup). A board round trip 2.0 ns longer
       than assumed leaves no passing phase on the fixed capture edge, so
       the image would have to be rebuilt.
     - minor
     - The capture edge (``CAPTURE_DELAY`` 4 or 5) is part of the knob, and
       the budget states the range of board trace delays that the knob
       covers.
     - ``make io-timing`` over every knob setting; top-level
       ``sdram_round_trip_band`` and ``sdram_scan_moved_window``
   * - B5
     - PRE_COUNT 6,000,000 with POST_COUNT 4,000,000 is legal, but a wrapped
       ring keeps only 4,388,607 records before the trigger, so an offload
       from ``START_INDEX`` labels 1,611,393 post-trigger records as
       pre-trigger. A clamp in the trace unit would cost about 35 LUTs
       against the 7 left.
     - minor
     - ``START_INDEX`` and ``TRIGGER_INDEX`` are ring positions. The host
       tool works out which records the ring still holds and never labels
       one as pre-trigger that is not.
     - host tool tests ``test_wrapped_capture_above_the_ring`` and
       ``test_pre_trigger_never_older_than_held`` (``make mac-host-test``)
   * - B6
     - The top level simulates about 17.5 s of wall time per millisecond.
       The host tool's 10 s run limit, 0.1 s resend and 0.2 s abort timers
       fire long before one 64 KiB block has crossed, so a raw-socket run
       against the simulation aborts its own stream.
     - minor
     - Every timer of the host tool takes its time from one clock source,
       which the harness sets to simulation time. The board defaults are
       unchanged.
     - ``make host-tap``, the host tool against the Verilator top level
       through a TAP device on simulated time

Findings for unattended runs
----------------------------

These faults were listed among the known issues of release 1.1, found by
reasoning about long runs on real traffic, and are fixed or bounded by a
stated rule in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The rule that an event stamped before the completing A never fires B
       compared eight timestamp bits, which holds only for queue waits of up
       to 64 cycles. When the ring writer holds record slots back, a queued
       event waits longer, so a B stamped before A could fire the trigger.
     - moderate
     - An event issued in the 63 core cycles after a cycle in which a record
       waited at the full record crossing never moves the sequence. Every
       event that moves it has then waited at most 64 cycles, so the compare
       is exact. ``OVERFLOW`` shows whether a capture met the hold.
     - trace unit testbench cases "sequence fill and hold in stage B",
       "sequence B stamped before A, issued late" and "sequence armed again
       in stage B, held"; top-level ``trace_sequence`` judges triggers near
       the window's end
   * - U2
     - A restart (resend request, link return, ``tx`` reset) while the reader
       was stopped at a bad output slot counted a second slot error and
       aborted the stream that the host had opened after the first code-13
       status frame.
     - moderate
     - The error stays open through restarts and ``tx`` resets, and the
       reader stops again at the same block without counting. A skip of that
       block is held until the reader stops there.
     - top-level ``slot_restart_while_stopped``; MAC testbench
       ``slot_error_restart``
   * - U3
     - A skip acknowledge that waited in the acknowledge crossing was replaced
       by a later ordinary acknowledge, so the skip was lost and the reader
       stayed stopped.
     - moderate
     - Skips and ordinary acknowledges wait in separate holders, and a
       waiting skip crosses first.
     - top-level ``skip_then_ack_in_crossing``
   * - U4
     - The receive clock stopped until the SDRAM power-up had ended. The
       receive side's synchronizer of ``sdram_cold`` runs on that clock, so
       it never saw the loss, and the reader read the lost ring.
     - serious
     - The transmit side counts every contents loss and carries the count to
       the receive side in the transmit report. A loss merges into any abort
       that is draining, ``in_write`` rewinds to ``in_free`` at once, and
       ``core`` shows the engine an empty input ring until the receive side
       has rewound.
     - top-level ``contents_loss_rx_stopped``, ``contents_loss_during_drain``
       and ``in_commit_rewind``; MAC testbench ``contents_loss_rx_stopped``
   * - U5
     - After a core reset, four arms that issued nothing reused capture tag 0
       while the writer still reported its old count for tag 0, so
       ``WRITTEN`` could show records of a capture from before the reset.
     - moderate
     - The writer reports tag 3 after a core reset, and the capture tag
       steps only past a capture that issued a record, including a record
       issued in the cycle of the arm. One case remains and is stated: three
       captures in a row with no write acknowledged, which only maintenance
       causes.
     - trace unit testbench cases "WRITTEN across a core reset", "WRITTEN
       across a core reset with the port held" and "arm in the cycle of a
       first record"
   * - U6
     - ``BROKEN`` was set with nothing lost when the last acknowledges had
       arrived but not been polled into ``core`` before a ``mem`` reset, and
       losses while a crossing was in reset were not counted.
     - minor
     - Both are kept as stated rules in the trace specification, because a
       fix costs more LUTs than the trace unit has left. ``BROKEN`` set means
       that the ring may not hold every record below ``WRITTEN``.
     - trace unit testbench case "BROKEN with nothing lost" and the crossing
       testbench in ``make trace-tb``
