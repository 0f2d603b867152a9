#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rate_check.py : science rate run against the derived band rate
# ----------------------------------------------------------------------------

import argparse
import math
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, os.environ.get("ALTMODEL_PATH", str(ROOT / "model")))

from altmodel import science  # noqa: E402

RATE_SCENES = ("empty", "flat", "canopy", "layers")

REQUIRED_MBPS = 120.0
BEAMS = 8
SHOT_RATE = 20000
TAGS_PER_SHOT = 2999
SHOT_UNITS = 800000
SIGMAS = 3.0
WINDOW_US = 10000.0
SUM_US = 5000.0
RECORD_WORDS_MIN = 10
RECORD_WORDS_K3 = 13

# Every surface must lie this far inside the band, 10 ns, to hold the pulse
# spread and the layer depth.
BAND_GUARD = 160

# The limit on the mean applies from 20 sums (100 ms) on. Over two sums the
# Poisson spread of the band alone is 0.62 Mb/s, so the mean lies above
# 120 Mb/s in about a third of the seeds and only the derived band is held.
LIMIT_FROM_SUMS = 20

PATTERNS = {
    "interval": r"^RATE interval ([0-9.]+) to ([0-9.]+) us",
    "bins":     r"^RATE bins ([0-9]+) of ([0-9.]+) us from ([0-9.]+) us",
    "total":    r"^RATE total ([0-9.]+) Mb/s, ([0-9]+) bits",
    "tags":     r"^RATE tags ([0-9.]+) Mb/s in ([0-9]+) packets",
    "records":  r"^RATE records ([0-9.]+) Mb/s in ([0-9]+) packets, ([0-9]+) bits",
    "dumps":    r"^RATE dumps ([0-9.]+) Mb/s in ([0-9]+) packets",
    "unframed": r"^RATE unframed words ([0-9]+)",
    "fill":     r"^RATE peak ring fill ([0-9]+) words at ([0-9.]+) us",
    "drops":    r"^RATE RING_DROPPED ([0-9]+), tag drops ([0-9]+)",
    "left":     r"^INFO readout +left: ([0-9]+) sums read, ([0-9]+) listed, ([0-9]+) unlisted bad, "
                r"([0-9]+) either absent",
    "right":    r"^INFO readout +right: ([0-9]+) sums read, ([0-9]+) listed, ([0-9]+) unlisted bad, "
                r"([0-9]+) either absent",
    "tagged":   r"^INFO dhb: ([0-9]+) tag packets received, ([0-9]+) of ([0-9]+) listed matched",
    "packets":  r"^INFO dhb: ([0-9]+) packets good, .* ([0-9]+) of ([0-9]+) listed matched",
    "summary":  r"^([0-9]+) passed, ([0-9]+) failed$",
    "status":   r"^exit status ([0-9]+)",
}
BIN_LINE = re.compile(r"^RATE bin ([0-9]+)((?: [0-9]+)+)$")


class LogError(Exception):
    pass


# ============================================================================
# Log
# ============================================================================
def read_log(path):
    found = {}
    bins = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if line.startswith("RATE bin "):
                match = BIN_LINE.match(line)
                if not match:
                    raise LogError(f"line {number} unparsed: {line[:60]}")
                first = int(match.group(1))
                for offset, value in enumerate(match.group(2).split()):
                    if first + offset in bins:
                        raise LogError(f"line {number} repeats bin {first + offset}")
                    bins[first + offset] = int(value)
                continue
            for key, pattern in PATTERNS.items():
                match = re.match(pattern, line)
                if match:
                    found[key] = match.groups()
    missing = sorted(set(PATTERNS) - set(found))
    if missing:
        raise LogError(f"no line for {', '.join(missing)}")
    count = int(found["bins"][0])
    if sorted(bins) != list(range(count)):
        raise LogError(f"{len(bins)} bins printed, {count} announced")
    return found, [bins[k] for k in range(count)]


def highest_window(bins, bin_us):
    width = max(1, round(WINDOW_US / bin_us))
    if len(bins) < width:
        raise LogError(f"interval of {len(bins) * bin_us:.0f} us is shorter than the window")
    running = sum(bins[:width])
    best, best_first = running, 0
    for first in range(1, len(bins) - width + 1):
        running += bins[first + width - 1] - bins[first - 1]
        if running > best:
            best, best_first = running, first
    return best / (width * bin_us * 1e-6) * 1e-6, best_first, width


# ============================================================================
# Scene
# ============================================================================
def read_case(path):
    settings = {}
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if "=" in line:
                key, value = (part.strip() for part in line.split("=", 1))
                settings[key] = value
    return settings


