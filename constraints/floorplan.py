# Lane regions for nextpnr-ecp5, run with --pre-place

# Region of each lane and its encoder: tile columns and rows, inclusive
LANE_REGIONS = [
    (56, 12, 126, 33),
    (56, 34, 126, 57),
    (56, 58, 126, 75),
    (56, 76, 126, 94),
]

PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

counts = [0] * len(LANE_REGIONS)
for lane, (x0, y0, x1, y1) in enumerate(LANE_REGIONS):
    ctx.createRectangularRegion(f"lane{lane}", x0, y0, x1, y1)

# Bind every placeable cell of a lane to its region
for name, cell in ctx.cells:
    for lane in range(len(LANE_REGIONS)):
        if name.startswith(f"u_engine.g_lane[{lane}].") and cell.type in PLACEABLE:
            ctx.constrainCellToRegion(name, f"lane{lane}")
            counts[lane] += 1

for lane, count in enumerate(counts):
    print(f"floorplan: lane {lane}: {count} cells in region {LANE_REGIONS[lane]}")
if not all(counts):
    raise RuntimeError("floorplan: a lane region matched no cell, the instance names have changed")
