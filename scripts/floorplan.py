# ----------------------------------------------------------------------------
# floorplan.py : placement regions, run by nextpnr --pre-place
# ----------------------------------------------------------------------------
import collections
import json
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from units import attribute_cells, majority, synthesized_name, REGIONS, VOTE_FANOUT

NETLIST = os.environ.get("FLOORPLAN_NETLIST", "build/synth/altimeter_top.json")
REPORT = os.environ.get("FLOORPLAN_REPORT", "")

# ============================================================================
# Sites per region
# ============================================================================
SITE_KIND = {"TRELLIS_COMB": "lut", "TRELLIS_FF": "ff", "DP16KD": "ram", "MULT18X18D": "mult"}

sites = {name: collections.Counter() for name in REGIONS}
for bel in ctx.getBels():
    kind = SITE_KIND.get(ctx.getBelType(bel))
    if kind is None:
        continue
    loc = ctx.getBelLocation(bel)
    for name, region in REGIONS.items():
        x0, y0, x1, y1 = region["box"]
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            sites[name][kind] += 1

for name, region in REGIONS.items():
    ctx.createRectangularRegion(name, *region["box"])

# ============================================================================
# Cells by unit
# ============================================================================
with open(NETLIST) as handle:
    netlist = json.load(handle)
region_of = attribute_cells(netlist)

CELL_KIND = {"TRELLIS_COMB": "lut", "TRELLIS_FF": "ff", "TRELLIS_RAMW": "lut",
             "DP16KD": "ram", "MULT18X18D": "mult"}

def users_of(net):
    # The iterator of the user list in the Python API has no __iter__, so it
    # is stepped by hand.
    cells = []
    step = iter(net.users)
    while True:
        try:
            cells.append(next(step).cell)
        except StopIteration:
            return cells


def neighbour_region(cell, assigned):
    votes = collections.Counter()
    for _, port in cell.ports:
        net = port.net
        if net is None or len(net.users) > VOTE_FANOUT:
            continue
        ends = users_of(net)
        if net.driver.cell is not None:
            ends.append(net.driver.cell)
        for other in ends:
            region = assigned.get(other.name)
            if region is not None:
                votes[region] += 1
    return majority(votes) if votes else None


# Cells that the packer made (carry feed-ins, constant drivers) take the
# region of the cells around them.
assigned = {}
pending = []
for cell_name, cell in ctx.cells:
    if cell.type not in CELL_KIND:
        continue
    region = region_of.get(synthesized_name(cell_name, region_of))
    if region is None:
        pending.append((cell_name, cell))
    else:
        assigned[cell_name] = region

for _ in range(3):
    still = []
    for cell_name, cell in pending:
        region = neighbour_region(cell, assigned)
        if region is None:
            still.append((cell_name, cell))
        else:
            assigned[cell_name] = region
    pending = still

# A carry chain is placed as one cluster, so every cell on it takes the
# region that most of its cells have.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    for port_name in ("FCI", "FCO"):
        try:
            net = cell.ports[port_name].net
        except KeyError:
            continue
        if net is None:
            continue
        for other in users_of(net) + [net.driver.cell]:
            if other is not None:
                parent[root(other.name)] = root(cell_name)

chains = collections.defaultdict(list)
for cell_name in parent:
    chains[root(cell_name)].append(cell_name)
for members in chains.values():
    votes = collections.Counter(assigned[name] for name in members if name in assigned)
    if votes:
        region = majority(votes)
        for name in members:
            assigned[name] = region
pending = [(name, cell) for name, cell in pending if name not in assigned]

used = {name: collections.Counter() for name in REGIONS}
unplaced = collections.Counter(CELL_KIND[cell.type] for _, cell in pending)
for cell_name, cell in ctx.cells:
    region = assigned.get(cell_name)
    if region is None:
        continue
    ctx.constrainCellToRegion(cell_name, region)
    used[region][CELL_KIND[cell.type]] += 1

# ============================================================================
# Report
# ============================================================================
lines = ["Region      Kind   Used  Sites  Share"]
for name in REGIONS:
    for kind in ("lut", "ff", "ram", "mult"):
        have = sites[name][kind]
        need = used[name][kind]
        share = f"{100.0 * need / have:5.1f}%" if have else "    -"
        lines.append(f"{name:<11} {kind:<5} {need:5d}  {have:5d}  {share}")
lines.append("unconstrained " + ", ".join(f"{k} {v}" for k, v in sorted(unplaced.items())))
for line in lines:
    print("floorplan: " + line)
if REPORT:
    with open(REPORT, "w") as handle:
        handle.write("\n".join(lines) + "\n")

empty = [name for name in REGIONS if sum(used[name].values()) == 0]
if empty:
    raise RuntimeError("floorplan: no cell matched region " + ", ".join(empty))

full = [f"{name} {kind}" for name in REGIONS for kind in used[name] if used[name][kind] > sites[name][kind]]
if full:
    raise RuntimeError("floorplan: region over its sites: " + ", ".join(full))
