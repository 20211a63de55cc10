Lane Rate on the Rate Corpus
============================

The rates below were measured with ``make lane-rate`` on a snapshot of commit
``485c3761ea2e89b62fb0050bfdf24adde3d5e9d8`` (``make unit-tb-snapshot``, then
``make lane-rate UNIT_TB_RTL=build/unit_tb/snapshot/rtl``). Snapshots of
``047de61``, ``00112c5`` and ``65a3ee6`` gave the same cycle counts. Each
file of the rate corpus ran through one lane alone at full length, with input
always offered, ``tok_ready`` always high and seed 1. The rate is the file size over
the cycles from the first input beat of the first block to the end-of-block
token of the last, both counted. Every token of every run matched the model.

.. code-block:: text

   tb: core reset 0 released at cycle 5
   tb: blk_ready rose 512 cycles after reset 0
   tb: PASS rate_text.bin, 4 blocks, 77407 tokens, 0 core resets, 344319 cycles
   tb: RATE rate_text.bin 262144 bytes in 343735 cycles, 0.7626 bytes per cycle

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Cycles
     - Bytes per cycle
   * - ``rate_zero.bin``
     - 262,144
     - 266,301
     - 0.9844
   * - ``rate_repeat.bin``
     - 262,144
     - 289,508
     - 0.9055
   * - ``rate_text.bin``
     - 262,144
     - 343,735
     - 0.7626
   * - ``rate_records.bin``
     - 262,144
     - 346,130
     - 0.7574
   * - ``rate_random.bin``
     - 262,144
     - 327,745
     - 0.7998
   * - ``rate_mix_coarse.bin``
     - 262,144
     - 314,158
     - 0.8344
   * - ``rate_mix_fine.bin``
     - 262,144
     - 319,611
     - 0.8202

The ASIC and FPGA views gave the same cycle count on every file. Every file
meets the specification's 0.625 bytes per cycle. The lowest margin is on the
database-like records, at 21 % above the target.

First attempt
-------------

The first run, on commit ``f68807d``, stopped in every file before the first
block. The lane's own order check in the selector fired during the power-up
reset, because Verilator starts every register with random contents and the
check was not gated by the reset:

.. code-block:: text

   dfl_lane_match: position 104353 reached the selector out of order (next 61077, front 11974)

Commit ``ee99f36`` gated the check with the reset. The same runs at seed 2 on
``f68807d`` had given the figures above to the last cycle.

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed
     - Runs passed
   * - ``f68807d``
     - 1
     - 0 of 14
   * - ``f68807d``
     - 2
     - 14 of 14
   * - ``047de61``
     - 1
     - 14 of 14
   * - ``00112c5``
     - 1
     - 14 of 14
   * - ``485c376``
     - 1
     - 14 of 14

Not checked
-----------

The rate was measured on one lane without the encoder, the scheduler or the
SDRAM, so it says nothing about back-pressure from the packer or the spool.
The check itself was seen to fail once, on a behavioural stand-in lane that
took a data beat only every eighth cycle (0.4990 bytes per cycle on
``rate_zero.bin``), which is not part of the project.
