Place and Route 01: Shell Without Engine and MAC
================================================

This run placed and routed the top level as it stood at commit ``ef5b51e``:
PLL, resets and watchdogs, USB bridge and host port, trace unit and SDRAM
controller. The engine and the MAC were not yet in the top level, their pins
were idle and their register targets answered with an error. It was run with
``make pnr`` in a clean clone (seed 1, ``--placer static``), nextpnr-ecp5
0.11.1 and yosys 0.69.

Pack failure and its fix
------------------------

On the committed sources the flow stopped in packing:

.. code-block:: text

   ERROR: Failed to pack flipflop 'u_sdram.u_pins.dq_oe_q_TRELLIS_FF_Q' with
   'syn_useioff' set into IOLOGIC.

``dfl_sdram_pins`` keeps 64 identical DQ output-enable flops, one per pin.
Yosys merges them into a single flop despite ``keep``, and the tristate of
each pad needs the enable inverted, so a LUT sits between the flop and the
pad. Neither a shared flop nor a flop behind a LUT fits an I/O cell. The fix
is one ``OFS1P3JX`` per pin that holds the release (set on park) and drives
the ``T`` input of an explicit ``BB``, which is how ``dfl_usb_pins`` does it.
Explicit primitives are not merged. ``dfl_sdram_pins`` belongs to the SDRAM
controller, so this run applied the fix to a local copy only. The fix is not
in the repository yet, and ``make pack`` fails on the committed top level
until it is.

.. list-table::
   :header-rows: 1

   * - Sources
     - Pack
     - Place and route
   * - commit ``ef5b51e``
     - fails on the DQ enable flop
     - not run
   * - commit ``ef5b51e`` with the local DQ fix
     - passes
     - routes in 98 s, every clock met

Results
-------

.. list-table:: Utilization
   :header-rows: 1

   * - Resource
     - Used
     - Device
   * - LUTs (TRELLIS_COMB)
     - 5,556
     - 83,640
   * - Flip-flops
     - 3,602
     - 83,640
   * - EBR (DP16KD)
     - 8
     - 208
   * - MULT18X18D
     - 0
     - 156
   * - I/O
     - 164
     - 365
   * - I/O logic (IOLOGIC and SIOLOGIC)
     - 135
     - 365
   * - Global buffers (DCCA)
     - 7
     - 56

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Target
     - Achieved
     - Worst path
   * - ``clk_ref``
     - 25 MHz
     - 214.4 MHz
     - reset sequencer, 4.67 ns
   * - ``clk_core``
     - 50 MHz
     - 153.1 MHz
     - trace register read mux, 6.53 ns, 7 LUTs
   * - ``clk_mem125``
     - 125 MHz
     - 125.9 MHz
     - trace writer EBR output to its beat register, 7.94 ns
   * - ``rgmii_rxc``
     - 125 MHz
     - 320.1 MHz
     - reset into a spool port crossing, 3.12 ns
   * - ``usb_clk``
     - 100 MHz
     - 134.0 MHz
     - command field to the host port's target decode, 7.46 ns, 8 LUTs

nextpnr printed no hold violation for any clock. The forwarded clocks
(``clk_sdram`` and ``clk_txc``) drive only ODDRX1F cells and have no interior
paths.

``clk_mem125`` passes with 0.06 ns to spare. Its worst path leaves a trace
writer block RAM without the output register, so it has no margin for the rest
of the design. The owner of the trace writer should register that output.

Crossings
---------

``flow/cdc_report.py`` found 475 crossing bits and no error. Every routed
crossing delay is at most 1.54 ns against bounds of 8 to 40 ns. Some lines of its
summary:

.. code-block:: text

   cdc: clk_core     clk_mem125   FIFO memory             65   untimed      8.00
   cdc: clk_core     usb_clk      held data               34      1.41     10.00
   cdc: clk_mem125   clk_core     synchronizer            29      1.33      8.00
   cdc: clk_ref      usb_clk      synchronizer            13      1.16     10.00
   cdc: usb_clk      clk_mem125   held data               49      1.41      8.00
   cdc: 475 crossing bits, 0 error(s)

Reset nets on the global network and the FIFO stores have no routed figure and
are listed as untimed.

Not checked
-----------

- The engine and the MAC were absent, so this run says nothing about closure
  of the lanes, which is the hard part.
- The trace events were tied to zero.
- The SDRAM clock used the default shift of 180 degrees.
- The clock insertion delays of the pin budgets remain assumed. nextpnr's
  report does not give them.

.. image:: pnr_01_shell.png
