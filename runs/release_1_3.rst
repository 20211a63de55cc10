Release 1.3
===========

Release 1.3 is commit ``f606009``. Its release run took that commit into a
clean clone with no ``build/`` folder and ran ``make release`` there, six
steps at a time and nine top-level tests at a time (``RELEASE_JOBS`` 6,
``RELEASE_TOP_TB_JOBS`` 9). It started at 15:43 UTC on 2026-12-22 on the
15-core machine and ended after 5,264 s ("release: FAILED or not run:
mac-ooc-seeds"): 36 of its 37 steps passed and the MAC out of context
missed its clock. The drain of the whole spool, one simulation on one core,
was the last step to end. A clean-checkout CI run of the same commit ran
beside the drain.

The commit mends the seven defects of release 1.2 (run record "Defects of
Release 1.2 and Their Tests") and a waiting bad-record abort at a contents
loss (run record "A Waiting Bad-Record Abort at a Contents Loss"), raises
``VERSION`` to 0x0001_0103 and commits seed 3 for place and route. Its
source hash is 0xb9fc8483. The first run of release 1.3, on ``cd69a27``,
came before the last of these mends (run record "Release 1.3, First Run").

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Step
     - Result
     - Figure
   * - ``model``
     - pass
     - lane 2,342,205 states in 16 s, spool 3,743,406 in 32 s, spool order
       13,801,030 in 72 s, each against a limit of 300 s
   * - ``proofs``
     - pass
     - 5 passed: M009 and the SDRAM head-flag fault proved equivalent, the
       M006 counterexample and the two controls found
   * - ``mutants``
     - pass
     - 8 rows caught, M006 (argued) and M009 (equivalent) not run
   * - ``unit-tb-full``, ``unit-tb-icarus``
     - pass
     - 392 passed and 28 passed, 0 failed, both wrapper views
   * - ``unit-tb-faults``
     - pass
     - 9 caught, 0 missed, 5 proved equivalent
   * - ``lane-rate``
     - pass
     - 0.7574 (records) to 0.9844 (zeros) bytes per core cycle, both views
   * - ``trace-tb``, ``trace-faults``
     - pass
     - 193 passed, 0 failed; every planted fault caught
   * - ``knobs-tb``, ``knobs-plant``
     - pass
     - the knob testbench passed, 4 of 4 planted faults caught
   * - ``engine-rewind``
     - pass
     - 630 rewind trials and 540 contents-loss trials, every slot equal to
       the model, 12.4 s of simulation
   * - ``io-timing-test``, ``mac-host-test``
     - pass
     - 31 budget checks; 102 host tool tests
   * - ``sdram-test``, ``sdram-plant``
     - pass
     - spool rate 775.0 MB/s (Icarus) and 771.2 MB/s (Verilator) with
       refresh; every planted SDRAM fault caught
   * - ``mac-test``
     - pass
     - 24 MAC testbench tests
   * - ``top-rate``
     - pass
     - input 119.88 of the wire's 119.90 MB/s on every corpus file, every
       block checked against the model; worst-case literals 119.57 MB/s
       out; SDRAM at most 541.3 MB/s
   * - ``top-rate-disturb``
     - pass
     - 10 of 10 disturbed runs (link loss, receive clock loss, a reset of
       ``rx``, ``tx``, ``mem``, ``core`` and ``usb`` each, a short and a
       long lock loss, and clock drift), every block checked, 15 to 20 per
       run
   * - ``top-rate-drain``
     - pass
     - the input ring filled to 31.97 MiB under credit (least credit 6
       units, the host waited 2.72 ms), then the whole spool drained: 518
       blocks sent, committed and checked against the model in 504.68 ms
       simulated, 4,334 s of wall time
   * - ``host-tap``
     - pass
     - 10 of 10 steps, identify printed release 1.3 and source hash
       0xb9fc8483, 25.4 ms simulated, 28 blocks checked against the model
       and zlib, 243 s
   * - ``top-coverage``
     - pass
     - 91 of 91 runs passed, line coverage 98.3 % (2,298 of 2,338 points)
   * - ``netlist-smoke``
     - pass
     - ``basic`` passed on the synthesized netlist
   * - ``four-state``
     - pass
     - 19 checks, no unknown control output after reset
   * - ``synth``
     - pass
     - 34,876 LUT4, 5,453 CCU2C, 722 TRELLIS_DPR16X4, 28,363 flip-flops, 129
       DP16KD, no multiplier; LUT estimate 50,114 of 83,640 (plan 48,000)
   * - ``sides``
     - pass
     - 43 same-clock signals between the die's edges, 0 not register to
       register
   * - ``pnr``
     - pass
     - seed 3 met every clock with no hold violation; crossing check 71,785
       bits, 0 errors
   * - ``pnr-seeds``
     - pass
     - all four seeds met every clock (table below)
   * - ``io-timing``
     - pass
     - 8 budgets, 0 failed; the knob windows below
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
       +263), the trace unit +175 LUTs (at most +204) and +138 flip-flops
       (at most +174), no new block RAM
   * - ``lane-ooc-seeds``
     - pass
     - 76.95, 81.16, 76.15 and 84.55 MHz on seeds 1 to 4 against 67
   * - ``trace-ooc-seeds``
     - pass
     - ``core_clk`` 72.68, 70.71, 71.48 and 71.04 MHz against 67,
       ``mem_clk`` 193.84, 189.68, 191.94 and 192.01 MHz against 167
   * - ``sdram-ooc-seeds``
     - pass
     - ``mem_clk`` 175.87, 175.96, 178.60 and 180.34 MHz against 167
   * - ``usb-ooc-seeds``
     - pass
     - command decoder 174.49, 188.25, 174.13 and 175.50 MHz, register-bus
       host port 162.05, 158.03, 165.70 and 170.65 MHz against 133, every
       target clock met
   * - ``mac-ooc-seeds``
     - FAIL
     - ``clk_rx`` 154.56, 146.01, 165.59 and 157.95 MHz, ``clk_mem125``
       169.43, 161.06, 163.64 and 163.88 MHz against 167

Place and route
---------------

The four seeds were placed and routed at once (``--placer static``, no
floorplan). ``flow/seed_table.py`` printed:

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
           25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
        3      153.80       71.59      141.76      152.93      136.11     0  met
        1      168.01       69.45      133.71      146.76      133.98     0  met
        2      169.64       69.43      130.07      133.23      121.82     0  met
        4      155.30       69.03      142.27      147.67      131.89     0  met
   seeds: committed seed 3 met, 3 of 3 other seeds met

Every clock met on all four seeds, hold included, with no allow option, on
the pins, I/O standards and clock lines of release 1.0. Seed 1, which missed
``clk_mem125`` at 123.30 MHz in the first run of release 1.3, met it at
133.71 MHz on this netlist. The margin of ``clk_mem125`` is thin on every
seed (130.07 to 142.27 MHz against 125), so a later netlist can miss on one
seed again.

.. image:: release_1_3.png

The placed design of seed 3 holds 53,813 LUTs, 28,030 flip-flops, 129 block
RAMs, no multiplier and 164 of the 365 I/O (Floorplan, Utilization).

Crossings, budgets and knob windows
-----------------------------------

The crossing check of the ``pnr`` step found 71,785 crossing bits and 0
errors. ``make io-timing`` read 848 nets at I/O cells, passed all eight
budgets at the reset settings, and swept both knobs:

.. code-block:: text

   io-timing: ok   8 budgets, 0 failed
   io-timing: ok   window RGMII receive taps 38 to 44 of 0 to 127, reset value 42 inside
   io-timing: ok   window SDRAM phase, capture edge 0 (CAPTURE_DELAY 4): 28 to 3 (S 3.000 to 4.750)
   io-timing: ok   window SDRAM phase, capture edge 1 (CAPTURE_DELAY 5): none
   io-timing: ok   round trip covered on capture edge 0: 0.000 to 2.927 ns (assumed 1.000)
   io-timing: ok   round trip covered on capture edge 1: 3.979 to 10.927 ns (assumed 1.000)

The band of round trips from 2.927 to 3.979 ns is still not covered (known
issues).

What failed and what was not run
--------------------------------

``mac-ooc-seeds`` missed 167 MHz out of context on every seed, with the
same figures as in the first run of release 1.3, because the MAC's RTL did
not change between the two. The full device met 125 MHz on ``clk_mem125``
and ``rgmii_rxc`` on all four seeds.

The release does not run ``sdram-timing-sweep`` or ``top-tb-full``, whose
set ``top-coverage`` runs. No ECO or hand change was made to this layout or
any earlier one, so none is kept in the tree. ``.ci/run`` from a clean
checkout of ``f606009`` with an empty ``HOME`` passed every step in 339 s
(``make ci`` 333 s).

Nothing was loaded on a board.
