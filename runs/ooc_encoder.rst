Encoder Out-of-Context Timing
=============================

The encoder with its packer, divider and buffer (``dfl_encoder``) was placed
and routed alone with ``flow/ooc.sh`` at 67 MHz on the LFE5U-85F, grade 8,
CABGA756, with the FPGA views of the wrappers. ``make encoder-ooc`` repeats
the seed 1 run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Version
     - Seed
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - fmax (MHz)
   * - two-entry pair queue, words in 36-bit halves
     - 1
     - 1,622
     - 660
     - 2
     - 135.2
   * - one waiting pair, shifts offset by 7 bits
     - 1
     - 1,591
     - 650
     - 2
     - 141.7
   * - same
     - 2
     - 1,591
     - 650
     - 2
     - 139.4
   * - whole words in two 512 by 34 RAMs
     - 1
     - 1,522
     - 462
     - 2
     - 125.5
   * - same
     - 2
     - 1,522
     - 462
     - 2
     - 123.2
   * - word count outputs and an input register
     - 1
     - 1,579
     - 505
     - 2
     - 86.2
   * - spare input register, registered ``tok_ready``
     - 1
     - 1,640
     - 538
     - 2
     - 92.7

The first three rows ran before the RAM wrapper existed, with a
behavioral two-port RAM that yosys inferred as two DP16KD. No row used a
multiplier.

Cause and fix
-------------

Timing was never at risk. Every run closed with more than 80 % margin, and
the worst path is the ready chain from the pair stage back to ``tok_ready``,
not the packer shifter::

    fmax: clk     125.52 MHz against 67.00 MHz met
    path: posedge clk -> posedge clk 7.97 ns
          routing   1.236 s2_last_LUT4_C_D_LUT4_Z
          routing   0.573 joined_bits_TRELLIS_FF_Q_40_LSR_LUT4_Z
          setup     0.287 joined_bits_TRELLIS_FF_Q_61

The last row added the ``out_count`` and ``out_ending`` outputs for the slot
writer and a register on the token input. In the full engine the worst path
had run from the lane's token queue, which is distributed RAM with an
unregistered read, through the whole symbol lookup. With the register, the
symbol lookup alone is the worst path of the encoder (11.6 ns), which is why
its fmax fell while the engine's rose. The engine's worst path then ran from
the encoder's ready chain into a write enable of the lane's history RAM, so
the last row adds a spare input register and drives ``tok_ready`` from a
flip-flop, at a cost of about 60 LUTs.

Area was the concern. The first version needed 1,622 LUTs against about
1,500. A single waiting pair replaced the two-entry queue, because the launch
slot recurs every two cycles and the pair stage realigns to it by itself.
Starting every variable shift at 7 bits, the shortest code, saved one mux
level in the pair join and in the token assembly. Writing whole words into
two pseudo dual-port RAMs removed the half-word registers and doubled the
drain rate, down to 1,522. The word count outputs and the two input
registers that the engine needed took it back up to 1,640, about 9 % over.
The packer alone remains at about 640 LUT4s.

Not checked
-----------

The FPGA view of the buffer (DP16KD in 36-bit mode) was simulated only
after the DP16KD model gained that mode, with the final sources. The first
and the last two versions ran on seed 1 only. Hold timing was not examined.
