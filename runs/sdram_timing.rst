SDRAM Read Timing in Simulation
===============================

The top-level testbench passed only with a 2.0 ns board delay on the SDRAM
clock and commands, while the External Interface Timing budget assumes 0.5 ns
of trace. The budget was right and the simulation was wrong. The simulation
had no pad delays, its read data came back to the FPGA without delay, and the
FPGA's input flip-flops had no setup or hold. The 2.0 ns stood in for all of
that and put the read window at 27.4 to 32.7 ns after the launching edge,
where the budget puts it at 30.756 to 35.029 (at the 4.0 ns shift). The
unit testbench ran at 5.0 ns with 2.0 ns out and 1.0 ns back and passed,
although the budget fails that shift by 0.073 ns.

Fix
---

``sdram_board`` (in the SDRAM model file) now stands between the FPGA pins
and the model in both testbenches. It takes the I/O cell, pad and skew figures
of the budget and the trace as parameters (0.5 ns in ``TOP_TB_BOARD``).

.. list-table::
   :header-rows: 1

   * - Path
     - Delay in the testbench
     - Spread given to the model
   * - SDRAM clock, ODDRX1F to chip
     - 0.739 + 0.10 + 1.819 + 0.5 = 3.158 (fastest)
     - 0.3 earlier, 0.378 + 0.3 later
   * - command, address, DQM and write data
     - 1.018 + 0.10 + 2.193 + 0.5 + 0.4 = 4.211 (slowest)
     - 1.174 earlier
   * - read data, chip to input flip-flop
     - 0.5 + 0.921 + 0.05 = 1.471 to 0.5 + 0.970 + 0.05 = 1.520
     - with 0.317 setup and 0.258 hold

The model checks tIS against the earliest clock and the latest input and tIH
against the latest clock and the earliest input, so its margins are those of
the budget. It drives each read beat to the FPGA only inside the window that
the slow and fast paths leave and shows it as unknown outside, and it counts
an error for each beat that no edge of the capture clock meets. DQ stays one
net, because a delayed tristate net is not resolved in Verilator, so the
model delays its own write-data view and its read drive.

Sweep
-----

``make sdram-timing-sweep`` ran the spool testbench in Icarus at each point
below, at commit ``e182f88`` (``tb/sdram/timing_sweep.py``, two runs at a
time, 5.8 minutes). For each point it computes the four margins with the
formulas of the budget from the same figures and expects a failure exactly
when one of them is negative, with the model's message for that check. The
table is the one that the sweep wrote to ``build/sdram/sweep/table.rst``.

.. list-table::
   :header-rows: 1

   * - Shift
     - Board
     - Command setup
     - Command hold
     - Read setup
     - Read hold
     - Budget
     - Simulation
     - Model and data errors
   * - 3.75
     - 0.50
     - 0.897
     - 2.651
     - 1.177
     - 2.521
     - PASS
     - PASS
     - none
   * - 4.00
     - 0.50
     - 1.147
     - 2.401
     - 0.927
     - 2.771
     - PASS
     - PASS
     - none
   * - 5.00
     - 0.50
     - 2.147
     - 1.401
     - -0.073
     - 3.771
     - FAIL
     - FAIL
     - read beat misses the capture window of the FPGA, read data mismatches
   * - 2.50
     - 0.50
     - -0.353
     - 3.901
     - 2.427
     - 1.271
     - FAIL
     - FAIL
     - setup violation on command, address or DQM pins, setup violation on write data
   * - 6.50
     - 0.50
     - 3.647
     - -0.099
     - -1.573
     - 5.271
     - FAIL
     - FAIL
     - hold violation on command, address or DQM pins, hold violation on write data, read beat misses the capture window of the FPGA, read data mismatches
   * - 4.00
     - 0.00
     - 1.147
     - 2.401
     - 1.927
     - 1.771
     - PASS
     - PASS
     - none
   * - 4.00
     - 0.90
     - 1.147
     - 2.401
     - 0.127
     - 3.571
     - PASS
     - PASS
     - none
   * - 4.00
     - 1.00
     - 1.147
     - 2.401
     - -0.073
     - 3.771
     - FAIL
     - FAIL
     - read beat misses the capture window of the FPGA, read data mismatches
   * - 4.00
     - 2.00
     - 1.147
     - 2.401
     - -2.073
     - 5.771
     - FAIL
     - FAIL
     - read beat misses the capture window of the FPGA, setup violation on write data, read data mismatches

The sweep ended with ``sweep: 9 passed, 0 failed``. Every point that the
budget passes ran clean, and every point that it fails failed through the
check of the failing margin. The 2.5 ns shift is the bad input for the
command setup check, and the 6.5 ns shift for the hold check. At a 2.0 ns
trace the model also found write data late at the chips (430 times, from the
first mixed traffic on). By the arithmetic that is the READ to WRITE
turnaround: the model releases DQ about 2 ns after the FPGA starts to drive
the first write beat 12 cycles after the READ, so that beat reaches the chips
0.66 ns before the clock instead of 1.5. The budget does not cover the
turnaround, and the trace of one such write was not inspected.

The same testbench at 5.0 ns in Verilator (``sdram-tb-verilator`` built with
``-GSDRAM_SHIFT=5.0``) counted 12,530 read beats that missed the capture
window, against 12,548 in Icarus, so the check also works where the
simulator has no unknown values.

Other runs
----------

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Result
   * - ``make sdram-tb``, ``make sdram-tb-verilator`` (4.0 ns, 0.5 ns)
     - ``e15967e``
     - PASS, the model saw no error
   * - ``make sdram-plant``
     - ``dcdc788``
     - 10 of 10 faults caught
   * - ``make top-tb-short`` (``BOARD_DELAY_NS=0.5``)
     - ``524a9c6``
     - 4 passed, 0 failed
   * - ``make four-state``
     - ``dcdc788``
     - 19 passed, 0 failed, no model error
   * - ``make top-tb-full``
     - ``045418c``
     - 19 passed, 2 failed

After main was merged (``a72420c``), the sweep gave the same table (9
passed, 0 failed), ``make sdram-plant`` caught 10 of 10 faults,
``sdram-tb`` and ``sdram-tb-verilator`` passed and ``make top-tb-short``
gave 4 passed, 0 failed.

The two failures of the full set are ``stalled_partial_block`` (the 101 ms
partial-block timer cannot be shortened from ``dfl_top``) and
``output_resend_after_link`` (an output frame 2.6 us after the link drop
against the test's 2 us). Both are known issues with the same messages as
before, and neither involves the SDRAM model, which reported no error in any
test.

Not checked
-----------

- The figures are those of the budget and assume the board. No board was
  measured.
- The write data setup and hold are checked with the command figures, as in
  the budget. Bus turnaround is checked only as far as the model sees a
  conflict on DQ.
- The pad figures are typed into ``sdram_board`` from the budget, so a new
  device model or routed figure does not reach the testbenches by itself.
- The netlist smoke test was not run with the new harness. The harness takes
  the capture clock as ``u_top.clk_mem125``, which the synthesized netlist
  keeps as a public net.
