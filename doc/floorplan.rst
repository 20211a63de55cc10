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

State
-----

``constraints/floorplan.py`` gives the lane regions above to nextpnr as a
pre-placement script. ``make pnr`` passes it only when ``PNR_FLOORPLAN`` in
``mk/flow.mk`` names it, and it is empty now, because the regions as drawn are
too small. In the first try, each lane with its encoder came to 10,900 to
11,200 placed cells, global placement ended with 17.5 % of the logic cells
overlapping, and legalisation did not finish in 20 minutes. The estimate of
7,500 LUTs per lane and encoder above is the plan's. The synthesized lanes
need about a quarter more room than the regions leave once the RAM and
multiplier rows are taken out.

Without a floorplan, the static placer splits some lanes over two parts of the
die and puts the MAC in the middle, away from the PHY pins. The next drawing
must therefore give each lane a wider band and keep a box for the MAC on the
right edge, beside bank 3. The run records show where each unit landed.
