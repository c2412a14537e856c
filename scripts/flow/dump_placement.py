import json
import os

# Written before routing, so a picture exists even when the run fails timing
placement = {}
for cell_name, cell in ctx.cells:
    if cell.bel is not None:
        location = ctx.getBelLocation(cell.bel)
        placement[cell_name] = [location.x, location.y]
with open(os.environ.get("PLACEMENT_DUMP", "placement.json"), "w") as handle:
    json.dump(placement, handle)
