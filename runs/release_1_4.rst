Release 1.4
===========

Release 1.4 is commit ``4a5ff50``. Its release run took that commit into a
clean clone with no ``build/`` folder and ran ``make release`` there, six
steps at a time and seven top-level tests at a time (``RELEASE_JOBS`` 6,
``RELEASE_TOP_TB_JOBS`` 7). It started at 20:31 UTC on 2026-12-22 on the
15-core machine and ended after 5,710 s ("release: FAILED or not run:
mac-ooc-seeds"): 36 of its 37 steps passed and the MAC out of context
missed its clock. The drain of the whole spool, one simulation on one core,
was the last step to end. Other simulations of the crossing tests ran on
the same machine during the run.

The commit mends two defects of release 1.3 (run record "Requests Lost or
Changed in a Crossing Reset"): every handshake crossing now keeps its held
words through a reset, and the MAC sends a bad-record request again when a
reset of its crossing drops it, with a serial that lets ``rx`` take each rise
once. It raises ``VERSION`` to 0x0001_0104. Its source hash is 0xcbd80593.
The tests of the two defects were committed after this commit, so the
release's top-level set does not hold them. They ran on the same RTL on their
own (run record "Requests Lost or Changed in a Crossing Reset").

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Step
     - Result
     - Figure
   * - ``model``
     - pass
     - lane 2,342,205 states in 15 s, spool 3,743,406 in 32 s, spool order
       13,801,030 in 68 s, each against a limit of 300 s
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
       the model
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
       simulated, 4,633 s of wall time
   * - ``host-tap``
     - pass
     - 10 of 10 steps, identify printed release 1.4 and source hash
       0xcbd80593, 25.4 ms simulated, 28 blocks checked against the model
       and zlib, 267 s
   * - ``top-coverage``
     - pass
     - 91 of 91 runs passed, line coverage 98.3 % (2,316 of 2,356 points)
   * - ``netlist-smoke``
     - pass
     - ``basic`` passed on the synthesized netlist
   * - ``four-state``
     - pass
     - 19 checks, no unknown control output after reset
   * - ``synth``
     - pass
     - 34,803 LUT4, 5,450 CCU2C, 722 TRELLIS_DPR16X4, 28,371 flip-flops, 129
       DP16KD, no multiplier; LUT estimate 50,035 of 83,640 (plan 48,000)
   * - ``sides``
     - pass
     - 43 same-clock signals between the die's edges, 0 not register to
       register
   * - ``pnr``
     - pass
     - seed 3 met every clock with no hold violation; crossing check 71,791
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
       +263), the trace unit +200 LUTs (at most +204) and +138 flip-flops
       (at most +174), no new block RAM
   * - ``lane-ooc-seeds``
     - pass
     - 76.95, 81.16, 76.15 and 84.55 MHz on seeds 1 to 4 against 67
   * - ``trace-ooc-seeds``
     - pass
     - ``core_clk`` 73.80, 74.19, 74.76 and 73.92 MHz against 67,
       ``mem_clk`` 195.85, 193.20, 189.61 and 194.06 MHz against 167
   * - ``sdram-ooc-seeds``
     - pass
     - ``mem_clk`` 175.87, 175.96, 178.60 and 180.34 MHz against 167
   * - ``usb-ooc-seeds``
     - pass
     - command decoder 174.49, 188.25, 174.13 and 175.50 MHz, register-bus
       host port 172.41, 171.53, 186.50 and 173.19 MHz against 133, every
       target clock met
   * - ``mac-ooc-seeds``
     - FAIL
     - ``clk_rx`` 160.95, 154.82, 154.89 and 154.27 MHz, ``clk_mem125``
       166.61, 173.19, 168.72 and 155.55 MHz against 167

Place and route
---------------

The four seeds were placed and routed at once (``--placer static``, no
floorplan). ``flow/seed_table.py`` printed:

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
           25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
        3      159.01       70.36      137.97      143.31      127.67     0  met
        1      160.41       66.10      135.78      132.80      139.51     0  met
        2      150.13       67.94      131.48      144.20      123.62     0  met
        4      132.14       69.51      144.55      141.18      125.19     0  met
   seeds: committed seed 3 met, 3 of 3 other seeds met

Every clock met on all four seeds, hold included, with no allow option, on
the pins, I/O standards and clock lines of release 1.0. The margin of
``clk_mem125`` is still thin (131.48 to 144.55 MHz against 125), and
``clk_core`` came down to 66.10 MHz on seed 1 (50 MHz needed).

.. image:: release_1_4.png

The placed design of seed 3 holds 53,736 LUTs, 28,038 flip-flops, 129 block
RAMs, no multiplier and 164 of the 365 I/O (Floorplan, Utilization).

Crossings, budgets and knob windows
-----------------------------------

The crossing check of the ``pnr`` step found 71,791 crossing bits and 0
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

``mac-ooc-seeds`` missed 167 MHz out of context on every seed, as in
releases 1.1 to 1.3. With the bad-record serial and its read-back added,
``clk_rx`` reached 154.27 to 160.95 MHz, against 146.01 to 165.59 MHz in
release 1.3. The full device met 125 MHz on ``clk_mem125`` and
``rgmii_rxc`` on all four seeds. The trace unit came to +200 of its 204 LUTs
of allowed growth, 25 more than in release 1.3. The only RTL change inside
the trace unit is the handshake of its written count, whose request and
response words lost their reset.

The release does not run ``sdram-timing-sweep`` or ``top-tb-full``, whose
set ``top-coverage`` runs. No ECO or hand change was made to this layout or
any earlier one, so none is kept in the tree. ``.ci/run`` from a clean
checkout of ``a2c2fd5``, which adds the crossing tests, the transfer check
and documents to this commit, passed every step with an empty ``HOME`` in
385 s (``make ci`` 378 s).

The whole top-level set with the crossing tests and the transfer check, 95
tests, ran outside the release on the release RTL, first with the testbench
of ``8240072`` in the plain Verilator build and then with ``make
top-coverage`` from a clean checkout of ``c0f357d`` (1,772 s, thirteen at a
time). All 95 passed both times, and line coverage stayed at 98.3 % (2,316
of 2,356 points).

Nothing was loaded on a board.
