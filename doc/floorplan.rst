Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tiles. Its 208 block RAMs sit in four
rows of 52, at tile rows 22, 46, 70 and 82, and each row has RAM sites in
columns 4 to 120. The 83,640 LUTs fill the logic tiles between them. The
multiplier rows (tile rows 10, 34 and 58) are unused, because the design has
no multiplier.

The match lanes decide the floorplan. A lane needs 26 block RAMs, and its
hardest path runs from block RAM output through rotation, compare and the
tournament. Each lane is therefore given one RAM row of its own, and its
logic is kept in the band of tiles around that row.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Tile columns
     - Tile rows
     - RAM sites
     - Contents
   * - lane 0
     - 56 to 126
     - 12 to 33
     - row 22, columns 58 to 120 (28 sites)
     - lane 0 and encoder 0
   * - lane 1
     - 56 to 126
     - 34 to 57
     - row 46, columns 58 to 120
     - lane 1 and encoder 1
   * - lane 2
     - 56 to 126
     - 58 to 75
     - row 70, columns 58 to 120
     - lane 2 and encoder 2
   * - lane 3
     - 56 to 126
     - 76 to 94
     - row 82, columns 58 to 120
     - lane 3 and encoder 3
   * - shell
     - 1 to 55
     - 1 to 94
     - columns 4 to 55 of every row (96 sites)
     - scheduler and reassembly, SDRAM controller and spool ports, trace,
       MAC, USB bridge, resets

A lane and its encoder need about 7,500 LUTs and 28 RAMs. The lane regions hold
between 1,260 and 1,680 logic tiles, or 10,000 to 13,400 LUTs, so they are 56
to 75 % full. The shell needs about 18,000 LUTs and 40 RAMs, and its region
holds about 40,000 LUTs. The later trigger stage and conflict counters grow the
trace unit and the lanes by under a tenth, which these margins take.

The shell region lies along the left edge, where the SDRAM data banks (6 and
7) are, so the spool ports and the SDRAM controller sit next to their pins.
The bridge pins are on the top edge and the PHY pins on the right edge. Both
interfaces have every pin register in its I/O cell, so their timing does not
depend on where their logic is placed.

Signals between the edges
-------------------------

The MAC sits by the PHY pins on the right edge, the SDRAM controller and the
spool ports by banks 6, 7 and 4 on the left and bottom, and the USB bridge
on top. A path between two of these units crosses most of the die, so it can
take 6 to 8 ns of routing and must have nothing else in it. Every same-clock
signal between two of them therefore leaves a register and enters a register
(a flop at each end, with only routing between), or passes through a
crossing, whose halves are each placed with their own unit.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Launching register
     - Capturing register
   * - input ring port up (SDRAM to MAC)
     - ``rx``
     - ``u_sdram.u_spool.in_wr_up_q``
     - ``u_mac.u_core.in_port_up``
   * - input ring write acknowledge (SDRAM to MAC)
     - ``rx``
     - ``u_sdram.u_spool.in_wr_ack_q``
     - ``u_mac.u_core.in_port_ack``
   * - output ring port up (SDRAM to MAC)
     - ``mem125``
     - ``u_sdram.u_spool.out_rd_up_q``
     - ``u_mac.u_core.out_port_up``
   * - trace offload port up (SDRAM to bridge)
     - ``usb``
     - ``u_sdram.u_spool.trace_rd_up_q``
     - ``u_usb.offload_port_up``

The other signals pass through a crossing:

.. list-table::
   :header-rows: 1

   * - Signals
     - Clock
     - Crossing
   * - input ring requests and write beats (MAC to SDRAM)
     - ``rx``
     - ``u_sdram.u_spool.u_in_wr``, request and data FIFOs
   * - output ring requests and read beats (MAC and SDRAM)
     - ``mem125``
     - ``u_sdram.u_spool.u_out_rd``, request and read FIFOs
   * - trace offload requests and read beats (bridge and SDRAM)
     - ``usb``
     - ``u_sdram.u_spool.u_trace_rd``, request and read FIFOs
   * - SDRAM, MAC transmit and MAC receive register targets (bridge to
       SDRAM and MAC)
     - ``mem125``, ``mem125``, ``rx``
     - ``u_usb.u_host.g_target[2]``, ``[3]`` and ``[4]``, handshake
       crossings

A handshake crossing holds its request and its response in registers and
passes only a tag through synchronizers, so it works as a crossing FIFO of
one entry. Its target half runs on the target's clock and connects to
nothing else on that clock, so the placer puts it next to the target.

Each port flag passes two registers, so its users see it two cycles late.
The port clears its ready with the flag, so a late flag never lets a
transfer through. The MAC takes the write acknowledge through the same two
registers, so its order against the flag is kept (MAC specification,
Streams and aborts).

``make sides`` checks the rule. It synthesizes the design with the MAC, the
SDRAM unit and the bridge kept as modules, and ``flow/side_paths.py``
follows every port bit between them to the registers at both ends. It lists
each signal in ``build/flow/sides/signals.txt`` and fails on any signal with
logic or a reset or enable pin between its registers, unless the signal uses
a data port of a crossing FIFO or handshake. Before the offload flag was
registered, the check failed on ``trace_rd_port_up``, the one signal that
it listed with logic between.

Utilization
-----------

