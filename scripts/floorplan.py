# ============================================================================
# floorplan.py : nextpnr pre-place script, halves beside their banks
# ============================================================================
# Cells of half A stay in the left columns beside SRAM A, those of half B in
# the right columns beside SRAM B. The middle units are left free.

LEFT = (2, 2, 60, 93)
RIGHT = (66, 2, 124, 93)

ctx.createRectangularRegion("half_a", *LEFT)
ctx.createRectangularRegion("half_b", *RIGHT)

placed = {"half_a": 0, "half_b": 0}
for name, cell in ctx.cells:
    if ".half_a." in name:
        ctx.constrainCellToRegion(name, "half_a")
        placed["half_a"] += 1
    elif ".half_b." in name:
        ctx.constrainCellToRegion(name, "half_b")
        placed["half_b"] += 1

print("floorplan: %d cells in half_a, %d in half_b" % (placed["half_a"], placed["half_b"]))
