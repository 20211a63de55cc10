Lane Out-of-Context Timing
==========================

One match lane (``dfl_lane``) was placed and routed alone with
``flow/ooc.sh`` at 67 MHz on the LFE5U-85F, grade 8, CABGA756, with the FPGA
view of ``dfl_sram_dp``. ``make lane-ooc`` repeats the seed 1 run. The lane
closes on every seed tried since the second version, and the final version
(commit ``7a0840a``) closes at 88.5 MHz or more on seeds 1 to 3.

Runs
----

.. list-table::
   :header-rows: 1

   * - Version
     - Seed
     - TRELLIS_COMB
     - TRELLIS_FF
     - fmax (MHz)
   * - first working lane, not committed
     - 1
     - 5,286
     - 2,483
     - 56.12
   * - addresses prepared ahead of F0 (``69a8a4a``)
     - 1, 2, 3
     - 6,400
     - 2,639
     - 80.43, 74.94, 74.72
   * - input room registered, not committed
     - 1, 2
     - 6,472
     - 2,644
     - 80.18, 72.09
   * - extension readiness registered (``17ec6ad``)
     - 1, 2
     - 6,510
     - 2,644
     - 77.16, 80.81
   * - block word count registered, not committed
     - 1, 2
     - 6,515
     - 2,659
     - 75.28, 77.45
   * - step check from the in-flight history (``8a80f8d``)
     - 1, 2
     - 6,884
     - 2,659
     - 91.92, 85.15
   * - first extension addresses stepped a cycle later (``f113782``)
     - 1, 2, 3
     - 6,665
     - 2,660
     - 83.02, 87.44, 81.55
   * - ``blk_ready`` held low before a wrap sweep (``f68807d``)
     - 1, 2, 3
     - 6,633
     - 2,660
     - 84.80, 87.44, 87.20
   * - 512-deep write port driven like a PDPW16KD (``4951c52``)
     - 1, 2, 3
     - 6,657
     - 2,660
     - 85.18, 77.95, 80.40
   * - interleave flag registered by the selector (``7a0840a``)
     - 1, 2, 3
     - 6,644
     - 2,661
     - 92.07, 88.51, 90.83

Every run used 26 DP16KD and no MULT18X18D. The first and the final run
reported::

    fmax: clk                               56.12 MHz against 67.00 MHz MISSED
    path: posedge clk -> posedge clk 17.82 ns

    util: TRELLIS_COMB    6644 / 83640
    util: TRELLIS_FF      2661 / 83640
    util: DP16KD            26 / 208
    util: MULT18X18D         0 / 156
    fmax: clk                               92.07 MHz against 67.00 MHz met
    path: posedge clk -> posedge clk 10.86 ns

Cause and fix
-------------

In the first version the issue stage decided the op and computed its bank
addresses in the same cycle. The worst path ran from the extension step
counter through an adder and a compare with the written word count, into the
issue decision, then through a mux and a 10-bit incrementer per candidate to
the address pins of the history blocks (17.8 ns, of which most was routing to
the sixteen blocks). The queue entry now carries the even-bank address, the
selector hands over the addresses of the first extension window, and the
extension registers hold the next window's addresses, so F0 only selects.
That alone gave 74.7 to 80.4 MHz.

The following steps each removed the path that led the previous run. The
input buffer's room check (three minimum compares and a subtraction into
``in_ready``) became a register with one word of margin. The readiness of
an extension window became a register taken one word ahead, and the first
window uses a check that the selector makes when it starts the extension.
The block word count became a register instead of an adder on the block
length, which fanned out into every module. The compare of issued against
completed windows was replaced by the three-bit history of windows in
flight, which is exact because the selector answers four cycles after every
issue.

The last of these also put a second set of incrementers on the extension
address registers, at a cost of 370 LUT positions. Loading the selector's
addresses unstepped and stepping them in the next cycle, when window 2 cannot
issue yet, took back 219 of them at 81.6 to 87.4 MHz.

The next two measured commits changed little logic, and their spread (77.9 to
87.4 MHz) is placement. Their worst path was again the issue decision, from
the selector's completed-window count (compared with 2 to choose between
interleaved and back-to-back windows) through the choice of op and the
bank-address mux to the address pins of a history block (11.7 to 12.8 ns).
The selector now registers that choice itself. The final worst path is the
selector in F3, from the compare results through the best step length into
the adder that sets the next position (10.9 ns on seed 1). The ``make
lane-ooc`` target was run at ``f113782`` and ``4951c52`` and gave the same
figures as the direct runs on seed 1.

Not checked
-----------

Hold timing was not examined. The runs rest on the placer's own spread of
the lane, and no floorplan region was given, so the figures may differ once
four lanes share the device. Seeds other than 1 to 3 were not run, and the
rows marked not committed were intermediate working-tree states.
