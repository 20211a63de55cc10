Place and Route 05: Four Seeds at the Freeze
============================================

This run took the full design at commit ``330ad8a``, with the pipelined MAC,
the host abort request, the reworked trace writer and Gray decoder, the
per-unit reset copies and the 4.0 ns SDRAM clock shift. It was synthesized
once from a clean clone with ``make synth`` (225 s) and placed and routed on
the committed seed 1 and on seeds 2, 3 and 4, all four at once
(``flow/pnr.sh``, ``--placer static``, nextpnr-ecp5 0.11.1, no floorplan,
1,213 s in all). ``flow/seed_table.py`` gives the table.

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      168.10       74.29      112.32      116.85      125.30     0  MISSED
       2      126.33       72.24      115.19      111.69      127.23     0  MISSED
       3      144.51       74.16      107.16      104.30      122.09     0  MISSED
       4      144.76       76.10      115.25      114.44      125.36     0  MISSED
   seeds: committed seed 1 MISSED, 0 of 3 other seeds met

``clk_txc`` reached 203.4 MHz or more on every seed. nextpnr printed no hold
violation. The core clock, which carries the four lanes, meets 50 MHz with at
least 44 % to spare on every seed.

.. list-table:: Utilization, seed 1
   :header-rows: 1

   * - Resource
     - Used
     - Device
     - Plan
   * - LUTs (TRELLIS_COMB)
     - 48,294
     - 83,640
     - 48,000
   * - Flip-flops
     - 23,721
     - 83,640
     -
   * - EBR (DP16KD)
     - 129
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

Causes of the misses
--------------------

Both missed clocks fail on paths that are two thirds to nine tenths routing,
and every one ends in the MAC:

.. code-block:: text

   seed clock   delay  logic  routing  path
   1    mem125  8.90   1.12   7.79     u_tx_reset.g_copy[0].reset_q -> u_mac.u_core.u_reader.out_free
   1    rx      8.56   2.20   6.36     u_sdram.u_spool.u_in_wr.u_request.u_pair (up) -> u_mac.u_core.u_rx.drain_code
   2    mem125  8.68   2.70   5.98     u_mac.u_core.u_tx_events.wr_data -> u_mac.u_core.u_reader.ack_due
   2    rx      8.95   2.20   6.76     u_sdram.u_spool.u_in_wr.u_request.u_pair.a_alive -> u_mac.u_core.u_rx.drain_code
   3    mem125  9.33   1.12   8.22     u_tx_reset.g_copy[0].reset_q -> u_mac.u_core.u_reader.out_free
   3    rx      9.59   2.20   7.39     u_sdram.u_spool.u_in_wr ... u_pair (up) -> u_mac.u_core.u_rx.h_abort
   4    mem125  8.68   2.38   6.30     u_mac.u_core.u_out_done.binary -> u_mac.u_core.u_out_done.u_sync
   4    rx      8.74   2.20   6.54     u_sdram.u_spool.u_in_wr ... u_pair.a_alive -> u_mac.u_core.u_rx.h_abort

The ``mem125`` paths start at the transmit reset copy, which the MAC uses as
a data input of its ring reader, and cross most of the die. The ``rx`` paths
start at the ``up`` flags of the input-ring write port, which the MAC feeds
through four more LUT levels into its abort decision. The MAC sits in the
upper right of the die next to its pins, while the SDRAM port logic that
feeds it sits in the middle (placement picture ``pnr_05_final.png``).

The fixes that follow from this are on the MAC side: use the transmit reset
only on reset pins or through a register next to the logic that needs it,
and register the port's ``up`` flag once before the abort decision. Neither
was made before the freeze.

Earlier attempts
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk_mem125`` (MHz)
     - ``rgmii_rxc`` (MHz)
   * - 02
     - first full design
     - 73.9 to 79.1
     - 78.4 to 83.6
   * - 03
     - MAC pipelined out of context
     - 86.3 to 108.0
     - 102.0 to 117.6
   * - 04
     - per-unit reset copies, trace writer and Gray decoder
     - 109.6 to 127.5
     - 112.5 to 131.7
   * - 05
     - host abort request in the MAC, park twin
     - 107.2 to 115.3
     - 104.3 to 116.9

Three floorplans that held each lane to its block RAM row did not legalise
(Floorplan document), so every run is without a floorplan.

What was not run
----------------

The crossing report and the placement picture of ``make pnr`` were not run
by the seed targets. The picture here was drawn from seed 1 with
``flow/placement_plot.py``. No bitstream was packed, because no seed met
timing. Commit ``b21fdf4`` changes the input-ring port's ``up`` flag
and the MAC's start state (credit waits for the SDRAM controller), which adds
one input to the ``rx`` path above. That change was not placed and routed.
