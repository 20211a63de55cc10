Defects of Release 1.2 and Their Tests
======================================

Seven defects of release 1.2 break rules that the specification states. Each
got a test written from the specification before its mend, and each test
was run on the RTL of ``316e693``, the head of ``main`` after release 1.2,
where it failed as below. The mends came on separate branches and were
merged by ``cd69a27``. The release 1.3 run gives the results on the mended
RTL (run record "Release 1.3").

Failures on the base RTL
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Test
     - How it failed on ``316e693``
     - When
   * - ``reset_pin_ring_pointers``
     - After a 1 us press of the reset pin the engine's ``IN_READ`` and
       ``IN_FREE`` read 0x0007C and ``OUT_RESERVE`` and ``OUT_DONE``
       0x0008C, as before the press, the MAC's ``OUT_DONE`` read 0x0008C,
       a code-13 status frame had left, and the first credit frame granted
       524,412 units, above the 2^19 units of the ring.
     - 655.5 us simulated
   * - ``maintenance_blocks_in_flight``
     - Maintenance was entered with ``IN_READ`` at 0x00090 and ``IN_FREE``
       at 0x00030. The engine read unit 0x00090 with its ``in_commit`` at
       0x00030, then units 0x000C0, 0x00091 and 0x00092, and the host got
       two code-12 status frames and none with code 14.
     - 599.4 us simulated
   * - ``make engine-rewind``
     - 121 trials passed. At a rewind 4 cycles before the ports returned,
       with the ports down for 7 cycles, the read of unit 0x01599 was taken
       while ``pointers_valid`` was low, the data path restarted with it in
       flight, the unit was read again, the old beats arrived after the
       restart, and no slot completed in the next 100,000 cycles.
     - cycle 248,034
   * - ``rx_reset_status_order``
     - Each of the four ``rx`` resets was followed 3.5 us after the write by
       a status frame of the old stream, and the code-8 frame of the new
       stream came 0.7 to 6.5 us after it.
     - 1,379 us simulated
   * - ``maintenance_rx_stopped_held``
     - A status frame with code 0 and stream 0 left 20.9 us after the
       receive clock returned, ahead of the code-14 frame of stream 1.
     - 616 us simulated
   * - ``maintenance_rx_stopped_status``
     - The same stale frame, then a code-12 frame on stream 3, three aborts
       and no code-14 frame, because the engine read beyond the rewound
       ring.
     - 1,189 us simulated
   * - ``skip_then_resend``, ``resend_skip_ack_back_to_back``
     - ``TX_SLOT_ERRORS`` read 2 and a code-13 status frame on stream 2
       named block 3 again, and no output of block 4 followed the resend.
     - 435 and 438 us simulated
   * - ``reset_pin_closes_rows``
     - A row opened at 302.423 us, just before the press, was reported by
       the SDRAM model at 402.4 us, and stayed open for 223.1 us.
     - 534.9 us simulated
   * - ``maintenance_leave_closes_rows``
     - A row opened 2.5 us before the leave stayed open for 203.9 us, through
       the 200 us power-up wait.
     - 556.2 us simulated
   * - ``beats_under_mixed_traffic``
     - With input writes alone ``BEATS`` moved 6 units for 211 bursts, which
       passed. With the traffic mixed it moved 89 units for 3,011 bursts
       (94.1 units), 5.4 % low.
     - 949.8 us simulated

Each check was also seen to hold where the rule holds on that RTL: the
pointer and credit checks after power-up, a copy of
``maintenance_blocks_in_flight`` with dispatch held (one code-14 frame, no
read beyond ``in_commit``, uncommitted), ``lock_loss_rx_stopped_status``,
whose ``tx`` reset drops the old report, the rows before each restart, and
``BEATS`` under input writes alone. The model's row check and the rewind
sweep were seen to fail on planted faults (``make sdram-plant``, the sweep's
``--break-expected``). The old-stream credit frame of an ``rx`` reset was
never provoked by a committed test.

The restored check of ``skip_then_ack_in_crossing`` (no block twice but the
two that the test's resend sends again, and nothing from the release of the
held skip to the end) passed on ``316e693``.

Mends
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Defect
     - Mend
   * - Ring pointers after the reset pin
     - ``pointers_valid`` falls with the engine's core reset, and while it
       is low the engine shows its restart copies, so the shell's held
       copies and Gray sources load 0 after a press.
   * - Maintenance with blocks in flight
     - ``sdram_cold`` takes the engine's two spool ports down through one
       core synchronizer, and the MAC sees the loss 65 ``ref`` cycles later,
       so the engine has restarted from ``in_free`` before the receive side
       rewinds ``in_commit``.
   * - Bad-record restart beside a port return
     - ``reads_idle`` includes the loads of its own cycle, and the restart
       drives the data-path reset in the next cycle.
   * - Stale frames after an ``rx`` reset
     - The transmit side drops the receive report while its crossing is
       down, and a credit frame waits while the report shows an abort in
       progress and for one cycle after each new report.
   * - A skipped slot aborted again
     - The slot error stays open until an acknowledge frees its slot, and
       each skip is kept per unacknowledged block until its slot is freed.
   * - tRAS after the reset pin and the leave
     - The reset unit asks for the 200 us wait only at the first start and
       after a LOCK outage of 54.6 us or more, so every other start closes
       open rows at once.
   * - Lost ``BEATS`` counts
     - Both beats of a cycle are counted.

The first mend of the tRAS defect kept a never-reset flag in the SDRAM
controller and left out the wait at every start after the first. It made
``lock_loss_rx_stopped_status``, ``pll_lock_loss_100us`` and
``contents_loss_rx_stopped`` fail on the SDRAM model's rule that a clock
stopped for more than eight refresh intervals needs the whole power-up
sequence again ("command before the power-up wait has passed"), so the
decision moved to the reset unit, which times the outage.

On the merged RTL ``reset_pin_ring_pointers`` then failed with four blocks
outstanding after 1,000 us. The cause was the test: it began its new host
session only once the SDRAM read as running, which with the faster start
came after the first credit frame of the new stream, so the old session
took that frame and the new one waited for the next credit frame 1 ms
later. With the old start the frame had been missed by 3.7 us as well, and
the test passed only because its time limit began 190 us later. The session
now begins at the release of the pin, and the test passed.

Integration runs on the merged RTL (before ``cd69a27``, same RTL) passed the
tests above, the short set, ``maintenance_drops_spool``,
``contents_loss_during_drain``, ``pll_lock_loss_10us``,
``pll_lock_loss_100us``, ``first_access_after_reset``,
``slot_restart_while_stopped``, ``identification``, ``make sdram-test``,
``make sdram-plant``, ``make knobs-tb``, ``make knobs-plant`` and ``make ci``
(605 s).

Weaknesses found and not mended
-------------------------------

- ``record_taken`` and ``record_abort`` clear only at the core reset and the
  record restart. A contents loss while a bad-record abort waits therefore
  keeps the flag through the data-path restart. Found by reading, not run
  here, and mended later (run record "A Waiting Bad-Record Abort at a
  Contents Loss").
- ``pointers_valid`` now falls with the core reset itself. The reset is
  asserted without the clock only when the PLL is down, as every domain
  reset assumes. If the core clock still ran then, the held pointer copies
  could take some bits of a new value.
