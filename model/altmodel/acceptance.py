# ----------------------------------------------------------------------------
# acceptance.py : scene acceptance run with binomial bounds
# ----------------------------------------------------------------------------

import argparse
import json
import math
import multiprocessing
import os
import sys
import time

import numpy as np

from . import hist
from .filter import ACQUIRE, BINS, COUNT_MAX, LOCKED, WIDTH, FilterConfig, outside_prior, search, table_hex
from .scenes import BEAMS, SCENES, Scene, ground_truth, sum_times, truth
from .terrain import Terrain, TerrainSettings
from .tracker import Record, Tracker, Window, seeded_window

# ----------------------------------------------------------------------------
# Targets and run sizes
# ----------------------------------------------------------------------------

SHOTS_PER_SUM    = 100
PLACEMENT_SCENES = ("flat", "sloped", "canopy", "ocean", "cloud", "lossoflock", "layers")
LAYERS           = ("canopy", "understory", "ground")
MIDDLE_SCENES    = ("canopy", "cloud")
BACKGROUNDS      = (1.0, 0.2, 0.1, 0.03)
PLACEMENT_TARGET = 0.95
FALSE_TARGET     = 0.01
MARK_TARGET      = 0.01
CONFIDENCE       = 0.95

SIZES = {"full":  {"track_sums": 1000, "first_sum": 0,   "empty_sums": 500, "open_sums": 250},
         "quick": {"track_sums": 60,   "first_sum": 150, "empty_sums": 50,  "open_sums": 25}}

# ----------------------------------------------------------------------------
# Binomial bounds
# ----------------------------------------------------------------------------


def binomial_cdf(k, n, p):
    """P(X <= k) for X ~ Binomial(n, p)."""
    if k < 0:
        return 0.0
    if k >= n or p <= 0.0:
        return 1.0
    if p >= 1.0:
        return 0.0
    log_p, log_q = math.log(p), math.log1p(-p)
    total = 0.0
    for i in range(k + 1):
        log_term = (math.lgamma(n + 1) - math.lgamma(i + 1) - math.lgamma(n - i + 1)
                    + i * log_p + (n - i) * log_q)
        total += math.exp(log_term)
    return min(total, 1.0)


def _bisect(function, target):
    low, high = 0.0, 1.0
    for _ in range(100):
        middle = (low + high) / 2
        if function(middle) > target:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def clopper_pearson(k, n, confidence=CONFIDENCE):
    """Two-sided Clopper-Pearson interval of k successes in n trials."""
    if n <= 0:
        raise ValueError("no trials")
    tail = (1.0 - confidence) / 2
    lower = 0.0 if k == 0 else _bisect(lambda p: binomial_cdf(k - 1, n, p), 1.0 - tail)
    upper = 1.0 if k == n else _bisect(lambda p: binomial_cdf(k, n, p), tail)
    return lower, upper


def placement_met(hits, sums):
    return sums > 0 and clopper_pearson(hits, sums)[0] > PLACEMENT_TARGET


def false_met(false, sums):
    return sums > 0 and clopper_pearson(false, sums)[1] < FALSE_TARGET

# ----------------------------------------------------------------------------
# Histogram
# ----------------------------------------------------------------------------


