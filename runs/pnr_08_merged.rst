Place and Route 08: Run 07 Merged with Main
===========================================

This run took commit ``b22fd29``, the sources of run 07 merged with main at
``6ec7c75``. Main had gained trace event sources in every domain (the MAC,
the SDRAM unit, the bridge and the lanes), the trace line-up recorder, the
netlist smoke test and the RGMII receive tap setting. The design was
synthesized once from a clean copy of the commit with ``make synth`` (330 s)
and placed and routed with ``make pnr-seeds``, all four seeds at once
(``--placer static``, nextpnr-ecp5 0.11.1, no floorplan).

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      201.13       67.15      115.53      154.49      122.91     0  MISSED
       2     stopped in routing
       3      178.89       70.44      126.92      136.15      122.90     0  met
       4      184.50       61.93      126.14      147.10      129.57     0  met

The committed seed 1 misses ``clk_mem125``, so the merged design does not
meet the release target although two other seeds do. Seed 2 was still
routing after 61 minutes, with about 56,000 arcs left to route and no
progress over its last 5,000 iterations, and was stopped to free its core
for run 09, so it gives no figure. ``flow/pnr.sh`` on seed
1 reported:

.. code-block:: text

   check: ERROR ...seed-1/pnr.log: ERROR: Max frequency for clock '$glbnet$clk_mem125': 115.53 MHz (FAIL at 125.00 MHz)

Cause and fix
-------------

The worst ``clk_mem125`` path of seeds 1 and 3 (8.66 and 7.88 ns) is the
output ring reader's buffer read address, ``tail + beat_address``. Synthesis
had folded the read register into an address register and built the 9-bit
sum as a ripple of nine LUTs in front of it. Main did not change the reader,
but the new trace logic moved the MAC's placement enough to expose the
chain. Commit ``96f1261`` registers the read address in the RTL, so the sum
is a carry chain into its own register and the block RAM reads from it. The
framer asks for each beat eight byte times ahead of its use, and the read
now takes three cycles, so the extra cycle is hidden. Place and route 09
checks the fix.

The worst ``clk_mem125`` path of seed 4 (7.93 ns) is inside the SDRAM
controller, from the bank address to the refresh strobe through eight LUTs.
It meets, and it was left to the owner of the controller.

The core clock fell from 73 to 78 MHz in run 07 to 62 to 70 MHz, which
still meets 50 MHz. Synthesis warned of drivers conflicting with a constant
in ``dfl_trace_sdram``, for the loop variable ``port`` that a clocked block
also assigns. It came with main and was not examined further.

What was not run
----------------

``make bitstream`` was started for this commit and stopped once seed 1 had
missed. The picture below was drawn from seed 1 with
``flow/placement_plot.py``.

.. image:: pnr_08_merged.png
