# ----------------------------------------------------------------------------
# report_units.py : routed utilization per unit against the estimate
# ----------------------------------------------------------------------------
import argparse
import collections
import json
import sys

from units import attribute_units, synthesized_name, top_module

# ============================================================================
# Estimate lines
# ============================================================================
# LUT, RAM and multiplier estimates of the specification's resource table
ESTIMATE = [
    ("Tag link receiver", ["u_rx_left", "u_rx_right"], 6400, 8, 0),
    ("Mapper and histogram engine", ["u_hist_left", "u_hist_right", "u_sched"], 17600, 64, 0),
    ("Filter, threshold, surface search", ["g_filter[0]", "g_filter[1]", "u_table"], 8000, 32, 16),
    ("Tracker and terrain seeding", ["u_track", "u_terrain"], 6000, 8, 12),
    ("Band selector, packetizer", ["u_science", "u_pkt"], 5500, 16, 0),
    ("SDRAM controller", ["u_ring"], 2500, 6, 0),
    ("Links, registers, housekeeping", ["u_cmd", "u_regs", "u_hk", "u_flash", "u_tx", "u_clocks"], 3500, 4, 0),
]

ALL_UNITS = {unit: unit for _, units, _, _, _ in ESTIMATE for unit in units}
KIND = {"TRELLIS_COMB": "lut", "TRELLIS_RAMW": "lut", "DP16KD": "ram", "MULT18X18D": "mult"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist (Yosys JSON)")
    parser.add_argument("routed", help="routed netlist (nextpnr --write)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        unit_of = attribute_units(json.load(handle), ALL_UNITS)
    with open(args.routed) as handle:
        routed = top_module(json.load(handle))

    counts = collections.defaultdict(collections.Counter)
    for name, cell in routed["cells"].items():
        kind = KIND.get(cell["type"])
        if kind is None:
            continue
        counts[unit_of.get(synthesized_name(name, unit_of))][kind] += 1
    if not counts:
        sys.exit("no placed logic cells in " + args.routed)

    print("| Estimate line | LUT4 | Estimate | DP16KD | Estimate | MULT18 | Estimate |")
    print("|---|---|---|---|---|---|---|")
    total = collections.Counter()
    for line, units, lut, ram, mult in ESTIMATE:
        used = collections.Counter()
        for unit in units:
            used.update(counts.get(unit, {}))
        total.update(used)
        print(f"| {line} | {used['lut']:,} | {lut:,} | {used['ram']} | {ram} | {used['mult']} | {mult} |")
    rest = counts.get(None, collections.Counter())
    total.update(rest)
    print(f"| Not attributed to a unit | {rest['lut']:,} | | {rest['ram']} | | {rest['mult']} | |")
    print(f"| Total | {total['lut']:,} | 49,500 | {total['ram']} | 138 | {total['mult']} | 28 |")


if __name__ == "__main__":
    main()
