Place and Route 04: Reset Copies
================================

This run took the full design at commit ``4177f01``, which gives each unit its
own copy of its domain reset flop, and includes the pipelining that the MAC,
the trace writer and the crossing library received since run 03. It was
synthesized once in a clean clone and placed and routed with ``flow/pnr.sh``
on the committed seed 1 and on seeds 2, 3 and 4 (``--placer static``, no
floorplan).

No seed meets every clock. Seed 3 misses only the receive clock, by 1.3 MHz,
and seed 1 misses only the memory clock.

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      182.25       73.98      109.58      131.70      115.02     0  MISSED
       2      171.35       78.33      110.86      112.52      128.44     0  MISSED
       3      145.12       75.03      127.53      123.69      123.66     0  MISSED
       4      146.37       75.33      116.78      120.95      110.89     0  MISSED
   seeds: committed seed 1 MISSED, 0 of 3 other seeds met

``clk_txc`` reached 208.4 to 230.5 MHz against 125 MHz, and nextpnr printed no
hold violation on any seed.

.. list-table:: Against run 03
   :header-rows: 1

   * - Clock
     - Run 03 (MHz)
     - Run 04 (MHz)
     - Target (MHz)
   * - ``clk_mem125``
     - 86.3 to 108.0
     - 109.6 to 127.5
     - 125
   * - ``rgmii_rxc``
     - 102.0 to 117.6
     - 112.5 to 131.7
     - 125
   * - ``clk_core``
     - 72.6 to 78.9
     - 74.0 to 78.3
     - 50
   * - ``usb_clk``
     - 108.6 to 127.6
     - 110.9 to 128.4
     - 100

The gain comes from two changes that cannot be told apart in this run: the
reset copies, and the registers that the owners of the MAC, the trace writer
and the crossing library added between ``b77b7dd`` and ``4177f01``.

Causes of the misses
--------------------

.. list-table::
   :header-rows: 1

   * - Seed and clock
     - Path
     - Delay
     - Routing
   * - 1, 2 and 4, ``clk_mem125``
     - ``u_tx_reset.park_q`` into the MAC's ``mdio_down_q`` logic
     - 8.56 to 9.13 ns
     - 7.45 to 8.01 ns
   * - 2, ``rgmii_rxc``
     - spool port ``a_alive`` flag to the MAC's ``drain_code``
     - 8.89 ns
     - 6.69 ns
   * - 3, ``rgmii_rxc``
     - spool port ``port_up`` synchronizer to the MAC's ``drain_code`` enable
     - 8.09 ns
     - 5.89 ns
   * - 4, ``rgmii_rxc``
     - spool port ``a_alive`` flag to the MAC's ``is_current``
     - 8.27 ns
     - 6.07 ns

The memory clock now fails on the ``tx`` park signal, which the MAC takes
into its MDIO logic as well as into its pin cells. The park flop also feeds
the reset copies, so the placer cannot put it near the MAC. Commit
``ca5ad56`` drives ``park`` from a flop of its own. The receive clock fails on
the spool port's ``up`` flags, which reach a wide enable in the MAC; that
needs a register on the MAC side.

Park copy
~~~~~~~~~

Commit ``ca5ad56`` was placed and routed on seed 1 only. It did not remove
the path:

.. list-table::
   :header-rows: 1

   * - Seed 1
     - ``clk_mem125`` (MHz)
     - ``rgmii_rxc`` (MHz)
     - Worst ``clk_mem125`` path
   * - ``4177f01``
     - 109.58
     - 131.70
     - ``park_q`` to ``mdio_down_q``, 7.91 ns of routing
   * - ``ca5ad56``
     - 116.21
     - 109.09
     - ``park_out`` to ``mdio_down_q``, 7.49 ns of routing

The MAC takes ``tx_park`` both into its pin cells on the right edge and into
logic placed elsewhere, so no single flop can sit near both. The MAC must pass
``tx_park`` through a register of its own before its logic. The change in the
receive clock between the two runs is placement noise, because nothing in the
receive domain changed.

Crossings
---------

``flow/cdc_report.py`` found no error on seeds 1, 2 and 3 (1,923 crossing
bits each). The worst routed crossing delay on seed 1 is 2.12 ns (the
millisecond toggle into the MAC's receive side) against a bound of 8 ns.

Not checked
-----------

- No bitstream of this design was loaded on a board.
- The park copy of ``ca5ad56`` was run on seed 1 only.

.. image:: pnr_04_reset_copies.png
