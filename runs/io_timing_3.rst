Interface Timing 3: Four Seeds of the Full Design
=================================================

This run recomputed the interface budgets on the four seeds of the full
design at commit ``b77b7dd``, which ``make pnr-seeds`` placed and routed in a
clean clone. Every seed missed ``clk_mem125`` and ``rgmii_rxc`` in nextpnr's
own check (seed 2, for example, reached 96.4 and 117.6 MHz), and those misses
do not touch the I/O cells. ``flow/io_timing.py`` of commit ``e225254`` read
each routed design with the LPF of the same clone.

.. code-block:: text

   io-timing: ok   RGMII receive                  setup   0.175 ns  hold   0.033 ns
   io-timing: ok   RGMII transmit                 setup   0.566 ns  hold   0.566 ns
   io-timing: ok   SDRAM command and write data   setup   2.147 ns  hold   1.401 ns
   io-timing: FAIL SDRAM read capture             setup  -0.073 ns  hold   3.771 ns
   io-timing: ok   FIFO bridge input              setup   0.734 ns  hold   0.593 ns
   io-timing: ok   FIFO bridge output             setup   1.969 ns  hold   5.608 ns
   io-timing: ok   MDIO                           setup 189.476 ns  hold  20.844 ns
   io-timing: 7 budgets, 1 failed

These are the lines of seed 1, the committed seed. Seeds 2 to 4 gave the
same margins to the picosecond for every budget but MDIO, because the
registers of those interfaces sit in their I/O cells and the nets between
I/O cell, pad and clock buffer are the same on every seed.

.. list-table:: Per seed
   :header-rows: 1

   * - Seed
     - SDRAM read setup
     - MDIO setup
     - MDIO hold
     - MDC flip-flop to pin
   * - 1
     - -0.073
     - 189.476
     - 20.844
     - 7.010 to 7.440
   * - 2
     - -0.073
     - 189.336
     - 20.984
     - 6.677 to 7.107
   * - 3
     - -0.073
     - 189.972
     - 20.348
     - 6.524 to 6.954
   * - 4
     - -0.073
     - 189.427
     - 20.893
     - 5.933 to 6.363

Cause and fix
-------------

The SDRAM read setup miss is the one of the previous run. The PLL still shifts
the SDRAM clock by 5.0 ns, and the device model puts the read window 0.073 ns
past the setup of the fourth ``clk_mem125`` edge. Setting ``SDRAM_FPHASE`` to
0 in ``dfl_pll`` (4.0 ns) gives 0.927 ns of read setup and 1.147 ns of
command setup, as the first run showed. That change is not in this commit.

MDIO is driven and sampled by fabric flip-flops, whose placement moves with
the seed. The flip-flop to pin delay of MDC ranges from 5.9 to 7.4 ns over
the seeds against 4.3 to 5.0 ns in the earlier runs, which costs a few ns of
a margin of almost 190 ns.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Shift
     - SDRAM read setup
     - MDIO setup and hold
   * - 1, ``2ca7233`` seed 2
     - 4.0 ns
     - 0.927
     - 194.251 and 16.069
   * - 2, ``c9014de`` seed 1
     - 5.0 ns
     - -0.073
     - 192.149 and 18.171
   * - 3, ``b77b7dd`` seeds 1 to 4
     - 5.0 ns
     - -0.073
     - 189.336 to 189.972 and 20.348 to 20.984

Not checked
-----------

- The primary clock network delay, the DELAYG step and every external device
  figure remain assumed. The RGMII receive hold margin of 0.033 ns depends on
  them, and no board was measured.
- Bus turnaround and the MDIO output enable are not budgeted.
