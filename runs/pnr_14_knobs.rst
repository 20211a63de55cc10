Place and Route 14: Run-Time Knobs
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

Run 14a, commit ``cc7a794``
---------------------------

The crossing report of the first run, on ``36e74ff``, listed the CFLAG
outputs of the five DELAYF cells as of unknown clock, because it did not
know the cell, and as logic ahead of a synchronizer, because they were
combined by OR before it. ``0c77af8`` synchronizes each flag on its own and
teaches the report that CFLAG is an asynchronous flag and that DELAYF passes
A to Z. That run met every clock. Run 14a, on the commit that also adds the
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

``make io-timing`` on the routed design of run 14a (by hand, with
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

Run 14b, commit ``1d79030``
---------------------------

Run 14b is ``make bitstream`` on the branch after ``main`` was merged into
it, so it carries the MAC, trace and bridge changes of the other release 1.2
work as well as the knobs (``make synth`` gave 49,688 LUTs in its estimate
and 28,319 flip-flops). It met every clock on the committed seed and the
bitstream packed:

.. code-block:: text

   fmax: $glbnet$clk_core                  69.72 MHz against 50.00 MHz met
   fmax: $glbnet$clk_mem125               142.73 MHz against 125.00 MHz met
   fmax: $glbnet$clk_ref$TRELLIS_IO_IN    143.06 MHz against 25.00 MHz met
   fmax: $glbnet$clk_txc                  232.56 MHz against 125.00 MHz met
   fmax: $glbnet$rgmii_rxc$TRELLIS_IO_IN   134.57 MHz against 125.00 MHz met
   fmax: $glbnet$usb_clk$TRELLIS_IO_IN    126.82 MHz against 100.00 MHz met
   log: 0 hold violation line(s)
   cdc: 71770 crossing bits, 0 error(s)
   ecppack --compress build/flow/pnr/dfl_top.config build/flow/dfl_top.bit

``make io-timing`` on its routed design passed all 8 budgets and every knob
sweep, with the same windows as run 14a (38 to 44 taps, phases 28 to 3 on
edge 0, none on edge 1) and MDIO at 195.423 ns setup and 14.897 ns hold.

The placement of run 14b:

.. image:: pnr_14_knobs.png

.. list-table:: Utilization against the release 1.1 run (seed 1)
   :header-rows: 1

   * - Unit
     - LUTs, release 1.1
     - LUTs, 14a
     - LUTs, 14b
     - Flip-flops, release 1.1
     - Flip-flops, 12a
     - Flip-flops, 12b
   * - SDRAM controller and port arbiter
     - 3,437
     - 3,400
     - 3,514
     - 2,467
     - 2,455
     - 2,460
   * - USB FIFO bridge and register-bus host port
     - 1,318
     - 1,423
     - 1,630
     - 1,285
     - 1,402
     - 1,504
   * - Clock, reset and macro wrappers, counters
     - 462
     - 642
     - 628
     - 237
     - 343
     - 344
   * - Total
     - 52,605
     - 52,926
     - 53,373
     - 27,158
     - 27,368
     - 27,986

The table assigns unnamed packed cells to units by their nets, so rows that
did not change move by some tens of LUTs between runs, and run 14b also
holds the bridge's offload changes in the USB row. Synthesis gives the cost
of the knobs more exactly (Run-Time Knobs, Resources).

Not run: the three other seeds, ``make utilization-growth`` (the lanes and
the trace unit are not touched by the knobs), and the bitstream on a board.
