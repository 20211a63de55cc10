Release 1.1, First Run
======================

The first release run took commit ``8d380b1`` into a clean clone with no ``build/``
folder and ran ``make release`` there, five steps at a time and nine
top-level tests at a time (``RELEASE_JOBS`` 5, ``RELEASE_TOP_TB_JOBS`` 9). It
started at 04:21 UTC and ended after 4,242 s. Of its 25 steps, 18 passed.
Seven did not: ``pnr`` and ``pnr-seeds`` missed ``mem125``, ``sides`` found
one signal that fed logic, ``trace-faults`` counted a plant whose line was
gone, ``trace-ooc-seeds`` missed ``mem125`` on every seed, and ``io-timing``
and ``bitstream`` were not run because they need a ``pnr`` that met timing
("release: FAILED or not run: trace-faults sides pnr pnr-seeds io-timing
bitstream trace-ooc-seeds"). The fixes that followed are in commit
``f4f849a`` and ``2f87aeb`` and are described at the end.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Step
     - Result
     - Figure
   * - ``model``
     - pass
     - lane 13,399,087 states in 135 s, spool 3,743,406 in 40 s, spool order
       13,801,030 in 81 s
   * - ``unit-tb-full``
     - pass
     - 392 passed, 0 failed, both wrapper views, with the conflict counters
       checked against an independent count
   * - ``unit-tb-icarus``
     - pass
     - 28 passed, 0 failed in Icarus, both views
   * - ``unit-tb-faults``
     - pass
     - 9 planted faults caught, 5 proved equivalent
   * - ``lane-rate``
     - pass
     - 0.7574 to 0.9844 bytes per core cycle, both views
   * - ``trace-tb``
     - pass
     - 149 passed, 0 failed
   * - ``trace-faults``
     - fail
     - every plant caught but ``count_a_reads_seven_bits``, which changed the
       ``SEQ_COUNT`` read-back that the write-only stage-A settings removed
       ("did not change rtl/shell/dfl_trace.v")
   * - ``sdram-test``, ``sdram-plant``
     - pass
     - spool, crossing and arbiter testbenches passed (the longest wait of
       a sometimes-ready port within the 55-grant bound), every planted
       SDRAM fault caught
   * - ``mac-test``
     - pass
     - host tests and 22 MAC testbench tests passed
   * - ``top-coverage``
     - pass
     - 62 passed, 0 failed, line coverage 97.9 % (2,095 of 2,141 points)
   * - ``top-rate``
     - pass
     - input 119.88 of the wire's 119.90 MB/s on every corpus file, every
       block checked against the model, worst-case literals 119.57 MB/s out,
       SDRAM at most 541.3 MB/s; credit run 518 blocks, least credit 6 units
   * - ``netlist-smoke``
     - pass
     - ``basic`` passed on the synthesized netlist (build 2,947 s)
   * - ``four-state``
     - pass
     - no unknown control output from 50 to 400 us, 32 SDRAM commands, 0
       model errors
   * - ``synth``
     - pass
     - LUT estimate 48,989, 129 block RAMs, no multiplier
   * - ``sides``
     - fail
     - 43 same-clock signals between the die's edges, 1 feeding logic: the
       spool's ``out_rd_port_up`` went into the reader's new port flag
   * - ``pnr``, ``pnr-seeds``
     - fail
     - ``mem125`` missed on seeds 1, 2 and 3, seed 4 met every clock
   * - ``io-timing``, ``bitstream``
     - not run
     - both need ``pnr`` to meet timing
   * - ``lpf-compare``
     - pass
     - 164 pin, 164 I/O standard and 7 clock lines, 0 differences against
       release 1.0
   * - ``utilization-growth``
     - pass
     - each lane +85 LUTs and +197 flip-flops, the trace unit +156 LUTs and
       +127 flip-flops, no new block RAM (Floorplan, Growth of the later
       change)
   * - ``lane-ooc-seeds``
     - pass
     - 76.95, 81.16, 76.15 and 84.55 MHz on seeds 1 to 4 against 67
   * - ``trace-ooc-seeds``
     - fail
     - ``core_clk`` 71.15 to 73.87 MHz (67), ``mem_clk`` 153.66, 160.77,
       151.98 and 155.13 MHz on seeds 1 to 4 (167)
   * - ``sdram-ooc-seeds``
     - pass
     - ``mem_clk`` 171.29, 181.49, 181.46 and 181.16 MHz on seeds 1 to 4
       against 167

Place and route
---------------

The seeds were placed and routed all four at once (``--placer static``, no
floorplan). ``flow/seed_table.py`` printed:

.. code-block:: text

     seed     clk_ref    clk_core  clk_mem125   rgmii_rxc     usb_clk  hold  verdict
            25.0 MHz    50.0 MHz   125.0 MHz   125.0 MHz   100.0 MHz
       1      136.61       72.16      123.53      134.34      140.61     0  MISSED
       2      178.44       70.31      123.38      136.99      132.86     0  MISSED
       3      163.72       71.24      120.70      127.45      133.07     0  MISSED
       4      179.18       70.25      127.55      135.35      131.37     0  met
   seeds: committed seed 1 MISSED, 1 of 3 other seeds met

On seeds 1 and 3 the worst ``mem125`` path runs in the output ring reader,
from its registered space check through the push decision into the state
and pointer enables, five LUTs with a 1.0 to 1.6 ns route. The push also
enabled the 114-bit queue entry, so the check drove a wide net. On seed 2
it runs in the SDRAM register block, from the accepted request through the
pick into the serve register. The same flow on the integrated RTL before
the MAC fixes met every clock on all four seeds (``mem125`` 130.4 to 136.9
MHz).

.. code-block:: text

   path: posedge $glbnet$clk_mem125
   routing 0.666 u_mac.u_core.u_reader.frame_fits_LUT4_D_Z_LUT4_B_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_2
   routing 1.080 u_mac.u_core.u_reader.frame_fits_LUT4_D_Z_LUT4_B_Z_LUT4_Z
   routing 0.484 u_mac.u_core.u_reader.last_frame_LUT4_A_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1

.. image:: release_1_1_first_run.png

The placed design of seed 1 holds 52,592 LUTs, 27,127 flip-flops, 129 block
RAMs, no multiplier and 164 of the 365 I/O (Floorplan, Utilization).

Crossings
---------

The crossing check of the ``pnr`` step reported 71,667 crossing bits and
1,120 errors, all "no routed delay found" on paths from the LUT RAM of the
two MAC event crossings into the trace front end. The counted losses now
carry the crossing's word through carry chains, and nextpnr had split those
chains into carry cells of its own (``$nextpnr_CCU2C``), whose names the
check did not follow. ``flow/cdc_report.py`` of ``2f87aeb`` follows them.
Run on the routed design of this release run it gives 71,667 crossing bits
and 0 errors (Clock and Reset Plan, Crossings).

Trace unit
----------

The trace unit's ``mem_clk`` path runs from the record FIFO's read-side flag
through the writer's room compare and pop decision into the enables of its
head pointer. ``flow/ooc.sh dfl_trace_unit`` on seed 1 at four commits
shows that it follows placement, not the change:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - ``mem_clk`` (MHz)
   * - ``2a83407``
     - sequenced trigger
     - 192.42
   * - ``85593d3``
     - with the writer's ``WRITTEN`` and ``BROKEN`` changes
     - 182.15
   * - ``511573f``
     - stage-A settings write only (``core`` side only)
     - 125.83
   * - ``8d380b1``
     - release 1.1
     - 153.66

Line rate
---------

``make top-rate`` gave the same figures as release 1.0 on every run (input
119.88 of 119.90 MB/s on every 65,536-byte corpus file, 119.34 of 119.58 at
4,096 bytes, 110.08 of 111.50 at 512 bytes), every block checked against the
model. ``runs/top_rate.rst`` explains each run.

Fixes after the run
-------------------

``f4f849a`` writes the output queue entry at the head in every cycle of
``FRAME_WAIT`` (the entry beyond the head is not yet valid and its fields
hold still there), so the space check drives only the pointers and the
state. It builds the reader's port flag from the MAC's own register of the
spool's flag, which ``make sides`` then passes (43 signals, 0 feeding
logic). It also drops the trace plant whose line is gone. ``2f87aeb`` is
the crossing check above. The seeds of ``f4f849a`` still missed ``mem125``
on the committed seed (Place and Route 10), and the release was run again on
later RTL (run record "Release 1.1").

What was not run
----------------

``make top-tb-full`` was left out, because ``top-coverage`` runs the same set
in the coverage build. ``make sdram-timing-sweep`` is not a release step.
The planted faults of CI ran in the CI run given in the README. The
bitstream was not packed in this run and was not loaded on a board.
