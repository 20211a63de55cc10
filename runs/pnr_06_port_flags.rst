Place and Route 06: Port Flags and Transmit Park
================================================

This run took the full design at commit ``9650c1f``, which contains main at
``ecd8b01`` and the first MAC fix ``adf4fe4``. That fix keeps the transmit
reset off the framer's ``byte_ready``, takes ``tx_park`` through a register
next to the framer, and sends the ring ports' up flags and the input ring's
write acknowledge from a register in the spool to a register in the MAC.
The design was synthesized once from a clean copy of the commit with ``make
synth`` (218 s) and placed and routed with ``make pnr-seeds``, all four seeds
at once (``--placer static``, nextpnr-ecp5 0.11.1, no floorplan, 1,990 s in
all, on a shared machine).

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      164.10       76.51      124.95      128.21      115.53     0  MISSED
       2      178.19       77.09      107.90      121.80      120.79     0  MISSED
       3      152.79       75.54      128.27      131.22      117.22     0  met
       4      169.06       75.86      121.34      123.05      114.65     0  MISSED
   seeds: committed seed 1 MISSED, 1 of 3 other seeds met

Seed 3 meets every clock, hold too, and its ``flow/pnr.sh`` run passed
(timing and report checks). The committed seed 1 misses ``clk_mem125`` by
0.05 MHz, so the release target (seed 1 and one other) is not met.

.. list-table:: Against run 05
   :header-rows: 1

   * - Clock
     - Run 05 (MHz)
     - Run 06 (MHz)
     - Target (MHz)
   * - ``clk_mem125``
     - 107.2 to 115.3
     - 107.9 to 128.3
     - 125
   * - ``rgmii_rxc``
     - 104.3 to 116.9
     - 121.8 to 131.2
     - 125
   * - ``clk_core``
     - 72.2 to 76.1
     - 75.5 to 77.1
     - 50
   * - ``usb_clk``
     - 122.1 to 127.2
     - 114.7 to 120.8
     - 100

Causes of the misses
--------------------

No worst path starts at a reset copy or at a spool port any more. Every
remaining worst path lies inside the MAC:

.. code-block:: text

   seed clock   delay  levels  path
   1    mem125  8.00   1 carry, 11 LUT   unacked_block -> u_reader.ack_due
   1    rx      7.80   11 LUT            idle_ms -> timeout compare -> abort choice -> frame accept
   2    mem125  9.27   1 carry, 11 LUT   unacked_block -> u_reader.ack_due
   2    rx      8.21   11 LUT            idle_ms -> timeout compare -> abort choice -> frame accept
   4    mem125  8.24   2 carry, 9 LUT    unacked_block -> u_reader.ack_due
   4    rx      8.13   10 LUT            u_rx_mdio link view -> link_down -> abort choice

The ``mem125`` paths are the 32-bit distance ``ack_target - unacked_block``,
tested for zero and sign in the same cycle. The ``rx`` paths run through the
abort choice, where the 8-bit codes ``end_abort`` and ``frame_abort`` are
tested for zero and ``idle_ms`` is compared with the timeout before the
priority choice sets the enables of ``drain_code`` and the stream state. The
placement picture shows the MAC (red) in the upper middle of the die, away
from its pins on the right edge, spread over about a fifth of the die.

Fixes for the next run
----------------------

- The reader registers the distance and tests it a cycle later, and pops
  acknowledged slots at most every third cycle. ``sent_valid`` and the
  descriptor check become registers.
- The receive side keeps ``end_failed``, ``frame_abort_set`` and
  ``idle_full`` in step with the codes and the counter, so the abort choice
  only selects. A simulation check stops the testbench if a flag differs.
- The ``in_free`` and ``out_done`` crossings decode in two register stages,
  because the decoder's XOR trees had been chained into 11 LUT levels
  (worst ``mem125`` path of run 05, seed 4), and the credit sum takes the
  freed-space step from a register.

What was not run
----------------

The crossing report and the placement picture of ``make pnr`` are not part
of the seed targets. The picture below was drawn from seed 1 with
``flow/placement_plot.py``. No bitstream was packed, because the committed
seed missed.

.. image:: pnr_06_port_flags.png