The table gives the cells of each unit in the committed seed of the release
1.4 run (commit ``4a5ff50``, seed 3) against the plan's estimates. ``flow/utilization.py``
gives each placed cell to a unit by its instance path, and ``make pnr``
writes the table to ``build/flow/pnr/utilization.rst``. The match lanes, the
encoders, the scheduler with reassembly, the MAC and the SDRAM unit are over
their estimates and the trace unit, the bridge and the clock and reset logic
are under theirs. The device total is 53,813 LUTs against the plan's 48,000
(64 % of the device's 83,640), with 129 of the planned 152 block RAMs.
Release 1.2 held 53,452 LUTs, release 1.1 52,605 and release 1.0 50,728.

.. include:: generated/utilization.inc

Growth of the later change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequenced trigger and the conflict counters may grow the trace unit and
each lane by strictly less than a tenth of their release 1.0 figures, with
no new block RAM. The routed table above cannot measure that growth. It
gives cells to units by name after the whole design has been flattened and
optimized across unit edges, so between two commits with an unchanged lane
that lane's row moved by 287 LUTs. ``make utilization-growth`` therefore
synthesizes release 1.0 (taken from git at ``3c9eae8``) and the checkout
with the same script, ``flow/growth_synth.sh``, which keeps every lane and
the trace modules (``u_trace``, ``u_trace_sdram``, ``u_trace_bridge``) as
modules of their own. ``flow/unit_growth.py`` counts each unit by its
instance path, a LUT4 as one LUT, a carry cell as two and a distributed RAM
as six, as ``flow/check_report.py`` does. The allowance is the largest whole
number strictly below a tenth of the unit's release 1.0 count, taken from
this count and from the release 1.0 routed table (``flow/baseline_release_1_0.tsv``),
whichever is smaller, so the trace unit may gain at most 204 LUTs and 174
flip-flops. The four lanes are one module, so their rows are equal. The
check fails when a unit goes over.

.. include:: generated/growth.inc

The counters cost each lane 85 LUTs and 197 flip-flops, most of them the
three 32-bit counters and their snapshot registers. In the release 1.4 run
the trace unit stands at +200 LUTs and +138 flip-flops, 25 LUTs more than in
releases 1.2 and 1.3, after the request and response words of its
written-count handshake lost their reset. At +175 LUTs the wrap flag, the
back-pressure hold and the new tag rule were paid for by dropping the clip
of ``WRITTEN`` at ``ISSUED``, which was wrong across a lap (Trace Unit
Specification). The trace unit had gained 197 LUTs and 129 flip-flops in
the release 1.1 run, for the sequenced
trigger, the counted crossing losses, the writer's ``WRITTEN`` and
``BROKEN`` changes and the writer's room and record flags in registers,
which took it from 156 LUTs to 197. Its stage-A settings are write only,
because their read-back took 44 LUTs. The writer's buffer is marked
``no_rw_check``: without it, synthesis built a bypass around the block RAM
for a read of the entry being written, which the flags never allow, and the
trace unit grew by 284 LUTs and 319 flip-flops (run record "Release 1.1,
Second Run"). The MAC timing pass of ``f49b873`` took the trace unit to 218
LUTs through its event crossing's sums, over the allowance, and was taken
out again (run record "Release 1.1, MAC Timing Pass").

State
-----

``constraints/floorplan.py`` gives regions to nextpnr as a pre-placement
script. ``make pnr`` passes it only when ``PNR_FLOORPLAN`` in ``mk/flow.mk``
names it, and it is empty now. No drawing tried so far could be legalised,
and none is needed at present: once the signals between the edges were
registered and the MAC's deepest decisions split, every clock met on all
four seeds without a floorplan (Place and Route 07). The release 1.1 run met
every clock on seeds 1, 2 and 3, and seed 4 missed ``rgmii_rxc`` (114.25
MHz) in the MAC's receive header decision (Release 1.1). With the MAC
timing pass back, the release 1.2 run met every clock on all four seeds
(Release 1.2), and so did the release 1.3 and 1.4 runs (Release 1.3,
Release 1.4), although the first run of release 1.3 missed ``clk_mem125``
on seed 1 (Release 1.3, First Run). In seed 3 of the release 1.4 run the
placer puts the MAC in the middle rows of the die's right half.

.. list-table::
   :header-rows: 1

   * - Drawing
     - Regions
     - Outcome
   * - 1
     - the four lane bands of the table above
     - 17.5 % of logic cells overlapping after global placement, legalisation
       stopped after 20 minutes
   * - 2
     - lane bands widened to columns 24 to 126, MAC in columns 100 to 126,
       rows 34 to 57
     - stopped at once, because the MAC box held 5,184 LUTs for a MAC of
       about 5,100
   * - 3
     - lane 1 in columns 24 to 91, lanes 2 and 3 in rows 65 to 80 and 81 to
       95, MAC in columns 92 to 126, rows 34 to 64
     - 16.0 % overlapping after global placement, legalisation stopped after
       15 minutes

Each lane with its encoder came to 10,500 to 11,200 placed cells (LUTs and
flip-flops together), and the MAC to about 10,200. The out-of-context records
of the lane and the encoder give 6,633 and 1,640 LUTs, about 10 % above the
plan's 7,500 for the pair. The regions leave too little room once that growth,
the RAM and multiplier rows and the packing of flip-flops with their LUTs are
counted, so they must grow before they can help.

Without a floorplan, the static placer splits some lanes over two parts of the
die and puts the MAC in the middle, away from the PHY pins. The run records
show where each unit landed.
