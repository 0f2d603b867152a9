#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# track_cases.py : tracker and terrain cases, model and log check
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

from altmodel.filter import ACQUIRE, LOCKED, WIDTH
from altmodel.terrain import (TILE_POSTS, TILE_SIZE, Terrain, TerrainSettings, decode_navigation,
                              encode_navigation, encode_tile_writes)
from altmodel import tracker as tracker_model
from altmodel.tracker import Record, Tracker, TrackerSettings

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

BEAMS          = 8
TIME_MAX       = 0xFFFFFF
SHOT_MASK      = 0xFFFFFF
STEP_GAP       = 1000
SHOT_CYCLES    = (150, 250)
RECORD_MARGIN  = 16
LATE_MARGIN    = 30
GAINS_DEFAULT  = 0x00422080
GATES_DEFAULT  = 0x01000140
MARGIN_DEFAULT = 3202
SCALE_DEFAULT  = 109302

OPCODE_TILE    = 0x03
OPCODE_NAV     = 0x04

# message age and search widening, as the Tracker Specification gives them
NAV_AGE_LIMIT  = 128
ACQUIRE_LIMIT  = 16
WIDEN_MISSES   = 2
COAST_LIMIT    = 4
FULL_SEARCH    = (0, 4095)

# last cycle after a step's tick whose register write that step uses
TRACKER_TAKEN  = 2
TERRAIN_TAKEN  = 4

# event codes of the case file, kept in step with tb_track.sv
END, RESET, TICK, ALIGN, OPEN, RECORD, SETTING, FRAME, SAMPLE, FLIP = range(10)
ENABLE, GAINS, GATES, MARGIN, OFFSET, SCALE, WIN_START, WIN_MODE = range(8)

# model rules changed by --mutant, so that a check is seen to fail
MUTANTS = ["single_entry", "wrong_replaces", "first_kept", "no_nav_good", "unwritten_good", "written_reset",
           "resend_any", "terrain_settings_late", "terrain_settings_early", "tracker_settings_late",
           "tracker_settings_early", "late_used",
           "stale_model_early", "widen_model_early", "stale_claim_early",
           "widen_claim_early", "wrongtile_claim_flagged"]
mutant = None
bus_lines = []

# order of events inside one cycle: drives, then the schedule, then samples
ORDER = {RESET: 0, SETTING: 1, FLIP: 1, FRAME: 2, RECORD: 3, ALIGN: 4, TICK: 4, OPEN: 4, SAMPLE: 9,
         END: 10}

# stored word bit to height bit, bits 16 and 17 are the byte parity
FLIP_BITS      = {bit: (bit if bit < 16 else None) for bit in range(18)}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------


def clamp(value, low, high):
    return min(max(value, low), high)


def settings_of(gains, gates):
    return TrackerSettings(alpha=gains & 0xFF, beta=(gains >> 8) & 0xFF, lock_sums=(gains >> 16) & 7,
                           coast_limit=(gains >> 20) & 7, gate_acquire=gates & 0xFFFF,
                           gate_locked=(gates >> 16) & 0xFFFF)


def cell_posts(row, col):
    below = min(row + 1, TILE_SIZE - 1)
    right = min(col + 1, TILE_SIZE - 1)
    return [row * TILE_SIZE + col, row * TILE_SIZE + right, below * TILE_SIZE + col,
            below * TILE_SIZE + right]


class PlannedRecord:
    def __init__(self, sum_index, beam, first_shot, shots, window, bins, good, kind):
        self.sum_index = sum_index
        self.beam = beam
        self.first_shot = first_shot
        self.shots = shots
        self.window = window
        self.bins = bins
        self.good = good
        self.kind = kind
        self.early = kind == "early"

    def model(self):
        start, mode = self.window[0], self.window[1]
        return Record(good=self.good, mode=mode, win_start=start,
                      surfaces=tuple((b, 0) for b in self.bins))

    def words(self, rng):
        start, mode, low, high = self.window[:4]
        flags = 1 if self.good else rng.choice([0x2, 0x10, 0x800, 0x4, 0x110])
        if self.good and rng.random() < 0.2:
            flags |= 0x200
        out = [((self.first_shot & SHOT_MASK) << 8) | (self.shots & 0xFF),
               (self.beam << 28) | (mode << 27) | start,
               flags,
               rng.getrandbits(32),
               rng.getrandbits(32),
               (high << 16) | (low << 4) | len(self.bins)]
        out += [(b << 20) | rng.getrandbits(20) for b in self.bins]
        return out


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------


