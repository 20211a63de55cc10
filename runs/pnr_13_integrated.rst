Place and Route 13: First Integration of Release 1.2
====================================================

This run placed and routed the first merge of the release 1.2 work
(``f129204``): the knob controllers with the receive DELAYF cells and the
PLL's dynamic phase, the maintenance mode, the identification register, the
trace unit's wrap flag and back-pressure hold, the bridge's offload rule, the
MAC timing pass of ``8e7aef7`` with the receive report copied into flops
beside its crossing (``88209bb``), and the MAC's slot-error and contents-loss
fixes. It is a probe for the release run, not the release run itself. The
knob controllers and the MAC went on changing after this commit.

``make pnr-seeds`` ran the four seeds side by side on one synthesis of the
commit (``--placer static``, no floorplan), 28 minutes of wall time on a
machine that was running other simulations beside it.

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
           25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
        1      140.51       65.86      136.59      131.32      123.14     0  met
        2      136.93       67.78      144.30      136.05      126.31     0  met
        3      149.01       67.89      139.80      132.22      118.96     0  met
        4      163.56       68.36      137.67      139.72      123.35     0  met
   seeds: committed seed 1 met, 3 of 3 other seeds met

Every clock met on all four seeds, hold too. Against the release 1.1 run the
slowest ``rgmii_rxc`` seed rose from 114.25 to 131.32 MHz, so the receive
register block's answer no longer limits the receive clock. ``usb_clk`` lost
about 10 MHz to the bridge's new offload rule and sixth register target. The
worst ``rgmii_rxc`` path of the committed seed now starts at the block RAM
output of the MAC's frame buffer (``u_mac.u_core.u_writer.buffer``, 4.26 ns
clock to output, 7.61 ns in all). The worst ``usb_clk`` path, 8.12 ns, runs
from the bridge's command decoder into the bridge's trace event crossing.

.. list-table::
   :header-rows: 1

   * - Four seeds
     - Release 1.1 (``4ad067e``)
     - This run (``f129204``)
   * - ``rgmii_rxc``
     - 114.25 to 133.76 MHz, seed 4 missed
     - 131.32 to 139.72 MHz
   * - ``clk_mem125``
     - 127.31 to 150.04 MHz
     - 136.59 to 144.30 MHz
   * - ``usb_clk``
     - 130.57 to 136.95 MHz
     - 118.96 to 126.31 MHz
   * - LUTs (placed, seed 1)
     - 52,605
     - 53,419
   * - Flip-flops (seed 1)
     - 27,158
     - 27,977

The placement picture of the committed seed is ``pnr_13_integrated.png``.
The crossing report, the interface budgets and the bitstream were not made
from this run, and the growth of the units was not measured here.
