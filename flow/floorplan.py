# ============================================================================
# floorplan.py
# Engine regions for nextpnr, run before placement
# ============================================================================

# Each LK engine is kept in a column of the lower device beside its memory
# channel: engines 0 and 1 on the left (channel A), 2 and 3 on the right
# (channel B). Every column crosses the multiplier rows at Y 34 and 58 and the
# block RAM rows at Y 46, 70 and 82. The top rows are left to the cameras.

columns = [(2, 32), (33, 63), (64, 94), (95, 125)]
top, bottom = 27, 94

for engine, (left, right) in enumerate(columns):
    region = "engine%d" % engine
    ctx.createRectangularRegion(region, left, top, right, bottom)
    prefix = "g_engine[%d]." % engine
    count = 0
    for name, cell in ctx.cells:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            count += 1
    print("floorplan: %d cells of engine %d in X %d..%d, Y %d..%d"
          % (count, engine, left, right, top, bottom))
