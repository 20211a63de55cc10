Closure Run 1: Trace Writer and Gray Decode
===========================================

This run took the whole design at commit ``f16ade3`` through ``make synth
pnr`` (yosys 0.69, nextpnr-ecp5 0.11.1, ``--placer static``, seed 1) from an
export of that commit, so that no uncommitted file of the tree was read. It
was the first full run after the two fixes below, and it did not finish.

Starting point
--------------

The previous full run, on sources near commit ``54237a4``, met ``clk_core``,
``usb_clk``, ``clk_txc`` and ``clk_ref`` and missed the two 125 MHz clocks:

.. code-block:: text

   clk_mem125  100.06 MHz (FAIL at 125.00 MHz)   9.99 ns, 10 LUT levels
     u_trace.u_writer.burst -> u_trace.u_writer.pending_end[2] (clock enable)
   rgmii_rxc   118.75 MHz (FAIL at 125.00 MHz)   8.42 ns, 15 LUT levels
     u_mac.u_core.u_in_free sync_stage[1] -> u_mac.u_core.u_in_free.binary_q

Cause and fix
-------------

The ``mem125`` path lay inside the trace writer. The LUT names in the report
point into ``u_sdram.u_spool.u_trace_wr``, because the writer's outputs take
the names of the port nets after flattening, but no path passes through the
port: its ready and acknowledge outputs are registers. The writer compared
the 22-bit capture and burst key of the next record with the open burst and
looked up its slot in the same cycle. The result decided ``take`` and
``start``, and those enabled 512 beat flip-flops and 200 pending-end
flip-flops directly.

The compare and the slot lookup now go into a register (``slot_open``),
which is used only when neither the record, the burst nor its slots changed
at the last edge (``slot_fresh``). A record that joins an open burst
therefore waits one cycle. That leaves a rate of one record every two
``mem125`` cycles, against the one record per ten ``mem125`` cycles that
trace can produce. The beats and the pending ends are stored a cycle after
the decision, from a register, and synthesis now maps both to distributed
RAM. A beat is first read two cycles after ``start`` at the earliest, and
an acknowledge comes much later. The OR of the slot flags and the 255-cycle
idle compare are also kept in registers (``present_any``, ``idle_done``).

The ``rx`` path was the Gray decode of the 20-bit ``in_free`` crossing.
Written as a running XOR, it mapped to one LUT per bit in series. Each bit is
now the XOR reduction of the Gray bits above it, so each gets its own tree
of at most three levels. The decoder's latency is unchanged. A 20-bit
crossing alone went from 181.3 MHz to 342.0 MHz out of context.

Unit results on this commit
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``make trace-tb``
     - 89 passed, 0 failed
     - 89 passed, 0 failed
   * - ``make trace-faults``
     - not run
     - 4 of 4 planted faults caught
   * - ``make trace-ooc`` ``mem_clk`` (167 MHz)
     - 131.4 MHz, missed
     - 188.7 MHz, met
   * - ``make trace-ooc`` ``core_clk`` (67 MHz)
     - 79.4 MHz
     - 83.0 MHz
   * - ``make sdram-test``, ``make cdc-test``
     - pass
     - pass
   * - ``make sdram-ooc`` ``mem_clk`` seed 1, seed 2 (167 MHz)
     - 181.2, 170.4 MHz
     - 168.6, 166.9 MHz (seed 2 missed)

The trace unit shrank from 1,912 to 1,539 cells and from 1,706 to 1,095
flip-flops. The seed 2 miss of the spool is in the SDRAM controller and is
fixed in the next run.

Full run
--------

Synthesis gave 30,887 LUT4, 4,795 CCU2C, 709 TRELLIS_DPR16X4, 23,936
flip-flops and 129 DP16KD. Placement took 447 s and estimated:

.. code-block:: text

   Max frequency for clock '$glbnet$clk_mem125': 70.75 MHz (FAIL at 125.00 MHz)
   Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 109.42 MHz (FAIL at 125.00 MHz)

The previous run estimated 72.66 and 120.82 MHz at the same point and routed
to 100.06 and 118.75 MHz, so these estimates do not decide anything. Routing
then slowed down after 46,000 of 198,000 arcs. Rip-ups rose from about 100
to about 500 per 1,000 arcs, and the router had spent 2,509 s when the
one-hour limit of the command stopped it at 65,000 arcs:

.. code-block:: text

   Info:      65000 |    11210      53789 |   80   920 |    154422|       1.03    2509.04|

The previous run routed all arcs in 407 s. No routed figure exists for this
run on seed 1, and hold was not checked there.

The same netlist was then placed and routed on seed 2 with ``flow/pnr.sh``.
Routing also slowed down in the middle but finished after 1,431 s:

.. code-block:: text

   fmax: $glbnet$clk_core                  74.04 MHz against 50.00 MHz met
   fmax: $glbnet$clk_mem125               123.58 MHz against 125.00 MHz MISSED
   fmax: $glbnet$clk_ref$TRELLIS_IO_IN    144.72 MHz against 25.00 MHz met
   fmax: $glbnet$clk_txc                  223.02 MHz against 125.00 MHz met
   fmax: $glbnet$rgmii_rxc$TRELLIS_IO_IN   111.91 MHz against 125.00 MHz MISSED
   fmax: $glbnet$usb_clk$TRELLIS_IO_IN    107.54 MHz against 100.00 MHz met

Neither old path is the worst one on seed 2. The ``mem125`` path (8.09 ns,
four LUT levels) starts at the transmit domain reset ``u_tx_reset.reset_q``,
which takes 3.7 ns of routing to reach the MAC's transmit logic. The ``rx``
path (8.94 ns, nine LUT levels) starts at a crossing pair of the input ring
write port and runs through ``port_up`` into the MAC's receive drain
(``u_mac.u_core.u_rx.drain_code``). Both are described in the second closure
run, where they are the worst paths again.
