# ----------------------------------------------------------------------------
# check_probe.py : every logic cell of a routed probe inside its box
# ----------------------------------------------------------------------------
import json
import re
import sys

routed, box = sys.argv[1], tuple(int(value) for value in sys.argv[2].split(","))
x0, y0, x1, y1 = box

with open(routed) as handle:
    modules = json.load(handle)["modules"]
module = next(iter(modules.values()))

inside = outside = 0
for name, cell in module["cells"].items():
    if cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        print(f"unplaced or unparsed cell {name}: {bel!r}")
        sys.exit(1)
    x, y = int(match.group(1)), int(match.group(2))
    if x0 <= x <= x1 and y0 <= y <= y1:
        inside += 1
    else:
        outside += 1
        print(f"outside the region: {name} at {bel}")

print(f"{inside} cells inside {box}, {outside} outside")
sys.exit(0 if inside > 0 and outside == 0 else 1)
