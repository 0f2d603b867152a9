#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hist_check.py : write a case file, check a readout log
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hist_cases  # noqa: E402
import hist_model  # noqa: E402


# ----------------------------------------------------------------------------
# Log parsing
# ----------------------------------------------------------------------------

# Port A source, then port B source, in the order of the testbench C lines
COLLISION_KINDS = ["update read, update write", "update read, readout clear", "update read, reset clear",
                   "readout read, update write", "readout read, readout clear", "readout read, reset clear"]


class Record:
    def __init__(self, beam):
        self.beam = beam
        self.status = []
        self.bins = []
        self.search = set()
        self.complete = False


def parse_log(path):
    records, bad_sums, errors, done = [], {}, [], False
    collisions = {}
    current = None
    if not os.path.exists(path):
        return records, bad_sums, ["no log file " + path], {}
    with open(path) as log:
        for text in log:
            parts = text.split()
            if not parts:
                continue
            if parts[0] == "E":
                errors.append(text.strip())
            elif parts[0] == "C":
                if len(parts) != 5:
                    errors.append("unparsed log line: " + text.strip())
                    continue
                collisions[int(parts[1])] = [int(value) for value in parts[2:]]
                if int(parts[4]):
                    errors.append("collided RAM words used: " + text.strip())
            elif parts[0] == "B":
                bad_sums[int(parts[1])] = int(parts[2])
            elif parts[0] == "D":
                done = True
                if int(parts[1]):
                    errors.append("testbench counted %s errors" % parts[1])
            elif parts[0] == "R":
                if len(parts) != 8:
                    errors.append("unparsed log line: " + text.strip())
                    continue
                try:
                    status, index, beam, data, last = (int(parts[1]), int(parts[2]), int(parts[3]),
                                                       int(parts[4], 16), int(parts[5]))
                    search = int(parts[7], 16)
                except ValueError:
                    errors.append("unknown value in log line: " + text.strip())
                    continue
                if status and index == 0:
                    current = Record(beam)
                    records.append(current)
                if current is None or beam != current.beam:
                    errors.append("word outside a record: " + text.strip())
                    continue
                current.search.add(search)
                if status:
                    if index != len(current.status) or current.bins:
                        errors.append("status word out of order: " + text.strip())
                    current.status.append(data)
                else:
                    if index != len(current.bins) or len(current.status) != 5:
                        errors.append("bin out of order: " + text.strip())
                    current.bins.append(data)
                    if last != (index == 4095):
                        errors.append("ro_last wrong: " + text.strip())
                    if last:
                        current.complete = True
                        current = None
            else:
                errors.append("unparsed log line: " + text.strip())
    if not done:
        errors.append("log has no end line, the simulation did not finish")
    elif sorted(collisions) != list(range(len(COLLISION_KINDS))):
        errors.append("log has no collision count for every kind")
    return records, bad_sums, errors, collisions


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def expected_bins(bins):
    return [(word & 0xFFFF) | (hist_model.parity_bad(word) << 16) for word in bins]


def compare(records, bad_sums, beams, overrun):
    problems = []
    interrupted = 0
    for beam in beams:
        got = [r for r in records if r.beam == beam.number]
        want = beam.records
        if not overrun:
            if len(got) != len(want):
                problems.append("beam %d: %d records, expected %d" % (beam.number, len(got), len(want)))
            for n, (record, (status, bins, search)) in enumerate(zip(got, want)):
                if record.status != status:
                    problems.append("beam %d record %d: status %s, expected %s" % (
                        beam.number, n, [hex(v) for v in record.status], [hex(v) for v in status]))
                if record.search != {search}:
                    problems.append("beam %d record %d: ro_search %s, expected %#08x" % (
                        beam.number, n, sorted(hex(v) for v in record.search), search))
                if not record.complete:
                    problems.append("beam %d record %d: incomplete" % (beam.number, n))
                wanted = expected_bins(bins)
                for index, value in enumerate(record.bins):
                    if value != wanted[index]:
                        problems.append("beam %d record %d bin %d: %#x, expected %#x" % (
                            beam.number, n, index, value, wanted[index]))
                        break
            if bad_sums.get(beam.number % 4) != beam.bad_sums:
                problems.append("beam %d: bad_sums %s, expected %d" % (
                    beam.number, bad_sums.get(beam.number % 4), beam.bad_sums))
            continue

        # Overrun: a record is matched to the model by its first shot. One
        # whose bank was not clear (flag 5) is checked for its flags only, and
        # an interrupted record must be followed by one with flag 5.
        by_shot = {status[0] >> 8: (status, bins, search) for status, bins, search in want}
        for n, record in enumerate(got):
            if len(record.status) < 5:
                interrupted += 1
                continue
            first = record.status[0] >> 8
            if first not in by_shot:
                problems.append("beam %d: record for unknown first shot %#x" % (beam.number, first))
                continue
            status, bins, search = by_shot[first]
            if record.search != {search}:
                problems.append("beam %d shot %#x: ro_search %s, expected %#08x" % (
                    beam.number, first, sorted(hex(v) for v in record.search), search))
            flags = record.status[2]
            if flags & 0x20:
                if (flags & ~0x21) != (status[2] & ~0x21) or flags & 1:
                    problems.append("beam %d shot %#x: flags %#x against model %#x" % (
                        beam.number, first, flags, status[2]))
                continue
            if record.status != status:
                problems.append("beam %d shot %#x: status differs from the model" % (beam.number, first))
            wanted = expected_bins(bins)
            if record.bins != wanted[:len(record.bins)]:
                problems.append("beam %d shot %#x: bins differ from the model" % (beam.number, first))
            if not record.complete:
                interrupted += 1
                later = [r for r in got[n + 1:] if len(r.status) >= 3]
                if not any(r.status[2] & 0x20 for r in later):
                    problems.append("beam %d shot %#x: interrupted, no later sum with flag 5" % (
                        beam.number, first))
    if overrun and interrupted == 0:
        problems.append("overrun case interrupted no readout")
    return problems


