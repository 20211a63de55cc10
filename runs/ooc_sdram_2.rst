SDRAM Out-of-Context Timing on Four Seeds
=========================================

In the release run, seed 4 missed ``mem125`` at 120.9 MHz on a path inside
the SDRAM unit (run record "Place and Route 09"). The path started at the
controller's state flip-flop (named after ``running``), ran through the
refresh logic behind ``refresh_strobe`` and the controller's ready flag into
the arbiter's grant decision, eight LUTs and 8.27 ns in all, 2.8 ns of it one
route from a flip-flop that the placer had pulled towards the receive side:

.. code-block:: text

   seed clock   delay  path
   4    mem125  8.27   u_sdram.u_spool.running -> refresh_strobe ... -> u_arbiter (grant), 8 LUTs

The unit alone (``dfl_spool``) was then placed and routed on seeds 1 to 4 at
167 MHz, side by side, with ``flow/ooc.sh`` and the same commands that
``make sdram-ooc-seeds`` now runs. On commit ``96bae38`` (release 1.0 RTL)
seed 3 missed at 159.0 MHz. Its worst path ran from the arbiter's offer
address through the bank fold, the row multiplexer and the row compare into
the controller's head hit flag, seven LUTs and 6.29 ns. The other seeds
ended on the same path or on the register answer, at 5.5 to 5.8 ns.

Cause and fix
-------------

Both paths join the controller and the arbiter in one cycle. The arbiter
decided its next grant from "offer register empty next cycle", which needs
the controller's ready flag (``run`` and the head's valid flag), and the
controller loaded its head and judged its bank in the same edge that took
the offer.

Two changes take the paths apart (commit ``a391c35``):

- The arbiter decides a grant only from its own offer register being empty,
  so the controller's ready flag reaches only the clear of that register.
  ``run`` is now a flip-flop of its own instead of a decode of the state.
- The controller loads the head into flip-flops only, and sets the head's
  open and hit flags one cycle later from a compare of the head row with the
  open row of every bank, so no row multiplexer sits ahead of the compare.

The SDRAM Spool specification (Arbiter) states what the extra cycle costs and
why no grant is lost or doubled. The later commits of this round add the
access-register errors and the cold restart (``33b929f``). The access
errors put a compare of the written command with 1 and 2 in front of the
access start, and seeds 1 to 3 then ended there. Decoding the command when
the request is taken moved seed 3 onto another path of the register block,
from the ports' ``port_up`` flags through the crossings' reset logic into the
``STATUS`` read word, where it missed at 165.5 MHz. ``d589297`` shows those
flags from a register as well, and the last row below is that commit.

Results
-------

.. list-table:: ``mem_clk`` in MHz at 167 MHz, seeds 1 to 4
   :header-rows: 1

   * - Commit
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
   * - ``96bae38``, release 1.0 RTL
     - 171.5
     - 180.8
     - 159.0
     - 173.1
     - 3,380
     - 2,415
     - 6
   * - ``a391c35``, grant and head hit registered
     - 180.1
     - 183.9
     - 181.5
     - 183.4
     - 3,365
     - 2,417
     - 6
   * - ``33b929f``, with access errors and cold restart
     - 175.5
     - 176.5
     - 179.2
     - 180.2
     - 3,387
     - 2,419
     - 6
   * - command decoded at the take, no other change (not committed)
     - 183.1
     - 180.8
     - 165.5
     - 180.3
     - 3,384
     - 2,420
     - 6
   * - ``d589297``, port flags of ``STATUS`` registered as well
     - 171.3
     - 181.5
     - 181.5
     - 181.2
     - 3,391
     - 2,420
     - 6

Every other clock met 167 MHz on every seed of every row (``core_clk`` 194.4
MHz and up, ``rx_clk`` 181.4 and up, ``usb_clk`` 199.5 and up). The script
applies 167 MHz to all four clocks, which is stricter than the own targets of
``core`` and ``usb``. ``make sdram-ooc-seeds`` on ``d589297`` printed, for
seed 1:

.. code-block:: text

   util: TRELLIS_COMB    3391 / 83640
   util: TRELLIS_FF      2420 / 83640
   util: DP16KD             6 / 208
   fmax: core_clk                         215.61 MHz against 167.00 MHz met
   fmax: mem_clk                          171.29 MHz against 167.00 MHz met
   fmax: rx_clk                           209.69 MHz against 167.00 MHz met
   fmax: usb_clk                          217.77 MHz against 167.00 MHz met
   timing: 0 clock(s) missed

On ``a391c35`` the worst ``mem_clk`` path of every seed was the block RAM of
the trace write crossing into its output flip-flop, 5.44 to 5.55 ns with one
LUT. On ``d589297`` seeds 2 to 4 end there again (5.51 to 5.52 ns), and seed
1 ends in the register block's counter read (5.84 ns, five LUTs), which is the
next path to shorten if the unit has to go faster. The register block's
paths move with the placement, as the uncommitted row shows.

The rate run of the spool testbench gave 769.3 MB/s on ``a391c35`` and 775.0
MB/s on ``33b929f`` and ``d589297`` in Icarus (769.9 in release 1.0), and 770.6 and 771.2
MB/s in Verilator, where the release 1.0 RTL gave 789.8 MB/s on the same
testbench when it was run again for this record. The differences between
runs of one RTL come from the changed interleaving of the random users. The
Verilator drop of about 2 % was not traced further. The two cycles that the
specification names are the only change in the command timing. Every run is
above the 700 MB/s of the budget.

The wait assertion of the arbiter was seen to fail on a planted arbiter
without the guard turn: ``dfl_spool_arbiter: port 5 waited for 56 grants to
other ports`` in the random-traffic phase. Its first version also stopped on
a port reset in the testbench, because the head's valid flag falls in the
same cycle as the unregistered ``port_up`` and one cycle before the
registered one. The check now also excuses a fall of the unregistered flag.

Not run
-------

- The full device was not placed and routed again in this round, so the
  ``mem125`` figure of seed 4 with the whole design is not known yet. The
  out-of-context runs place the unit alone, where the route that cost 2.8 ns
  in the full device does not arise.
- The I/O cells were not timed here (External Interface Timing).
