#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_arrivals.py : latest routed arrival at named registers
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys


def arrivals(report, cell_pattern, port, clock):
    cell_re = re.compile(cell_pattern)
    found = []
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            if clock not in end["event"] or end["port"] != port:
                continue
            if cell_re.search(end["cell"]):
                found.append((end["delay"][1], end["cell"], net["driver"]))
    return sorted(found, reverse=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+")
    parser.add_argument("--cell", required=True, help="regular expression on the endpoint cell")
    parser.add_argument("--port", default="CE")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, default=11.111)
    parser.add_argument("--top", type=int, default=1)
    args = parser.parse_args()

    status = 0
    for path in args.report:
        try:
            with open(path) as handle:
                report = json.load(handle)
            found = arrivals(report, args.cell, args.port, args.clock)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL {path}: cannot read the net timings ({error})")
            status = 1
            continue
        if not found:
            print(f"FAIL {path}: no {args.clock} endpoint {args.port} matches '{args.cell}'")
            status = 1
            continue
        for delay, cell, driver in found[:args.top]:
            print(f"{path}: {delay:.2f} ns of {args.period:.2f} at {cell}.{args.port}, driven by {driver}")
    return status


if __name__ == "__main__":
    sys.exit(main())
