# ============================================================================
# dump_placement.py
# Writes the placed bel of every cell before routing
# ============================================================================
import json
import os

placement = {}
for name, cell in ctx.cells:
    placement[name] = str(cell.bel) if cell.bel else ""

with open(os.environ.get("PLACEMENT_DUMP", "placement.json"), "w") as handle:
    json.dump(placement, handle)
print("placement written for", len(placement), "cells")
