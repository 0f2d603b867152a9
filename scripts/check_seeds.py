#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_seeds.py : sign-off verdict over the four seeds
# ----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path


def verdict(summary):
    if not summary.is_file():
        return "no summary"
    lines = [line.strip() for line in summary.read_text().splitlines()]
    if "timing: PASS" in lines:
        return "pass"
    if "timing: FAIL" in lines:
        return "fail"
    return "no timing verdict"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr", type=Path, help="folder holding seed1 to seed4")
    parser.add_argument("--committed", type=int, default=1)
    args = parser.parse_args()

    seeds = {seed: verdict(args.pnr / f"seed{seed}" / "summary.txt") for seed in (1, 2, 3, 4)}
    for seed, result in seeds.items():
        print(f"seed {seed}: {result}")

    others = [seed for seed, result in seeds.items() if seed != args.committed and result == "pass"]
    if seeds[args.committed] != "pass":
        print(f"seeds: FAIL, committed seed {args.committed} does not meet every clock and hold")
        return 1
    if not others:
        print("seeds: FAIL, no other seed meets every clock and hold")
        return 1
    print(f"seeds: PASS, seed {args.committed} and seeds {', '.join(map(str, others))} meet every clock and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
