Release 1.1, MAC Timing Pass
============================

This release run tried to take the MAC timing pass (run record
"Out-of-Context Timing of the MAC, Second Pass") into release 1.1. It took
commit ``f49b873``, which is ``4ad067e`` with that pass merged, into a clean
clone with no ``build/`` folder and ran ``make release`` there
(``RELEASE_JOBS`` 5, ``RELEASE_TOP_TB_JOBS`` 6). It started at 10:11 UTC on
2026-12-21, beside the release run of ``4ad067e`` (run record "Release
1.1"), and ended after 5,846 s. Of its 25 steps, 24 passed, and
``utilization-growth`` failed:

.. code-block:: text

   unit-growth: Match lane 0: LUTs 6227 to 6312 (+85, at most +622), flip-flops 2661 to 2858 (+197, at most +263), block RAMs 26 to 26: within
   unit-growth: Trace trigger, timestamp and capture: LUTs 2639 to 2857 (+218, at most +204), flip-flops 1897 to 2027 (+130, at most +174), block RAMs 5 to 5: OVER
   release: FAILED or not run: utilization-growth

The trace unit's row counts the bridge's event crossing ``u_trace_bridge``,
an instance of ``dfl_trace_cross``. The pass changed that module so that
the counted losses are summed ahead from a single adder and their non-zero
flag is a flop, which shortened the MAC's own event crossings. The other
modules of the row did not change and are kept as modules in this
synthesis, so the 21 LUTs more come from the bridge's instance. The trace unit gave +197 LUTs on ``4ad067e``,
7 below the allowance, so the pass cannot go in unchanged.

Every other step passed. Place and route met every clock on all four seeds,
with the same figures as ``make pnr-seeds`` on the branch commit
``e25c08a``, which has the same RTL and had decided this run:

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      181.85       68.48      145.62      144.36      139.37     0  met
       2      179.37       67.99      147.17      132.91      122.85     0  met
       3      156.96       69.53      130.01      148.54      132.75     0  met
       4      155.28       65.03      129.60      147.73      133.92     0  met
   seeds: committed seed 1 met, 3 of 3 other seeds met

Against ``4ad067e`` this raises ``rgmii_rxc`` on seed 4 from 114.25 to
147.73 MHz and on seed 1 from 133.76 to 144.36 MHz. The worst ``mem125``
path of seed 1 still runs into the MAC transmit register block's read
answer (1.65 ns logic, 5.21 ns routing).

.. image:: release_1_1_mac_pass.png

The other figures: synthesis 34,119 LUT4 and 27,646 flip-flops (LUT
estimate 49,097), placed 52,724 LUTs and 27,313 flip-flops on seed 1; the
crossing check 71,667 bits, 0 errors; ``make sides`` 43 signals, none
feeding logic; ``make io-timing`` 8 budgets, 0 failed; the bitstream
packed; ``top-coverage`` 62 passed, 0 failed, 97.9 % (2,133 of 2,179
points); ``top-rate`` passed with the same rates as ``4ad067e`` (credit
run 518 blocks, least credit 6 units); ``netlist-smoke``, ``four-state``,
the unit, trace, SDRAM and MAC testbenches, the planted faults and the three
out-of-context seed runs passed. The lane model took 261 s against its
300 s limit on the more loaded machine.

The RTL of the pass was taken out of ``main`` again, and release 1.1 is
``4ad067e``. Bringing the pass back needs the bridge's crossing to stay
within the trace unit's allowance, for example with the single-adder sums
kept to the MAC's two instances by a parameter.
