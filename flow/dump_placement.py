# ============================================================================
# dump_placement.py : writes the cell placement before routing
# ============================================================================

import json
import os

# Written before routing, so the picture exists even when routing fails.
placement = {}
for name, cell in ctx.cells:
    if cell.bel is not None:
        placement[name] = str(cell.bel)

with open(os.environ.get("PLACEMENT_DUMP", "placement.json"), "w") as stream:
    json.dump(placement, stream)