def check(case_name, log_path, window_delay=hist_model.WINDOW_DELAY):
    case = hist_cases.CASES[case_name]()
    beams, _ = hist_model.run(case.lines(), window_delay=window_delay)
    records, bad_sums, errors, collisions = parse_log(log_path)
    problems = errors + compare(records, bad_sums, beams, case_name == "overrun")
    # the spacing case must meet the same-address hazard of the RAM model,
    # with the update's own bin among the collided words
    if case_name == "spacing" and collisions.get(0, [0, 0, 0])[1] == 0:
        problems.append("no update read met the write of its own bin")
    closed = sum(len(b.records) for b in beams)
    return problems, closed, len(records), collisions


# ----------------------------------------------------------------------------
# Check of the check
# ----------------------------------------------------------------------------

def self_test(case_name, log_path):
    """Each mutation of a passing log must be caught."""
    with open(log_path) as log:
        lines = log.readlines()
    bins = [i for i, t in enumerate(lines) if t.startswith("R 0 ")]
    status = [i for i, t in enumerate(lines) if t.startswith("R 1 2 ")]

    def flip(field, mask):
        def change(text):
            parts = text.split()
            width = len(parts[field])
            parts[field] = "%0*x" % (width, int(parts[field], 16) ^ mask)
            return " ".join(parts) + "\n"
        return change

    def at(index, change):
        return lambda l: l[:index] + [change(l[index])] + l[index + 1:]

    middle = bins[len(bins) // 2]
    mutations = {
        "count": at(middle, flip(4, 1)),
        "flag": at(status[0], flip(4, 1)),
        "drop": lambda l: l[:bins[-1]] + l[bins[-1] + 1:],
        "unfinished": lambda l: [t for t in l if not t.startswith("D ")],
        "search": at(middle, flip(7, 0x001000)),
        "seed_flag": at(status[-1], flip(4, 0x800)),
        "collided_word": lambda l: [t[:t.rfind(" ")] + " 1\n" if t.startswith("C 0 ") else t for t in l],
    }
    failures = []
    for name, mutate in mutations.items():
        path = log_path + "." + name
        with open(path, "w") as out:
            out.writelines(mutate(lines))
        problems, _, _, _ = check(case_name, path)
        if not problems:
            failures.append("mutation '%s' passed the check" % name)

    # the search case must tell the window copy cycle from its neighbours
    if case_name == "search":
        for delay in (hist_model.WINDOW_DELAY - 1, hist_model.WINDOW_DELAY + 1):
            problems, _, _, _ = check(case_name, log_path, window_delay=delay)
            if not problems:
                failures.append("window copy %d cycles after the MARKER passed the check" % delay)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["case", "check", "selftest"])
    parser.add_argument("name")
    parser.add_argument("path")
    args = parser.parse_args()

    if args.command == "case":
        with open(args.path, "w") as out:
            out.write("\n".join(hist_cases.CASES[args.name]().lines()) + "\n")
        return 0

    if args.command == "check":
        problems, closed, presented, collisions = check(args.name, args.path)
        for text in problems[:20]:
            print("  " + text)
        print("  %d sums closed in the model, %d records presented" % (closed, presented))
        for kind, name in enumerate(COLLISION_KINDS):
            met, overridden, used = collisions.get(kind, [0, 0, 0])
            print("  collisions %-28s %7d met, %7d overridden, %7d discarded, %d used"
                  % (name + ":", met, overridden, met - overridden - used, used))
        return 1 if problems else 0

    failures = self_test(args.name, args.path)
    for text in failures:
        print("  " + text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
