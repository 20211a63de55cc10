Place and Route 02: Full Design
===============================

This run placed and routed the whole design for the first time: the engine
with its four lanes, the MAC, the SDRAM controller, the trace unit, the USB
bridge and the clocks and resets. The sources are those of commit
``2ca7233``, synthesized once with ``make synth`` in a clean clone and then
placed and routed with ``flow/pnr.sh`` on each seed (``--placer static``,
nextpnr-ecp5 0.11.1). Synthesis took about 8 minutes and each place and route
about 18 minutes.

Two clocks miss
---------------

``clk_mem125`` and ``rgmii_rxc`` miss their 125 MHz targets by a wide margin on
both seeds, and the other clocks pass. Both worst paths are in the
MAC and are two thirds routing:

.. code-block:: text

   clk_mem125  13.53 ns  logic 4.38  routing 8.76
     u_mac.u_core.u_reader.slot_compressed -> u_mac.u_core.u_reader.frame_push (carry chain)
   rgmii_rxc   11.97 ns  logic 3.88  routing 7.69
     u_mac.u_core.u_rx.header -> u_mac.u_core.u_rx.is_current

The placement picture shows why. The static placer spreads each lane over
more than one part of the die, and the MAC ends up in the middle, between
the lanes, far from the PHY pins on the right edge and with its logic drawn
apart. This run has the first version of the MAC, which reached 83.4 MHz on
``mem125`` and 90.9 MHz on ``rx`` out of context in its own record. Later
versions register these paths and reach 156 and 160 MHz out of context, so
the next run takes the current MAC. The spreading of the MAC adds the rest. The floorplan should also keep the MAC together near its pins.

A first floorplan was tried on seed 1, with each lane held to the band of its
RAM row in columns 56 to 126 (``constraints/floorplan.py``). Global placement
ended with 17.5 % of the logic cells overlapping, and strict legalisation did
not finish in 20 minutes, so the run was stopped. The lane regions are too
small: each lane with its encoder packs into about 10,900 to 11,200 cells,
about a quarter more than the region can take after the RAM and multiplier
rows are subtracted. The floorplan stays off (``PNR_FLOORPLAN`` is empty)
until the regions are redrawn.

.. list-table:: Seeds
   :header-rows: 1

   * - Seed
     - ``clk_ref`` 25 MHz
     - ``clk_core`` 50 MHz
     - ``clk_mem125`` 125 MHz
     - ``rgmii_rxc`` 125 MHz
     - ``usb_clk`` 100 MHz
     - ``clk_txc`` 125 MHz
     - Hold violations
   * - 1 (committed)
     - 183.3
     - 69.3
     - 79.1 (missed)
     - 78.4 (missed)
     - 117.8
     - 216.8
     - none printed
   * - 2
     - 153.8
     - 71.6
     - 73.9 (missed)
     - 83.6 (missed)
     - 118.8
     - 222.1
     - none printed
   * - 1 with the lane floorplan
     - not finished
     -
     -
     -
     -
     -
     -

The figures are the maximum frequencies in MHz that nextpnr reports after
routing. ``clk_sdram`` has no interior path.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Resource
     - Used (seed 1)
     - Device
     - Plan
   * - LUTs (TRELLIS_COMB)
     - 48,770
     - 83,640
     - 48,000
   * - Flip-flops
     - 22,815
     - 83,640
     -
   * - EBR (DP16KD)
     - 126
     - 208
     - 152
   * - MULT18X18D
     - 0
     - 156
     - 0
   * - I/O
     - 164
     - 365
     - about 165
   * - I/O logic (IOLOGIC and SIOLOGIC)
     - 146
     - 365
     -

Synthesis counted 31,247 LUT4, 4,910 carry cells, 718 distributed RAMs and no
wide multiplexer.

The core clock
--------------

``clk_core`` passes at 69.3 and 71.6 MHz, above its 50 MHz target and just
above the 67 MHz that each unit must reach out of context. Its worst path runs
from the lane's candidate selection to a history RAM address (13.97 ns on seed
2), of which 11.6 ns is routing, because the lane's RAMs are spread along the
RAM rows.

Crossings
---------

``flow/cdc_report.py`` on seed 2 checked 2,138 crossing bits. The worst routed
crossing delay is 2.89 ns (``u_rx_watchdog.lost`` into the MAC's transmit
side) against a bound of 8 ns. It reports three errors, all on one
synchronizer of the MAC:

.. code-block:: text

   cdc: ERROR u_mac.u_core.u_tx.host_mac_..._TRELLIS_FF_Q ->
        u_mac.u_core.u_rx_mdio.sync_cdc_meta_TRELLIS_FF_Q.DI (clk_mem125 to rgmii_rxc):
        logic or enable ahead of the first synchronizer flop
   cdc: 2138 crossing bits, 3 error(s)

The signal ``mdio_down_tx`` that ``u_rx_mdio`` brings into the receive domain
is a gate of several ``tx`` flops, so it can glitch into the synchronizer. It
must be registered in the ``tx`` domain first. This is open with the MAC.

Not checked
-----------

- No bitstream of this design was loaded on a board.
- The pin budgets still rest on assumed insertion delays.
- The crossing report ran on seed 2 only.

.. image:: pnr_02_integrated.png
