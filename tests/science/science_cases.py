#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# science_cases.py : band selector cases, expected packets and log check
# ----------------------------------------------------------------------------

import json
import os
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, os.environ.get("ALTMODEL_PATH", str(ROOT / "model")))

from altmodel import science  # noqa: E402

BEAMS = 8
TAG, MARKER, OPEN, CLOSE, MODE, FAULT = 1, 2, 4, 8, 16, 32
SHOT_CYCLES = 4500
SHOT_UNITS = 800000
# The settings of a sum are those on the ports with its opening. The check
# of the check moves this by a cycle and must then fail.
LATCH_SHIFT = int(os.environ.get("SCIENCE_LATCH_SHIFT", "0"))

CASES = ("edges", "boundaries", "background", "burst", "random", "settings", "stall", "reset", "fault")

# ============================================================================
# Stimulus
# ============================================================================


class Stimulus:
    def __init__(self, cycles):
        self.cycles = cycles
        self.words = [dict() for _ in range(BEAMS)]
        self.reset = [0] * cycles
        self.ready = [1] * cycles
        self.half = [science.HALF_WIDTH_RESET] * cycles
        self.enable = [science.ENABLE_ALL] * cycles

    def put(self, beam, cycle, flags, payload=0, sum_start=0, win_start=0):
        if cycle >= self.cycles:
            raise ValueError(f"beam {beam} word at cycle {cycle} past the end")
        if cycle in self.words[beam]:
            raise ValueError(f"beam {beam} has two words at cycle {cycle}")
        self.words[beam][cycle] = (flags, payload & 0xFFFFFF, sum_start & 0xFFFFFF,
                                   win_start & 0xFFFFFF)

    def set_from(self, series, cycle, value):
        for index in range(cycle, self.cycles):
            series[index] = value

    # ------------------------------------------------------------------------
    # Vector file: a line per run of cycles, the events on its first cycle
    # ------------------------------------------------------------------------

    def write(self, path):
        held = [(0, 0, 0) for _ in range(BEAMS)]
        changes = set()
        for beam in range(BEAMS):
            changes.update(self.words[beam])
        for series in (self.reset, self.ready, self.half, self.enable):
            changes.update(index for index in range(1, self.cycles) if series[index] != series[index - 1])
        changes.add(0)
        starts = sorted(changes)
        with open(path, "w") as handle:
            for position, cycle in enumerate(starts):
                end = starts[position + 1] if position + 1 < len(starts) else self.cycles
                fields = [f"{end - cycle:x}", f"{self.reset[cycle]:x}", f"{self.ready[cycle]:x}",
                          f"{self.half[cycle]:x}", f"{self.enable[cycle]:x}"]
                for beam in range(BEAMS):
                    flags, payload, sum_start, win_start = self.words[beam].get(
                        cycle, (0, 0) + held[beam][:2])
                    if flags & OPEN:
                        held[beam] = (sum_start, win_start, 0)
                    else:
                        sum_start, win_start = held[beam][:2]
                    fields.extend([f"{flags:x}", f"{payload:x}", f"{sum_start:x}", f"{win_start:x}"])
                handle.write(" ".join(fields) + "\n")

    # ------------------------------------------------------------------------
    # Model events, split at each core reset
    # ------------------------------------------------------------------------

    def segments(self):
        """Per beam, a list of event streams, one per stretch between resets."""
        result = []
        for beam in range(BEAMS):
            streams = [[]]
            in_reset = False
            for cycle in range(self.cycles):
                if self.reset[cycle]:
                    if not in_reset:
                        streams.append([])
                    in_reset = True
                    if cycle in self.words[beam]:
                        raise ValueError(f"beam {beam} word at cycle {cycle} inside reset")
                    continue
                in_reset = False
                if cycle not in self.words[beam]:
                    continue
                flags, payload, sum_start, win_start = self.words[beam][cycle]
                events = streams[-1]
                # A fault with an opening MARKER belongs to the sum it closes,
                # and a close without an opening is a loss of lock or clock.
                failed = (flags & FAULT and flags & (TAG | MARKER)) or (flags & CLOSE and not flags & OPEN)
                if failed and (flags & CLOSE or not flags & OPEN):
                    events.append(("fault",))
                if flags & CLOSE:
                    events.append(("close",))
                if flags & OPEN:
                    taken = cycle + LATCH_SHIFT
                    events.append(("open", sum_start, win_start, 1 if flags & MODE else 0,
                                   self.half[taken], bool(self.enable[taken] >> beam & 1)))
                if flags & MARKER:
                    events.append(("marker", payload >> 12))
                if flags & TAG:
                    events.append(("tag", payload))
            result.append(streams)
        return result