def scene_signal(settings, half_width, shots):
    """Signal photons per shot in the band, with every surface of the run inside it."""
    name = settings.get("scene", "flat")
    if name not in RATE_SCENES:
        raise LogError(f"scene {name} is not one of {', '.join(RATE_SCENES)}")
    if settings.get("win_start", "scene") != "scene" or settings.get("win_mode", "1") != "1":
        raise LogError("the rate run needs locked windows placed from the scene")
    if name == "empty":
        return 0.0
    from altmodel import scenes
    scene = scenes.Scene.from_settings(settings)
    centre = scene.window_start(1) + science.BINS // 2 * science.WIDTH_LOCKED
    low, high = centre - half_width + BAND_GUARD, centre + half_width - BAND_GUARD
    rates = []
    for beam in range(BEAMS):
        for shot in (0, shots - 1):
            outside = [time for time in scenes.truth(scene, beam, shot) if not low <= time < high]
            if outside:
                raise LogError(f"scene {name} beam {beam} shot {shot}: surface at {outside[0]:.0f} "
                               f"outside the band {low} to {high} less its guard")
        rates.append(sum(rate for _, rate, _ in scene.components(beam, 0)))
    return sum(rates) / len(rates)


# ============================================================================
# Verdict
# ============================================================================
def check(path, sums, signal):
    try:
        found, bins = read_log(path)
    except (OSError, LogError) as error:
        print(f"rate check: FAIL {path}: {error}")
        return False

    from_us, to_us = float(found["interval"][0]), float(found["interval"][1])
    bin_us = float(found["bins"][1])
    seconds = (to_us - from_us) * 1e-6
    total_bits = int(found["total"][1])
    total = total_bits / seconds * 1e-6

    half_width = science.HALF_WIDTH_RESET
    derived = science.science_rate(half_width, signal=signal, shots_per_sum=100) * 1e-6
    band_share = 2 * half_width / SHOT_UNITS
    tags = BEAMS * SHOT_RATE * seconds * (signal + (TAGS_PER_SHOT - signal) * band_share)
    words_per_tag = 1 + science.PACKET_OVERHEAD / science.PACKET_TAGS
    sigma = math.sqrt(tags) * 32 * words_per_tag / seconds * 1e-6

    # Records are counted as if each held three surfaces, as the derivation
    # does, so a run whose records hold fewer is judged at the full length.
    problems = []
    records, record_bits = int(found["records"][1]), int(found["records"][2])
    record_words = record_bits // 32
    if record_bits % 32 or not RECORD_WORDS_MIN * records <= record_words <= RECORD_WORDS_K3 * records:
        problems.append(f"{records} records in {record_bits} bits, not {RECORD_WORDS_MIN} to "
                        f"{RECORD_WORDS_K3} words each")
    padding = 32 * (RECORD_WORDS_K3 * records - record_words)
    total_k3 = (total_bits + padding) / seconds * 1e-6

    sum_bins = round(SUM_US / bin_us)
    per_sum = []
    if len(bins) != sums * sum_bins:
        problems.append(f"{len(bins)} bins, not {sum_bins} for each of {sums} sums")
    else:
        per_sum = [sum(bins[k * sum_bins:(k + 1) * sum_bins]) / (SUM_US * 1e-6) * 1e-6
                   for k in range(sums)]

    if abs(len(bins) * bin_us - (to_us - from_us)) > bin_us:
        problems.append(f"{len(bins)} bins of {bin_us} us do not span the interval")
    if sum(bins) != total_bits:
        problems.append(f"bins sum to {sum(bins)} bits, total {total_bits}")
    try:
        window, window_first, window_bins = highest_window(bins, bin_us)
    except LogError as error:
        print(f"rate check: FAIL {path}: {error}")
        return False

    passed, failed = int(found["summary"][0]), int(found["summary"][1])
    if failed != 0 or passed == 0 or int(found["status"][0]) != 0:
        problems.append(f"testbench {passed} passed, {failed} failed, exit status {found['status'][0]}")
    for side in ("left", "right"):
        read, listed, unlisted, absent = (int(v) for v in found[side])
        if read - unlisted != listed or absent or listed < 4 * sums:
            problems.append(f"{side} readout {read} sums read of {listed} listed, {unlisted} unlisted "
                            f"bad, {absent} absent, {4 * sums} needed")
    received, matched, listed = (int(v) for v in found["tagged"])
    if not received == matched == listed:
        problems.append(f"{received} tag packets received, {matched} of {listed} listed matched")
    if int(found["packets"][1]) != int(found["packets"][2]):
        problems.append(f"{found['packets'][1]} of {found['packets'][2]} listed packets matched")
    if records < BEAMS * (sums - 1):
        problems.append(f"{records} records in the interval")
    if abs(total_k3 - derived) > SIGMAS * sigma:
        problems.append(f"mean {total_k3:.3f} Mb/s with three-surface records is more than "
                        f"{SIGMAS:.0f} sigma ({sigma:.3f} Mb/s) from the derived {derived:.3f} Mb/s")
    if sums >= LIMIT_FROM_SUMS and total_k3 > REQUIRED_MBPS:
        problems.append(f"mean {total_k3:.3f} Mb/s with three-surface records is above the "
                        f"{REQUIRED_MBPS:.0f} Mb/s of the specification")
    if int(found["drops"][0]) or int(found["drops"][1]):
        problems.append(f"RING_DROPPED {found['drops'][0]}, tag drops {found['drops'][1]}")
    if int(found["unframed"][0]):
        problems.append(f"{found['unframed'][0]} lane words outside a packet")

    window_from = float(found["bins"][2]) + window_first * bin_us
    limit = "held" if sums >= LIMIT_FROM_SUMS else f"not held below {LIMIT_FROM_SUMS} sums"
    print(f"rate check: mean {total:.3f} Mb/s over {seconds * 1e3:.1f} ms ({sums} sums), "
          f"{total_k3:.3f} Mb/s with three-surface records, {REQUIRED_MBPS:.0f} Mb/s limit "
          f"{limit}, derived {derived:.3f} +- {SIGMAS * sigma:.3f} Mb/s at {signal:.2f} signal "
          f"photons per shot")
    for index, rate in enumerate(per_sum):
        print(f"rate check: sum {index} {rate:.3f} Mb/s")
    print(f"rate check: highest {window_bins * bin_us / 1e3:.0f} ms window {window:.3f} Mb/s from "
          f"{window_from:.3f} to {window_from + window_bins * bin_us:.3f} us after the link start, "
          f"step {bin_us:.0f} us")
    print(f"rate check: tags {found['tags'][0]} Mb/s in {found['tags'][1]} packets, records "
          f"{found['records'][0]} Mb/s in {records} packets of {record_words / max(records, 1):.2f} "
          f"words, dumps {found['dumps'][1]} packets")
    print(f"rate check: sums read {found['left'][0]} left, {found['right'][0]} right, of which "
          f"{found['left'][1]} and {found['right'][1]} listed, tag "
          f"packets {matched} of {listed}, listed packets {found['packets'][1]} of "
          f"{found['packets'][2]}, peak ring fill {found['fill'][0]} words at "
          f"{found['fill'][1]} us, RING_DROPPED {found['drops'][0]}, tag drops {found['drops'][1]}")
    for problem in problems:
        print(f"rate check: FAIL {problem}")
    return not problems


