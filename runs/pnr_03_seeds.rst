Place and Route 03: Four Seeds of the Full Design
=================================================

This run took the full design at commit ``b77b7dd``, with the MAC as
pipelined by its owner since run 02, synthesized it once in a clean clone
(``make synth``) and placed and routed it with ``make pnr-seeds`` on the
committed seed 1 and on seeds 2, 3 and 4, two at a time (``--placer static``,
nextpnr-ecp5 0.11.1, no floorplan).

The receive clock and the memory clock still miss on every seed. The other
four clocks pass on every seed, and nextpnr printed no hold violation.

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      143.41       78.89       86.27      103.69      125.55     0  MISSED
       2      156.74       72.62       96.40      117.62      127.63     0  MISSED
       3      171.26       75.69      101.49      102.01      108.55     0  MISSED
       4      178.09       76.05      108.01      108.78      124.81     0  MISSED
   seeds: committed seed 1 MISSED, 0 of 3 other seeds met

``clk_txc`` reached 199.5 to 233.5 MHz against 125 MHz. The table is the
output of ``flow/seed_table.py``.

.. list-table:: Against run 02
   :header-rows: 1

   * - Clock
     - Run 02, seeds 1 and 2 (MHz)
     - Run 03, seeds 1 to 4 (MHz)
     - Target (MHz)
   * - ``clk_mem125``
     - 73.9 to 79.1
     - 86.3 to 108.0
     - 125
   * - ``rgmii_rxc``
     - 78.4 to 83.6
     - 102.0 to 117.6
     - 125
   * - ``clk_core``
     - 69.3 to 71.6
     - 72.6 to 78.9
     - 50
   * - ``usb_clk``
     - 117.8 to 118.8
     - 108.6 to 127.6
     - 100

Causes of the misses
--------------------

Every worst path of the two missed clocks is mostly routing:

.. list-table::
   :header-rows: 1

   * - Seed and clock
     - Path
     - Delay
     - Routing
   * - 1, ``clk_mem125``
     - ``u_tx_reset`` reset flop to MAC transmit logic
     - 11.59 ns
     - 10.48 ns
   * - 2 to 4, ``clk_mem125``
     - trace writer capture flops to its beat and end registers
     - 9.26 to 10.37 ns
     - 6.70 to 7.82 ns
   * - 1 and 3, ``rgmii_rxc``
     - spool port ``port_up`` synchronizer to the MAC's ``is_current`` enable
     - 9.64 to 9.80 ns
     - 7.45 to 7.61 ns
   * - 2 and 4, ``rgmii_rxc``
     - MAC receive payload counter (carry chain)
     - 8.50 to 9.19 ns
     - 5.04 to 5.73 ns

The first row is a single reset flop of the ``tx`` domain that drives both
the MAC and the SDRAM spool ports across the die. Commit ``4177f01`` gives each
unit its own copy of the reset flop. The trace writer and the spool
``port_up`` signal each fan out from one flop to many loads in distant places,
so their owners should register them again near their loads. The static
placer still spreads each lane and the MAC over the die (see the picture).

Results of seed 1
-----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
   * - LUTs (TRELLIS_COMB)
     - 48,597
     - 83,640
   * - Flip-flops
     - 24,288
     - 83,640
   * - EBR (DP16KD)
     - 129
     - 208
   * - MULT18X18D
     - 0
     - 156
   * - I/O
     - 164
     - 365
   * - I/O logic (IOLOGIC and SIOLOGIC)
     - 146
     - 365

The worst ``clk_core`` path (12.68 ns, 78.9 MHz) is inside encoder 1, and the
worst ``usb_clk`` path (7.97 ns) runs from a register crossing's ``up`` flag
into the host port's request decode.

Crossings
---------

``flow/cdc_report.py`` on seed 4 checked 1,911 crossing bits and found no
error. The worst routed crossing delay is 3.83 ns (the millisecond toggle into
the MAC's transmit side) against a bound of 8 ns. The MDIO input pin is taken
by a plain flop with an enable in the MAC, which the report accepts as held
data, because the MAC samples MDIO many cycles after it drives MDC.

Running the report on this netlist first showed 1,327 false errors: the
crossing FIFOs of the spool now keep their store in 36-bit block RAMs, in which
port A writes both data halves and port B reads both. The report took each
``DIB`` input for a port-B input. It now reads the port widths, and the result above comes from the corrected
report.

Not checked
-----------

- The reset copies of ``4177f01`` are not in this run.
- The crossing report ran on seed 4 only.
- No bitstream of this design was loaded on a board.

.. image:: pnr_03_seeds.png
