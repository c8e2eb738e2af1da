# Region constraints for the whole design, run by nextpnr-ecp5 before placement (--pre-place).
# The grid of the LFE5U-85F is 127 columns by 96 rows. Port A's pins are on the left edge and
# port B's on the right, so each port's logic is kept to its own side with an overlap in the middle.

REGIONS = {
    "port_a": (0, 0, 72, 95),
    "port_b": (54, 0, 126, 95),
}

MEMBERS = [
    ("phys[0].", "port_a"),
    ("ports[0].", "port_a"),
    ("phys[1].", "port_b"),
    ("ports[1].", "port_b"),
]

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region in REGIONS}
for name, cell in ctx.cells:
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
        continue
    for prefix, region in MEMBERS:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {count} cells in {region} {REGIONS[region]}")
    if count == 0:
        raise SystemExit(f"floorplan: no cell matched region {region}")
