Interface Timing 2: Full Design With the 5.0 ns SDRAM Shift
===========================================================

This run recomputed the interface budgets on a routed design of the whole top
level whose sources are those of commit ``c9014de`` (the content stamps of the
build match that commit, and ``b8d1d6f``, file for file). It was placed and
routed with ``make pnr`` on seed 1, which failed its own timing check
(``clk_mem125`` 100.1 MHz, ``rgmii_rxc`` 118.8 MHz), but the I/O cells and the
nets between them are fixed by the pin plan, so that failure does not move
these budgets. ``make io-timing IO_TIMING_ROUTED=...`` was run on that design
with ``flow/io_timing.py`` of commit ``cae4cc9``. Its unit test passed (17
passed, 0 failed), and the budgets failed with make's status 2.

.. code-block:: text

   io-timing: ok   RGMII receive                  setup   0.175 ns  hold   0.033 ns
   io-timing: ok   RGMII transmit                 setup   0.566 ns  hold   0.566 ns
   io-timing: ok   SDRAM command and write data   setup   2.147 ns  hold   1.401 ns
   io-timing: FAIL SDRAM read capture             setup  -0.073 ns  hold   3.771 ns
                clock shift from the PLL                    5.000 ..    5.000
   io-timing: ok   FIFO bridge input              setup   0.734 ns  hold   0.593 ns
   io-timing: ok   FIFO bridge output             setup   1.969 ns  hold   5.608 ns
   io-timing: ok   MDIO                           setup 192.149 ns  hold  18.171 ns
   io-timing: 7 budgets, 1 failed

Cause and fix
-------------

The only change at the pins since the first run is the SDRAM clock shift,
which ``dfl_pll`` now sets to 5.0 ns (``SDRAM_CPHASE`` 5, ``SDRAM_FPHASE`` 4).
Read data then reaches the input flip-flops 0.073 ns too late for setup on
the fourth ``clk_mem125`` edge. The SDRAM read-capture budget that chose 5.0
ns took the clock-to-pad delay as 1.0 to 2.5 ns and left out the DQ pad
delay and the skew between primary clock nets. The device model gives 2.66 to
3.04 ns from the ODDRX1F clock to the SDRAM clock pin and 0.97 to 1.02 ns from
a DQ pin to its input flip-flop.

The fix is ``SDRAM_FPHASE`` 0, a 4.0 ns shift, which the first run measured
with all budgets passing. Of all PLL steps it leaves the most margin on the
tightest of the four SDRAM windows. The change belongs to the PLL and the SDRAM specification and was not made
in this run, so ``make io-timing`` fails on the current tree.

.. list-table:: Before and after
   :header-rows: 1

   * - Budget
     - Run 1, shift 4.0 ns
     - Run 2, shift 5.0 ns
   * - SDRAM command setup and hold
     - 1.147 and 2.401
     - 2.147 and 1.401
   * - SDRAM read setup and hold
     - 0.927 and 2.771
     - -0.073 and 3.771
   * - MDIO setup and hold
     - 194.251 and 16.069
     - 192.149 and 18.171
   * - every other budget
     - as in run 2
     - unchanged

MDIO moved because its flip-flops sit in the fabric and were placed
elsewhere. The routed nets from the MDC and MDIO flip-flops to their pads are
now 2.649 and 2.525 ns.

Not checked
-----------

- The primary clock network delay (0.5 to 1.5 ns), the DELAYG step and every
  external device figure remain assumed, as in the first run. The RGMII
  receive hold margin of 0.033 ns depends on them.
- Seeds 2 to 4 of this design were not read.
- No board was measured.
