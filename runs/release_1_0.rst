Release 1.0
===========

The release run took commit ``3c9eae8`` into a clean clone with no ``build/``
folder and ran ``make release`` there, five steps at a time and six
top-level tests at a time (``RELEASE_JOBS`` 5, ``RELEASE_TOP_TB_JOBS`` 6). It
started at 22:23 UTC and ended at 23:22 UTC, on a machine that other work
shared for most of the run. Every one of its 20 steps passed in 3,548 s
("release: every step passed").

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Step
     - Result
     - Figure
   * - ``model``
     - pass
     - lane 13,399,087 states in 149 s, spool 3,743,406 in 42 s, spool order
       13,801,030 in 83 s
   * - ``unit-tb-full``
     - pass
     - 364 passed, 0 failed, both wrapper views
   * - ``unit-tb-icarus``
     - pass
     - 24 passed, 0 failed in Icarus, both views
   * - ``unit-tb-faults``
     - pass
     - 9 planted faults caught, 5 proved equivalent
   * - ``lane-rate``
     - pass
     - 0.7574 to 0.9844 bytes per core cycle, both views
   * - ``trace-tb``, ``trace-faults``
     - pass
     - 97 passed, 0 failed; every planted trace fault caught
   * - ``sdram-test``, ``sdram-plant``
     - pass
     - spool and crossing testbenches passed, every planted SDRAM fault
       caught
   * - ``mac-test``
     - pass
     - 16 host tests and 19 MAC testbench tests passed
   * - ``top-coverage``
     - pass
     - 43 passed, 0 failed, line coverage 97.3 % (1,949 of 2,004 points)
   * - ``top-rate``
     - pass
     - input 119.88 of the wire's 119.90 MB/s on every corpus file, every
       block checked against the model; worst-case literals filled the
       output wire (119.58 MB/s), SDRAM at most 541.3 MB/s
   * - ``netlist-smoke``
     - pass
     - ``basic`` passed on the synthesized netlist (build 2,432 s, run 29 s)
   * - ``four-state``
     - pass
     - 19 outputs free of unknown values from 50 to 400 us
   * - ``synth``, ``sides``
     - pass
     - 43 same-clock signals between the die's edges, none with logic
       between
   * - ``pnr``, ``pnr-seeds``
     - pass
     - committed seed 1 and seeds 2 and 3 met every clock, hold too; seed 4
       missed ``mem125``
   * - ``io-timing``
     - pass
     - 7 budgets, none failed
   * - ``bitstream``
     - pass
     - packed with ``ecppack --compress`` from seed 1 (not committed)

Place and route
---------------

The seeds were placed and routed all four at once (``--placer static``,
nextpnr-ecp5 0.11.1, no floorplan). ``flow/seed_table.py`` printed:

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      189.07       69.30      137.08      133.30      131.32     0  met
       2      138.68       69.70      136.20      140.41      133.80     0  met
       3      183.22       71.06      142.11      141.40      119.65     0  met
       4      153.75       73.64      120.86      135.50      125.80     0  MISSED
   seeds: committed seed 1 met, 2 of 3 other seeds met

``clk_txc`` reached 201.8 to 227.6 MHz. The figures are those of Place and
Route 09, which placed the same RTL, constraints and flow at ``a9140b1``, so
nextpnr repeated its result exactly. Seed 4 misses on the SDRAM arbiter's
request decision (Place and Route 09, Worst paths). The report check of seed 1
printed:

.. code-block:: text

   check: clocks without interior paths: clk_sdram
   check: 0 error(s)
   cdc: 2124 crossing bits, 0 error(s)
   sides: 43 same-clock signals between sides, 0 not register to register

.. image:: release_1_0.png

The placed design holds 50,728 LUTs, 25,655 flip-flops, 129 block RAMs, no
multiplier and 164 of the 365 I/O (Floorplan, Utilization).

Interface budgets
-----------------

.. code-block:: text

   io-timing: ok   RGMII receive                  setup   0.085 ns  hold   0.093 ns
   io-timing: ok   RGMII transmit                 setup   0.566 ns  hold   0.566 ns
   io-timing: ok   SDRAM command and write data   setup   1.147 ns  hold   2.401 ns
   io-timing: ok   SDRAM read capture             setup   0.927 ns  hold   2.771 ns
   io-timing: ok   FIFO bridge input              setup   0.734 ns  hold   0.593 ns
   io-timing: ok   FIFO bridge output             setup   1.969 ns  hold   5.608 ns
   io-timing: ok   MDIO                           setup 191.335 ns  hold  18.985 ns
   io-timing: 7 budgets, 0 failed

The figures rest on the assumed values that ``io-timing`` prints first, among
them the 0.5 to 1.5 ns primary clock delay (design review row R7).

Line rate
---------

``make top-rate`` ran every run of 10 ms of simulated time with the trace
fill source on, and checked every output block against the model. The planted
spoiled model stream was caught (``spoiled_text``: block 0 differs from the
model at byte 100).

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 12 14 12 10

   * - Run
     - Input (MB/s, wire limit)
     - Output (MB/s)
     - Blocks checked
     - SDRAM (MB/s)
     - Peak spool (KiB)
     - Wall (s)
   * - ``rate_zero``
     - 119.88 of 119.90
     - 0.77
     - 19 of 19
     - 331.0
     - 409
     - 164
   * - ``rate_repeat``
     - 119.88 of 119.90
     - 46.93
     - 19 of 19
     - 409.2
     - 481
     - 184
   * - ``rate_text``
     - 119.88 of 119.90
     - 70.81
     - 19 of 19
     - 444.7
     - 545
     - 210
   * - ``rate_records``
     - 119.88 of 119.90
     - 46.02
     - 19 of 19
     - 403.4
     - 545
     - 204
   * - ``rate_random``
     - 119.88 of 119.90
     - 119.61
     - 19 of 19
     - 533.7
     - 553
     - 196
   * - ``rate_mix_coarse``
     - 119.88 of 119.90
     - 56.71
     - 19 of 19
     - 425.4
     - 545
     - 182
   * - ``rate_mix_fine``
     - 119.88 of 119.90
     - 70.09
     - 19 of 19
     - 443.9
     - 481
     - 164
   * - ``worst_literals``
     - 119.88 of 119.90
     - 119.58
     - 19 of 19
     - 541.3
     - 625
     - 182
   * - ``held_text_512``
     - 110.08 of 111.50
     - 108.07
     - 2150 of 2150
     - 476.8
     - 499
     - 154
   * - ``held_text_4096``
     - 119.34 of 119.58
     - 98.67
     - 292 of 292
     - 434.2
     - 532
     - 150
   * - ``held_text_65536``
     - 119.88 of 119.90
     - 95.47
     - 19 of 19
     - 407.3
     - 1025
     - 158

The credit run ``credit_text`` passed in 2697 s: 518 blocks sent and
518 committed, 11 of them compressed and checked before the end, the input ring
filled to 31.97 MiB and credit fell to 6 units, with no abort and no loss.
``runs/top_rate.rst`` explains each run.

What was not run
----------------

``make top-tb-full`` was left out, because ``top-coverage`` runs the same set
in the coverage build and fails when a test fails. ``make lineup-test`` is the
same test as ``trace_lines_up`` of that set. ``make sdram-timing-sweep``,
``make check-constraints``, ``make pins`` and the planted faults of CI are not
release steps. The last two ran in the CI run of ``bd4fa62``, which has the
same RTL and LPF. The bitstream was not loaded on a board.
