Release 1.1, MAC Timing Pass Fitted
===================================

Commit ``8e7aef7`` brought the MAC timing pass back (run record "Release
1.1, MAC Timing Pass") with its event crossing sums kept to the MAC's two
crossings through the ``COUNT_AHEAD`` parameter of ``dfl_trace_cross``, so
that the bridge's trace crossing keeps the single sum of ``4ad067e``. This
release run took that commit into a clean clone with no ``build/`` folder
and ran ``make release`` there (``RELEASE_JOBS`` 5, ``RELEASE_TOP_TB_JOBS``
9). It started at 12:07 UTC on 2026-12-21, beside ``make mac-ooc-seeds`` on
the same commit (run record "Out-of-Context Timing of the MAC, Release
RTL") for its first 15 minutes.

The fix of the growth held: ``utilization-growth`` passed with the trace
unit at +193 LUTs (at most +204) and +129 flip-flops (at most +174), and the
lanes as in release 1.1. But the committed seed missed ``rgmii_rxc``:

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      140.53       67.67      138.72      123.26      137.63     0  MISSED
       2      205.30       71.74      133.17      142.80      141.44     0  met
       3      178.48       65.19      137.19      137.84      136.78     0  met
       4      197.71       69.07      139.76      130.23      131.46     0  met
   seeds: committed seed 1 MISSED, 3 of 3 other seeds met

The worst ``rgmii_rxc`` path of seed 1 runs from the receive register
block's read answer into the report crossing's request data, 8.11 ns with
2.19 ns of logic and 5.92 ns of routing. The netlist of ``f49b873``, with
the same MAC logic, met that clock on all four seeds (144.36 MHz on seed 1),
so the miss comes from placement, not from a longer path in the logic.

With ``pnr`` missed, ``io-timing`` and ``bitstream`` could not run. The
run was stopped at 13:03 UTC, during ``top-rate``, since the release could
no longer pass. By then 20 steps had passed: ``model``, ``unit-tb-full``,
``unit-tb-icarus``, ``unit-tb-faults``, ``lane-rate``, ``trace-tb``,
``trace-faults``, ``sdram-test``, ``sdram-plant``, ``mac-test``,
``top-coverage`` (62 passed, 0 failed, 97.9 %, 2,136 of 2,182 points),
``netlist-smoke``, ``four-state``, ``synth``, ``sides`` (43 signals, none
feeding logic), ``lpf-compare``, ``utilization-growth``, and the three
out-of-context seed runs. The crossing check of the ``pnr`` step listed
71,667 bits with 0 errors.

Release 1.1 therefore stays ``4ad067e``, which met every clock on the
committed seed. The RTL of ``8e7aef7`` was taken out of ``main`` again after
this run. Shortening the path from the receive register block's answer into the
report crossing was not tried.
