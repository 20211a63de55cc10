SDRAM Out-of-Context Timing
===========================

The spool without its I/O cells (``dfl_spool``: six port crossings, the
arbiter, the controller and the registers) was placed and routed alone with
``flow/ooc.sh`` at 167 MHz, a third above ``mem125``, on the LFE5U-85F, grade
8, CABGA756. The script applies 167 MHz to all four clocks, which is stricter
than the own targets of ``core`` (67 MHz) and ``usb`` (133 MHz). ``make
sdram-ooc`` repeats the seed 1 run of the last row. The I/O cells
(``dfl_sdram_pins``) cannot be placed out of context, because they need
constrained pins.

Runs
----

.. list-table::
   :header-rows: 1

   * - Version
     - Seed
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - mem_clk (MHz)
   * - first complete unit, arbiter choice and grant in one cycle
     - 1
     - 4,430
     - 1,564
     - 0
     - 57.9
   * - registered eligibility, choice and offer, decisions from ready flags
     - 1
     - 4,168
     - 1,657
     - 0
     - 112.6
   * - registered FIFO ready and valid, write beats popped from a register
     - 1
     - 4,339
     - 1,682
     - 0
     - 149.3
   * - event counters in distributed RAM, read and stepped in one cycle
     - 1
     - 3,647
     - 1,642
     - 0
     - 116.7
   * - counter update over three cycles, register answers two cycles late
     - 1
     - 3,686
     - 1,740
     - 0
     - 143.3
   * - Gray decoder and the arbiter's port counts registered
     - 1
     - 3,670
     - 1,908
     - 0
     - 157.1
   * - counters picked without an in-flight mask
     - 1, 2
     - 3,650
     - 1,908
     - 0
     - 165.2, 172.0
   * - write beats and input ring reads in block RAM without output register
     - 1, 2
     - 3,192
     - 2,070
     - 8
     - 139.4, 142.6
   * - block RAM output register, beats taken one cycle after the pop
     - 1, 2
     - 3,371
     - 2,317
     - 6
     - 160.5, 160.6
   * - read beats pushed through a register, grant on any eligible port
     - 1, 2
     - 3,371
     - 2,392
     - 6
     - 178.4, 170.4
   * - Gray decode as one XOR tree per bit
     - 1, 2
     - 3,362
     - 2,392
     - 6
     - 168.6, 166.9
   * - refresh timer wrap registered, due flag from the old debt
     - 1, 2
     - 3,366
     - 2,393
     - 6
     - 172.2, 178.4

The Gray decode change made the spool's timing no worse by itself, but it
moved the placement, and seed 2 then missed by 0.02 ns on the path from the
refresh issue through the debt adder into ``refresh_due``. The timer's wrap
is now a register and the flag is decided from the old debt, which took that
path out. These two rows ran on commits ``f16ade3`` and ``e262367``. In the
last row every clock meets 167 MHz on both seeds (``core_clk`` 196.4 and
188.6 MHz, ``rx_clk`` 198.6 and 206.1 MHz, ``usb_clk`` 197.7 and 199.2 MHz).

``make sdram-ooc`` on the last commit prints:

.. code-block:: text

   util: TRELLIS_COMB    3366 / 83640
   util: DP16KD             6 / 208
   fmax: core_clk                         196.35 MHz against 167.00 MHz met
   fmax: mem_clk                          172.24 MHz against 167.00 MHz met
   fmax: rx_clk                           198.57 MHz against 167.00 MHz met
   fmax: usb_clk                          197.71 MHz against 167.00 MHz met

No multiplier is used.

Cause and fix
-------------

The first unit chose a port, granted it and popped its request crossing in
one cycle, behind the crossing's count arithmetic, which made a 17 ns path.
The arbiter now registers which ports can start a burst, registers its
choice, and grants from registered state into an offer register that the
controller takes. Because its view of a port is then two cycles old, grants
are kept three cycles apart, which costs nothing against eight-cycle bursts.
The controller likewise decides from registered ready flags, and the command
passes through two registers before the pins so that the write beats, which
leave the block RAM one cycle after their pop, meet it.

The register block had ten 32-bit counters behind a 16-way read multiplexer,
which alone took about 1,300 cells. The counters now live in distributed RAM
and are stepped one at a time through a pick, read and write-back pipeline,
and ``CYCLES`` and ``BEATS`` count in units of 256.

The three write-beat crossings moved into block RAM (six DP16KD) and saved
about 300 cells. Without the output register the block RAM's 4.3 ns clock to
output limited ``mem_clk`` to 139 MHz, so the output register is on and the
controller takes each beat one cycle after its pop. The input ring read
crossing went back to distributed RAM, because its user needs first-word
fall-through.

The last paths were the arbiter's choice into the grant flip-flop and the
read push into the crossings' ready logic. The grant is now decided from "any
port eligible", which is equivalent, and read beats are pushed through a
register, with the arbiter's room count delayed by the same cycle. The worst
``mem_clk`` path is now the offer address through the bank fold and the row
compare into the head's hit flag, 5.61 ns.

Open points
-----------

- The unit uses 3,371 cells against the 3,000 of the plan. The six port
  crossings account for about 1,500 of them (a request crossing and a data
  crossing per port, each with Gray pointers on both sides). Moving the
  remaining read crossings into block RAM would need a first-word
  fall-through stage for the users and two more block RAMs than the eight of
  the plan for the three of them.
- Only seeds 1 and 2 were run.
- The I/O cells and the forwarded clock were not timed here. Their read
  capture budget is in the SDRAM Spool specification and waits for the
  routed top level.
