# Regions in tile columns (x, 0 to 125 from the left) and rows (y, 0 to 95 from the top)
REGIONS = {
    "sram_t": (30, 1, 100, 16),
    "sram_b": (1, 4, 30, 48),
    "ingress": (1, 40, 45, 94),
    "egress": (88, 8, 125, 94),
}

# Top-level instances and the region each one is placed in. The lanes are
# left free: a region holding all four (57,000 cells) kept the static
# placer's strict legaliser busy for over 45 minutes without result.
PLACEMENT = {
    "sram_t.": "sram_t",
    "sram_b.": "sram_b",
    "receiver.": "ingress",
    "ingress.": "ingress",
    "scheduler.": "egress",
    "links[0].": "egress",
    "links[1].": "egress",
}

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

placed = {region: 0 for region in REGIONS}
for cell_name, cell in ctx.cells:
    # I/O, clock and I/O-logic cells stay where their pins put them
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "TRELLIS_SLICE", "DP16KD"):
        continue
    for prefix, region in PLACEMENT.items():
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, region)
            placed[region] += 1
            break

for region, count in placed.items():
    print(f"floorplan: {count} cells in region {region}")
