# ----------------------------------------------------------------------------
# sumtrace.py : per-sum trace of acceptance tracks
# ----------------------------------------------------------------------------

import argparse
import json
import math
import multiprocessing
import sys

import numpy as np

from .acceptance import SHOTS_PER_SUM, SIZES, _sum_truth, histogram, run_track
from .filter import ACQUIRE, LOCKED, WIDTH, FilterConfig, search
from .scenes import BEAMS, SCENES, Scene, sum_times

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------


def trace_beam(task):
    name, beam, seed, sums, config = task
    rows = []
    run_track((name, beam, 1.0, 0, sums, seed, config), trace=rows)
    return rows


def trace_scene(name, seed, beams, sums, jobs):
    config = FilterConfig.default().with_tables()
    tasks = [(name, beam, seed, sums, config) for beam in beams]
    with multiprocessing.Pool(min(jobs, len(tasks))) as pool:
        return [row for rows in pool.map(trace_beam, tasks) for row in rows]

# ----------------------------------------------------------------------------
# Events of the cloud scene
# ----------------------------------------------------------------------------


def hit(row):
    return (row["visible"] == SHOTS_PER_SUM and bool(row["surfaces"])
            and abs(row["surfaces"][-1] - row["ground_bin"]) <= 1)


def unmarked_hidden(rows):
    """Sums with the ground hidden on some shot whose record holds a surface without flag 12."""
    return [row for row in rows
            if row["visible"] < SHOTS_PER_SUM and row["surfaces"] and not row["marked"]]


def returns(rows):
    """Each clearing as (beam, first clear sum, sums to the ground, or None if still open)."""
    found = []
    for beam in sorted({row["beam"] for row in rows}):
        clearing = None
        for row in (row for row in rows if row["beam"] == beam):
            if row["visible"] < SHOTS_PER_SUM:
                clearing = row["sum"] + 1
            elif clearing is not None and hit(row) and row["accepted"] and row["after_mode"] == LOCKED:
                found.append((beam, clearing, row["sum"] - clearing))
                clearing = None
        if clearing is not None:
            found.append((beam, clearing, None))
    return found


def row_text(row):
    state = "L" if row["after_mode"] == LOCKED else "A"
    return (f"  b{row['beam']} s{row['sum']:<4} vis {row['visible']:>3} thick {row['thick']:>3} "
            f"{'locked' if row['mode'] == LOCKED else 'acq':<6} start {row['start']:>8} "
            f"search {row['low']:>4}-{row['high']:<4} prior {row['prior_low']:>5}..{row['prior_high']:<5} "
            f"top {row['top_bin']!s:>5} ground {row['ground_bin']:>5} edge {row['ground_edge']:>5.1f} "
            f"surf {','.join(map(str, row['surfaces'])) or '-':<15} "
            f"{'F12' if row['marked'] else '   '} {'hit' if hit(row) else '   '} -> {state} "
            f"acc {int(row['accepted'])} hits {row['hits']} coasts {row['coasts']} "
            f"misses {row['misses']} searching {row['searching']}")


def report(rows, longest, context):
    hidden = [row for row in rows if row["visible"] < SHOTS_PER_SUM]
    reported = [row for row in hidden if row["surfaces"]]
    lines = [f"Hidden sums {len(hidden)}, with a surface {len(reported)}, "
             f"marked {sum(row['marked'] for row in reported)}", "",
             "Hidden sums with a surface and no flag 12"]
    by_key = {(row["beam"], row["sum"]): row for row in rows}
    for row in unmarked_hidden(rows):
        for index in range(row["sum"] - context, row["sum"] + context + 1):
            if (row["beam"], index) in by_key:
                lines.append(row_text(by_key[(row["beam"], index)]))
        lines.append("")
    found = returns(rows)
    counts = sorted(count for _, _, count in found if count is not None)
    lines.append(f"Clearings {len(found)}, returned {len(counts)}, "
                 f"sums to return {counts}")
    for beam, clearing, count in found:
        if count is None or count > longest:
            lines.append(f"Clearing at beam {beam} sum {clearing}, "
                         f"{'open at the end' if count is None else f'{count} sums to return'}")
            last = clearing + (count if count is not None else 40)
            for index in range(clearing - context, last + 1):
                if (beam, index) in by_key:
                    lines.append(row_text(by_key[(beam, index)]))
            lines.append("")
    return "\n".join(lines) + "\n"

# ----------------------------------------------------------------------------
# Acquisition detection against the ground's place in its bin
# ----------------------------------------------------------------------------

EDGE_BIN     = 1873
EDGE_SEARCH  = 21
EDGE_OFFSETS = (0, 2, 4, 8, 16, 40, 80)


def edge_scan(seed, sums, offsets=EDGE_OFFSETS):
    """Narrow acquisition search of the flat scene, beam 0, with the window
    placed so that the sum's mean ground lies a set number of tag units
    after a bin edge. Returns (offset, found, sums) for each offset."""
    config = FilterConfig.default().with_tables()
    scene = Scene("flat", seed=seed, background=1.0)
    found_rows = []
    for offset in offsets:
        rng = np.random.default_rng([seed, 99, offset])
        found = 0
        for index in range(sums):
            first = index * SHOTS_PER_SUM
            mean, _ = _sum_truth(scene, 0, first)
            start = math.floor(mean) - (EDGE_BIN * WIDTH[ACQUIRE] + offset)
            times = sum_times(scene, 0, first, SHOTS_PER_SUM, rng)
            counts, in_count, out_count = histogram(times, start, ACQUIRE)
            result = search(counts, in_count, out_count, ACQUIRE, config,
                            EDGE_BIN - EDGE_SEARCH, EDGE_BIN + EDGE_SEARCH)
            truth_bin = math.floor((mean - start) / WIDTH[ACQUIRE])
            found += bool(result.surfaces) and abs(result.surfaces[-1][0] - truth_bin) <= 1
        found_rows.append((offset, found, sums))
    return found_rows

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main(argv=None):
    parser = argparse.ArgumentParser(prog="altmodel.sumtrace")
    parser.add_argument("--scene", choices=[name for name in SCENES if name != "empty"], default="cloud")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--beams", default=",".join(map(str, range(BEAMS))))
    parser.add_argument("--sums", type=int, default=SIZES["full"]["track_sums"])
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--longest", type=int, default=7,
                        help="list the sums of every clearing that took more sums than this")
    parser.add_argument("--context", type=int, default=3)
    parser.add_argument("--out", help="JSON lines file, one row a sum")
    parser.add_argument("--edge-scan", type=int, metavar="SUMS", default=None,
                        help="instead of a trace, the acquisition detection rate against the "
                             "ground's distance from a bin edge, over SUMS sums each")
    args = parser.parse_args(argv)

    if args.edge_scan is not None:
        for offset, found, sums in edge_scan(args.seed, args.edge_scan):
            print(f"ground {offset:>3} tag units after a bin edge  found {found:>5} of {sums}  "
                  f"{found / sums:.3f}")
        return 0
    if args.out is None:
        parser.error("--out is needed for a trace")

    beams = [int(beam) for beam in args.beams.split(",")]
    if any(not 0 <= beam < BEAMS for beam in beams):
        parser.error(f"beams {args.beams} out of range")
    rows = trace_scene(args.scene, args.seed, beams, args.sums, args.jobs)
    with open(args.out, "w") as handle:
        for row in rows:
            handle.write(json.dumps(row) + "\n")
    print(report(rows, args.longest, args.context), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
