Place and Route 07: Every Clock Met
===================================

This run took the full design at commit ``1259be1``, which adds to run 06
the MAC changes of ``82c68ef`` (abort choice from flags, the reader's
acknowledge distance, sent flag and descriptor check registered, the
``in_free`` and ``out_done`` Gray views decoded in two stages, the credit
step registered) and the registered trace offload flag of ``1259be1``. Main
had not moved since run 06. The design was synthesized once from a clean
copy of the commit with ``make synth`` and placed and routed with ``make
pnr-seeds``, all four seeds at once (``--placer static``, nextpnr-ecp5
0.11.1, no floorplan, 2,485 s in all on a shared machine).

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      198.22       73.22      137.08      150.24      134.46     0  met
       2      176.52       76.66      126.89      132.19      122.62     0  met
       3      144.47       77.92      127.29      153.30      126.94     0  met
       4      123.95       74.65      129.84      149.41      129.95     0  met
   seeds: committed seed 1 met, 3 of 3 other seeds met

Every seed meets every clock, hold too, and every ``flow/pnr.sh`` run passed
its timing and report checks with no allow-fail or allow-unconstrained
option. The report check of seed 1 printed:

.. code-block:: text

   check: clocks without interior paths: clk_sdram
   log: 0 hold violation line(s)
   check: 0 error(s)

.. list-table:: Against run 06
   :header-rows: 1

   * - Clock
     - Run 06 (MHz)
     - Run 07 (MHz)
     - Target (MHz)
   * - ``clk_mem125``
     - 107.9 to 128.3
     - 126.9 to 137.1
     - 125
   * - ``rgmii_rxc``
     - 121.8 to 131.2
     - 132.2 to 153.3
     - 125
   * - ``clk_core``
     - 75.5 to 77.1
     - 73.2 to 77.9
     - 50
   * - ``usb_clk``
     - 114.7 to 120.8
     - 122.6 to 134.5
     - 100

Worst paths
-----------

No worst path starts at a reset copy, a port flag or the abort choice any
more:

.. code-block:: text

   seed clock   delay  path
   1    mem125  7.30   mem_park -> SDRAM address pin (park flop into the I/O cell)
   1    rx      6.66   MAC header check, a carry chain and seven LUTs
   2    mem125  7.88   mem_park -> SDRAM address pin
   2    rx      7.56   MAC writer block RAM -> input ring data FIFO block RAM
   3    mem125  7.86   SDRAM controller bank address -> arbiter request
   3    rx      6.52   MAC writer block RAM -> input ring data FIFO block RAM
   4    mem125  7.70   SDRAM controller bank address -> arbiter request
   4    rx      6.69   MAC writer block RAM -> input ring data FIFO block RAM

Three of the four ``rx`` paths end at the write port of the input ring's
crossing FIFO, a block RAM placed with the SDRAM unit, and carry no logic.
The fourth is the MAC's header check, with 1.3 ns of margin. The tightest margin is seed 2 on ``clk_mem125`` (126.89 MHz, 1.5 %).
The MAC (red) still lies in the middle of the die rather than at its pins,
but no path of it is critical, so no floorplan was drawn.

The placed utilization (``flow/utilization.py``, seed 1) is 48,221 LUTs and
23,839 flip-flops against the plan's 48,000 LUTs, and 129 of the planned 152
block RAMs. The MAC takes 6,043 LUTs and 4,786 flip-flops against 3,500
LUTs in the plan.

Crossings and bitstream
-----------------------

``make bitstream`` in the same clean copy ran ``make pnr`` on the committed
seed again, which gave the same figures as seed 1 above, and then packed the
bitstream with ``ecppack`` (1,311,632 bytes, not committed). The crossing
report of that run found no error:

.. code-block:: text

   cdc: nextpnr worst posedge clk_ref -> posedge rgmii_rxc: 5.58 ns
   cdc: nextpnr worst posedge rgmii_rxc -> posedge clk_mem125: 1.63 ns
   cdc: 1980 crossing bits, 0 error(s)

What was not run
----------------

The picture below was drawn from seed 1 with ``flow/placement_plot.py``. No
bitstream was loaded on a board.

.. image:: pnr_07_closed.png