def histogram(times, start, mode):
    """Counts, window total and out-of-window total, as the mapper and engine count them."""
    width = WIDTH[mode]
    offset = np.asarray(times, dtype=np.int64) - start
    inside = (offset >= 0) & (offset < BINS * width)
    counts = np.bincount(offset[inside] // width, minlength=BINS)
    in_count = int(np.count_nonzero(inside))
    return np.minimum(counts, COUNT_MAX), in_count, len(offset) - in_count

# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------


def self_check():
    """Checks of the run's own arithmetic, each with a case that must fail."""
    problems = []

    # Known Clopper-Pearson intervals
    references = [((0, 10), (0.0, 0.30850)), ((10, 10), (0.69150, 1.0)),
                  ((5, 10), (0.18709, 0.81291))]
    for (k, n), expected in references:
        got = clopper_pearson(k, n)
        if any(abs(a - b) > 1e-4 for a, b in zip(got, expected)):
            problems.append(f"Clopper-Pearson {k}/{n} gave {got}, expected {expected}")

    # Verdicts on tallies that must pass and must fail
    if placement_met(940, 1000) or not placement_met(990, 1000):
        problems.append("placement verdict wrong on 940/1000 or 990/1000")
    if false_met(20, 1000) or not false_met(0, 1000):
        problems.append("false surface verdict wrong on 20/1000 or 0/1000")

    # Flag 12 at the edges of a prior from 10,000 to 20,000, 160-unit bins
    edges = {61: True, 62: False, 125: False, 126: True}
    for bin_index, expected in edges.items():
        if outside_prior([(0, 1), (bin_index, 1)], 0, ACQUIRE, (10_000, 20_000)) != expected:
            problems.append(f"flag 12 rule wrong at bin {bin_index}")
    if outside_prior([], 0, ACQUIRE, (10_000, 20_000)) or outside_prior([(0, 1)], 0, ACQUIRE, None):
        problems.append("flag 12 set with no surface or no prior")

    # Histogram against the data path's bin rule, saturation included
    rng = np.random.default_rng(7)
    for mode in (ACQUIRE, LOCKED):
        start = 50_000
        times = np.concatenate((rng.integers(0, 800_000, 20_000), np.full(70_000, start + 17)))
        counts, in_count, out_count = histogram(times, start, mode)
        expected = [0] * BINS
        inside = 0
        for t in times.tolist():
            index = hist.bin_of(t, start, mode)
            if index is not None:
                inside += 1
                expected[index] = min(expected[index] + 1, hist.COUNT_MAX)
        if counts.tolist() != expected or in_count != inside or out_count != len(times) - inside:
            problems.append(f"histogram differs from the data path bin rule in mode {mode}")
        if counts[17 // WIDTH[mode]] != COUNT_MAX:
            problems.append("histogram did not saturate at 65,535")
    return problems

# ----------------------------------------------------------------------------
# Tasks
# ----------------------------------------------------------------------------


def _scene_setup(name, seed, background):
    scene = Scene(name, seed=seed, background=background)
    terrain = Terrain()
    terrain.load_tile(0, scene.terrain_tile())
    settings = TerrainSettings.for_angles(scene.geometry.beam_angles)
    return scene, terrain, settings


def _sum_truth(scene, beam, first):
    truths = [ground_truth(scene, beam, shot) for shot in range(first, first + SHOTS_PER_SUM)]
    mean = sum(time for time, _ in truths) / len(truths)
    visible = sum(1 for _, seen in truths if seen)
    return mean, visible


def _sum_layers(scene, beam, first):
    """Mean truth of each layer over a sum, top first."""
    return np.mean([truth(scene, beam, shot) for shot in range(first, first + SHOTS_PER_SUM)], axis=0)


def _two_surfaces(scene, beam, first):
    return all(len(scene.components(beam, shot)) == 2 for shot in range(first, first + SHOTS_PER_SUM))


def _score_layers(tally, result, scene, beam, first, window):
    bins = [math.floor((time - window.start) / WIDTH[window.mode]) for time in _sum_layers(scene, beam, first)]
    surfaces = result.surfaces
    placed = [surfaces[0] if surfaces else None,
              surfaces[1] if len(surfaces) == 3 else None,
              surfaces[-1] if surfaces else None]
    tally["layer_sums"] += 1
    for index, (found, truth_bin) in enumerate(zip(placed, bins)):
        tally[f"layer_hits_{index}"] += found is not None and abs(found[0] - truth_bin) <= 1


def run_track(task, trace=None):
    """One beam flying one scene from a cold start, tracker closing the loop.

    A list given as trace receives one row of the sum's window, prior,
    record and tracker state for every sum.
    """
    name, beam, background, first_sum, sums, seed, config = task
    scene, terrain, settings = _scene_setup(name, seed, background)
    tracker = Tracker()
    rng = np.random.default_rng([seed, SCENES.index(name), beam, round(background * 1000), 1])

    terrain.navigate(scene.navigation(first_sum * SHOTS_PER_SUM))
    first_prior = terrain.seed(beam, settings)
    first_window = seeded_window(first_prior)
    windows = [first_window, first_window]
    priors = [first_prior, first_prior]
    tally = {"sums": 0, "hits": 0, "acq_sums": 0, "acq_hits": 0, "hidden": 0,
             "false_ground": 0, "two_surfaces": 0, "empty_false": 0, "misses": {},
             "layer_sums": 0, "layer_hits_0": 0, "layer_hits_1": 0, "layer_hits_2": 0,
             "middle_sums": 0, "middle_false": 0}
    tally.update(_mark_tally())
    clearing = None

    for k in range(sums):
        window = windows[k]
        first = (first_sum + k) * SHOTS_PER_SUM
        times = sum_times(scene, beam, first, SHOTS_PER_SUM, rng)
        counts, in_count, out_count = histogram(times, window.start, window.mode)
        result = search(counts, in_count, out_count, window.mode, config, window.low, window.high)
        record = Record(True, window.mode, window.start, tuple(result.surfaces))
        marked = outside_prior(result.surfaces, window.start, window.mode, priors[k])

        terrain.navigate(scene.navigation(first + SHOTS_PER_SUM + SHOTS_PER_SUM // 2))
        prior = terrain.seed(beam, settings)
        windows.append(tracker.update(record, prior))
        priors.append(prior)
        if trace is not None:
            trace.append(_trace_row(scene, beam, first_sum + k, first, window, priors[k], result,
                                    marked, tracker))

        # Score against the sum's mean ground
        if name == "empty":
            tally["sums"] += 1
            tally["empty_false"] += bool(result.surfaces)
            tally["empty_marked"] += marked
            continue
        mean, visible = _sum_truth(scene, beam, first)
        if visible < SHOTS_PER_SUM:
            tally["hidden"] += 1
            tally["false_ground"] += tracker.accepted
            tally["hidden_reported"] += bool(result.surfaces)
            tally["hidden_marked"] += marked
            clearing = k + 1
            continue
        truth_bin = math.floor((mean - window.start) / WIDTH[window.mode])
        hit = bool(result.surfaces) and abs(result.surfaces[-1][0] - truth_bin) <= 1
        tally["visible_marked"] += marked
        tally["hit_marked"] += marked and hit

        # Clear sums before the tracker accepts the ground while locked
        if clearing is not None and hit and tracker.accepted and tracker.mode == LOCKED:
            tally["returns"].append(k - clearing)
            clearing = None
        tally["sums"] += 1
        tally["hits"] += hit
        tally["two_surfaces"] += len(result.surfaces) >= 2
        if name == "layers":
            _score_layers(tally, result, scene, beam, first, window)
        if name in MIDDLE_SCENES and _two_surfaces(scene, beam, first):
            tally["middle_sums"] += 1
            tally["middle_false"] += len(result.surfaces) == 3
        if window.mode == ACQUIRE:
            tally["acq_sums"] += 1
            tally["acq_hits"] += hit
        if not hit:
            if not 0 <= truth_bin < BINS:
                reason = "ground outside window"
            elif not result.surfaces:
                reason = "no surface found"
            else:
                reason = "ground placed off by more than one bin"
            key = f"{'acquiring' if window.mode == ACQUIRE else 'locked'}: {reason}"
            tally["misses"][key] = tally["misses"].get(key, 0) + 1

    if clearing is not None and clearing < sums:
        tally["unreturned"] += 1
    tally["lock_losses"] = tracker.lock_losses
    return ("track", name, background, tally)


def _trace_row(scene, beam, index, first, window, prior, result, marked, tracker):
    width = WIDTH[window.mode]
    mean, visible = _sum_truth(scene, beam, first)
    tops = _sum_layers(scene, beam, first) if scene.name != "empty" else []
    surfaces = [bin_index for bin_index, _ in result.surfaces]
    return {"beam": beam, "sum": index, "visible": visible,
            "thick": sum(scene.cloud_state(scene.footprint_centre(beam, shot)[0]) == 2
                         for shot in range(first, first + SHOTS_PER_SUM)),
            "mode": window.mode, "start": window.start, "low": window.low, "high": window.high,
            "prior_first": prior[0], "prior_last": prior[1],
            "prior_low": math.floor((prior[0] - window.start) / width),
            "prior_high": math.floor((prior[1] - window.start) / width),
            "surfaces": surfaces, "values": [value for _, value in result.surfaces],
            "ground_bin": math.floor((mean - window.start) / width),
            "ground_edge": round(min((mean - window.start) % width, width - (mean - window.start) % width), 1),
            "top_bin": math.floor((float(tops[0]) - window.start) / width) if len(tops) else None,
            "marked": bool(marked),
            "after_mode": tracker.mode, "accepted": tracker.accepted, "hits": tracker.hits,
            "coasts": tracker.coasts, "misses": tracker.misses, "searching": tracker.searching}


def _mark_tally():
    return {"hidden_reported": 0, "hidden_marked": 0, "visible_marked": 0, "hit_marked": 0,
            "empty_marked": 0, "returns": [], "unreturned": 0}


def run_fixed(task):
    """Fixed window, no tracker: locked empty sums, or an open acquisition search."""
    kind, name, beam, background, sums, seed, mode, config = task
    scene = Scene(name, seed=seed, background=background)
    rng = np.random.default_rng([seed, SCENES.index(name), beam, round(background * 1000), 2 + mode])
    window = Window(scene.window_start(mode), mode)
    tally = {"sums": 0, "hits": 0, "any": 0}

    for k in range(sums):
        first = k * SHOTS_PER_SUM
        times = sum_times(scene, beam, first, SHOTS_PER_SUM, rng)
        counts, in_count, out_count = histogram(times, window.start, window.mode)
        result = search(counts, in_count, out_count, window.mode, config)
        tally["sums"] += 1
        tally["any"] += bool(result.surfaces)
        if name != "empty":
            mean, _ = _sum_truth(scene, beam, first)
            truth_bin = math.floor((mean - window.start) / WIDTH[mode])
            tally["hits"] += bool(result.surfaces) and abs(result.surfaces[-1][0] - truth_bin) <= 1
    return (kind, name, background, tally)


def run_task(task):
    return run_track(task[1:]) if task[0] == "track" else run_fixed(task)

# ----------------------------------------------------------------------------
# Aggregation and report
# ----------------------------------------------------------------------------


def _merge(target, tally):
    for key, value in tally.items():
        if isinstance(value, dict):
            slot = target.setdefault(key, {})
            for reason, count in value.items():
                slot[reason] = slot.get(reason, 0) + count
        elif isinstance(value, list):
            target.setdefault(key, []).extend(value)
        else:
            target[key] = target.get(key, 0) + value


def build_tasks(size, seed, config):
    tasks = []
    for name in PLACEMENT_SCENES:
        for beam in range(BEAMS):
            tasks.append(("track", name, beam, 1.0, size["first_sum"], size["track_sums"], seed, config))
    for background in BACKGROUNDS:
        for beam in range(BEAMS):
            tasks.append(("track", "empty", beam, background, 0, size["empty_sums"], seed, config))
            tasks.append(("locked", "empty", beam, background, size["empty_sums"], seed, LOCKED, config))
    for beam in range(BEAMS):
        tasks.append(("open", "flat", beam, 1.0, size["open_sums"], seed, ACQUIRE, config))
    return tasks


def summarize(results, quick=False):
    placement, empty, open_search = {}, {}, {}
    for kind, name, background, tally in results:
        if kind == "track" and name != "empty":
            _merge(placement.setdefault(name, {}), tally)
        elif kind == "open":
            _merge(open_search, tally)
        else:
            search_kind = "tracked" if kind == "track" else "locked"
            _merge(empty.setdefault((background, search_kind), {}), tally)

    rows = []
    for name in PLACEMENT_SCENES:
        tally = placement[name]
        lower, _ = clopper_pearson(tally["hits"], tally["sums"])
        rate = tally["hits"] / tally["sums"]
        met = rate >= PLACEMENT_TARGET if quick else placement_met(tally["hits"], tally["sums"])
        _, mark_upper = clopper_pearson(tally["visible_marked"], tally["sums"])
        mark_rate = tally["visible_marked"] / tally["sums"]
        mark_met = mark_rate <= MARK_TARGET if quick else mark_upper < MARK_TARGET
        tally.update(rate=rate, lower=lower, met=met, mark_rate=mark_rate, mark_upper=mark_upper,
                     mark_met=mark_met)
        rows.append((name, tally))

    false_rows = []
    for (background, search_kind), tally in sorted(empty.items(), key=lambda item: (-item[0][0], item[0][1])):
        false = tally["empty_false"] if search_kind == "tracked" else tally["any"]
        _, upper = clopper_pearson(false, tally["sums"])
        rate = false / tally["sums"]
        met = rate <= FALSE_TARGET if quick else false_met(false, tally["sums"])
        false_rows.append({"background": background, "search": search_kind, "sums": tally["sums"],
                           "false": false, "rate": rate, "upper": upper, "met": met,
                           "marked": tally.get("empty_marked", 0)})
    return rows, false_rows, open_search, surface_rows(placement, quick)


def surface_rows(placement, quick=False):
    """Each layer of the layers scene placed, and false middle surfaces of the two-surface scenes."""
    layer_rows, middle_rows = [], []
    tally = placement.get("layers")
    if tally is not None:
        for index, layer in enumerate(LAYERS):
            hits, sums = tally[f"layer_hits_{index}"], tally["layer_sums"]
            met = hits / sums >= PLACEMENT_TARGET if quick else placement_met(hits, sums)
            layer_rows.append({"layer": layer, "sums": sums, "hits": hits, "rate": hits / sums,
                               "lower": clopper_pearson(hits, sums)[0], "met": met})
    for name in MIDDLE_SCENES:
        tally = placement.get(name)
        if tally is None:
            continue
        false, sums = tally["middle_false"], tally["middle_sums"]
        met = false / sums <= FALSE_TARGET if quick else false_met(false, sums)
        middle_rows.append({"scene": name, "sums": sums, "false": false, "rate": false / sums,
                            "upper": clopper_pearson(false, sums)[1], "met": met})
    return {"layers": layer_rows, "middle": middle_rows}


def report_text(rows, false_rows, open_search, surfaces, header, quick=False):
    passed, failed = ("ok", "below") if quick else ("met", "MISSED")
    lines = list(header) + [""]
    lines.append("Placement within one bin, 0.5 signal photons per shot, full background")
    lines.append(f"{'scene':<11} {'sums':>6} {'hits':>6} {'rate':>8} {'lower95':>8} "
                 f"{'acq sums':>9} {'acq hits':>9} {'hidden':>7} {'lost':>5}  verdict")
    for name, tally in rows:
        lines.append(f"{name:<11} {tally['sums']:>6} {tally['hits']:>6} {tally['rate']:>8.4f} "
                     f"{tally['lower']:>8.4f} {tally['acq_sums']:>9} {tally['acq_hits']:>9} "
                     f"{tally['hidden']:>7} {tally['lock_losses']:>5}  "
                     f"{passed if tally['met'] else failed}")
    lines.append("")
    lines.append("False surfaces on empty sums")
    lines.append(f"{'background':>10} {'search':<8} {'sums':>6} {'false':>6} {'rate':>8} {'upper95':>8}  verdict")
    for row in false_rows:
        lines.append(f"{row['background']:>10.2f} {row['search']:<8} {row['sums']:>6} {row['false']:>6} "
                     f"{row['rate']:>8.4f} {row['upper']:>8.4f}  {passed if row['met'] else failed}")
    lines.append("")
    lines.append("Layers scene, each surface within one bin")
    lines.append(f"{'surface':<11} {'sums':>6} {'hits':>6} {'rate':>8} {'lower95':>8}  verdict")
    for row in surfaces["layers"]:
        lines.append(f"{row['layer']:<11} {row['sums']:>6} {row['hits']:>6} {row['rate']:>8.4f} "
                     f"{row['lower']:>8.4f}  {passed if row['met'] else failed}")
    lines.append("")
    lines.append("False middle surface on sums of two surfaces")
    lines.append(f"{'scene':<11} {'sums':>6} {'false':>6} {'rate':>8} {'upper95':>8}  verdict")
    for row in surfaces["middle"]:
        lines.append(f"{row['scene']:<11} {row['sums']:>6} {row['false']:>6} {row['rate']:>8.4f} "
                     f"{row['upper']:>8.4f}  {passed if row['met'] else failed}")
    lines.append("")
    lines.append("Ground outside the terrain prior (flag 12) on sums with the ground visible")
    lines.append(f"{'scene':<11} {'sums':>6} {'marked':>7} {'of hits':>8} {'rate':>8} {'upper95':>8}  verdict")
    for name, tally in rows:
        lines.append(f"{name:<11} {tally['sums']:>6} {tally['visible_marked']:>7} {tally['hit_marked']:>8} "
                     f"{tally['mark_rate']:>8.4f} {tally['mark_upper']:>8.4f}  "
                     f"{passed if tally['mark_met'] else failed}")
    lines.append("")
    lines.append("Misses by cause")
    for name, tally in rows:
        for reason, count in sorted(tally["misses"].items()):
            lines.append(f"  {name:<11} {count:>5}  {reason}")
    lines.append("")
    lines.append("Other figures")
    for name, tally in rows:
        if name == "canopy":
            lines.append(f"  canopy sums with two surfaces       {tally['two_surfaces']} of {tally['sums']}")
        if name == "cloud":
            lines.append(f"  cloud sums with the ground hidden   {tally['hidden']}, "
                         f"of which a ground was accepted in {tally['false_ground']}")
            reported = tally["hidden_reported"]
            lines.append(f"  hidden, surface reported, marked    {tally['hidden_marked']} of {reported}")
            lines.append(f"  hidden, surface reported, unmarked  {reported - tally['hidden_marked']} of {reported}")
            lines.append(f"  clear sums before the ground lock   {_return_text(tally)}")
    empty_marked = sum(row["marked"] for row in false_rows)
    lines.append(f"  empty sums marked, all backgrounds  {empty_marked}")
    lines.append(f"  open acquisition search, 4096 bins  {open_search['hits']} of {open_search['sums']} "
                 f"placed within one bin ({open_search['hits'] / open_search['sums']:.4f})")
    return "\n".join(lines) + "\n"

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def _return_text(tally):
    returns = sorted(tally["returns"])
    if not returns:
        return f"no clearing returned, {tally['unreturned']} open at the end"
    median = returns[len(returns) // 2] if len(returns) % 2 else (returns[len(returns) // 2 - 1]
                                                                  + returns[len(returns) // 2]) / 2
    return (f"{len(returns)} clearings, median {median}, worst {returns[-1]}, "
            f"best {returns[0]}, {tally['unreturned']} open at the end")


def seed_list(text):
    try:
        seeds = [int(part) for part in text.split(",")]
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a comma-separated list of seeds") from None
    if any(seed < 0 for seed in seeds) or len(set(seeds)) != len(seeds):
        raise argparse.ArgumentTypeError(f"seeds {text} must be distinct and not negative")
    return seeds


def main(argv=None):
    parser = argparse.ArgumentParser(prog="altmodel.acceptance")
    parser.add_argument("--out", required=True)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", type=seed_list, default=None,
                        help="comma-separated seeds, each judged alone and written to OUT/seed_N")
    parser.add_argument("--jobs", type=int, default=min(15, os.cpu_count() or 1))
    parser.add_argument("--table-false-rate", type=float, default=None,
                        help="design false rate of the threshold table, to check that a bad table is caught")
    args = parser.parse_args(argv)

    problems = self_check()
    if problems:
        for problem in problems:
            print(f"self-check failed: {problem}", file=sys.stderr)
        return 2

    os.makedirs(args.out, exist_ok=True)
    config = FilterConfig.default()
    if args.table_false_rate is not None:
        config = FilterConfig(config.acquire, config.locked, config.surfaces, args.table_false_rate)
    config = config.with_tables()
    size = SIZES["quick" if args.quick else "full"]

    began = time.time()
    seeds = args.seeds or [args.seed]
    tasks = [build_tasks(size, seed, config) for seed in seeds]
    # Judge every seed alone, as soon as its last task is back
    missed = []
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.imap(run_task, [task for group in tasks for task in group], chunksize=1)
        for index, seed in enumerate(seeds):
            seed_results = [next(results) for _ in tasks[index]]
            elapsed = time.time() - began
            out = args.out if args.seeds is None else os.path.join(args.out, f"seed_{seed}")
            missed += [(seed, name) for name in report_seed(args, seed, seeds, seed_results, size, config,
                                                          elapsed, out)]
            sys.stdout.flush()

    if args.quick:
        print(f"quick run complete, below target on rates: "
              f"{', '.join(name for _, name in missed) or 'none'}")
        return 0
    if missed:
        labels = [name if args.seeds is None else f"seed {seed} {name}" for seed, name in missed]
        print(f"targets missed: {', '.join(labels)}")
        return 1
    print("all targets met")
    return 0


def report_seed(args, seed, seeds, results, size, config, elapsed, out):
    os.makedirs(out, exist_ok=True)
    rows, false_rows, open_search, surfaces = summarize(results, args.quick)
    run = f"seed {seed}" if len(seeds) == 1 else f"seed {seed} of {', '.join(map(str, seeds))}"
    header = [f"run       {'quick' if args.quick else 'full'}, {run}, {args.jobs} processes, "
              f"{elapsed:.1f} s",
              f"sums      {SHOTS_PER_SUM} shots, tracks of {size['track_sums']} sums per beam, "
              f"{size['empty_sums']} empty sums per beam and search",
              f"targets   placement lower bound > {PLACEMENT_TARGET}, "
              f"false surface upper bound < {FALSE_TARGET}, "
              f"two-sided Clopper-Pearson {CONFIDENCE:.0%}",
              f"table     design false rate {config.false_rate:.6g} per sum"]
    if args.quick:
        header.append("verdicts  quick run, rates only and not binding. Only a full run judges the bounds")
    text = report_text(rows, false_rows, open_search, surfaces, header, args.quick)
    print(text, end="")

    with open(os.path.join(out, "acceptance.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out, "acceptance.json"), "w") as handle:
        json.dump({"placement": dict(rows), "false": false_rows, "open_search": open_search,
                   "layers": surfaces["layers"], "false_middle": surfaces["middle"],
                   "elapsed_s": elapsed, "quick": args.quick, "seed": seed}, handle, indent=1)
    for mode, label in ((ACQUIRE, "acquire"), (LOCKED, "locked")):
        with open(os.path.join(out, f"threshold_{label}.hex"), "w") as handle:
            handle.write(f"// generated by altmodel.acceptance, threshold table, {label} kernel\n")
            handle.write(table_hex(config.table(mode)))

    missed = [name for name, tally in rows if not tally["met"]]
    missed += [f"marks {name}" for name, tally in rows if not tally["mark_met"]]
    missed += [f"false {row['background']} {row['search']}" for row in false_rows if not row["met"]]
    missed += [f"layers {row['layer']}" for row in surfaces["layers"] if not row["met"]]
    missed += [f"false middle {row['scene']}" for row in surfaces["middle"] if not row["met"]]
    return missed


if __name__ == "__main__":
    sys.exit(main())