# ============================================================================
# Self-test
# ============================================================================
def synthetic_log(sums, mbps=119.6, tag_drops=0, bin_us=10.0, record_words=12, extra_bins=0):
    from_us = 433.333
    to_us = from_us + 5000.0 * sums + extra_bins * bin_us
    count = round((to_us - from_us) / bin_us)
    words = round(mbps * (to_us - from_us) / 32)
    bins = [32 * (words * (k + 1) // count - words * k // count) for k in range(count)]
    bits = sum(bins)
    seconds = (to_us - from_us) * 1e-6
    lines = [f"RATE bins {count} of {bin_us:.3f} us from {from_us:.3f} us after the link start"]
    for first in range(0, count, 100):
        lines.append(f"RATE bin {first} " + " ".join(str(v) for v in bins[first:first + 100]))
    lines += [
        f"RATE interval {from_us:.1f} to {to_us:.1f} us after the link start, packet words seen "
        f"{from_us + 300:.3f} to {to_us - 60:.3f} us",
        f"RATE total {bits / seconds * 1e-6:.3f} Mb/s, {bits} bits",
        f"RATE tags 118.900 Mb/s in {77 * sums} packets",
        f"RATE records {8 * sums * record_words * 32 / seconds * 1e-6:.3f} Mb/s in {8 * sums} "
        f"packets, {8 * sums * record_words * 32} bits",
        "RATE dumps 0.000 Mb/s in 0 packets",
        "RATE housekeeping 0.000 Mb/s in 0 packets",
        "RATE unframed words 0",
        "RATE peak ring fill 600 words at 5000.0 us after the link start",
        f"RATE RING_DROPPED 0, tag drops {tag_drops}",
        f"INFO readout  left: {4 * sums + 4} sums read, {4 * sums} listed, 4 unlisted bad, 0 either absent",
        f"INFO readout right: {4 * sums + 4} sums read, {4 * sums} listed, 4 unlisted bad, 0 either absent",
        f"INFO dhb: {80 * sums} tag packets received, {80 * sums} of {80 * sums} listed matched",
        f"INFO dhb: {90 * sums} packets good, 0 interrupted, {80 * sums} tag, 0 unlisted, 4 replies, "
        f"0 reports, {8 * sums + 4} of {8 * sums + 4} listed matched",
        f"{600 * sums} passed, 0 failed",
        "exit status 0 after 800 s",
    ]
    return lines


def selftest(folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    good = synthetic_log(2)
    long_good = synthetic_log(20)

    def edit(lines, old, new):
        return [line.replace(old, new, 1) if line.startswith(old) else line for line in lines]

    def peak_bin(lines):
        hot = list(lines)
        index = next(i for i, line in enumerate(hot) if line.startswith("RATE bin 100 "))
        values = hot[index].split()
        values[3] = str(int(values[3]) + 32)
        hot[index] = " ".join(values)
        return hot

    layers = 1.5
    variants = {
        "good": (good, 2, True, layers),
        "long_good": (long_good, 20, True, layers),
        "low_rate": (synthetic_log(2, mbps=112.0), 2, False, layers),
        "empty_scene_rate": (good, 2, False, 0.0),
        "tag_drops": (synthetic_log(2, tag_drops=3), 2, False, layers),
        "long_above_limit": (synthetic_log(20, mbps=120.2), 20, False, layers),
        "short_records_above_limit": (synthetic_log(20, mbps=119.9, record_words=10), 20, False, layers),
        "records_too_long": (synthetic_log(2, record_words=14), 2, False, layers),
        "sum_bins_uneven": (synthetic_log(2, extra_bins=1), 2, False, layers),
        "no_fill_line": ([line for line in good if "peak ring fill" not in line], 2, False,
                         layers),
        "case_failed": (edit(good, "1200 passed, 0 failed", "1199 passed, 1 failed"), 2, False,
                        layers),
        "bin_line_missing": ([line for line in long_good if not line.startswith("RATE bin 300 ")],
                             20, False, layers),
        "bin_line_corrupt": ([line + " x" if line.startswith("RATE bin 500 ") else line
                              for line in long_good], 20, False, layers),
        "bins_off_total": (peak_bin(long_good), 20, False, layers),
        "sum_not_read": (edit(long_good, "INFO readout right: 84 sums read",
                              "INFO readout right: 83 sums read"), 20, False, layers),
        "tag_unmatched": (edit(long_good, "INFO dhb: 1600 tag packets received, 1600 of",
                               "INFO dhb: 1600 tag packets received, 1599 of"), 20, False, layers),
        "crash": (long_good[:len(long_good) // 3], 20, False, layers),
    }
    ok = True
    for name, (lines, sums, expected, signal) in variants.items():
        path = folder / f"{name}.log"
        path.write_text("\n".join(lines) + "\n")
        with open(os.devnull, "w") as quiet:
            saved, sys.stdout = sys.stdout, quiet
            try:
                verdict = check(path, sums, signal)
            finally:
                sys.stdout = saved
        if verdict != expected:
            print(f"rate check self-test: {name} {'passes' if verdict else 'fails'}")
            ok = False
    with open(os.devnull, "w") as quiet:
        saved, sys.stdout = sys.stdout, quiet
        try:
            if check(folder / "missing.log", 2, layers):
                ok = False
        finally:
            sys.stdout = saved

    # Scene signal, and a band too narrow for the canopy
    scenes_ok = True
    case = {"scene": "canopy", "seed": "7", "win_mode": "1"}
    try:
        scenes_ok = scene_signal(case, science.HALF_WIDTH_RESET, 224) == 1.0
        scene_signal(case, 1500, 224)
        scenes_ok = False
    except LogError:
        pass
    for bad_case in ({"scene": "cloud"}, {"scene": "empty", "win_mode": "0"}):
        try:
            scene_signal(bad_case, science.HALF_WIDTH_RESET, 224)
            scenes_ok = False
        except LogError:
            pass
    if not scenes_ok:
        print("rate check self-test: scene signal not checked")
        ok = False

    bad = sum(1 for _, _, expected, _ in variants.values() if not expected) + 1
    if ok:
        print(f"rate check self-test: 2 good logs pass, {bad} bad logs fail, the canopy fits the "
              f"band and 3 bad scene settings are refused")
    return ok


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--sums", type=int, default=2)
    parser.add_argument("--case", help="case file of the run, for its scene")
    parser.add_argument("--selftest", metavar="FOLDER")
    parser.add_argument("log", nargs="?")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest(args.selftest) else 1)
    if not args.log or not args.case:
        parser.error("a log and its case are needed")
    try:
        settings = read_case(args.case)
        signal = scene_signal(settings, science.HALF_WIDTH_RESET, int(settings["shots"]))
    except (OSError, KeyError, ValueError, LogError) as error:
        print(f"rate check: FAIL {args.case}: {error!r}")
        sys.exit(1)
    sys.exit(0 if check(args.log, args.sums, signal) else 1)
