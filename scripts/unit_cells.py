#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py : placement-free cell counts per unit
# ----------------------------------------------------------------------------
import argparse
import collections
import json
import sys

from units import UNIT_REGION, attribute_units, instance_scopes, top_module

KIND = {"LUT4": "LUT4", "TRELLIS_FF": "FF", "DP16KD": "DP16KD", "MULT18X18D": "MULT18",
        "TRELLIS_DPR16X4": "RAM16X4", "CCU2C": "CCU2C"}
DEFAULT_UNITS = ["g_filter[0]", "g_filter[1]", "u_table"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist (Yosys JSON)")
    parser.add_argument("--units", nargs="+", default=DEFAULT_UNITS)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)

    # Every instance takes part in the vote. With the counted units alone,
    # a cell on a net that a unit port shares, such as a packetizer RAM
    # behind fo_data or a register behind bg_scale, had no other unit to go to.
    rivals = set(UNIT_REGION) | instance_scopes(netlist) | set(args.units)
    unit_of = attribute_units(netlist, {unit: unit for unit in rivals})
    cells = top_module(netlist)["cells"]

    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        kind = KIND.get(cell["type"])
        if kind is not None:
            counts[unit_of.get(name)][kind] += 1
    if not any(counts[unit] for unit in args.units):
        sys.exit(f"no cells attributed to {', '.join(args.units)} in {args.netlist}")

    # Table
    kinds = list(dict.fromkeys(KIND.values()))
    print("| Unit | " + " | ".join(kinds) + " |")
    print("|---" * (len(kinds) + 1) + "|")
    total = collections.Counter()
    for unit in args.units:
        total.update(counts[unit])
        print(f"| {unit} | " + " | ".join(f"{counts[unit][kind]:,}" for kind in kinds) + " |")
    print("| Total | " + " | ".join(f"{total[kind]:,}" for kind in kinds) + " |")


if __name__ == "__main__":
    main()
