Interface Timing 1: First Full Design
=====================================

This run recomputed the external interface budgets of the External Interface
Timing document from the first routed design of the whole top level, commit
``2ca7233`` on seed 2 (the run of "Place and Route 02: Full Design"). It used
``flow/io_timing.py`` at commit ``86ff67d``, which loads the routed JSON into
nextpnr-ecp5 0.11.1, reads the delay of the 839 nets that touch an I/O cell,
and adds the speed-8 device model of the installed Trellis database. Loading
took 98 s and 2.8 GB.

.. code-block:: text

   io-timing: ok   RGMII receive                  setup   0.175 ns  hold   0.033 ns
   io-timing: ok   RGMII transmit                 setup   0.566 ns  hold   0.566 ns
   io-timing: ok   SDRAM command and write data   setup   1.147 ns  hold   2.401 ns
   io-timing: ok   SDRAM read capture             setup   0.927 ns  hold   2.771 ns
   io-timing: ok   FIFO bridge input              setup   0.734 ns  hold   0.593 ns
   io-timing: ok   FIFO bridge output             setup   1.969 ns  hold   5.608 ns
   io-timing: ok   MDIO                           setup 194.251 ns  hold  16.069 ns
   io-timing: 7 budgets, 0 failed

The pin cells, the LPF and the I/O standards of ``2ca7233`` are those of the
current tree. Since then the PLL has moved the SDRAM clock from 4.0 to 5.0 ns
and the MDIO master has changed, so this run does not stand for the current
tree.

SDRAM clock shift
-----------------

This design still had the 4.0 ns shift (``SDRAM_CPHASE`` 5, ``SDRAM_FPHASE``
0). The current tree shifts by 5.0 ns, chosen in the SDRAM specification with
an assumed clock-to-pad delay of 1.0 to 2.5 ns and no delay from the DQ pin to
the input flip-flop. The device model gives 2.66 to 3.04 ns and 0.97 to
1.02 ns for those, and the read window moves later by the difference. The
figures at 5.0 ns below were recomputed from the same routed delays, and the
unit test plants exactly this case.

.. list-table::
   :header-rows: 1

   * - Shift
     - Command setup
     - Command hold
     - Read setup
     - Read hold
   * - 4.0 ns (this run)
     - 1.147
     - 2.401
     - 0.927
     - 2.771
   * - 5.0 ns (current tree)
     - 2.147
     - 1.401
     - -0.073
     - 3.771

The fix is to set ``SDRAM_FPHASE`` back to 0 in ``dfl_pll``. Of all PLL steps it keeps the
smallest of the four margins largest. The change belongs to the PLL and the SDRAM
specification and is not made here.

Clock insertion
---------------

nextpnr gives 0.25 ns from a clock pin to its DCC and 0 from the DCC to every
I/O register, because its ECP5 model has no delay for the primary clock
network. The budgets therefore carry that stage as an assumed 0.5 to 1.5 ns.
RGMII receive passes for a primary network delay of 0.33 to 1.53 ns and the
bridge input for up to 2.09 ns. The RGMII receive hold margin of 0.033 ns
rests entirely on that assumption. The routed figures do not close the
design review's finding R7 on their own.

nextpnr writes the ``SCLK_CENTERED`` mode of the RGMII DELAYG as 39 taps. The
bridge inputs carry 80 taps, as ``USB_DATA_DELAY`` sets.

Bad input
---------

The same figures with the DELAYG net of ``rgmii_rxd[2]`` removed were run
once more, and the script failed with status 1:

.. code-block:: text

   io-timing: FAIL RGMII receive: figure not found: no routed net from rgmii_rxd[2]$tr_io$IOL.INDD to a DI pin
   io-timing: 7 budgets, 1 failed

A missing routed design and a truncated figures file also end with status 1.
``flow/test_io_timing.py`` passed with 17 passed, 0 failed.

Not checked
-----------

- The primary network delay, the DELAYG step and every external device
  figure are assumed. No board was measured.
- Bus turnaround on the bridge and SDRAM DQ, and the MDIO output enable, are
  not budgeted.
- Only seed 2 was read. The other seeds place the same I/O cells, and the
  routed nets between them are dedicated, so the figures should not change,
  but this was not run.
