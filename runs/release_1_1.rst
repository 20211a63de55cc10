Release 1.1
===========

Release 1.1 is commit ``4ad067e``. Its release run took that commit into a
clean clone with no ``build/`` folder and ran ``make release`` there, five
steps at a time and nine top-level tests at a time (``RELEASE_JOBS`` 5,
``RELEASE_TOP_TB_JOBS`` 9). It started at 09:30 UTC on 2026-12-21 and ended
after 5,551 s, beside the place and route of another branch and, from
10:11, the release run of ``f49b873`` (run record "Release 1.1, MAC Timing
Pass") on the same 15-core machine, so its wall times are those of a shared
machine. Every one of its 25 steps passed ("release: every step passed").

The commit holds the RTL of the two earlier release 1.1 runs (run records
"Release 1.1, First Run" and "Release 1.1, Second Run") with the fixes that
followed them: the signal between the die's edges lands in a register, the
crossing check follows nextpnr's carry cells, the output ring reader and
the SDRAM controller take their decisions from registers (Place and Route
11), the trace writer offers its room and records from registers (record
"Trace Unit, Writer Flags from Registers"), and the writer's buffer is
marked ``no_rw_check`` so that synthesis builds no bypass around it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Step
     - Result
     - Figure
   * - ``model``
     - pass
     - lane 13,399,087 states in 179 s, spool 3,743,406 in 52 s, spool order
       13,801,030 in 99 s, each against a limit of 300 s
   * - ``unit-tb-full``
     - pass
     - 392 passed, 0 failed, both wrapper views, with the conflict counters
       checked against an independent count
   * - ``unit-tb-icarus``
     - pass
     - 28 passed, 0 failed in Icarus, both views
   * - ``unit-tb-faults``
     - pass
     - 9 planted faults caught, 0 missed, 5 proved equivalent
   * - ``lane-rate``
     - pass
     - 0.7574 (records) to 0.9844 (zeros) bytes per core cycle, both views
   * - ``trace-tb``
     - pass
     - 149 passed, 0 failed
   * - ``trace-faults``
     - pass
     - every plant caught ("plant: 0 fault(s) missed"), among them the ten
       of the sequenced trigger
   * - ``sdram-test``, ``sdram-plant``
     - pass
     - spool, crossing and arbiter testbenches passed, every planted SDRAM
       and crossing fault caught
   * - ``mac-test``
     - pass
     - 19 host tests and 22 MAC testbench tests passed
   * - ``top-coverage``
     - pass
     - 62 passed, 0 failed, line coverage 97.9 % (2,117 of 2,163 points)
   * - ``top-rate``
     - pass
     - input 119.88 of the wire's 119.90 MB/s on every corpus file, every
       block checked against the model; worst-case literals 119.57 MB/s
       out, carrying 106.28 MB/s of input; trace 0.2499 records per core
       cycle with 0 dropped and 0 overflow; SDRAM at most 541.3 MB/s; credit
       run 518 blocks, least credit 6 units (65.4 minutes, three runs at a
       time)
   * - ``netlist-smoke``
     - pass
     - ``basic`` passed on the synthesized netlist (build 4,011 s, run 53 s)
   * - ``four-state``
     - pass
     - no unknown control output from 50 to 400 us, 32 SDRAM commands, 0
       model errors
   * - ``synth``
     - pass
     - 34,062 LUT4, 5,328 CCU2C, 712 TRELLIS_DPR16X4, 27,491 flip-flops, 129
       DP16KD, no multiplier; LUT estimate 48,990 of 83,640 (plan 48,000)
   * - ``sides``
     - pass
     - 43 same-clock signals between the die's edges, 0 not register to
       register
   * - ``pnr``
     - pass
     - seed 1 met every clock with no hold violation; crossing check 71,667
       bits, 0 errors
   * - ``pnr-seeds``
     - pass
     - seed 1 and seeds 2 and 3 met every clock, seed 4 missed
       ``rgmii_rxc`` (table below)
   * - ``io-timing``
     - pass
     - 8 budgets, 0 failed (External Interface Timing, Results)
   * - ``bitstream``
     - pass
     - ``build/flow/dfl_top.bit`` packed with ``ecppack --compress``
   * - ``lpf-compare``
     - pass
     - 164 pin, 164 I/O standard and 7 clock lines, 0 differences against
       release 1.0 (``3c9eae8``)
   * - ``utilization-growth``
     - pass
     - each lane +85 LUTs (at most +622) and +197 flip-flops (at most
       +263), the trace unit +197 LUTs (at most +204) and +129 flip-flops
       (at most +174), no new block RAM
   * - ``lane-ooc-seeds``
     - pass
     - 76.95, 81.16, 76.15 and 84.55 MHz on seeds 1 to 4 against 67
   * - ``trace-ooc-seeds``
     - pass
     - ``core_clk`` 74.22, 75.44, 73.49 and 73.41 MHz against 67,
       ``mem_clk`` 190.88, 195.69, 189.90 and 191.20 MHz against 167
   * - ``sdram-ooc-seeds``
     - pass
     - ``mem_clk`` 183.05, 183.05, 184.26 and 181.92 MHz on seeds 1 to 4
       against 167

Place and route
---------------

The four seeds were placed and routed at once (``--placer static``, no
floorplan); each took 31 to 36 minutes. ``flow/seed_table.py`` printed:

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      173.79       68.67      150.04      133.76      130.82     0  met
       2      166.94       65.68      137.34      127.39      130.57     0  met
       3      144.34       66.88      137.31      129.28      136.95     0  met
       4      198.69       67.76      127.31      114.25      131.01     0  MISSED
   seeds: committed seed 1 met, 2 of 3 other seeds met

The committed seed and two of the three others meet every clock, hold
included, with no allow option, so the design closes again on the pins and
clocks of release 1.0. The worst paths of nextpnr's report are, by seed:

.. code-block:: text

   seed 1  clk_mem125  u_mac.u_core.u_tx_regs read answer into rb_rsp_rdata     1.48 ns logic, 5.19 ns routing
   seed 1  rgmii_rxc   receive MDIO synchronizer into u_rx.drain_code           2.02 ns logic, 5.46 ns routing
   seed 1  clk_core    lane 2 bucket epoch write data into u_engine.lost_due    3.67 ns logic, 10.89 ns routing
   seed 2  clk_mem125  spool cold-start synchronizer into u_ctrl.next_write     1.84 ns logic, 5.45 ns routing
   seed 4  rgmii_rxc   u_rx.header_done into the enable of u_rx.is_input        2.19 ns logic, 6.56 ns routing

Seed 4 misses ``rgmii_rxc`` at 114.25 MHz (8.75 ns against 8.00) in the
receive header decision, with three quarters of the path in routing. Run
11b (``d10ec65``, without the writer's ``no_rw_check``) missed the same
clock on seed 4 at 122.62 MHz, and ``mem125`` too (Place and Route 11).

.. image:: release_1_1.png

The placed design of seed 1 holds 52,605 LUTs, 27,158 flip-flops, 129 block
RAMs, no multiplier and 164 of the 365 I/O (Floorplan, Utilization).

Crossings, budgets and sides
----------------------------

The crossing check of the ``pnr`` step read 68,463 cells and followed
220,462 routed connections to 71,667 crossing bits in 7 clocks, with 0
errors. The tightest are the two MAC event FIFOs into ``core`` at 29.92 and
29.82 ns against the 40.00 ns that a FIFO word allows (Clocks and Resets,
Release crossings). ``make io-timing`` read 839 nets at I/O cells:

.. code-block:: text

   io-timing: ok   RGMII receive                  setup   0.085 ns  hold   0.093 ns
   io-timing: ok   RGMII transmit                 setup   0.566 ns  hold   0.566 ns
   io-timing: ok   SDRAM command and write data   setup   1.147 ns  hold   2.401 ns
   io-timing: ok   SDRAM read capture             setup   0.927 ns  hold   2.771 ns
   io-timing: ok   SDRAM DQ turnaround            read-write   4.790 ns  write-read  20.603 ns
   io-timing: ok   FIFO bridge input              setup   0.734 ns  hold   0.593 ns
   io-timing: ok   FIFO bridge output             setup   1.969 ns  hold   5.608 ns
   io-timing: ok   MDIO                           setup 194.758 ns  hold  15.562 ns
   io-timing: 8 budgets, 0 failed

``make sides`` listed 43 same-clock signals between the MAC, the SDRAM unit
and the bridge, none with logic between its registers. ``make lpf-compare``
compared the LPF with that of release 1.0 line by line:

.. code-block:: text

   lpf-compare: constraints/dfl_top.lpf against 3c9eae8c0d6c5aa3f2fbf48dd5abd14e8ea99f58
   lpf-compare: 164 I/O standard lines, 7 clock lines, 164 pin lines, 0 differences

Growth
------

.. code-block:: text

   unit-growth: Match lane 0: LUTs 6227 to 6312 (+85, at most +622), flip-flops 2661 to 2858 (+197, at most +263), block RAMs 26 to 26: within
   unit-growth: Trace trigger, timestamp and capture: LUTs 2639 to 2836 (+197, at most +204), flip-flops 1897 to 2026 (+129, at most +174), block RAMs 5 to 5: within
   unit-growth: every bounded unit within its allowance

Lanes 1 to 3 gave the same line as lane 0. The trace unit has 7 LUTs left
of its allowance.

Not run, not checked
--------------------

- ``top-tb-full``, ``lineup-test`` and ``sdram-timing-sweep`` are not
  release steps: ``top-coverage`` runs the same 62 tests, ``trace_lines_up``
  among them, and the sweep last ran on release 1.0 (run record "SDRAM
  Read Timing in Simulation").
- The MAC out of context (``make mac-ooc-seeds``) is not a release step and
  was not run on this commit; its last figures are those of ``f472695``
  (run record "Out-of-Context Timing of the MAC, Second Pass").
- The bitstream was packed, not loaded: no board was at hand.
- The model lane run took 179 s here and 261 s in the concurrent run of
  ``f49b873`` on a more loaded machine, against its 300 s limit.