class Beam:
    """Places the words of one beam's sums on consecutive cycles."""

    def __init__(self, stimulus, beam, cycle, rng):
        self.stimulus = stimulus
        self.beam = beam
        self.cycle = cycle
        self.rng = rng
        self.open = False

    def step(self, gap):
        self.cycle += 1 + gap

    def open_sum(self, sum_start, win_start, mode, marker_shot=None, fault=False):
        flags = OPEN | MARKER | (MODE if mode else 0) | (CLOSE if self.open else 0) | (FAULT if fault else 0)
        shot = sum_start & 0xFFF if marker_shot is None else marker_shot
        self.stimulus.put(self.beam, self.cycle, flags, shot << 12, sum_start, win_start)
        self.open = True
        self.mode = mode
        self.step(0)

    def marker(self, shot, fault=False):
        self.stimulus.put(self.beam, self.cycle, MARKER | (MODE if self.mode else 0) | (FAULT if fault else 0),
                          (shot & 0xFFF) << 12)
        self.step(0)

    def tag(self, time, gap=0, fault=False):
        self.stimulus.put(self.beam, self.cycle, TAG | (MODE if self.mode else 0) | (FAULT if fault else 0), time)
        self.step(gap)

    def close(self):
        self.stimulus.put(self.beam, self.cycle, CLOSE)
        self.open = False
        self.step(0)


def shot_tags(rng, count, span, base=0):
    return sorted(rng.sample(range(base, base + span), count))

# ============================================================================
# Cases
# ============================================================================


def case_edges(rng):
    """Tags on and beside both band edges, both modes, wide and empty bands."""
    stimulus = Stimulus(60000)
    windows = [(0x000000, 0), (0x000100, 1), (0xFFFF00, 1), (0xFB0000, 0), (0x7A1234, 1),
               (0x123456, 0), (0x000000, 1), (0xFFFFFF, 0)]
    halves = [3040, 0, 1, 0xFFFFF, 77, 3040, 0x4000, 0x7FFFF]
    cycle = 10
    for round_index, half in enumerate(halves):
        stimulus.set_from(stimulus.half, cycle, half)
        stimulus.set_from(stimulus.enable, cycle, 0xFF if round_index != 3 else 0x5A)
        for beam in range(BEAMS):
            win_start, mode = windows[(beam + round_index) % BEAMS]
            band = science.band_of(win_start, mode, half)
            unit = Beam(stimulus, beam, cycle + beam, rng)
            shot = 0x100 * round_index + beam
            unit.open_sum(shot, win_start, mode)
            for sub in range(3):
                times = set()
                for edge in (band.low, band.high):
                    for delta in (-2, -1, 0, 1, 2):
                        times.add(edge + delta)
                times.update(rng.randrange(band.low - 40, band.high + 40) for _ in range(20))
                times = sorted(t for t in times if 0 <= t <= 0xFFFFFF)
                for time in times:
                    unit.tag(time, rng.choice((0, 0, 1)))
                if sub < 2:
                    unit.marker(shot + sub + 1)
            unit.close()
        cycle += 1400
    return stimulus, {"drops": False}


