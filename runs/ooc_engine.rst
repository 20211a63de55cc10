Engine Out-of-Context Timing
============================

The whole engine (``dfl_engine`` with four lanes and four encoders) and its
scheduler and reassembly alone were placed and routed with ``flow/ooc.sh``
at 67 MHz on the LFE5U-85F, grade 8, CABGA756, with the FPGA views of the
wrappers. ``make engine-ooc`` repeats the whole-engine run on seed 1 and
``make engine-ooc-parts`` the runs of the two parts.

Whole engine
------------

.. list-table::
   :header-rows: 1

   * - Version
     - Seed
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - fmax (MHz)
     - Worst path
   * - first
     - 1
     - 35,694
     - 14,080
     - 114
     - 73.7
     - encoder word count to the reassembly pick and overrun check
   * - registered word counts
     - 1
     - 36,187
     - 14,088
     - 114
     - 71.4
     - lane token queue through the encoder symbol lookup
   * - encoder input register
     - 1
     - 36,226
     - 14,220
     - 114
     - 78.5
     - scheduler slot-space check to dispatch
   * - registered slot-space check
     - 1
     - 36,208
     - 14,226
     - 114
     - 77.2
     - inside a lane, from its compare to its fetch position
   * - same
     - 2
     - 36,208
     - 14,226
     - 114
     - 75.5
     - inside a lane, as on seed 1
   * - counters in a bank with one shared adder
     - 1
     - 35,913
     - 13,948
     - 114
     - 75.1
     - encoder ready chain into a history RAM enable of a lane
   * - registered ``tok_ready``
     - 1
     - 36,038
     - 14,080
     - 114
     - 77.5
     - from the ``tok_ready`` flip-flop through a lane's stall logic into
       its history RAM enable

No run used a multiplier. The 114 block RAMs are 26 per lane, 2 per encoder
and 2 for the staging buffer. The first run still had one loop variable
shared by several ``always`` blocks of the scheduler, which yosys reported
as a driver conflict on a flip-flop. Each block now has its own.

Cause and fix
-------------

Each run moved the worst path to the next long chain of logic between two
units. The encoder word count (three adders) fed the reassembly's
round-robin pick and then a read of distributed RAM and a compare, 13.6 ns.
The reassembly now registers whether each encoder holds a burst, and the
overrun check uses the registered lane. Next the lane's token queue, read
asynchronously from distributed RAM, fed the encoder's symbol lookup
directly, 14.0 ns. The encoder now registers its token input. Then the ring
arithmetic of the slot-space check fed the dispatch decision, 12.7 ns. That
check is now registered and used one cycle later. After that the worst
paths lay inside a lane, or ran from the encoder's stall chain through the
lane's stall logic into a write enable of its history RAM (13.3 ns). The
encoder now drives ``tok_ready`` from a flip-flop, and the rest of that path
is the lane's own logic::

    fmax: clk     77.45 MHz against 67.00 MHz met
    path: g_lane[3].encoder.token_taken_..._TRELLIS_FF_Q ->
          g_lane[3].match_lane.history.g_group[1].even_bank.g_1k.g_slice[0].ebr.ram  12.91 ns

Scheduler and reassembly
------------------------

.. list-table::
   :header-rows: 1

   * - Unit and version
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - fmax (MHz)
   * - ``dfl_sched``, first
     - 1,511
     - 931
     - 2
     - 74.8
   * - ``dfl_sched``, burst sizes worked out per lane
     - 1,451
     - 907
     - 2
     - 89.8
   * - ``dfl_sched``, shared round-robin pick
     - 1,435
     - 907
     - 2
     - 93.7
   * - ``dfl_reasm``, first
     - 1,187
     - 198
     - 0
     - 106.1
   * - ``dfl_reasm``, shared round-robin pick
     - 1,179
     - 178
     - 0
     - 100.8
   * - both with the engine top, lanes and encoders replaced by stand-ins
     - 3,436
     - 1,973
     - 2
     - 95.8
   * - same, counters in a bank with one shared adder
     - 3,121
     - 1,695
     - 2
     - 94.5

The first scheduler run met 67 MHz with little margin. Its worst path ran
from the region fill count through the round-robin pick to the subtraction
of the burst size, 13.4 ns. Each lane now works out its own burst size, so the
pick only enables the update.

The last two rows place the scheduler, the reassembly and the engine top
(registers, counters, events) with small stand-ins for the lanes and
encoders, which were written for these runs only and are not in the
repository. They add a few dozen LUTs. The first of them, about 3,400 LUTs,
was 13 % over the budget of 3,000. Eleven 32-bit counters, each with its own
adder, and their read multiplexer took about 700 LUT equivalents of it. The
counters now live in a 16-entry bank of distributed RAM that one adder
visits in turn, and a copy of the bank answers the bus, which brought the
part to about 3,100 LUTs, 3 % over. Most of the rest is per-lane state
repeated four times and the 64-bit data paths: the lane holding words and
their beat selection, and the encoder word select and descriptor beats of
the slot writer.

Not checked
-----------

Only the version with the registered slot-space check was also run on
seed 2. Hold timing was not examined.
