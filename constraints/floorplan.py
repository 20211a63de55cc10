# Lane and MAC regions for nextpnr-ecp5, run with --pre-place

# Tile columns and rows of each region, inclusive. Each lane keeps the band
# of its own RAM row, and the MAC keeps a box beside the PHY pins of bank 3.
REGIONS = [
    ("lane0", (24, 1, 126, 33), ["u_engine.g_lane[0]."]),
    ("lane1", (24, 34, 91, 57), ["u_engine.g_lane[1]."]),
    ("lane2", (24, 65, 126, 80), ["u_engine.g_lane[2]."]),
    ("lane3", (24, 81, 126, 95), ["u_engine.g_lane[3]."]),
    ("mac", (92, 34, 126, 64), ["u_mac."]),
]

PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

counts = {}
for name, (x0, y0, x1, y1), _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    counts[name] = 0

# Bind every placeable cell of a unit to its region
for cell_name, cell in ctx.cells:
    if cell.type not in PLACEABLE:
        continue
    for name, _, prefixes in REGIONS:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, box, _ in REGIONS:
    print(f"floorplan: {name}: {counts[name]} cells in columns {box[0]} to {box[2]}, rows {box[1]} to {box[3]}")
if not all(counts.values()):
    raise RuntimeError("floorplan: a region matched no cell, the instance names have changed")
