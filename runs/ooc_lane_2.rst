Lane Out-of-Context Timing with Conflict Counters
=================================================

The conflict counters add a five-bit sample register, three 32-bit counters
and three 32-bit snapshot registers to every match lane (Match Lane
Micro-architecture, section "Conflict counters"). This run measures what they
cost one lane and whether the lane still closes a third above the core clock.

Both versions were synthesized and placed with the commands of
``flow/ooc.sh`` (``synth_ecp5 -nowidelut``, then ``nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context --placer static --freq 67``)
on seeds 1 to 4, side by side, with Yosys 0.69 and nextpnr 0.11.1. The
release 1.0 lane is the lane RTL of ``3c9eae8``. The new lane is commit
``6be800b``. You can repeat seed 1 of the new lane with ``make lane-ooc``,
and the other seeds with ``make lane-ooc LANE_SEED=n``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Lane
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - fmax seed 1
     - seed 2
     - seed 3
     - seed 4
   * - release 1.0 (``3c9eae8``)
     - 6,668
     - 2,661
     - 26
     - 83.91
     - 74.60
     - 75.79
     - 75.27
   * - conflict counters (``6be800b``)
     - 6,779
     - 2,858
     - 26
     - 76.95
     - 81.16
     - 76.15
     - 84.55
   * - growth
     - +111
     - +197
     - 0
     -
     -
     -
     -

Every seed of both versions meets 67 MHz, and the fmax figures are in MHz.
The lane grows by 111 LUT positions and 197 flip-flops against an allowance
of 648 and 262, and it gains no block RAM. Synthesized without flattening,
the growth lies entirely in ``dfl_lane``'s own logic (48 carry cells, 8 LUT4
and 197 flip-flops). ``dfl_lane_fetch`` keeps its 796 to 797 LUT4 and 551
flip-flops, because the arbiter signals only gain a load each.

Seed 1 of the new lane reported::

    util: TRELLIS_COMB    6779 / 83640
    util: TRELLIS_FF      2858 / 83640
    util: DP16KD            26 / 208
    fmax: clk                               76.95 MHz against 67.00 MHz met
    path: posedge clk -> posedge clk 13.00 ns

The worst path of seeds 1 to 3 runs, as in release 1.0, from the F0 issue
decision through the bank address select into a history DP16KD. In seed 4
it runs from the F3 compare result through the selector into the token
queue. No worst path passes through a counter, the sample register or a
snapshot register.

Cost reduction
--------------

The first version (``1b1462a``) gated the counter with CLEAR ahead of its
adder. That took 88 LUT4 more per lane (4,379 against 4,291 after
flattening, 6,867 TRELLIS_COMB after placement) and placed at 80.27, 82.37,
78.06 and 82.33 MHz on seeds 1 to 4. Loading the pending bit
with a multiplexer after the adder lets the flip-flops' synchronous reset
clear bits 31 to 1, so only bit 0 needs a LUT.

Not measured
------------

The allowance is set against each lane's row of the full-device utilization
table, and this run measures one lane alone. The growth inside the placed
device, and the growth of the engine's register block (the decode of the new
offsets and the twelve inputs of the read multiplexer, counted in the
scheduler and reassembly row), are measured only by the next full-device
run.
