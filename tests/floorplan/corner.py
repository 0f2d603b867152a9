# ----------------------------------------------------------------------------
# corner.py : region probe, every logic cell into one far corner
# ----------------------------------------------------------------------------
import os

box = tuple(int(value) for value in os.environ["PROBE_BOX"].split(","))
ctx.createRectangularRegion("corner", *box)

constrained = 0
if os.environ.get("PROBE_CONSTRAIN", "1") == "1":
    for name, cell in ctx.cells:
        if cell.type in ("TRELLIS_COMB", "TRELLIS_FF"):
            ctx.constrainCellToRegion(name, "corner")
            constrained += 1
print(f"probe: {constrained} cells constrained to {box}")
