Release 1.3, First Run
======================

The first release run of release 1.3 took commit ``cd69a27`` into a clean
clone with no ``build/`` folder and ran ``make release`` there, six steps at
a time and nine top-level tests at a time (``RELEASE_JOBS`` 6,
``RELEASE_TOP_TB_JOBS`` 9). It started at 06:16 UTC on 2026-12-22 on the
15-core machine. The commit mends the seven defects of release 1.2 (run
record "Defects of Release 1.2 and Their Tests"), raises ``VERSION`` to
0x0001_0103 and commits seed 3 for place and route.

The machine was replaced before the run's build folder and log were copied,
so the figures below are the ones read off the log while the run went on.
At 07:37 UTC, 34 of the 37 steps had passed, ``host-tap`` and
``mac-ooc-seeds`` had failed, and ``top-rate-drain`` was still running. Its
result was never read. A later defect (a waiting bad-record abort at a
contents loss) changed the engine's RTL after this run, so the release was
run again, and this run decided only the committed seed and the mend of the
``host-tap`` step.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Step
     - Result
     - Figure
   * - ``pnr``, ``bitstream``, ``sides``, ``lpf-compare``
     - pass
     - seed 3 met every clock, hold too; 164 pin, 164 I/O standard and 7
       clock lines, 0 differences against release 1.0
   * - ``pnr-seeds``
     - pass
     - the committed seed and two of the three others met (table below)
   * - ``io-timing``, ``io-timing-test``
     - pass
     - RGMII receive window taps 38 to 44; 31 budget checks
   * - ``utilization-growth``
     - pass
     - each lane +85 LUTs and +197 flip-flops
   * - ``top-coverage``
     - pass
     - 89 of 89 runs passed, line coverage 98.3 % (2,296 of 2,336 points)
   * - ``top-rate``, ``top-rate-disturb``, ``netlist-smoke``,
       ``four-state``
     - pass
     - figures not copied
   * - ``model``, ``proofs``, ``mutants``, ``unit-tb-full``,
       ``unit-tb-icarus``, ``unit-tb-faults``, ``lane-rate``,
       ``trace-tb``, ``trace-faults``, ``knobs-tb``, ``engine-rewind``
     - pass
     - figures not copied
   * - ``knobs-plant``
     - pass
     - 4 planted faults caught
   * - ``sdram-test``, ``sdram-plant``, ``mac-test``, ``mac-host-test``
     - pass
     - spool rate 771.2 and 775.0 MB/s; 102 host tool tests
   * - ``trace-ooc-seeds``
     - pass
     - ``core_clk`` 70.71 to 72.68 MHz against 67, ``mem_clk`` 189.68 to
       193.84 MHz against 167
   * - ``sdram-ooc-seeds``
     - pass
     - ``mem_clk`` 175.87, 175.96, 178.60 and 180.34 MHz against 167
   * - ``usb-ooc-seeds``, ``lane-ooc-seeds``
     - pass
     - command decoder 174.13 to 188.25 MHz against 133
   * - ``host-tap``
     - FAIL
     - 9 of 10 steps passed; the identify step expected release 1.2
   * - ``mac-ooc-seeds``
     - FAIL
     - ``clk_rx`` 154.56, 146.01, 165.59 and 157.95 MHz, ``clk_mem125``
       169.43, 161.06 and 163.64 MHz on seeds 1 to 3 against 167
   * - ``top-rate-drain``
     - not read
     - still running when the figures were last read

Place and route
---------------

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_ref``
     - ``clk_core``
     - ``clk_mem125``
     - ``rgmii_rxc``
     - ``usb_clk``
     - Verdict
   * - 3 (committed)
     - 169.06
     - 68.69
     - 145.29
     - 145.86
     - 123.73
     - met
   * - 1
     - 149.88
     - 65.08
     - 123.30
     - 143.80
     - 117.03
     - missed
   * - 2
     - 165.32
     - 68.35
     - 146.63
     - 137.67
     - 124.58
     - met
   * - 4
     - 158.83
     - 65.88
     - 140.17
     - 142.57
     - 115.50
     - met

Figures are in MHz against 25, 50, 125, 125 and 100 MHz, with no hold
violation on any seed. An integration run of the same netlist before the
release run gave the same figures. Seed 1 missed ``clk_mem125`` on a path of
seven LUTs from the SDRAM controller's start flag through its ready flags to
``next_write``, with 6.09 of its 8.11 ns in routing. Seeds 2, 3 and 4 met
every clock, so ``cd69a27`` commits seed 3 and keeps reporting seed 1.

What failed and what followed
-----------------------------

``host-tap`` failed its identify step only. The host-tap runner held the
release number that it expects in the identify line as a constant, which
still read 1.2. ``67d203b`` takes the number from the ``VERSION`` localparam
of ``dfl_regbus_host``, and ``make host-tap`` passed 10 of 10 steps there in
a clean clone.

``mac-ooc-seeds`` missed 167 MHz out of context, as the known issues list.
The full device met 125 MHz on ``clk_mem125`` and ``rgmii_rxc`` on three
seeds.

Nothing was loaded on a board.
