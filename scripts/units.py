# ----------------------------------------------------------------------------
# units.py : floorplan regions and cell attribution by unit
# ----------------------------------------------------------------------------
import collections

# ============================================================================
# Regions
# ============================================================================
# Boxes are (x0, y0, x1, y1) in nextpnr tile coordinates, row 0 at the top
# edge. Each unit is named by its instance path in the flattened netlist.
REGIONS = {
    "left": {
        "box": (2, 2, 60, 75),
        "units": ["u_rx_left", "u_hist_left", "g_filter[0]",
                  "u_science.g_beam[0]", "u_science.g_beam[1]",
                  "u_science.g_beam[2]", "u_science.g_beam[3]"],
    },
    "right": {
        "box": (66, 2, 124, 75),
        "units": ["u_rx_right", "u_hist_right", "g_filter[1]",
                  "u_science.g_beam[4]", "u_science.g_beam[5]",
                  "u_science.g_beam[6]", "u_science.g_beam[7]"],
    },
    "top": {
        "box": (40, 2, 86, 28),
        "units": ["u_ring", "u_pkt", "u_science.packer"],
    },
    "core": {
        "box": (24, 62, 102, 93),
        "units": ["u_sched", "u_table", "u_track", "u_terrain", "u_regs"],
    },
    "bank3": {
        "box": (100, 78, 124, 93),
        "units": ["u_cmd", "u_tx"],
    },
    "bank8": {
        "box": (2, 77, 40, 93),
        "units": ["u_flash", "u_hk"],
    },
}

UNIT_REGION = {unit: name for name, region in REGIONS.items() for unit in region["units"]}

# Nets with more users than this (clocks, resets, enables) say nothing about
# where a cell belongs, so they take no part in the vote.
VOTE_FANOUT = 32

# ============================================================================
# Attribution
# ============================================================================
def unit_of_name(name, units=UNIT_REGION):
    """Longest unit path that prefixes a hierarchical net or cell name."""
    best = None
    for unit in units:
        if name == unit or name.startswith(unit + "."):
            if best is None or len(unit) > len(best):
                best = unit
    return best


def majority(votes):
    """Unit or region with the most votes, ties to the lower name."""
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


def synthesized_name(name, known):
    """Name that a packed cell had in the synthesized netlist. The packer
    keeps it, with a suffix after a dollar sign where it split one cell."""
    while name not in known and "$" in name:
        name = name.rsplit("$", 1)[0]
    return name


def top_module(netlist):
    # Yosys writes the top attribute as a 32-bit binary string
    for module in netlist["modules"].values():
        if int(str(module.get("attributes", {}).get("top", "0")), 2):
            return module
    if len(netlist["modules"]) == 1:
        return next(iter(netlist["modules"].values()))
    raise ValueError("netlist has no top module")


def instance_scopes(netlist):
    """Instances of the top module, named by the first part of each
    hierarchical net name."""
    return {name.split(".", 1)[0] for name in top_module(netlist)["netnames"]
            if not name.startswith("$") and "." in name}


def attribute_units(netlist, units=UNIT_REGION):
    """Map each cell of a synthesized netlist to a unit by a vote of the
    names of the nets on its pins, drivers counted twice."""
    module = top_module(netlist)

    names_of_bit = collections.defaultdict(list)
    for net_name, info in module["netnames"].items():
        if net_name.startswith("$"):
            continue
        unit = unit_of_name(net_name, units)
        if unit is None:
            continue
        for bit in info["bits"]:
            if isinstance(bit, int):
                names_of_bit[bit].append(unit)

    users = collections.Counter()
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    users[bit] += 1

    result = {}
    for cell_name, cell in module["cells"].items():
        votes = collections.Counter()
        own = unit_of_name(cell_name, units)
        if own is not None:
            votes[own] += 4
        for port, bits in cell["connections"].items():
            weight = 2 if cell["port_directions"].get(port) == "output" else 1
            for bit in bits:
                if not isinstance(bit, int) or users[bit] > VOTE_FANOUT:
                    continue
                for unit in set(names_of_bit.get(bit, ())):
                    votes[unit] += weight
        if votes:
            result[cell_name] = majority(votes)
    return result


def attribute_cells(netlist):
    """Map each cell of a synthesized netlist to its floorplan region."""
    return {cell: UNIT_REGION[unit] for cell, unit in attribute_units(netlist).items()}
