Place and Route 12: Run-Time Knobs
==================================

The knobs of release 1.2 put a DELAYF with dynamic control on the five RGMII
receive inputs and turn on the dynamic phase of the PLL (``DPHASE_SOURCE``
``ENABLED``, PHASESTEP driven from ``dfl_knobs`` in ``ref``). Neither had
been through nextpnr in this design before, so ``make pnr`` ran on the
committed seed (``--placer static``, no floorplan) on a machine shared with
other place-and-route runs.

nextpnr packs each DELAYF into the IOLOGIC of its IDDRX1F, with the static
setting as ``DELAY.DEL_VALUE`` 42 and LOADN, MOVE and DIRECTION routed from
the fabric, and it routes PHASESTEP from its flip-flop to the PLL, with
PHASESEL, PHASEDIR and PHASELOADREG tied to ground:

.. code-block:: text

   u_pll.u_pll X2/Y94/EHXPLL_LL {'DPHASE_SOURCE': 'ENABLED'}
   PHASESTEP phase_step routing entries: 30
   rgmii_rxd[1]$tr_io$IOL IOLOGIC MOVE X126/Y53/IOLOGICA
       {'DELAY.DEL_VALUE': '...101010', 'MODE': 'IDDRX1_ODDRX1'}
   delay_move 31, delay_loadn 19, delay_direction 50 routing entries

Run 12a, commit ``cc7a794``
---------------------------

The crossing report of the first run, on ``36e74ff``, listed the CFLAG
outputs of the five DELAYF cells as of unknown clock, because it did not
know the cell, and as logic ahead of a synchronizer, because they were
combined by OR before it. ``0c77af8`` synchronizes each flag on its own and
teaches the report that CFLAG is an asynchronous flag and that DELAYF passes
A to Z. That run met every clock. Run 12a, on the commit that also adds the
knob restart without the power-up wait, then gave:

.. code-block:: text

   fmax: $glbnet$clk_core                  69.28 MHz against 50.00 MHz met
   fmax: $glbnet$clk_mem125               140.57 MHz against 125.00 MHz met
   fmax: $glbnet$clk_ref$TRELLIS_IO_IN    146.28 MHz against 25.00 MHz met
   fmax: $glbnet$clk_txc                  255.04 MHz against 125.00 MHz met
   fmax: $glbnet$rgmii_rxc$TRELLIS_IO_IN   124.39 MHz against 125.00 MHz MISSED
   fmax: $glbnet$usb_clk$TRELLIS_IO_IN    132.12 MHz against 100.00 MHz met
   log: 0 hold violation line(s)
   cdc: 71719 crossing bits, 0 error(s)

``rgmii_rxc`` missed by 0.6 MHz in the MAC's receive header decision
(``u_mac.u_core.u_rx.is_input``, five LUTs and 3.3 ns of routing), the path
that seed 4 of the release 1.1 run missed. The knobs add no logic on the
``rx`` clock, so this is the placement spread of a MAC path that the known
issues already list.

``make io-timing`` on the routed design of run 12a (by hand, with
``IO_TIMING_ROUTED``) read the DELAYF setting from the routed cells and
passed every budget and every sweep:

.. code-block:: text

   io-timing: ok   RGMII receive                  setup   0.085 ns  hold   0.093 ns
   io-timing: ok   8 budgets, 0 failed
   io-timing: ok   window RGMII receive taps 38 to 44 of 0 to 127, reset value 42 inside
   io-timing: ok   window SDRAM phase, capture edge 0 (CAPTURE_DELAY 4): 28 to 3 (S 3.000 to 4.750)
   io-timing: ok   window SDRAM phase, capture edge 1 (CAPTURE_DELAY 5): none
   io-timing: ok   round trip covered on capture edge 0: 0.000 to 2.927 ns (assumed 1.000)
   io-timing: ok   round trip covered on capture edge 1: 3.979 to 10.927 ns (assumed 1.000)
   io-timing: ok   knob sweeps, 0 failed

.. list-table:: Utilization against the release 1.1 run (seed 1)
   :header-rows: 1

   * - Unit
     - LUTs, release 1.1
     - LUTs, run 12a
     - Flip-flops, release 1.1
     - Flip-flops, run 12a
   * - SDRAM controller and port arbiter
     - 3,437
     - 3,400
     - 2,467
     - 2,455
   * - USB FIFO bridge and register-bus host port
     - 1,318
     - 1,423
     - 1,285
     - 1,402
   * - Clock, reset and macro wrappers, counters
     - 462
     - 642
     - 237
     - 343
   * - Total
     - 52,605
     - 52,926
     - 27,158
     - 27,368

The table assigns unnamed packed cells to units by their nets, so rows that
did not change move by some tens of LUTs between runs. Synthesis gives the
cost of the change more exactly (Run-Time Knobs, Resources).
