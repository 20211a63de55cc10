A Waiting Bad-Record Abort at a Contents Loss
=============================================

The engine kept ``record_taken`` and ``record_abort`` through an SDRAM
contents loss. Both cleared only at the core reset and at the record
restart, which comes once ``in_commit`` has equalled ``record_unit`` for four
cycles. At a contents loss the top level holds the engine's spool ports
down, which restarts the data path but left both flags set, and the receive
side drops its bad-record request and sets ``in_commit`` to ``in_free``. The
wait then ended only if the records that the host sent again happened to end
at ``record_unit``. Until then the engine took no new bad record
(``record_error && run_n && !record_taken``), so a later bad record stopped
the stream without a status frame. Maintenance is the contents loss that
resets no core, and the window was as long as the receive side could not
take the code-12 abort.

Tests
-----

Two top-level tests were written from the specification before the mend,
and a contents-loss sweep was added to the engine's rewind sweep. The
top-level tests drop the output of the first four blocks at the host, so
that all four are sent again from ``in_free`` and no resent record ends at
``record_unit``, and they fail as not reached if one does.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Test
     - On ``8753cd2``, before the mend
     - On ``d0dea61``
   * - ``record_abort_contents_loss``
     - The receive clock stopped at the read of unit 0x63, ``record_abort``
       rose for that unit, and maintenance was entered 10 us later with
       ``in_commit_core`` at 0x69 and ``in_free_core`` at 0x03. One code-14
       frame came when the clock returned, with ``STATUS`` still 0x7. The
       resent records ended at 0x06, 0x36, 0x66, 0x6C, 0x7D, 0x9E, 0xB7 and
       0xBA, and the second bad descriptor gave no status frame within
       1 ms, with ``IN_READ`` and ``IN_FREE`` at 0x7D. FAIL, 1,382 us
       simulated.
     - pass: ``record_abort`` fell 0.4 us after the entry, ``STATUS`` 0x3
       at the code-14 frame, aborts 14 then 12 (block 8 on stream 2), the
       whole ring back in credit, 1,020 us simulated, 238 s
   * - ``record_abort_contents_loss_rx_reset``
     - ``rx`` held in reset from 292.0 to 338.1 us with its clock running.
       The only status frame was code 12 on stream 2 naming block 2, no
       code-14 frame came, and ``IN_COMMIT`` was set back to 0x63, inside
       the ring that the loss had emptied, because the engine launched its
       request only after ``rx`` left reset. FAIL, 370 us simulated.
     - pass, 1,019 us simulated, 238 s
   * - ``make engine-rewind``, contents-loss trials
     - not run there (the engine had no ``ring_lost`` input). With
       ``--ring-lost-off`` on the mended engine, the loss 100 cycles after
       ``record_abort`` left the first abort waiting 20,000 cycles after
       the resend, and at 1,400 cycles 60 abort and ``STATUS`` checks failed
       in 30 trials.
     - pass: 540 trials, 1,683,487 cycles, beside the 630 rewind trials

The ``rx`` reset variant showed a second face of the same cause. While
``rx`` is in reset the record request cannot be launched, so the engine
launched it after the reset, and the receive side took it after the loss
and rewound ``in_commit`` into the lost ring.

Mend
----

``d0dea61`` gives the engine the input ``ring_lost``, which the top level
drives from ``cold_core``, the flop that holds the two spool ports down for
the loss. While it is high ``record_taken``, ``record_abort`` and the rewind
count clear, so the engine drops its flag before the receive side can take
the loss, and a request that was not launched is never launched. A request
that was launched reaches ``rx`` ahead of the transmit report with the loss
and is dropped when the loss is taken. A ``mem`` reset that keeps the
contents takes the ports down without ``ring_lost``, and its abort waits
for the rewind as before. The engine recorder and the replay of the trace
line-up test carry the new input.

On ``d0dea61`` these also passed: ``maintenance_blocks_in_flight``,
``contents_loss_rx_stopped``, ``contents_loss_during_drain``,
``in_commit_rewind``, ``maintenance_rx_stopped_status``,
``maintenance_rx_stopped_held``, ``lock_loss_rx_stopped_status``,
``bad_record_length``, ``bad_record_after_core_reset``,
``bad_record_rx_reset_before_rewind``, ``maintenance_drops_spool``,
``reset_pin_ring_pointers``, ``trace_lines_up`` and ``basic``, and ``make
lint``.

Not covered
-----------

Only one entry delay (10 us) and one set of block sizes were run at the top
level, and the descriptor is spoilt as it is written. The engine sweep moves
``ring_lost`` in the same cycle as both ports and does not place a loss in
the cycle between the record error and the rise of ``record_abort``. Both
top-level tests read signals inside the design, so they cannot run on the
netlist.