class Case:
    length = 1

    def __init__(self, seed, shots_per_sum=12, first_shot=1000):
        self.rng = random.Random(seed)
        self.events = []
        self.cycle = 12
        self.first_shot = first_shot
        self.shots_per_sum = shots_per_sum
        self.shots = lambda case, j: case.shots_per_sum
        self.sum_shots = []

        # registers as the bench holds them
        self.enable = 0
        self.gains = GAINS_DEFAULT
        self.gates = GATES_DEFAULT
        self.margin = MARGIN_DEFAULT
        self.offset = 0
        self.scales = [SCALE_DEFAULT] * BEAMS
        self.win_start = [0] * BEAMS
        self.win_mode = [0] * BEAMS

        # model state
        self.terrain = Terrain()
        self.corrupt = {}
        self.trackers = [Tracker() for _ in range(BEAMS)]
        self.tracking = [False] * BEAMS
        self.hits = 0
        self.resend = [0, 0]
        self.fault = [0, 0]
        self.resets = []
        self.late_cycles = []

        # plan and results
        self.frames = []
        self.samples = []
        self.priors = []
        self.windows = []
        self.starts = []
        self.records = {}
        self.truth = [None] * BEAMS
        self.record_kind = lambda case, j, beam: "normal"
        self.side_stopped = lambda case, j, side: False
        self.before_step = lambda case, j: None
        self.coverage = set()
        self.record_margin = RECORD_MARGIN
        self.pending = []
        self.step_cycle = None
        self.boundary = False
        self.tight = False
        self.late_delay = lambda case: 0
        self.jumps = lambda case, j: False
        self.skips = False

        # navigation message age, counted at the beam 0 prior of each step
        self.nav_age = 0
        self.nav_fresh = False

        # statements of the documents, checked apart from the model
        self.claims = []
        self.event(10, RESET, 0)

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------

    def event(self, cycle, code, *fields):
        self.events.append((cycle, ORDER[code], len(self.events), code, fields))

    def setting(self, cycle, which, value, index=0, during=False):
        """Write a register. One written during a step reaches the model after that step."""
        self.event(cycle, SETTING, which, index, value)
        if during:
            self.pending.append(lambda: self.setting_value(which, value, index))
            self.coverage.add("setting written during a step")
        else:
            self.setting_value(which, value, index)

    def step_setting(self, offset, which, value, index=0):
        """Write a register offset cycles after the tick of the step being planned."""
        tracker = which in (GAINS, GATES)
        taken = TRACKER_TAKEN if tracker else TERRAIN_TAKEN
        self.boundary = True
        unit = "tracker" if tracker else "terrain"
        if mutant == unit + "_settings_late":
            taken -= 1
        if mutant == unit + "_settings_early":
            taken += 1
        if offset < 0:
            self.coverage.add("%s setting written before the tick" % unit)
        if offset == taken:
            self.coverage.add("%s setting at the last cycle a step takes" % unit)
        if offset == taken + 1:
            self.coverage.add("%s setting at the first cycle after" % unit)
        self.setting(self.step_cycle + offset, which, value, index, during=offset > taken)

    def setting_value(self, which, value, index):
        if which == ENABLE:
            self.enable = value
        elif which == GAINS:
            self.gains = value
        elif which == GATES:
            self.gates = value
        elif which == MARGIN:
            self.margin = value
        elif which == OFFSET:
            self.offset = value
        elif which == SCALE:
            self.scales[index] = value
        elif which == WIN_START:
            self.win_start[index] = value
        elif which == WIN_MODE:
            self.win_mode[index] = value

    def frame(self, cycle, opcode, payload, during=False):
        """Queue a payload frame, which the model sees whole at the next step.

        A frame during a step starts 5 cycles ahead of the step and ends
        inside it, so the model takes it after that step."""
        self.event(cycle, FRAME, len(self.frames), opcode, len(payload), *payload)
        self.frames.append((cycle, during))
        self.coverage.add("tile write" if opcode == OPCODE_TILE else "navigation message")
        if during:
            self.pending.append(lambda: self.frame_value(opcode, payload))
            self.coverage.add("navigation message ending during a step")
        else:
            self.frame_value(opcode, payload)
        return 3 * len(payload) + 60

    def frame_value(self, opcode, payload):
        if opcode == OPCODE_TILE:
            tile = payload[0] & 1
            first = ((payload[1] << 8) | payload[2]) % TILE_POSTS
            posts = [(first + offset) % TILE_POSTS for offset in range((len(payload) - 3) // 2)]
            for post in posts:
                self.corrupt.pop((tile, post), None)
            if self.fault[tile] in posts or mutant == "resend_any":
                if self.resend[tile]:
                    self.coverage.add("send-again cleared by the failing post")
                self.resend[tile] = 0
            elif self.resend[tile]:
                self.coverage.add("send-again kept over a write of another post")
            self.terrain.write_posts(payload)
        else:
            self.terrain.navigate(decode_navigation(payload))
            self.nav_fresh = True

    def tile_frames(self, cycle, tile, heights, first=0):
        """Write consecutive posts from first, at most 126 a frame; returns the cycle after."""
        for index, payload in enumerate(encode_tile_writes(tile, heights, per_frame=126)):
            post = (first + 126 * index) % TILE_POSTS
            payload = bytes([tile & 1, post >> 8, post & 0xFF]) + payload[3:]
            cycle += self.frame(cycle, OPCODE_TILE, payload)
        return cycle

    def core_reset(self, cycle, length=6):
        """Core reset before the first step, which the tile RAM and its written bits ride out."""
        if self.windows:
            raise ValueError("the model takes a core reset only before the first step")
        self.event(cycle, RESET, 1)
        self.event(cycle + length, RESET, 0)
        self.resets.append(cycle)
        self.terrain.navigation = None
        self.nav_age = 0
        self.nav_fresh = False
        self.hits = 0
        self.resend = [0, 0]
        self.fault = [0, 0]
        if mutant == "written_reset":
            self.terrain.written = [False, False]
        if any(self.terrain.written):
            self.coverage.add("tile written before a core reset")
        return cycle + length + 10

    def flip(self, cycle, tile, post, bit):
        # the testbench applies one flip a cycle
        if any(code == FLIP and c == cycle for c, _, _, code, _ in self.events):
            raise ValueError("two tile flips at cycle %d" % cycle)
        self.event(cycle, FLIP, tile, post, bit)
        height_bit = FLIP_BITS[bit]
        if height_bit is not None:
            self.terrain.tiles[tile][post] ^= 1 << height_bit
        self.corrupt[(tile, post)] = bit
        self.coverage.add("tile parity hit")

    # ------------------------------------------------------------------------
    # Model at one step
    # ------------------------------------------------------------------------

    def terrain_settings(self):
        return TerrainSettings(beam_scales=list(self.scales), range_offset=self.offset, margin=self.margin)

    def prior(self, beam):
        """First, last and prior_bad of a beam's prior, then the failing posts in read order."""
        if self.terrain.navigation is None:
            self.coverage.add("no navigation message held")
            return 0, 0, int(mutant != "no_nav_good"), []
        navigation = self.terrain.navigation
        tile = navigation["tile"]
        row, col = navigation["cells"][beam]
        heights = [self.terrain.tiles[tile][post] for post in cell_posts(row, col)]
        times = [self.offset + ((max(navigation["altitude"] - h, 0) * self.scales[beam]) >> 12)
                 for h in heights]
        if max(times) > TIME_MAX:
            # the model holds t(h) at 2^24 - 1 before the margin is applied
            self.coverage.add("range time held at 2^24-1")
        first, last = self.terrain.seed(beam, self.terrain_settings())
        if min(times) - self.margin < 0:
            self.coverage.add("prior held at 0")
        if max(times) + self.margin > TIME_MAX:
            self.coverage.add("prior held at 2^24-1")
        if any(h > navigation["altitude"] for h in heights):
            self.coverage.add("altitude below a post")
        if row == 63 or col == 63:
            self.coverage.add("cell on the tile edge")
        reads = [post for post in cell_posts(row, col) if (tile, post) in self.corrupt]
        unwritten = not self.terrain.written[tile] and mutant != "unwritten_good"
        if unwritten:
            self.coverage.add("navigation names a tile never written")
        stale = self.stale()
        if stale:
            self.coverage.add("stale navigation message")
        return first, last, int(bool(reads) or unwritten or stale), reads

    def age_step(self):
        """Age of the current message, taken with the prior for beam 0."""
        if self.nav_fresh:
            if self.stale():
                self.coverage.add("new message clears a stale one")
            self.nav_age = 0
        elif self.terrain.navigation is not None:
            self.nav_age = min(self.nav_age + 1, NAV_AGE_LIMIT)
        self.nav_fresh = False

    def stale(self):
        limit = NAV_AGE_LIMIT - 1 if mutant == "stale_model_early" else NAV_AGE_LIMIT
        return self.terrain.navigation is not None and self.nav_age >= limit

    def claim(self, j, beam, field, test, text):
        self.claims.append((j, beam, field, test, text))

    def step(self, j, records):
        settings = settings_of(self.gains, self.gates)
        self.age_step()
        windows, priors = [], []
        for beam in range(BEAMS):
            first, last, bad, bad_reads = self.prior(beam)
            enabled = (self.enable >> beam) & 1
            priors.append((first, last, bad))

            # one parity count a prior, whatever the beam does with it
            if bad_reads:
                tile = self.terrain.navigation["tile"]
                self.hits = min(self.hits + 1, 0xFFFF)
                self.resend[tile] = 1
                self.fault[tile] = bad_reads[-1]
                self.coverage.add("seed marked bad")
                if len(bad_reads) > 1:
                    self.coverage.add("two bad reads in one prior")

            # a beam without its tracker is held fresh but keeps its count
            # of returns to acquisition
            if not enabled or not self.tracking[beam]:
                if self.tracking[beam] and not enabled:
                    self.coverage.add("tracker switched off")
                    if self.trackers[beam].lock_losses:
                        self.coverage.add("return count kept while switched off")
                if enabled and self.windows:
                    self.coverage.add("tracker switched on")
                losses = self.trackers[beam].lock_losses
                self.trackers[beam] = Tracker(settings)
                self.trackers[beam].lock_losses = losses
                self.tracking[beam] = bool(enabled)
            if not enabled:
                windows.append((self.win_start[beam], self.win_mode[beam], 0, 4095, 0))
                continue
            tracker = self.trackers[beam]
            tracker.settings = settings
            record = records.get(beam)
            self.cover_before(tracker, record)
            window = tracker.update(record.model() if record else None, (first, last))
            self.cover_after(tracker, window, first, last)
            if bad and window.mode != ACQUIRE:
                self.coverage.add("bad seed under a locked window")
            windows.append((window.start, window.mode, window.low, window.high,
                            int(bad and window.mode == ACQUIRE)))
        self.windows.append(windows)
        self.priors.append(priors)
        return windows

    def cover_before(self, tracker, record):
        add = self.coverage.add
        self.was_locked = tracker.mode
        self.lock_losses = tracker.lock_losses
        self.misses = tracker.misses
        if record is None:
            add("no record at a step")
            return
        add("record %s" % ("locked" if record.window[1] else "acquiring"))
        if not record.good:
            add("record with Good clear")
        if not record.bins:
            add("record with K=0")
        if len(record.bins) >= 2:
            add("record with K=2")
        measured = record.model().ground_time()
        if measured is not None:
            residual = measured - tracker.estimate - tracker.rate
            gate = tracker.settings.gate(record.window[1]) << 8
            if abs(residual) > gate and (tracker.mode or tracker.hits):
                add("residual outside the gate")
            if residual < 0 and (tracker.settings.alpha * residual) % 256:
                add("negative residual with a floor")

    def cover_after(self, tracker, window, first, last):
        add = self.coverage.add
        if tracker.mode and not self.was_locked:
            add("acquisition to lock")
        if tracker.lock_losses > self.lock_losses:
            add("coast limit, back to acquisition")
        if tracker.mode and tracker.coasts:
            add("coasting while locked")
        if tracker.accepted and self.was_locked:
            add("locked record accepted")
        if not window.mode and (window.low, window.high) == FULL_SEARCH and tracker.misses >= WIDEN_MISSES:
            add("search widened")
            if self.stale():
                add("widened window with a stale prior")
        if self.misses >= WIDEN_MISSES and tracker.misses == 0:
            add("widened search narrowed by a locked record")
        if self.was_locked and not tracker.mode and self.misses >= WIDEN_MISSES:
            add("lock lost before a locked record, still widened")
        if abs(tracker.rate) == (1 << 23) - 1:
            add("rate held at %s" % ("+" if tracker.rate > 0 else "-"))
        if tracker.estimate == 0 and tracker.mode:
            add("estimate held at 0")
        if tracker.estimate == (1 << 32) - 1:
            add("estimate held at 2^32-1")
        if window.mode:
            centre = ((tracker.estimate + 2 * tracker.rate) >> 8) - 16384
            if centre < 0:
                add("locked window held at 0")
            if centre > TIME_MAX:
                add("locked window held at 2^24-1")
        else:
            if ((first + last) >> 1) < 327680:
                add("seeded window held at 0")
            if (first - window.start) < 0:
                add("search low held at 0")
            if (last - window.start) // 160 > 4095:
                add("search high held at 4095")

    def views(self):
        out = []
        for beam in range(BEAMS):
            tracker = self.trackers[beam]
            if not self.tracking[beam]:
                out.append((min(tracker.lock_losses, 0xFFFF) << 16, 0, 0, 0))
                continue
            status = (tracker.mode | (tracker.hits << 4) | (tracker.coasts << 8)
                      | (int(tracker.accepted) << 12) | (min(tracker.lock_losses, 0xFFFF) << 16))
            window = self.windows[-1][beam]
            out.append((status, tracker.estimate & 0xFFFFFFFF, tracker.rate & 0xFFFFFFFF,
                        window[0] | (window[1] << 24)))
        return out

    def terrain_status(self):
        held = int(self.terrain.navigation is not None)
        return (self.hits | (held << 16) | (self.resend[0] << 17) | (self.resend[1] << 18)
                | self.terrain.written_bits() | (int(self.stale()) << 21))

    def terrain_fault(self):
        return self.fault[0] | (self.fault[1] << 16)

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------

    def plan_record(self, j, beam):
        kind = self.record_kind(self, j, beam)
        if kind is None or kind == "none" or self.side_stopped(self, j, beam // 4):
            return None
        window = self.windows[j][beam]
        start, mode, low, high, seed_bad = window
        width = WIDTH[mode]
        bins = []
        truth = self.truth[beam](j) if self.truth[beam] else None
        if isinstance(kind, tuple) and kind[0] == "raw":
            _, mode, start, forced = kind
            window = (start, mode, 0, 4095, seed_bad)
            bins = [] if forced is None else [forced]
            kind = "raw"
        elif isinstance(kind, tuple):
            kind, forced = kind
            bins = [clamp(forced, 0, 4095)]
        elif truth is not None:
            ground = (truth - start) // width
            if low <= ground <= high:
                bins = [ground]
        good = not seed_bad
        if kind in ("bad", "early"):
            good = False
        elif kind == "k0":
            bins = []
        elif kind == "k2" and bins and bins[0] >= 4:
            bins = [self.rng.randrange(0, bins[0] - 3), bins[0]]
        elif kind == "canopy" and bins and bins[0] >= 200:
            bins = [bins[0] - 150]
        elif kind == "outlier" and bins:
            bins = [clamp(bins[0] + self.rng.choice([-1, 1]) * self.rng.randrange(100, 2000), 0, 4095)]
        first_shot = self.starts[j]
        if kind == "wrong":
            first_shot = self.starts[j] + self.rng.randrange(1, self.sum_shots[j])
        return PlannedRecord(j, beam, first_shot, self.sum_shots[j], window, bins, good, kind)

    def place_records(self, side, records, begin, end, tight=False):
        """Drive one side's record stream over cycles begin to end; returns the last transfer cycle.

        A tight stream ends with its last transfer exactly at cycle end."""
        if tight and records:
            mark = len(self.events)
            last = self.place_records(side, records, begin, end + 10 ** 9)
            shift = end - last
            self.events[mark:] = [(c + shift, o, n, code, f) for c, o, n, code, f in self.events[mark:]]
            return end
        rng = self.rng
        cycle = begin if self.tight else begin + rng.randrange(0, 40)
        last = None
        for record in records:
            words = record.words(rng)
            for index, word in enumerate(words):
                for _ in range(rng.choice([0, 0, 0, 1, 3])):
                    self.event(cycle, RECORD, side, 0, rng.getrandbits(1), rng.getrandbits(32),
                               rng.randrange(8), rng.getrandbits(1))
                    cycle += 1
                last_word = int(index == len(words) - 1)
                for _ in range(rng.choice([0, 0, 1, 2, 5])):
                    self.event(cycle, RECORD, side, 1, 0, word, record.beam, last_word)
                    cycle += 1
                self.event(cycle, RECORD, side, 1, 1, word, record.beam, last_word)
                last = cycle
                cycle += 1
            self.event(cycle, RECORD, side, 0, rng.getrandbits(1), 0, 0, 0)
            cycle += rng.randrange(1, 30)
        self.event(cycle, RECORD, side, 0, 0, 0, 0, 0)
        if last is not None and last > end:
            raise ValueError("record stream of side %d runs past cycle %d" % (side, end))
        return last

    # ------------------------------------------------------------------------
    # Schedule
    # ------------------------------------------------------------------------

    def run(self, sums):
        sums *= self.length
        rng = self.rng
        step_cycle = self.cycle + 200
        step_shot = self.first_shot
        jump_to = None
        late = {}

        for j in range(sums + 2):
            start = (step_shot + 1 if jump_to is None else jump_to) & SHOT_MASK
            self.starts.append(start)
            self.sum_shots.append(self.shots(self, j))

            # records of sum j-2, settings and frames, all before step j
            window_begin = self.cycle
            window_end = step_cycle - self.record_margin
            self.step_cycle = step_cycle
            self.before_step(self, j)
            used = {}
            if j >= 2:
                per_side = [[], []]
                for beam in range(BEAMS):
                    record = self.records.get((j - 2, beam))
                    if record is None:
                        continue
                    if record.early:
                        # sent ahead of the step before, and kept for this one
                        used[beam] = record
                        continue
                    if record.kind == "late":
                        late.setdefault(j, []).append(record)
                        self.coverage.add("late record")
                        if mutant == "late_used":
                            used[beam] = record
                        continue
                    if record.kind in ("wrong", "wrong_then_right", "right_then_wrong"):
                        self.coverage.add("record for the wrong sum")
                    per_side[beam // 4].append(record)
                    if record.kind != "wrong":
                        used[beam] = record
                    if record.kind == "right_then_wrong" and mutant == "wrong_replaces":
                        del used[beam]

                # A side whose clock stops early in the open sum closes it
                # bad, and those records can come ahead of this step.
                for beam in range(BEAMS):
                    record = self.records.get((j - 1, beam))
                    if record is None or not record.early:
                        continue
                    per_side[beam // 4].append(record)
                    self.coverage.add("record of the open sum ahead of the step")
                    if mutant == "single_entry":
                        used[beam] = record
                for side in range(2):
                    rng.shuffle(per_side[side])
                    seen = set()
                    for record in per_side[side]:
                        if record.early:
                            seen.add(record.beam)
                        elif record.beam in seen:
                            self.coverage.add("record of the open sum ahead of the record in use")

                    # A record for no sum is dropped, and a later record of
                    # the same sum replaces the one kept.
                    stream = []
                    for record in per_side[side]:
                        wrong = PlannedRecord(record.sum_index, record.beam, record.first_shot + 1,
                                              record.shots, record.window, record.bins, record.good, "wrong")
                        if record.kind == "wrong_then_right":
                            stream.append(wrong)
                        if record.kind == "replaced":
                            bins = [clamp(b + rng.randrange(40, 400), 0, 4095) for b in record.bins] or [2000]
                            earlier = PlannedRecord(record.sum_index, record.beam, record.first_shot, record.shots,
                                                    record.window, bins, True, "earlier")
                            stream.append(earlier)
                            self.coverage.add("record replaced by a later one of its sum")
                            if mutant == "first_kept":
                                used[record.beam] = earlier
                        stream.append(record)
                        if record.kind == "right_then_wrong":
                            stream.append(wrong)
                            self.coverage.add("record followed by one for no sum")
                    self.place_records(side, stream, window_begin, window_end, self.tight)

            # step j, at the opening tick when the counter jumped past the step shot
            if j == 0:
                self.event(step_cycle, ALIGN, step_shot & SHOT_MASK, start)
            elif jump_to is None:
                self.event(step_cycle, TICK, step_shot & SHOT_MASK)
            else:
                self.coverage.add("counter jump past the step shot")
            if j < sums:
                self.step(j, used)
            for apply in self.pending:
                apply()
            self.pending = []
            if jump_to is None:
                open_cycle = step_cycle + STEP_GAP
                late_end = open_cycle - LATE_MARGIN
                sample_cycles = (open_cycle - 1, open_cycle + 4)
            else:
                open_cycle = step_cycle
                late_end = step_cycle + 500
                sample_cycles = (open_cycle + 600, open_cycle + 700)

            # late records of sum j-2 arrive after the step
            if late.get(j):
                per_side = [[r for r in late[j] if r.beam < 4], [r for r in late[j] if r.beam >= 4]]
                for side in range(2):
                    if per_side[side]:
                        begin = step_cycle + 1 + self.late_delay(self)
                        cycle = self.place_records(side, per_side[side], begin, late_end)
                        self.late_cycles += [cycle] * len(per_side[side])

            # opening of sum j with the samples
            next_start = start + self.sum_shots[j]
            self.event(open_cycle, OPEN, start, next_start & SHOT_MASK)
            if j >= sums:
                break
            expect = (self.windows[j], self.views(), self.terrain_status(),
                      sum(1 for c in self.late_cycles if c < sample_cycles[0]), self.terrain_fault())
            for cycle in sample_cycles:
                self.event(cycle, SAMPLE, j)
                self.samples.append((j, cycle, step_cycle, expect))

            # records of sum j are planned from its window
            for beam in range(BEAMS):
                record = self.plan_record(j, beam)
                if record is not None:
                    self.records[(j, beam)] = record

            # shots of sum j up to the step of sum j+1, with counter jumps
            # inside the sum or past the step shot when the case asks
            jump_past = self.jumps(self, j)
            shot = start
            cycle = open_cycle
            while True:
                cycle += rng.randrange(*SHOT_CYCLES)
                remaining = next_start - 1 - shot
                if jump_past and remaining <= 3:
                    jump_to = next_start + rng.choice([0, 0, 1, 4])
                    step_shot = None
                    break
                advance = 1
                if self.skips and remaining > 3 and rng.random() < 0.3:
                    advance = rng.randrange(2, remaining)
                    self.coverage.add("counter jump inside a sum")
                shot += advance
                if shot == next_start - 1:
                    jump_to = None
                    step_shot = shot
                    break
                self.event(cycle, TICK, shot & SHOT_MASK)
            self.cycle = open_cycle + (600 if sample_cycles[0] > open_cycle else 8)
            step_cycle = cycle

        self.event(step_cycle + 50, END)
        transfers = [set(), set()]
        for cycle, _, _, code, fields in self.events:
            if code == RECORD and fields[1] and fields[2]:
                transfers[fields[0]].add(cycle)
        if transfers[0] & transfers[1]:
            self.coverage.add("both sides transfer in one cycle")

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def lines(self):
        out = []
        for cycle, _, _, code, fields in sorted(self.events):
            out.append(" ".join(str(v) for v in (cycle, code) + tuple(fields)))
        return out


def nav_payload(altitude, tile, cells):
    return encode_navigation({"altitude": altitude, "tile": tile, "cells": cells})


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def flat_terrain(case, cycle, cells, heights, altitude, tile=0):
    """Load the posts of each beam's cell and send one navigation message."""
    for beam, (row, col) in enumerate(cells):
        for base in (row, min(row + 1, 63)):
            cycle = case.tile_frames(cycle, tile, [heights[beam]] * 2, base * 64 + col)
    cycle += case.frame(cycle, OPCODE_NAV, nav_payload(altitude, tile, cells))
    return cycle


def ground_in_prior(case, beam, drift, noise):
    """Truth that starts inside the beam's prior and drifts slowly."""
    first, last, _, _ = case.prior(beam)
    base = (first + last) // 2 + case.rng.randrange(-800, 800)
    rng = random.Random(case.rng.getrandbits(32))
    return lambda j: max(base + drift * j + rng.randrange(-noise, noise + 1), 0)


def setup_flat(case, enable=0xFF):
    cells = [(2 + 7 * b, 3 + 5 * b) for b in range(BEAMS)]
    heights = [400 + 37 * b for b in range(BEAMS)]
    cycle = flat_terrain(case, case.cycle, cells, heights, 6000 + case.rng.randrange(2000))
    case.setting(cycle, ENABLE, enable)
    case.cycle = cycle + 10
    return cells


def case_lock(seed):
    case = Case(seed, shots_per_sum=12, first_shot=SHOT_MASK - 40)
    setup_flat(case)
    for beam in range(BEAMS):
        case.truth[beam] = ground_in_prior(case, beam, case.rng.randrange(-30, 31), 12)

    def kind(case, j, beam):
        roll = case.rng.random()
        if beam == 7 and j % 5 == 3:
            return "k2"
        if roll < 0.08:
            return "k2"
        if roll < 0.11:
            return "wrong_then_right"
        if roll < 0.14:
            return "right_then_wrong"
        if roll < 0.18:
            return "replaced"
        return "normal"
    case.record_kind = kind
    case.run(30)
    return case


def case_coast(seed):
    case = Case(seed, shots_per_sum=13)
    setup_flat(case)
    for beam in range(BEAMS):
        case.truth[beam] = ground_in_prior(case, beam, case.rng.randrange(-15, 16), 10)
    kinds = ["none", "bad", "k0", "outlier", "late", "wrong", "canopy", "k2", "normal"]

    def kind(case, j, beam):
        if j < 6:
            return "normal"
        # beams 0 and 4 run out of records past the coast limit and reacquire
        if beam in (0, 4):
            return "none" if 10 <= j < 17 else "normal"
        if beam == 1 and j in (8, 20):
            return "late"
        if beam == 5 and j in (9, 21):
            return "wrong"
        return case.rng.choice(kinds + ["normal"] * 6)

    # gains and gates at the last cycle a step takes them and the cycle after
    def before(case, j):
        if j == 12:
            case.step_setting(TRACKER_TAKEN, GAINS, 0x00532A60)
        if j == 18:
            case.step_setting(TRACKER_TAKEN + 1, GATES, 0x00C00200)
        if j == 24:
            case.step_setting(TRACKER_TAKEN, GAINS, 0x00771FC0)
        if j == 27:
            case.step_setting(TRACKER_TAKEN + 1, GAINS, 0x00422080)
        if j == 30:
            case.step_setting(TRACKER_TAKEN, GATES, 0x01000140)
    case.record_kind = kind
    case.before_step = before
    case.shots = lambda case, j: case.rng.choice([12, 13, 17, 25])
    case.run(34)
    return case


def case_clamps(seed):
    case = Case(seed, shots_per_sum=12)
    cells = [(10, 10 + b) for b in range(BEAMS)]
    # altitude 0 over posts at 0, so every prior is (0, margin)
    cycle = case.tile_frames(case.cycle, 0, [0] * 20, 10 * 64 + 10)
    cycle = case.tile_frames(cycle, 0, [0] * 20, 11 * 64 + 10)
    cycle += case.frame(cycle, OPCODE_NAV, nav_payload(0, 0, cells))
    case.setting(cycle, ENABLE, 0xFF)
    case.setting(cycle, GATES, 0xFFFFFFFF)
    case.setting(cycle, GAINS, 0x0042FF6B)
    case.cycle = cycle + 10
    for beam in range(4, BEAMS):
        case.truth[beam] = ground_in_prior(case, beam, case.rng.randrange(-20, 21), 40)
    top = TIME_MAX - 100000

    # scripted records, own start and mode in status word 1
    scripts = {
        0: {0: (ACQUIRE, top, 700), 1: (ACQUIRE, top, 700), 2: (LOCKED, TIME_MAX, 4095),
            3: (LOCKED, TIME_MAX, 4095), 4: (LOCKED, TIME_MAX, 4000)},
        1: {0: (ACQUIRE, 100000, 0), 1: (ACQUIRE, 100000, 0), 2: (LOCKED, 40000, 0)},
        3: {0: (ACQUIRE, 5000, 3), 1: (ACQUIRE, 5000, 3), 2: (LOCKED, 5200, 2100),
            3: (LOCKED, 5300, 1500), 4: (LOCKED, 5400, 2600), 5: (LOCKED, 5300, 1900),
            6: (LOCKED, 60000, 0)},
    }

    def kind(case, j, beam):
        if beam in scripts:
            entry = scripts[beam].get(j % 16)
            return ("raw",) + entry if entry else "none"
        if beam == 2:
            window = case.windows[j][beam]
            return ("force", window[2] + (j % 3))
        roll = case.rng.random()
        if roll < 0.15:
            return "outlier"
        return "k2" if roll < 0.3 else "normal"

    def before(case, j):
        if j == 18:
            # small gates from here, so the scripted jumps fall outside them
            case.setting(case.cycle + 2, GATES, 0x00400050)
    case.record_kind = kind
    case.before_step = before
    case.run(34)
    return case


def case_edges(seed, margin=0):
    """Records that end in the cycle of their step's tick, late ones from the cycle after it."""
    case = Case(seed, shots_per_sum=12)
    case.tight = True
    case.record_margin = margin
    setup_flat(case)
    for beam in range(BEAMS):
        case.truth[beam] = ground_in_prior(case, beam, case.rng.randrange(-10, 11), 8)

    def kind(case, j, beam):
        if j >= 4 and (j + beam) % 7 == 0:
            return "late"
        return "normal"
    case.record_kind = kind
    case.run(24)
    return case


def case_dumped(seed):
    """Every beam dumped: records end at the tick, and beam 3 is late by up to 600 cycles."""
    case = Case(seed, shots_per_sum=12)
    case.tight = True
    case.record_margin = 0
    case.late_delay = lambda case: case.rng.randrange(0, 600)
    setup_flat(case)
    for beam in range(BEAMS):
        case.truth[beam] = ground_in_prior(case, beam, case.rng.randrange(-10, 11), 8)

    def kind(case, j, beam):
        if beam == 3 and j >= 4 and j % 3 != 0:
            return "late"
        return "normal"
    case.record_kind = kind
    case.run(24)
    return case


def case_jumps(seed):
    """Counter jumps inside sums and past the step shot, as markers that skip give."""
    case = Case(seed, shots_per_sum=12)
    case.skips = True
    case.jumps = lambda case, j: j % 3 == 1
    setup_flat(case)
    for beam in range(BEAMS):
        case.truth[beam] = ground_in_prior(case, beam, case.rng.randrange(-20, 21), 10)

    def kind(case, j, beam):
        roll = case.rng.random()
        if roll < 0.06:
            return "late"
        if roll < 0.1:
            return "right_then_wrong"
        return "k2" if roll < 0.2 else "normal"
    case.record_kind = kind
    case.run(30)
    return case


def case_clock(seed):
    case = Case(seed, shots_per_sum=14)
    setup_flat(case)
    for beam in range(BEAMS):
        case.truth[beam] = ground_in_prior(case, beam, case.rng.randrange(-20, 21), 8)
    case.record_kind = lambda case, j, beam: "normal" if case.rng.random() > 0.05 else "k2"
    # right side loses its clock for 9 sums, left side carries on
    case.side_stopped = lambda case, j, side: side == 1 and 8 <= j < 17

    # then the right side is switched off and on again, its counts kept
    def before(case, j):
        if j in (20, 23):
            case.setting(case.cycle + 30, ENABLE, 0x0F if j == 20 else 0xFF)
    case.before_step = before
    case.run(28)
    return case


def case_enable(seed):
    case = Case(seed, shots_per_sum=12)
    setup_flat(case, enable=0x0F)
    for beam in range(BEAMS):
        case.truth[beam] = ground_in_prior(case, beam, 5, 6)
        case.setting(case.cycle, WIN_START, case.rng.getrandbits(24), beam)
        case.setting(case.cycle, WIN_MODE, case.rng.getrandbits(1), beam)

    def before(case, j):
        rng = case.rng
        if j in (4, 9, 13, 17, 22):
            case.setting(case.cycle + 5, ENABLE, rng.getrandbits(8))
        for beam in range(BEAMS):
            if rng.random() < 0.4:
                case.setting(case.cycle + rng.randrange(10, 400), WIN_START, rng.getrandbits(24), beam)
            if rng.random() < 0.3:
                case.setting(case.cycle + rng.randrange(10, 400), WIN_MODE, rng.getrandbits(1), beam)
    case.before_step = before
    case.run(26)
    return case


def random_tile(rng, relief):
    base = rng.randrange(0, 30000)
    return [clamp(base + rng.randrange(-relief, relief + 1), 0, 0xFFFF) for _ in range(TILE_POSTS)]


def random_cells(rng):
    cells = []
    for _ in range(BEAMS):
        row = rng.choice([63, 62, rng.randrange(64)])
        col = rng.choice([63, 0, rng.randrange(64)])
        cells.append((row, col))
    return cells


def case_terrain(seed, sums=26):
    case = Case(seed, shots_per_sum=12)
    rng = case.rng
    tiles = [random_tile(rng, 3000), random_tile(rng, 300)]
    # a cliff in tile 1, one post near the top of the height range
    tiles[1][5 * 64 + 5] = 65000
    tiles[1][6 * 64 + 6] = 0
    cycle = case.cycle
    for tile in range(2):
        cycle = case.tile_frames(cycle, tile, tiles[tile])
    case.setting(cycle, ENABLE, 0xFF)
    for beam in range(BEAMS):
        case.setting(cycle, SCALE, rng.randrange(80000, 1 << 18), beam)
    case.setting(cycle, OFFSET, rng.randrange(1 << 20))
    case.cycle = cycle + 10
    flipped = []

    def before(case, j):
        rng = case.rng
        cycle = case.cycle + 20
        held = case.terrain.navigation
        navigation = None
        if j in (3, 6, 9, 18, 21, 24):
            navigation = (rng.getrandbits(1), rng.choice([rng.randrange(65536), rng.randrange(2000), 65535]),
                          random_cells(rng))
        if j == 6:
            navigation = (1, 30000, [(5, 4), (5, 5), (4, 5), (63, 63), (62, 63), (63, 62), (0, 63), (63, 0)])
        if j == 9:
            navigation = (held["tile"], 40000, [(20 + b, 30 + 2 * b) for b in range(BEAMS)])
        if j == 19:
            # altitude 0, every post above it, prior at the top of the range
            navigation = (held["tile"], 0, random_cells(rng))
            case.setting(cycle, MARGIN, 65535)
            case.setting(cycle, OFFSET, TIME_MAX - 40000)
        if j == 21:
            case.setting(cycle, OFFSET, rng.randrange(1 << 22))
        if j in (4, 7, 14):
            case.setting(cycle, MARGIN, rng.choice([0, 65535, rng.randrange(65536)]))
        if j in (5, 13):
            case.setting(cycle, OFFSET, rng.choice([0, rng.randrange(1 << 23), 12_000_000]))
        if j in (8, 16):
            for beam in range(BEAMS):
                case.setting(cycle, SCALE, rng.randrange(1 << 18), beam)
        if navigation is not None:
            tile, altitude, cells = navigation
            cycle += case.frame(cycle, OPCODE_NAV, nav_payload(altitude, tile, cells))
        if j == 5:
            # tile write into the tile that the navigation message does not name
            other = 1 - held["tile"]
            cycle = case.tile_frames(cycle, other, [rng.randrange(65536) for _ in range(126)],
                                     rng.randrange(4096))
        if j == 7:
            # corner post of tile 1, read by beams 3, 4 and 5, four times by beam 3
            case.flip(cycle, 1, 4095, 16)
        if j == 8:
            cycle = case.tile_frames(cycle, 1, [rng.randrange(65536) for _ in range(3)], 4093)
        if j == 10:
            # parity hit in beam 2's cell, a beam that never gets a record
            tile = held["tile"]
            row, col = held["cells"][2]
            post = cell_posts(row, col)[3]
            flipped.append((tile, post))
            case.flip(cycle, tile, post, 17)
        if j == 22:
            # a height bit this time, so the prior is made from the wrong height
            row, col = held["cells"][2]
            case.flip(cycle, held["tile"], cell_posts(row, col)[0], 9)
        if j == 24:
            row, col = held["cells"][2]
            cycle = case.tile_frames(cycle, held["tile"], [1234], cell_posts(row, col)[0])
        if j == 13:
            tile, post = flipped[0]
            cycle = case.tile_frames(cycle, tile, [rng.randrange(65536) for _ in range(10)], post - 4)
    case.before_step = before

    # beams 0 and 1 get a ground inside their own prior, the others none
    def kind(case, j, beam):
        window = case.windows[j][beam]
        if beam in (0, 1) and window[3] > window[2] + 1:
            return ("force", (window[2] + window[3]) // 2)
        return "none"
    case.record_kind = kind
    case.run(sums)
    return case


def case_during(seed, what):
    """Navigation messages or settings that meet a step, every beam acquiring."""
    case = Case(seed, shots_per_sum=12)
    rng = case.rng
    cycle = case.cycle
    for tile in range(2):
        cycle = case.tile_frames(cycle, tile, random_tile(rng, 2000))
    cycle += case.frame(cycle, OPCODE_NAV, nav_payload(20000, 0, random_cells(rng)))
    case.setting(cycle, ENABLE, 0xFF)
    case.cycle = cycle + 10

    def before(case, j):
        if j < 2 or j >= 16:
            return
        step = case.step_cycle
        if what == "navigation":
            navigation = nav_payload(rng.randrange(10000, 40000), rng.getrandbits(1), random_cells(rng))
            case.frame(step - 5, OPCODE_NAV, navigation, during=True)
        else:
            # one write ahead of the tick and one from the boundary on
            for offset in (rng.choice([-1, -2, -40, -300]),
                           rng.choice([TERRAIN_TAKEN, TERRAIN_TAKEN, TERRAIN_TAKEN + 1, TERRAIN_TAKEN + 1,
                                       6, 40, 200])):
                which = rng.choice([MARGIN, OFFSET, SCALE])
                value = {MARGIN: rng.randrange(65536), OFFSET: rng.randrange(1 << 22),
                         SCALE: rng.randrange(1 << 18)}[which]
                case.step_setting(offset, which, value, rng.randrange(8))
    case.before_step = before
    case.run(16)
    return case


def case_overflow(seed):
    """Range times past 2^24 - 1 through a large offset and a high altitude."""
    case = Case(seed, shots_per_sum=12)
    rng = case.rng
    heights = [0, 100, 1000, 3000, 5000, 20000, 40000, 60000, 65000]
    cells = [(10, 10 + b) for b in range(BEAMS)]
    cycle = case.tile_frames(case.cycle, 0, heights * 2, 10 * 64 + 10)
    cycle = case.tile_frames(cycle, 0, heights * 2, 11 * 64 + 10)
    cycle += case.frame(cycle, OPCODE_NAV, nav_payload(65535, 0, cells))
    case.setting(cycle, OFFSET, TIME_MAX - 1000000)
    case.setting(cycle, ENABLE, 0xFF)
    case.cycle = cycle + 10

    def before(case, j):
        if 0 < j < 8:
            case.setting(case.cycle + 20, OFFSET, TIME_MAX - rng.randrange(4000000))
            case.setting(case.cycle + 20, MARGIN, rng.randrange(65536))
            case.setting(case.cycle + 20, SCALE, rng.randrange(1 << 18), rng.randrange(8))
    case.before_step = before
    case.run(8)
    return case


def case_nonav(seed):
    """No navigation message until sum 6, so every prior is (0, 0) first."""
    case = Case(seed, shots_per_sum=12)
    case.setting(case.cycle, ENABLE, 0xFF)

    def before(case, j):
        if j == 6:
            cells = [(b, 63 - b) for b in range(BEAMS)]
            cycle = case.tile_frames(case.cycle + 20, 0, [1000 + b for b in range(64)], 0)
            cycle = case.tile_frames(cycle, 0, [2000 + b for b in range(64)], 3968)
            case.frame(cycle, OPCODE_NAV, nav_payload(900, 0, cells))
    case.before_step = before
    case.run(10)
    return case


def case_early(seed):
    """A side whose clock stops early in sum k+1, so its bad records come ahead of step k+2."""
    case = Case(seed, shots_per_sum=12)
    setup_flat(case)
    for beam in range(BEAMS):
        case.truth[beam] = ground_in_prior(case, beam, case.rng.randrange(-20, 21), 8)
    stops = {0: (7, 19), 1: (12,)}

    def kind(case, j, beam):
        if j in stops[beam // 4]:
            return "early"
        return "normal" if case.rng.random() > 0.1 else "k2"

    # no sums on that side until it has retrained
    def stopped(case, j, side):
        return any(stop < j <= stop + 2 for stop in stops[side])
    case.record_kind = kind
    case.side_stopped = stopped
    case.run(24)
    return case


def case_seedbad(seed):
    """Priors with no navigation message and from a tile never written, around a core reset."""
    case = Case(seed, shots_per_sum=12)
    cells = [(3 * b, 60 - 2 * b) for b in range(BEAMS)]

    # tile 0 and a message before the reset, which keeps the tile only
    cycle = flat_terrain(case, case.cycle, cells, [700 + 40 * b for b in range(BEAMS)], 5000)
    cycle = case.core_reset(cycle + 200)
    case.setting(cycle, ENABLE, 0xFF)
    case.cycle = cycle + 10

    def before(case, j):
        rng = case.rng
        cycle = case.cycle + 20
        if j == 2:
            cycle += case.frame(cycle, OPCODE_NAV, nav_payload(3000 + rng.randrange(2000), 1, cells))
        if j == 4:
            cycle += case.frame(cycle, OPCODE_NAV, nav_payload(6000, 0, cells))
        if j == 5:
            cycle = case.tile_frames(cycle, 1, [rng.randrange(4000) for _ in range(6)], 4090)
            cycle += case.frame(cycle, OPCODE_NAV, nav_payload(4500, 1, random_cells(rng)))
    case.before_step = before
    case.run(7)
    return case


def case_resend(seed):
    """Send-again bits cleared only by a write of the tile's last failing post."""
    case = Case(seed, shots_per_sum=12)
    cells = [(5 + 5 * b, 3 + 7 * b) for b in range(BEAMS)]
    cells[1], cells[5] = (10, 20), (30, 40)
    away = [(row + 1, col + 2) if b in (1, 5) else (row, col) for b, (row, col) in enumerate(cells)]
    first, last = 10 * 64 + 20, 30 * 64 + 40
    cycle = flat_terrain(case, case.cycle, cells, [900 + 25 * b for b in range(BEAMS)], 7000)
    cycle = flat_terrain(case, cycle, away, [1200 + 25 * b for b in range(BEAMS)], 7000)
    cycle = flat_terrain(case, cycle, cells, [800 + 30 * b for b in range(BEAMS)], 7000, tile=1)
    cycle += case.frame(cycle, OPCODE_NAV, nav_payload(7000, 0, cells))
    case.setting(cycle, ENABLE, 0xFF)
    case.cycle = cycle + 10

    def before(case, j):
        rng = case.rng
        cycle = case.cycle + 20
        # two failing posts in tile 0, read by beams 1 and 5 in that order
        if j == 2:
            case.flip(cycle, 0, first, 16)
            case.flip(cycle + 1, 0, last, 3)
        # cells moved off them, then other posts written
        if j == 3:
            cycle += case.frame(cycle, OPCODE_NAV, nav_payload(7000, 0, away))
            cycle = case.tile_frames(cycle, 0, [rng.randrange(4000) for _ in range(4)], 2000)
        if j == 4:
            cycle = case.tile_frames(cycle, 1, [rng.randrange(4000)], last)
            cycle = case.tile_frames(cycle, 0, [rng.randrange(4000) for _ in range(3)], first - 1)
        if j == 5:
            cycle = case.tile_frames(cycle, 0, [rng.randrange(4000) for _ in range(2)], last - 1)
        # the same in tile 1, with the failing post written while it is read
        if j == 6:
            cycle += case.frame(cycle, OPCODE_NAV, nav_payload(7000, 1, cells))
            case.flip(cycle, 1, first + 65, 17)
        if j == 7:
            cycle = case.tile_frames(cycle, 1, [rng.randrange(4000) for _ in range(3)], first + 66)
        if j == 9:
            cycle = case.tile_frames(cycle, 1, [rng.randrange(4000) for _ in range(5)], first + 63)
    case.before_step = before
    case.run(12)
    return case


def ground_off_prior(case, beam, offset, noise):
    """Truth held offset tag units from the centre of the beam's prior, outside its search."""
    first, last, _, _ = case.prior(beam)
    base = (first + last) // 2 + offset
    rng = random.Random(case.rng.getrandbits(32))
    return lambda j: max(base + rng.randrange(-noise, noise + 1), 0)


def claim_window(case, j, beam, widened, text):
    """An acquiring window of step j, searching all 4,096 bins or only the prior."""
    case.claim(j, beam, "win_mode", lambda v: v == 0, text + ", acquiring")
    if widened:
        case.claim(j, beam, "win_low", lambda v: v == 0, text + ", first bin 0")
        case.claim(j, beam, "win_high", lambda v: v == 4095, text + ", last bin 4095")
    else:
        case.claim(j, beam, "win_high", lambda v: v < 4095, text + ", last bin below 4095")


def case_stale(seed):
    """A navigation message left to go stale, then a new one that ends during a step."""
    case = Case(seed, shots_per_sum=12)
    cells = [(4 + 6 * b, 50 - 5 * b) for b in range(BEAMS)]
    altitude = 6500
    cycle = case.cycle
    for beam, (row, col) in enumerate(cells):
        for base in (row, row + 1):
            cycle = case.tile_frames(cycle, 0, [500 + 30 * beam] * 2, base * 64 + col)
    case.setting(cycle, ENABLE, 0x1F)

    # register windows far from the ground, so that a beam switched on
    # late gets no measurement from the sums before it
    for beam in range(BEAMS):
        case.setting(cycle, WIN_START, 0xF00000, beam)
    case.cycle = cycle + 10

    # Steps 0 to 130 run with no message, which must not age. The message
    # made current at step 131 is stale from step 259, and the second one
    # ends inside step 264, so step 265 is the first to use it.
    first_message = 131
    stale_from = first_message + NAV_AGE_LIMIT
    second_message = stale_from + 6
    late_enable = {stale_from - 2: 0x3F, stale_from + 2: 0xFF}

    def before(case, j):
        cycle = case.cycle + 20
        if j == first_message:
            case.frame(cycle, OPCODE_NAV, nav_payload(altitude, 0, cells))
            for beam in range(BEAMS):
                if beam != 4:
                    drift = case.rng.randrange(-5, 6) if beam < 4 else 0
                    case.truth[beam] = ground_in_prior(case, beam, drift, 8)

        # no beam tracked for four steps, which still count
        if j == first_message + 40:
            case.setting(cycle, ENABLE, 0x00)
        if j == first_message + 44:
            case.setting(cycle, ENABLE, 0x1F)
        if j in late_enable:
            case.setting(cycle, ENABLE, late_enable[j])
        if j == second_message - 1:
            case.frame(case.step_cycle - 5, OPCODE_NAV, nav_payload(altitude + 4, 0, cells), during=True)
    case.before_step = before
    sums = second_message + 5

    # expected from the Tracker Specification, section 3.1
    first = stale_from - 1 if mutant == "stale_claim_early" else stale_from
    for j in range(sums):
        stale = int(first <= j < second_message)
        if j < first_message:
            case.claim(j, None, "terrain_status", lambda v: (v >> 16) & 1 == 0, "no message held")
        case.claim(j, None, "terrain_status", lambda v, e=stale: (v >> 21) & 1 == e,
                   "bit 21 is %d" % stale)
    for j in range(first, second_message):
        for beam in range(4):
            case.claim(j, beam, "win_mode", lambda v: v == 1, "beam locked over the stale message")
            case.claim(j, beam, "win_seed_bad", lambda v: v == 0, "no flag 11 while locked")
        case.claim(j, 4, "win_seed_bad", lambda v: v == 1, "flag 11 on an acquiring beam")
    for j in (first - 2, first - 1):
        case.claim(j, 5, "win_seed_bad", lambda v: v == 0, "no flag 11 ahead of the first stale step")
    case.claim(first, 5, "win_seed_bad", lambda v: v == 1, "flag 11 from the first stale step")
    case.claim(first + 1, 5, "win_mode", lambda v: v == 1, "beam locked after two measurements")
    case.claim(first + 1, 5, "win_seed_bad", lambda v: v == 0, "no flag 11 once locked")
    for j in range(stale_from + 2, second_message):
        for beam in (6, 7):
            case.claim(j, beam, "win_seed_bad", lambda v: v == 1, "flag 11 until the new message")
    for beam in (4, 6, 7):
        case.claim(second_message, beam, "win_seed_bad", lambda v: v == 0, "no flag 11 from the new message")
        case.claim(second_message, beam, "win_mode", lambda v: v == 0, "still acquiring")
    for beam in (6, 7):
        case.claim(second_message + 3, beam, "win_mode", lambda v: v == 1, "locked on the new message")
    case.run(sums)
    return case


def case_widen(seed):
    """Searches that fail twice widen to all 4,096 bins, and a locked record narrows them."""
    case = Case(seed, shots_per_sum=12)
    setup_flat(case)
    off = 40000
    for beam in range(BEAMS):
        case.setting(case.cycle, WIN_START, 0xF00000, beam)
    for beam in (0, 1, 3, 5):
        case.truth[beam] = ground_off_prior(case, beam, off, 8)
    for beam in (6, 7):
        case.truth[beam] = ground_in_prior(case, beam, case.rng.randrange(-10, 11), 8)
    inside = ground_in_prior(case, 2, 0, 8)
    case.truth[2] = lambda j: inside(j) + (off if j >= 20 else 0)

    # Beam 0 loses its records for sums 40 to 44, beam 1 sees only outliers
    # while locked, beam 3 is switched off for steps 33 and 34.
    def kind(case, j, beam):
        if beam == 0 and 40 <= j <= 44:
            return "none"
        if beam == 1 and case.windows[j][beam][1] == LOCKED:
            return "outlier"
        return "normal"

    def before(case, j):
        if j == 33:
            case.setting(case.cycle + 20, ENABLE, 0xF7)
        if j == 35:
            case.setting(case.cycle + 20, ENABLE, 0xFF)
    case.record_kind = kind
    case.before_step = before

    # expected from the Tracker Specification, section 5.5: 16 steps a failed
    # search, a lock three steps after the first widened window, when the
    # records of two widened sums have arrived, and the coast limit at the
    # fourth sum without a record
    searches = WIDEN_MISSES * ACQUIRE_LIMIT
    early = 1 if mutant == "widen_claim_early" else 0
    widened = searches - 1 - early
    for beam in (0, 1, 3, 4, 5):
        for j in range(widened):
            claim_window(case, j, beam, False, "narrow before the second failed search")
    for j in range(widened, widened + 2):
        for beam in (0, 1, 3, 4, 5):
            claim_window(case, j, beam, True, "widened after two failed searches")
    for beam in (0, 1, 5):
        case.claim(widened + 3, beam, "win_mode", lambda v: v == 1, "locked from the widened search")
    lost = 40 + 2 + COAST_LIMIT - 1
    for j in range(lost, lost + ACQUIRE_LIMIT):
        claim_window(case, j, 0, False, "narrowed by the accepted locked record")
    claim_window(case, lost + ACQUIRE_LIMIT - early, 0, True, "widened after a coast-out and 16 steps")
    claim_window(case, widened + 8 - early, 1, True, "still widened after a lock with no locked record")
    for j in range(35, 64):
        claim_window(case, j, 3, False, "narrow after TRACK_ENABLE")
    for j in range(widened, 64):
        claim_window(case, j, 4, True, "widened while the search fails")
    coast_out = 20 + 2 + COAST_LIMIT - 1
    claim_window(case, coast_out, 2, False, "narrow after the first coast-out")
    claim_window(case, coast_out + ACQUIRE_LIMIT - 1, 2, False, "narrow for 16 steps")
    claim_window(case, coast_out + ACQUIRE_LIMIT - early, 2, True, "widened after a coast-out and 16 steps")
    case.run(64)
    return case


def case_wrongtile(seed):
    """A well-formed tile of the wrong place: no flag, the search widens, a right tile recovers."""
    case = Case(seed, shots_per_sum=12)
    cells = [(8 + 5 * b, 10 + 6 * b) for b in range(BEAMS)]
    heights = [600 + 20 * b for b in range(BEAMS)]
    altitude = 7200
    cycle = flat_terrain(case, case.cycle, cells, heights, altitude, tile=0)
    for beam in range(BEAMS):
        case.truth[beam] = ground_in_prior(case, beam, 0, 8)

    # tile 1 holds the same cells 375 m higher, and the message names it
    cycle = flat_terrain(case, cycle, cells, [h + 1500 for h in heights], altitude, tile=1)
    case.setting(cycle, ENABLE, 0xFF)
    for beam in range(BEAMS):
        case.setting(cycle, WIN_START, 0xF00000, beam)
    case.cycle = cycle + 10
    right = case.truth[6]
    false = ground_in_prior(case, 6, 0, 8)
    case.truth[6] = lambda j: false(j) if j < 14 else right(j)

    # the ground segment sends a message naming the right tile, and beam 7
    # is started again on it
    def before(case, j):
        if j == 40:
            case.setting(case.cycle + 20, ENABLE, 0x7F)
        if j == 44:
            case.frame(case.cycle + 20, OPCODE_NAV, nav_payload(altitude, 0, cells))
        if j == 46:
            case.setting(case.cycle + 20, ENABLE, 0xFF)
    case.before_step = before

    # expected from the Interface, section 5.3, and the Tracker
    # Specification, section 5.5
    sums = 52
    flagged = 1 if mutant == "wrongtile_claim_flagged" else 0
    for j in range(sums):
        case.claim(j, None, "terrain_status", lambda v: v & 0x27FFFF == 0x10000,
                   "message held, no parity count, send-again or stale bit")
        for beam in range(BEAMS):
            case.claim(j, beam, "win_seed_bad", lambda v, e=flagged if j == 5 else 0: v == e, "no flag 11")
    widened = WIDEN_MISSES * ACQUIRE_LIMIT - 1
    for beam in (0, 1, 2, 3, 4, 5, 7):
        claim_window(case, widened - 1, beam, False, "narrow on the wrong prior")
        claim_window(case, widened, beam, True, "widened after two failed searches")
        case.claim(widened + 3, beam, "win_mode", lambda v: v == 1, "locked from the widened search")
    coast_out = 14 + 2 + COAST_LIMIT - 1
    claim_window(case, coast_out, 6, False, "narrow after the false lock ends")
    claim_window(case, coast_out + ACQUIRE_LIMIT - 1, 6, False, "narrow for 16 steps")
    claim_window(case, coast_out + ACQUIRE_LIMIT, 6, True, "widened after a coast-out and 16 steps")
    for j in (46, 47, 48):
        claim_window(case, j, 7, False, "narrow on the right tile")
    case.claim(49, 7, "win_mode", lambda v: v == 1, "locked on the right tile")
    case.run(sums)
    return case


def case_random(seed):
    """One of the cases on another seed and three times as long."""
    rng = random.Random(seed)
    maker = rng.choice([case_lock, case_coast, case_clamps, case_clock, case_enable, case_terrain, case_edges,
                        case_overflow, case_jumps])
    Case.length = 3
    try:
        return maker(rng.getrandbits(32))
    finally:
        Case.length = 1


CASES = {
    "lock":    lambda: case_lock(11),
    "coast":   lambda: case_coast(12),
    "clamps":  lambda: case_clamps(13),
    "clock":   lambda: case_clock(14),
    "enable":  lambda: case_enable(15),
    "terrain": lambda: case_terrain(16),
    "nonav":   lambda: case_nonav(17),
    "overflow": lambda: case_overflow(21),
    "edges":   lambda: case_edges(18),
    "jumps":   lambda: case_jumps(22),
    "dumped":  lambda: case_dumped(26),
    "navstep": lambda: case_during(19, "navigation"),
    "setstep": lambda: case_during(20, "settings"),
    "early":   lambda: case_early(23),
    "seedbad": lambda: case_seedbad(24),
    "resend":  lambda: case_resend(25),
    "stale":   lambda: case_stale(26),
    "widen":   lambda: case_widen(27),
    "wrongtile": lambda: case_wrongtile(28),
}


def make(name):
    if name.startswith("random"):
        return case_random(int(name[6:]))
    return CASES[name]()


# ----------------------------------------------------------------------------
# Log check
# ----------------------------------------------------------------------------


def parse_log(path):
    samples, frames, requests, answers, errors, done = [], {}, [], [], [], False
    global bus_lines
    bus_lines = []
    if not os.path.exists(path):
        return samples, frames, requests, answers, ["no log file " + path]
    with open(path) as log:
        for text in log:
            parts = text.split()
            if not parts:
                continue
            try:
                if parts[0] == "S":
                    samples.append((int(parts[1]), int(parts[2]), [int(v) for v in parts[3:]]))
                    if len(parts) != 3 + 9 * BEAMS + 3:
                        errors.append("short sample line: " + text.strip())
                elif parts[0] == "P":
                    frames[int(parts[1])] = int(parts[2])
                elif parts[0] == "Q":
                    requests.append((int(parts[1]), int(parts[2])))
                elif parts[0] == "V":
                    answers.append(tuple(int(v) for v in parts[1:5]))
                elif parts[0] == "B":
                    bus_lines.append(tuple(int(v) for v in parts[1:7]))
                elif parts[0] == "E":
                    errors.append(text.strip())
                elif parts[0] == "D":
                    done = True
                else:
                    errors.append("unparsed log line: " + text.strip())
            except ValueError:
                errors.append("unknown or unparsed value: " + text.strip())
    if not done:
        errors.append("log has no end line, the simulation did not finish")
    return samples, frames, requests, answers, errors


FIELDS = ["win_start", "win_mode", "win_low", "win_high", "win_seed_bad", "track_status",
          "track_estimate", "track_rate", "track_window"]


def check(case, path):
    samples, frames, requests, answers, problems = parse_log(path)

    # frames must end before the step that the model gives them to
    for index, (cycle, _) in enumerate(case.frames):
        if index not in frames:
            problems.append("frame %d (queued at cycle %d) never completed" % (index, cycle))
    step_cycles = sorted(set(s[2] for s in case.samples))
    for index, (cycle, during) in enumerate(case.frames):
        done = frames.get(index)
        if done is None:
            continue
        following = [s for s in step_cycles if s >= cycle]
        if during:
            if not following or done <= following[0]:
                problems.append("frame %d completed at cycle %d, before the step it should meet" % (index, done))
            following = following[1:]
        if following and done >= following[0] - RECORD_MARGIN:
            problems.append("frame %d completed at cycle %d, not before the step at %d"
                            % (index, done, following[0]))

    # frames queued ahead of a core reset end before it
    for index, (cycle, _) in enumerate(case.frames):
        done = frames.get(index)
        for reset in case.resets:
            if done is not None and cycle < reset <= done:
                problems.append("frame %d completed at cycle %d, after the core reset at %d"
                                % (index, done, reset))

    # windows and register views
    got = {(tag, cycle): values for tag, cycle, values in samples}
    checked = 0
    for sum_index, cycle, step_cycle, (windows, views, terrain_status, late, fault) in case.samples:
        values = got.get((sum_index, cycle))
        if values is None:
            problems.append("sum %d: no sample at cycle %d" % (sum_index, cycle))
            continue
        for beam in range(BEAMS):
            row = values[9 * beam:9 * beam + 9]
            expected = list(windows[beam]) + list(views[beam])
            for name, want, have in zip(FIELDS, expected, row):
                if want is None:
                    continue
                checked += 1
                if want != have:
                    problems.append("sum %d beam %d %s: expected %d (0x%x), got %d (0x%x), sample at cycle %d"
                                    % (sum_index, beam, name, want, want, have, have, cycle))
        checked += 3
        if values[9 * BEAMS] != late:
            problems.append("sum %d track_late: expected %d, got %d" % (sum_index, late, values[9 * BEAMS]))
        if values[9 * BEAMS + 1] != terrain_status:
            problems.append("sum %d terrain_status: expected 0x%x, got 0x%x"
                            % (sum_index, terrain_status, values[9 * BEAMS + 1]))
        if values[9 * BEAMS + 2] != fault:
            problems.append("sum %d terrain_fault: expected 0x%x, got 0x%x"
                            % (sum_index, fault, values[9 * BEAMS + 2]))

    # statements of the documents at named steps
    by_sum = {}
    for tag, cycle, values in samples:
        by_sum.setdefault(tag, []).append((cycle, values))
    sampled = set(s[0] for s in case.samples)
    for j, beam, field, test, text in case.claims:
        if j not in sampled:
            continue
        if j not in by_sum:
            problems.append("sum %d: no sample for the claim '%s'" % (j, text))
            continue
        for cycle, values in by_sum[j]:
            if field == "terrain_status":
                have = values[9 * BEAMS + 1]
            else:
                have = values[9 * beam + FIELDS.index(field)]
            checked += 1
            if not test(have):
                problems.append("sum %d beam %s %s: %s does not hold, got %d (0x%x), sample at cycle %d"
                                % (j, "-" if beam is None else beam, field, text, have, have, cycle))

    # each prior answer matches the model prior of the beam last requested
    steps = [s[2] for s in case.samples[::2]]
    for cycle, first, last, bad in answers:
        if cycle > case.samples[-1][1]:
            continue
        step = max((index for index, s in enumerate(steps) if s <= cycle), default=None)
        asked = [beam for c, beam in requests if c <= cycle]
        if step is None or not asked:
            problems.append("prior answer at cycle %d without a step or request" % cycle)
            continue
        want = case.priors[step][asked[-1]]
        checked += 1
        if (first, last, bad) != want:
            problems.append("step %d beam %d prior: expected %s, got %s at cycle %d"
                            % (step, asked[-1], want, (first, last, bad), cycle))
    if not answers:
        problems.append("no prior answers in the log")

    # prior bus to the filter units: beams 0 to 7 of each step, one shot,
    # the model prior, and usable only with the prior good
    by_step = {}
    for cycle, beam, shot, first, last, usable in bus_lines:
        if cycle > case.samples[-1][1]:
            continue
        step = max((index for index, s in enumerate(steps) if s <= cycle), default=None)
        if step is None:
            problems.append("prior bus at cycle %d without a step" % cycle)
            continue
        by_step.setdefault(step, []).append((beam, shot))
        want = case.priors[step][beam]
        checked += 1
        if (first, last) != tuple(want[:2]) or (usable and want[2]):
            problems.append("step %d beam %d prior bus: expected %s, got %s at cycle %d"
                            % (step, beam, want, (first, last, usable), cycle))
    for step, entries in sorted(by_step.items()):
        checked += 1
        if [beam for beam, _ in entries] != list(range(BEAMS)) or len(set(shot for _, shot in entries)) != 1:
            problems.append("step %d prior bus: beams and shots %s" % (step, entries))
    if not bus_lines:
        problems.append("no prior bus lines in the log")

    # The terrain settings go with the beam 0 request, which the cases that
    # write at the boundary expect in cycle TERRAIN_TAKEN after the tick. The
    # log line of a request carries the cycle after it.
    if case.boundary:
        for step in sorted(set(s[2] for s in case.samples)):
            request = min((c for c, beam in requests if beam == 0 and c > step), default=None)
            checked += 1
            if request != step + TERRAIN_TAKEN + 1:
                problems.append("step at cycle %d: beam 0 prior request logged at cycle %s, expected %d"
                                % (step, request, step + TERRAIN_TAKEN + 1))
    return problems, checked


def corrupt(case, path, out, kind):
    """Copy a log with one value changed."""
    with open(path) as log:
        lines = log.readlines()
    before_reset = max((index for index, (cycle, _) in enumerate(case.frames)
                        if case.resets and cycle < case.resets[0]), default=None)
    for index, text in enumerate(lines):
        parts = text.split()
        if kind in ("window", "view", "late", "terrain", "fault") and parts[0] == "S" and int(parts[1]) >= 5:
            slot = {"window": 3 + 9 * 3 + 2, "view": 3 + 9 * 5 + 6, "late": 3 + 9 * BEAMS,
                    "terrain": 3 + 9 * BEAMS + 1, "fault": 3 + 9 * BEAMS + 2}[kind]
            parts[slot] = str(int(parts[slot]) ^ 1)
            lines[index] = " ".join(parts) + "\n"
            break
        if kind == "prior" and parts[0] == "V":
            parts[2] = str(int(parts[2]) + 1)
            lines[index] = " ".join(parts) + "\n"
            break
        if kind == "frame" and parts[0] == "P":
            del lines[index]
            break
        if kind == "bus" and parts[0] == "B":
            parts[4] = str(int(parts[4]) + 1)
            lines[index] = " ".join(parts) + "\n"
            break
        if kind == "request" and parts[0] == "Q" and parts[2] == "0":
            parts[1] = str(int(parts[1]) + 1)
            lines[index] = " ".join(parts) + "\n"
            break
        if kind == "reset" and parts[0] == "P" and int(parts[1]) == before_reset:
            parts[2] = str(case.resets[0])
            lines[index] = " ".join(parts) + "\n"
            break
        if kind == "end" and parts[0] == "D":
            del lines[index]
            break
    with open(out, "w") as log:
        log.writelines(lines)


def self_test(case, path):
    failures = []
    kinds = ["window", "view", "late", "terrain", "fault", "prior", "frame", "end", "bus"]
    for kind in kinds + (["reset"] if case.resets else []) + (["request"] if case.boundary else []):
        out = path + "." + kind
        corrupt(case, path, out, kind)
        problems, _ = check(case, out)
        if not problems:
            failures.append("check missed a corrupted %s value" % kind)
    return failures


COVERAGE = [
    "acquisition to lock", "locked record accepted", "record locked", "record acquiring",
    "no record at a step", "record with Good clear", "record with K=0", "record with K=2",
    "coasting while locked", "coast limit, back to acquisition", "residual outside the gate",
    "negative residual with a floor", "rate held at +", "rate held at -", "estimate held at 0",
    "estimate held at 2^32-1", "locked window held at 0", "locked window held at 2^24-1",
    "seeded window held at 0", "search low held at 0", "search high held at 4095",
    "prior held at 0", "prior held at 2^24-1", "altitude below a post", "cell on the tile edge",
    "no navigation message held", "tile write", "navigation message", "tile parity hit",
    "seed marked bad", "late record", "record for the wrong sum", "tracker switched on",
    "tracker switched off", "two bad reads in one prior", "counter jump past the step shot",
    "counter jump inside a sum", "return count kept while switched off",
    "record replaced by a later one of its sum", "record followed by one for no sum",
    "both sides transfer in one cycle", "range time held at 2^24-1", "setting written during a step",
    "navigation message ending during a step", "record of the open sum ahead of the step",
    "record of the open sum ahead of the record in use", "navigation names a tile never written",
    "tile written before a core reset", "send-again cleared by the failing post",
    "send-again kept over a write of another post", "terrain setting written before the tick",
    "terrain setting at the last cycle a step takes", "terrain setting at the first cycle after",
    "tracker setting at the last cycle a step takes", "tracker setting at the first cycle after",
    "stale navigation message", "new message clears a stale one", "search widened",
    "widened window with a stale prior", "widened search narrowed by a locked record",
    "lock lost before a locked record, still widened",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["case", "check", "selftest", "coverage"])
    parser.add_argument("name")
    parser.add_argument("path", nargs="*")
    parser.add_argument("--mutant", choices=MUTANTS)
    args = parser.parse_args()
    global mutant
    mutant = args.mutant

    if args.command == "coverage":
        seen = set()
        for name in args.name.split(","):
            seen |= make(name).coverage
        missing = [item for item in COVERAGE if item not in seen]
        print("  %d of %d stimulus items made by the cases" % (len(COVERAGE) - len(missing), len(COVERAGE)))
        for item in missing:
            print("  not made: " + item)
        return 1 if missing else 0

    if mutant == "widen_model_early":
        tracker_model.ACQUIRE_LIMIT = ACQUIRE_LIMIT - 1
    case = make(args.name)
    args.path = args.path[0]

    if args.command == "case":
        with open(args.path, "w") as out:
            out.write("\n".join(case.lines()) + "\n")
        return 0

    if args.command == "check" and mutant:
        # Only samples ahead of the first stimulus change count, so that a
        # mismatch comes from the broken rule and not from other stimulus.
        mutant = None
        tracker_model.ACQUIRE_LIMIT = ACQUIRE_LIMIT
        reference = make(args.name).lines()
        mutant = args.mutant
        if mutant == "widen_model_early":
            tracker_model.ACQUIRE_LIMIT = ACQUIRE_LIMIT - 1
        lines = case.lines()
        change = next((min(int(a.split()[0]), int(b.split()[0])) for a, b in zip(reference, lines) if a != b),
                      None)
        if change is not None:
            case.samples = [sample for sample in case.samples if sample[1] < change]
            case.frames = [frame for frame in case.frames if frame[0] < change]
        print("  %s: mutant %s, stimulus unchanged up to cycle %s" % (args.name, mutant, change))
        if not case.samples:
            print("  %s: no sample ahead of the stimulus change" % args.name)
            return 2

    if args.command == "check":
        problems, checked = check(case, args.path)
        for text in problems[:25]:
            print("  %s: %s" % (args.name, text))
        if len(problems) > 25:
            print("  %s: %d more" % (args.name, len(problems) - 25))
        print("  %s: %d sums, %d values compared, %d mismatches" % (args.name, len(case.windows), checked,
                                                                  len(problems)))
        return 1 if problems else 0

    failures = self_test(case, args.path)
    for text in failures:
        print("  " + text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
