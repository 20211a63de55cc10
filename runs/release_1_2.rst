Release 1.2
===========

Release 1.2 is commit ``2bff542``. Its release run took that commit into a
clean clone with no ``build/`` folder and ran ``make release`` there, five
steps at a time and nine top-level tests at a time (``RELEASE_JOBS`` 5,
``RELEASE_TOP_TB_JOBS`` 9). It started at 16:39 UTC on 2026-12-21 on the
15-core machine, beside a clean-checkout CI run of ``b6cfb28`` and, later,
the reruns named below, so its wall times are those of a shared machine.
The run ended after 7,533 s ("release: FAILED or not run: sdram-test
top-coverage four-state mac-ooc-seeds"): 32 of its 36 steps passed and 4
failed. The drain of the whole spool, one simulation on one core, was the
last step to end.

The commit adds the bench bring-up of the plan: the receive delay and the
SDRAM clock phase as run-time knobs with a maintenance mode, the
identification register, the trace ring across laps, and the host tool's
bench commands over the bridge on a simulated clock. It also fixes what
stops long unattended runs: the sequence order under back-pressure, the
slot-error and contents-loss recovery, the trace capture's edge cases, and
the MAC timing pass with the receive report copied into flops.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Step
     - Result
     - Figure
   * - ``model``
     - pass
     - lane 2,342,205 states in 17 s, spool 3,743,406 in 38 s, spool order
       13,801,030 in 84 s, each against a limit of 300 s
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
     - the knob testbench passed, 3 of 3 planted faults caught
   * - ``io-timing-test``, ``mac-host-test``
     - pass
     - 31 budget checks; 102 host tool tests
   * - ``sdram-test``
     - FAIL
     - the Icarus spool testbench, the crossing and arbiter testbenches
       passed, but the spool testbench in Verilator failed: every register
       read after the rate check returned the value of the read before it
       (``port 1 counts 453 requests, 494 granted``), a race of the
       testbench with its clock edge (below)
   * - ``sdram-plant``, ``mac-test``
     - pass
     - every planted SDRAM fault caught; 24 MAC testbench tests
   * - ``top-rate``
     - pass
     - input 119.88 of the wire's 119.90 MB/s on every corpus file, every
       block checked against the model; worst-case literals 119.57 MB/s
       out over 10 ms; SDRAM at most 541.3 MB/s
   * - ``top-rate-disturb``
     - pass
     - 10 of 10 disturbed runs: link loss, receive clock loss, a reset of
       ``rx``, ``tx``, ``mem``, ``core`` and ``usb`` each, a short and a
       long lock loss, and clock drift; every block checked, 15 to 20 per
       run
   * - ``top-rate-drain``
     - pass
     - the input ring filled to 31.97 MiB under credit (least credit 6
       units, the host waited 2.72 ms), then the whole spool drained: 518
       blocks sent, committed and checked against the model in 504.7 ms
       simulated, 104 minutes of wall time
   * - ``host-tap``
     - pass
     - 10 of 10 steps, 25.4 ms simulated, 28 blocks checked against the
       model and zlib, 337 s
   * - ``top-coverage``
     - FAIL
     - 76 passed, 2 failed (``maintenance_drops_spool`` and
       ``sdram_scan_moved_window``, both on testbench faults, below); line
       coverage 98.2 % (2,275 of 2,316 points) over the 78 runs
   * - ``netlist-smoke``
     - pass
     - ``basic`` passed on the synthesized netlist
   * - ``four-state``
     - FAIL
     - Icarus refused to elaborate ``dfl_mac_rx``: an assignment read three
       flags declared further down the module (``Unable to bind wire
       rx_started``), which Verilator and Yosys accept. ``7fb626d`` moves
       the assignment below the declarations, and ``make four-state``
       passed there (19 passed, no unknown control output to 400 us)
   * - ``synth``
     - pass
     - 34,631 LUT4, 5,433 CCU2C, 712 TRELLIS_DPR16X4, 28,319 flip-flops, 129
       DP16KD, no multiplier; LUT estimate 49,769 of 83,640 (plan 48,000)
   * - ``sides``
     - pass
     - 43 same-clock signals between the die's edges, 0 not register to
       register
   * - ``pnr``
     - pass
     - seed 1 met every clock with no hold violation; crossing check 71,770
       bits, 0 errors
   * - ``pnr-seeds``
     - pass
     - all four seeds met every clock (table below)
   * - ``io-timing``
     - pass
     - 8 budgets, 0 failed; the knob windows below
   * - ``bitstream``
     - pass
     - ``build/flow/dfl_top.bit`` packed with ``ecppack --compress``, with
       the DELAYF cells and the PLL's phase ports placed and routed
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
     - ``mem_clk`` 183.15, 180.41, 182.55 and 175.99 MHz against 167
   * - ``usb-ooc-seeds``
     - pass
     - command decoder 174.49, 188.25, 174.13 and 175.50 MHz, register-bus
       host port 153.52, 161.42, 183.55 and 166.03 MHz against 133, every
       target clock met
   * - ``mac-ooc-seeds``
     - FAIL
     - ``clk_rx`` 152.65, 158.68, 147.34 and 143.66 MHz, ``clk_mem125``
       168.04, 156.01, 158.10 and 173.55 MHz against 167

Place and route
---------------

The four seeds were placed and routed at once (``--placer static``, no
floorplan). ``flow/seed_table.py`` printed:

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
           25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
        1      146.76       67.39      138.83      143.45      129.79     0  met
        2      142.35       68.21      134.77      148.02      129.40     0  met
        3      152.02       71.16      134.44      133.82      134.01     0  met
        4      142.27       67.72      132.82      142.17      132.70     0  met
   seeds: committed seed 1 met, 3 of 3 other seeds met

Every clock met on all four seeds, hold included, with no allow option, on
the pins, I/O standards and clock lines of release 1.0. Against release 1.1
the slowest ``rgmii_rxc`` seed rose from 114.25 to 133.82 MHz, which is the
MAC timing pass with the receive register block's answer copied into flops
before the report crossing (run record "Place and Route 12: MAC Timing Pass
Back").

.. image:: release_1_2.png

The placed design of seed 1 holds 53,452 LUTs, 27,986 flip-flops, 129 block
RAMs, no multiplier and 164 of the 365 I/O (Floorplan, Utilization).

Crossings, budgets and knob windows
-----------------------------------

The crossing check of the ``pnr`` step read 69,978 cells and 224,635 routed
connections and found 71,770 crossing bits, 0 errors, among them the DELAYF
saturation flags into ``ref``. ``make io-timing`` read 848 nets at I/O
cells, passed all eight budgets at the reset settings, and swept both knobs:

.. code-block:: text

   io-timing: ok   8 budgets, 0 failed
   io-timing: ok   window RGMII receive taps 38 to 44 of 0 to 127, reset value 42 inside
   io-timing: ok   window SDRAM phase, capture edge 0 (CAPTURE_DELAY 4): 28 to 3 (S 3.000 to 4.750)
   io-timing: ok   window SDRAM phase, capture edge 1 (CAPTURE_DELAY 5): none

On the assumed figures capture edge 1 passes no phase. It serves boards
whose round trip is 3.979 to 10.927 ns longer than assumed, and edge 0
covers 0 to 2.927 ns, so the band between them is not covered (External
Interface Timing, Knob settings).

Growth
------

.. code-block:: text

   unit-growth: Match lane 0: LUTs 6227 to 6312 (+85, at most +622), flip-flops 2661 to 2858 (+197, at most +263), block RAMs 26 to 26: within
   unit-growth: Trace trigger, timestamp and capture: LUTs 2639 to 2814 (+175, at most +204), flip-flops 1897 to 2035 (+138, at most +174), block RAMs 5 to 5: within
   unit-growth: every bounded unit within its allowance

Lanes 1 to 3 gave the same line as lane 0.

What failed and what followed
-----------------------------

Four steps failed, and none of them changes the figures of the place and
route, the crossings, the budgets or the growth above.

``four-state`` could not be built. Icarus refused an assignment of
``dfl_mac_rx`` that reads three flags declared further down the module
(``Unable to bind wire/reg/memory `rx_started'``), which Verilator and Yosys
accept. ``7fb626d`` moves the assignment below the declarations, which
changes no logic, and ``make four-state`` passed there: 19 checks, no
unknown control output to 400 us, 32 SDRAM commands, 0 model errors. A
synthesis of ``7fb626d`` with the release's source hash gave 34,635 LUT4
and 5,432 CCU2C against the release's 34,631 and 5,433, so the netlist is
not identical, and it was not placed and routed.

``sdram-test`` failed in the spool testbench under Verilator. From the
register checks on, every register read returned the value of the read
before it. The Icarus run of the same testbench passed, and the Verilator
run passes at ``36e74ff`` and fails from ``7c9928c``, which gave the SDRAM
board model its run-time trace delay and setup checks. The testbench drove
and sampled its register port on the clock edge, and under Verilator the
model's new delayed processes changed which side of the edge it saw.
Delaying only the sampling by 0.1 ns did not change it. ``847d575`` drives
and samples the port 0.1 ns after the edge, and there ``make sdram-test``
passed and ``make sdram-plant`` caught every planted fault.

``top-coverage`` failed on two testbench faults. The harness emulated a
lock loss by forcing the PLL model's RST, which cleared the dynamic phase
that the knob controller keeps, and the model's restarted outputs ignored
the steps taken before the loss. After the lock loss of
``sdram_scan_moved_window`` the SDRAM clock was back at the static phase on
a board that needs phase 8 on edge 1, and the stream aborted again and again
with code 12. ``maintenance_drops_spool`` looked for a knob restart in the
SDRAM model's power-up figures, which a restart without the 200 us wait
leaves unchanged. ``7e03fd2`` and ``9444d1d`` mended the harness and the
models. On ``9444d1d`` ``sdram_scan_moved_window`` (500 s),
``maintenance_drops_spool`` (290 s) and ``rx_delay_survives_resets`` (338
s) passed, and on ``7e03fd2`` ``pll_lock_loss_10us`` passed. The rest of
the set was not run again on those commits.

``mac-ooc-seeds`` missed 167 MHz on every seed (``clk_rx``) and on seeds 2
and 3 (``clk_mem125``), as the known issues list. The full device meets
125 MHz on every seed.

Nothing was loaded on a board.