def case_boundaries(rng):
    """255-tag packets, shot offset overflow, wraps, closes with and without MARKER."""
    stimulus = Stimulus(60000)
    stimulus.set_from(stimulus.half, 0, 0x10000)
    for beam in range(BEAMS):
        # beam 0 runs alone, because its link rate alone fills most of the port
        unit = Beam(stimulus, beam, 5 + beam + (30000 if beam == 0 else 0), rng)
        win = 0x200000
        centre = win + 16384
        inside = lambda: rng.randrange(centre - 0x10000, centre + 0x10000)
        if beam == 0:
            # 600 tags in one shot at the link rate: packets of 255, 255 and 90
            unit.open_sum(0x000FF0, win, 1)
            for index, time in enumerate(shot_tags(rng, 600, 0x20000, centre - 0x10000)):
                unit.tag(time, index % 2)
            unit.marker(0xFF1)
            for index, time in enumerate(shot_tags(rng, 255, 0x20000, centre - 0x10000)):
                unit.tag(time, index % 2)
            unit.close()
        elif beam == 1:
            # a sum of 600 shots with one tag every third shot, across the 4096 wrap
            start = 0x123F80
            unit.open_sum(start, win, 1)
            for index in range(600):
                if index:
                    unit.marker(start + index)
                if index % 3 == 0:
                    unit.tag(inside())
            unit.open_sum(start + 600, win, 1)
            unit.tag(inside())
            unit.close()
        elif beam == 2:
            # MARKERs that jump back and far ahead
            start = 0x000800
            unit.open_sum(start, win, 1)
            for shot in (0x801, 0x802, 0x7FF, 0x800, 0x900, 0x8FF, 0x9FF, 0xA00, 0xA01):
                unit.tag(inside())
                unit.marker(shot)
                unit.tag(inside())
            unit.close()
        elif beam == 3:
            # back-to-back sums, each closed by the next opening MARKER, and empty sums
            start = 0xFFFFF0
            for index in range(12):
                unit.open_sum(start + 12 * index, win, index % 2)
                if index % 4 != 3:
                    for time in shot_tags(rng, rng.randrange(1, 40), 0x20000, centre - 0x10000):
                        unit.tag(time)
            unit.close()
            unit.close_free = True
        elif beam == 4:
            # closes without a MARKER in mid-shot, then reopening
            for index in range(6):
                unit.open_sum(0x4000 + 20 * index, win, 1)
                for shot_index in range(3):
                    if shot_index:
                        unit.marker(0x4000 + 20 * index + shot_index)
                    for time in shot_tags(rng, 30, 0x20000, centre - 0x10000):
                        unit.tag(time)
                unit.close()
                unit.step(rng.randrange(0, 5))
        elif beam == 5:
            # exactly 255 selected then a close, and 254 then a MARKER overflow
            unit.open_sum(0x777, win, 1)
            for time in shot_tags(rng, 255, 0x20000, centre - 0x10000):
                unit.tag(time)
            unit.close()
            unit.open_sum(0x900, win, 1)
            for time in shot_tags(rng, 254, 0x20000, centre - 0x10000):
                unit.tag(time)
            unit.marker(0x900 + 256)
            unit.tag(inside())
            unit.marker(0x900 + 257)
            unit.tag(inside())
            unit.close()
        else:
            # tags out of the band interleaved with tags in it
            unit.open_sum(0x0ABC, win, 1)
            for index in range(800):
                outside = rng.random() < 0.5
                time = centre + 0x10000 + rng.randrange(0, 100) if outside else inside()
                unit.tag(time, rng.choice((0, 1, 2)))
                if index % 97 == 96:
                    unit.marker(0xABC + index // 97 + 1)
            unit.close()
    return stimulus, {"drops": False}


def full_background(stimulus, rng, shots, first_cycle, sum_shots, mode, wins, first_shot=0x2000):
    """Full link shots on every beam: 2,999 tags over the shot, 2 words in 3 cycles."""
    for beam in range(BEAMS):
        unit = Beam(stimulus, beam, first_cycle + beam, rng)
        for index in range(shots):
            shot = first_shot + index
            unit.cycle = first_cycle + beam + index * SHOT_CYCLES
            if index % sum_shots == 0:
                unit.open_sum(shot, wins[beam], mode)
            else:
                unit.marker(shot)
            for slot, time in enumerate(shot_tags(rng, 2999, SHOT_UNITS)):
                unit.tag(time, 0 if slot % 2 == 0 else 1)
        unit.close()


def case_background(rng):
    """Full daytime background at the default band, every beam, for 30 shots."""
    shots = 30
    stimulus = Stimulus(shots * SHOT_CYCLES + 3000)
    wins = [rng.randrange(0, SHOT_UNITS - 40000) for _ in range(BEAMS)]
    full_background(stimulus, rng, shots, 20, 12, 1, wins)
    return stimulus, {"drops": False}


def case_burst(rng):
    """A whole full link inside the band of beam 0 for 3 shots, full background elsewhere."""
    shots = 3
    stimulus = Stimulus(shots * SHOT_CYCLES + 3000)
    wins = [rng.randrange(0, SHOT_UNITS - 40000) for _ in range(BEAMS)]
    full_background(stimulus, rng, shots, 20, 12, 1, wins)
    stimulus.words[0] = {}
    unit = Beam(stimulus, 0, 20, rng)
    centre = 0x400000 + 16384
    for index in range(shots):
        unit.cycle = 20 + index * SHOT_CYCLES
        if index == 0:
            unit.open_sum(0x2000, 0x400000, 1)
        else:
            unit.marker(0x2000 + index)
        for slot, time in enumerate(shot_tags(rng, 2999, 6080, centre - 3040)):
            unit.tag(time, slot % 2)
    unit.close()
    return stimulus, {"drops": False}


def case_random(rng):
    """Dense random sums on every beam with tg_ready at random."""
    stimulus = Stimulus(80000)
    stimulus.set_from(stimulus.half, 0, 0x1000)
    for cycle in range(stimulus.cycles):
        stimulus.ready[cycle] = 1 if rng.random() < 0.6 else 0
    for beam in range(BEAMS):
        unit = Beam(stimulus, beam, 3 + beam, rng)
        shot = rng.randrange(0, 1 << 24)
        while unit.cycle < stimulus.cycles - 3000:
            mode = rng.randrange(2)
            win = rng.randrange(0, 0xFFFFFF)
            centre = win + (16384 if mode else 327680)
            unit.open_sum(shot, win, mode)
            for index in range(rng.randrange(1, 30)):
                if index:
                    unit.marker(shot + index)
                for time in shot_tags(rng, rng.randrange(0, 60), 0x14000, centre - 0xA000):
                    if time <= 0xFFFFFF:
                        unit.tag(time, rng.choice((0, 0, 0, 1, 3)))
            shot += 30
            if rng.random() < 0.2:
                unit.close()
                unit.step(rng.randrange(0, 20))
        if unit.open:
            unit.close()
    return stimulus, {"drops": False}


def case_settings(rng):
    """BAND_HALF_WIDTH and BAND_ENABLE changed one cycle before, at and after an opening."""
    stimulus = Stimulus(20000)
    cycle = 100
    for round_index in range(12):
        offset = (-1, 0, 1)[round_index % 3]
        for beam in range(BEAMS):
            unit = Beam(stimulus, beam, cycle, rng)
            unit.open_sum(0x300 + round_index, 0x100000, 1)
            for time in shot_tags(rng, 120, 0x8000, 0x100000):
                unit.tag(time)
            unit.close()
        change = cycle + offset
        stimulus.set_from(stimulus.half, change, rng.choice((0x800, 0x1800, 3040, 0x3000)))
        stimulus.set_from(stimulus.enable, change, rng.randrange(0x100))
        stimulus.set_from(stimulus.half, cycle + 5, rng.choice((0, 0x4000)))
        stimulus.set_from(stimulus.enable, cycle + 7, rng.randrange(0x100))
        cycle += 400
    return stimulus, {"drops": False}


def case_stall(rng):
    """tg_ready low for 20 shots of full background, then draining."""
    shots = 24
    stimulus = Stimulus(shots * SHOT_CYCLES + 20000)
    stimulus.set_from(stimulus.half, 0, 6000)
    for cycle in range(1000, 20 * SHOT_CYCLES):
        stimulus.ready[cycle] = 0
    wins = [rng.randrange(0, SHOT_UNITS - 40000) for _ in range(BEAMS)]
    full_background(stimulus, rng, shots, 20, 6, 1, wins)
    return stimulus, {"drops": True}


def case_reset(rng):
    """Core reset in mid-traffic, and an opening in the first cycle after it."""
    stimulus = Stimulus(30000)
    stimulus.set_from(stimulus.half, 0, 0x800)
    for cycle in range(stimulus.cycles):
        stimulus.ready[cycle] = 1 if rng.random() < 0.7 else 0
    release = 12000
    for cycle in range(release - 40, release):
        stimulus.reset[cycle] = 1
    stimulus.ready[release] = 1
    for beam in range(BEAMS):
        for first, last in ((5 + beam, release - 41), (release, stimulus.cycles - 1000)):
            unit = Beam(stimulus, beam, first, rng)
            shot = 0x5000 + first
            while True:
                unit.open_sum(shot, 0x300000, 1)
                times = shot_tags(rng, rng.randrange(20, 300), 0x10000, 0x300000 + 16384 - 0x8000)
                if unit.cycle + 2 * len(times) + 4 >= last:
                    for time in times[:max(0, (last - unit.cycle) // 2 - 2)]:
                        unit.tag(time, 1)
                    break
                for time in times:
                    unit.tag(time, rng.choice((0, 1)))
                shot += 12
    return stimulus, {"drops": False, "reset": True}


def case_fault(rng):
    """Link faults reported with TAGs and MARKERs of locked sums, and closes on a loss of lock."""
    stimulus = Stimulus(40000)
    stimulus.set_from(stimulus.half, 0, 0x8000)
    win = 0x200000
    centre = win + 16384
    inside = lambda: rng.randrange(centre - 0x8000, centre + 0x8000)
    outside = lambda: centre + 0x8000 + rng.randrange(0, 0x1000)
    for beam in range(BEAMS):
        unit = Beam(stimulus, beam, 5 + beam, rng)
        start = 0x3000 + 0x100 * beam
        if beam == 0:
            # fault with a TAG in the band, mid packet, then a clean sum
            unit.open_sum(start, win, 1)
            for index in range(40):
                unit.tag(inside(), rng.choice((0, 1)), fault=index == 17)
            unit.marker(start + 1)
            for _ in range(30):
                unit.tag(inside())
            unit.open_sum(start + 12, win, 1)
            for _ in range(30):
                unit.tag(inside())
            unit.open_sum(start + 24, win, 1)
        elif beam == 1:
            # fault with a TAG outside the band, so with no tag of the packet
            unit.open_sum(start, win, 1)
            for index in range(60):
                unit.tag(outside() if index == 30 else inside(), fault=index == 30)
            unit.open_sum(start + 12, win, 1)
            for _ in range(20):
                unit.tag(inside())
            unit.open_sum(start + 24, win, 1)
        elif beam == 2:
            # fault with the 255th selected tag, and one just after it
            unit.open_sum(start, win, 1)
            for index in range(300):
                unit.tag(inside(), fault=index == 254)
            unit.open_sum(start + 12, win, 1)
            for index in range(300):
                unit.tag(inside(), fault=index == 255)
            unit.open_sum(start + 24, win, 1)
        elif beam == 3:
            # fault with a MARKER inside the offset range and one that passes it
            unit.open_sum(start, win, 1)
            unit.tag(inside())
            unit.marker(start + 1, fault=True)
            unit.tag(inside())
            unit.open_sum(start + 0x400, win, 1)
            unit.tag(inside())
            unit.marker(start + 0x400 + 256, fault=True)
            unit.tag(inside())
            unit.open_sum(start + 0x800, win, 1)
            unit.tag(inside())
            unit.open_sum(start + 0x800 + 12, win, 1)
        elif beam == 4:
            # fault with the opening MARKER: it marks the sum that closes
            unit.open_sum(start, win, 1)
            for _ in range(20):
                unit.tag(inside())
            unit.open_sum(start + 12, win, 1, fault=True)
            for _ in range(20):
                unit.tag(inside())
            unit.close()
            unit.step(10)
            unit.open_sum(start + 24, win, 1, fault=True)
            for _ in range(20):
                unit.tag(inside())
            unit.open_sum(start + 36, win, 1)
        elif beam == 5:
            # loss close in mid shot, then a fault in the first cycle of the next sum
            unit.open_sum(start, win, 1)
            for _ in range(20):
                unit.tag(inside())
            unit.close()
            unit.step(3)
            unit.open_sum(start + 12, win, 1)
            unit.tag(inside(), fault=True)
            for _ in range(20):
                unit.tag(inside())
            unit.open_sum(start + 24, win, 1)
            for _ in range(20):
                unit.tag(inside())
            unit.open_sum(start + 36, win, 1)
        else:
            # random faults over dense random sums, in acquisition on beam 7
            shot = start
            mode = 1 if beam == 6 else 0
            wide = 16384 if mode else 327680
            while unit.cycle < stimulus.cycles - 4000:
                unit.open_sum(shot, win, mode, fault=rng.random() < 0.2)
                for index in range(rng.randrange(1, 8)):
                    if index:
                        unit.marker(shot + index, fault=rng.random() < 0.05)
                    for time in shot_tags(rng, rng.randrange(0, 30), 0x12000, win + wide - 0x9000):
                        unit.tag(time, rng.choice((1, 2, 3)), fault=rng.random() < 0.004)
                shot += 12
            unit.open_sum(shot, win, mode)
        unit.close()
    return stimulus, {"drops": False, "marks": True}


def build(name, seed=1):
    rng = random.Random(f"{name}-{seed}")
    return globals()["case_" + name](rng)

# ============================================================================
# Expected packets
# ============================================================================


def expected(stimulus, drop_sets=None):
    """Per beam, per reset segment, the model result."""
    result = []
    for beam, streams in enumerate(stimulus.segments()):
        beam_result = []
        for index, events in enumerate(streams):
            dropped = drop_sets[beam][index] if drop_sets else ()
            beam_result.append(science.select_and_pack(events, dropped))
        result.append(beam_result)
    return result

# ============================================================================
# Log
# ============================================================================


def read_log(path):
    """Transfers (beam, length, last, data) per reset segment, drop counts, errors."""
    segments = [[]]
    drops = [0] * BEAMS
    errors = []
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "W":
                segments[-1].append((int(fields[2]), int(fields[3], 16), int(fields[4]),
                                     int(fields[5], 16)))
            elif fields[0] == "R":
                segments.append([])
            elif fields[0] == "D":
                drops[int(fields[1])] = int(fields[2], 16)
            elif fields[0] == "E":
                errors.append(line.strip())
            elif fields[0] == "END":
                finished = True
            else:
                errors.append(f"unparsed log line: {line.strip()}")
    if not finished:
        errors.append("log has no END line")
    return segments, drops, errors


def packets_of(transfers, errors, segment, cut_allowed):
    """Per beam, the payloads of the packets in one segment."""
    result = [[] for _ in range(BEAMS)]
    current = None
    for beam, length, last, data in transfers:
        if current is None:
            current = (beam, length, [])
        elif (beam, length) != current[:2]:
            errors.append(f"segment {segment}: beam or length changed inside a packet")
            return result
        current[2].append(data)
        if last:
            if len(current[2]) != current[1]:
                errors.append(f"segment {segment}: beam {beam} packet of {len(current[2])} "
                              f"words has tg_length {current[1]}")
            result[beam].append(current[2])
            current = None
        elif len(current[2]) >= current[1]:
            errors.append(f"segment {segment}: beam {beam} packet runs past tg_length {length}")
            return result
    if current is not None and not cut_allowed:
        errors.append(f"segment {segment}: packet without tg_last at the end")
    return result


def drops_from(model_result, payloads):
    """Selected tags missing from the RTL packets, as selection indices."""
    wanted = []
    for item in model_result.packets:
        wanted.extend((item.first_shot + offset, time) for offset, time in item.tags)
    seen = []
    for words in payloads:
        first = words[0] & 0xFFFFFF
        seen.extend(((first + (word >> 24)) & 0xFFFFFF, word & 0xFFFFFF) for word in words[1:])
    dropped = []
    position = 0
    for index, tag in enumerate(wanted):
        if position < len(seen) and seen[position] == tag:
            position += 1
        else:
            dropped.append(index)
    if position != len(seen):
        return None
    return dropped


def check(name, log_path, model=None):
    stimulus, options = build(name)
    segments, drops, errors = read_log(log_path)
    segments_model = stimulus.segments()
    if len(segments) != len(segments_model[0]):
        errors.append(f"log has {len(segments)} reset segments, the case {len(segments_model[0])}")
        segments = segments[:len(segments_model[0])]
    total_packets = 0
    total_drops = [0] * BEAMS
    for index, transfers in enumerate(segments):
        last_segment = index == len(segments) - 1
        got = packets_of(transfers, errors, index, cut_allowed=not last_segment)
        for beam in range(BEAMS):
            events = segments_model[beam][index]
            if options["drops"]:
                plain = science.select_and_pack(events)
                dropped = drops_from(plain, got[beam])
                if dropped is None:
                    errors.append(f"segment {index} beam {beam}: RTL tags are not a subsequence "
                                  f"of the selected tags")
                    continue
            else:
                dropped = ()
            want = science.select_and_pack(events, dropped)
            total_drops[beam] += want.drops if last_segment else 0
            want_payloads = [item.payload for item in want.packets]
            if not last_segment:
                # a packet can be cut by the reset, and later ones are lost
                cut = len(got[beam])
                if want_payloads[:cut] != got[beam]:
                    errors.append(f"segment {index} beam {beam}: packets before the reset differ")
                continue
            total_packets += len(want_payloads)
            if want_payloads != got[beam]:
                for position, (a, b) in enumerate(zip(want_payloads, got[beam])):
                    if a != b:
                        errors.append(f"segment {index} beam {beam} packet {position}: expected "
                                      f"{len(a)} words first {a[0]:08x}, got {len(b)} words "
                                      f"first {b[0]:08x}")
                        break
                else:
                    errors.append(f"segment {index} beam {beam}: {len(want_payloads)} packets "
                                  f"expected, {len(got[beam])} received")
    if not options["drops"] and any(drops):
        errors.append(f"tags dropped in a case with room: {drops}")
    if drops != total_drops:
        errors.append(f"tag_drops {drops} differ from the missing tags {total_drops}")
    if options["drops"] and not any(drops):
        errors.append("the stall case dropped no tag")
    if options.get("marks"):
        marked = [sum(1 for words in beam_packets if words[0] >> 31) for beam_packets in got]
        clean = [sum(1 for words in beam_packets if not words[0] >> 31) for beam_packets in got]
        if not all(marked) or not all(clean):
            errors.append(f"every beam must send packets with and without the link fault mark, "
                          f"marked {marked}, unmarked {clean}")
    for line in errors[:20]:
        print(f"  {name}: {line}")
    print(f"  {name}: {total_packets} packets, drops {sum(drops)}, {len(errors)} errors")
    return not errors

# ============================================================================
# Check of the check
# ============================================================================


def selftest(name, log_path, work):
    with open(log_path) as handle:
        lines = handle.readlines()
    writes = [index for index, line in enumerate(lines) if line.startswith("W")]
    if not writes:
        print(f"  {name}: selftest found no transfers")
        return False

    def flip(line, bit):
        fields = line.split()
        fields[5] = f"{int(fields[5], 16) ^ (1 << bit):08x}"
        return " ".join(fields) + "\n"

    def swap_beam(line):
        fields = line.split()
        fields[2] = str((int(fields[2]) + 1) % BEAMS)
        return " ".join(fields) + "\n"

    middle = writes[len(writes) // 2]
    broken = {
        "tag time bit":   lambda rows: rows[:middle] + [flip(rows[middle], 0)] + rows[middle + 1:],
        "offset bit":     lambda rows: rows[:middle] + [flip(rows[middle], 24)] + rows[middle + 1:],
        "lost word":      lambda rows: rows[:middle] + rows[middle + 1:],
        "other beam":     lambda rows: rows[:middle] + [swap_beam(rows[middle])] + rows[middle + 1:],
        "first word bit": lambda rows: rows[:writes[0]] + [flip(rows[writes[0]], 23)] + rows[writes[0] + 1:],
        "no END":         lambda rows: [row for row in rows if not row.startswith("END")],
        "drop count":     lambda rows: [row.replace("D 3 ", "D 3 1") if row.startswith("D 3 ") else row
                                        for row in rows],
    }
    good = True
    for label, change in broken.items():
        path = os.path.join(work, "selftest.txt")
        with open(path, "w") as handle:
            handle.writelines(change(lines))
        if check(name, path):
            print(f"  {name}: selftest '{label}' was not caught")
            good = False
        else:
            print(f"  {name}: selftest '{label}' caught")
    return good


def main(argv):
    if len(argv) < 3:
        print("usage: science_cases.py case|check|selftest NAME PATH")
        return 2
    command, name, path = argv[0], argv[1], argv[2]
    if name not in CASES:
        print(f"unknown case {name}")
        return 2
    if command == "case":
        stimulus, _ = build(name)
        stimulus.write(path)
        return 0
    if command == "check":
        return 0 if check(name, path) else 1
    if command == "selftest":
        return 0 if selftest(name, path, os.path.dirname(path)) else 1
    print(f"unknown command {command}")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
