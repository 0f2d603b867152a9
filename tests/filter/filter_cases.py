#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# filter_cases.py : filter unit cases, expected records and log check
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from altmodel import filter as model  # noqa: E402

# ============================================================================
# Constants
# ============================================================================

BINS          = 4096
ACQUIRE       = model.ACQUIRE
LOCKED        = model.LOCKED
MODE_STRIDE   = 3328
SLOTS         = 3000
PERIOD        = SLOTS * 800 // 3
FULL_TAGS     = 2999 * 100
GOOD          = 0x0001
PARITY        = 0x0010
SATURATED     = 0x0200
TABLE_ERROR   = 0x0400
SEED_BAD      = 0x0800
BAD_FLAGS     = 0x0DFE
THROUGHPUT    = BINS + 100
BACKGROUNDS   = (1.0, 0.2, 0.1, 0.03, 0.0)
KERNEL_WORD   = 208
MISMATCH      = (1 << 25, 1 << 26)

DEFAULT = model.FilterConfig.default(SLOTS)


def settings(kernel, centre, min_count, min_separation, bg_scale):
    return model.ModeSettings(kernel=tuple(kernel), centre=centre, min_count=min_count,
                              min_separation=min_separation, bg_scale=bg_scale)


def kernel_word(mode_settings):
    word = 0
    for tap, weight in enumerate(mode_settings.taps):
        word |= weight << (4 * tap)
    return word


def kernel_words(mode_settings):
    """Table words 208 to 210 of a mode: taps 3 to 0, taps 7 to 4, CENTRE."""
    register = kernel_word(mode_settings)
    return [register & 0xFFFF, register >> 16, mode_settings.centre]


def default_table(mode):
    table = list(DEFAULT.table(mode))
    table[KERNEL_WORD:KERNEL_WORD + 3] = kernel_words(DEFAULT.mode(mode))
    return tuple(table)


def settings_line(pair):
    fields = [kernel_word(pair[0]), kernel_word(pair[1]), pair[0].centre, pair[1].centre,
              pair[0].min_count, pair[1].min_count, pair[0].min_separation, pair[1].min_separation,
              pair[0].bg_scale, pair[1].bg_scale]
    return "S " + " ".join(f"{value:x}" for value in fields)


def table_address(mode, searched, in_count, out_count, mode_settings):
    level = model.background_level(in_count, out_count, mode_settings.bg_scale)
    mean16 = model.filtered_mean(level, mode_settings.weight_sum)
    return mode * MODE_STRIDE + model.bins_class(searched) * model.TABLE_STRIDE + model.mean_class(mean16)

# ============================================================================
# Histogram
# ============================================================================


class Histogram:
    def __init__(self, kind, mode, low=0, high=BINS - 1):
        self.kind = kind
        self.mode = mode
        self.low = low
        self.high = high
        self.bins = np.zeros(BINS, dtype=np.int64)
        self.parity = []
        self.flags = GOOD
        self.in_count = 0
        self.out_count = 0
        self.settings = None        # this mode's settings, None keeps the current ones
        self.profile = (0, 0, 0)
        self.events = []            # (bin, text) fired while this histogram streams
        self.throughput = False
        self.length = BINS          # bins sent, fewer for a histogram cut short
        self.stale_kernel = False   # settings change without the table's kernel words

    def words(self, beam, shot):
        start = (shot * 37 + beam * 1000) & 0xFFFFFF
        return [((shot & 0xFFFFFF) << 8) | 100, (beam << 28) | (self.mode << 27) | start,
                self.flags, self.in_count & 0xFFFFFFFF, self.out_count & 0xFFFFFFFF]


def poisson_background(rng, hist, fraction):
    width = model.WIDTH[hist.mode]
    total = int(round(FULL_TAGS * fraction))
    rate = total * width / PERIOD
    hist.bins[:] = rng.poisson(rate, BINS)
    inside = int(hist.bins.sum())
    hist.in_count = inside
    hist.out_count = max(total - inside, 0)
    return rate


def add_return(rng, hist, centre_bin, photons=50.0, spread=0.6):
    count = rng.poisson(photons)
    if hist.mode == LOCKED:
        places = np.rint(rng.normal(centre_bin, spread, count)).astype(np.int64)
    else:
        places = np.floor(centre_bin + rng.uniform(-0.3, 0.3, count)).astype(np.int64)
    places = places[(places >= 0) & (places < BINS)]
    np.add.at(hist.bins, places, 1)
    hist.in_count += len(places)


def finish_counts(hist):
    if hist.bins.max() > 0xFFFF:
        hist.flags |= SATURATED
    hist.bins[:] = np.minimum(hist.bins, 0xFFFF)

# ============================================================================
# Case builder
# ============================================================================


class Builder:
    def __init__(self, surfaces, seed):
        self.surfaces = surfaces
        self.rng = np.random.default_rng(seed)
        self.pick = random.Random(seed)
        self.items = []
        self.initial = {ACQUIRE: default_table(ACQUIRE), LOCKED: default_table(LOCKED)}
        self.current = [DEFAULT.acquire, DEFAULT.locked]

    def add(self, hist):
        self.items.append(hist)
        return hist

    # ------------------------------------------------------------------------
    # Random settings
    # ------------------------------------------------------------------------

    def random_kernel(self):
        taps = self.pick.randint(1, 8)
        while True:
            kernel = [self.pick.randint(0, 15) for _ in range(taps)]
            if any(kernel) and sum(kernel) <= 16:
                return kernel

    def random_settings(self, mode):
        kernel = self.random_kernel()
        centre = self.pick.randint(0, 7)
        bg = model.background_scale(mode, PERIOD)
        bg_scale = self.pick.choice([bg, bg, self.pick.randint(0, (1 << 24) - 1), 0, (1 << 24) - 1])
        return settings(kernel, centre, self.pick.choice([0, 1, 6, 12, self.pick.randint(0, 200)]),
                        self.pick.choice([1, 2, 8, self.pick.randint(1, 255)]), bg_scale)

    def region(self, mode):
        choice = self.pick.random()
        if mode == LOCKED and choice < 0.7:
            return 0, BINS - 1
        if choice < 0.15:
            return 0, BINS - 1
        if choice < 0.25:
            return 0, self.pick.randint(0, 60)
        if choice < 0.35:
            return self.pick.randint(4035, 4095), BINS - 1
        if choice < 0.4:
            low = self.pick.randint(0, BINS - 1)
            return low, low
        width = self.pick.choice([41, 41, 41, 2, 3, 5, 17, 33, 64, 65, 257, 2048, 2049])
        low = self.pick.randint(0, BINS - width)
        return low, low + width - 1

    # ------------------------------------------------------------------------
    # Histogram kinds
    # ------------------------------------------------------------------------

    def scene(self, mode, fraction, returns, photons=50.0):
        low, high = self.region(mode)
        hist = Histogram(f"scene_{'lock' if mode else 'acq'}_{int(fraction * 100)}_{returns}", mode, low, high)
        poisson_background(self.rng, hist, fraction)
        ground = self.pick.uniform(low, high)
        add_return(self.rng, hist, ground, photons)
        for _ in range(returns - 1):
            add_return(self.rng, hist, self.pick.uniform(max(low - 3, 0), min(high + 3, BINS - 1)), photons)
        finish_counts(hist)
        return hist

    def empty(self, mode, fraction):
        low, high = self.region(mode)
        hist = Histogram(f"empty_{'lock' if mode else 'acq'}_{int(fraction * 100)}", mode, low, high)
        poisson_background(self.rng, hist, fraction)
        finish_counts(hist)
        return hist

    def spikes(self, kind, mode, places, values, mode_settings=None, low=0, high=BINS - 1, in_count=None):
        hist = Histogram(kind, mode, low, high)
        for place, value in zip(places, values):
            if 0 <= place < BINS:
                hist.bins[place] = min(value, 0xFFFF)
        hist.in_count = int(hist.bins.sum()) if in_count is None else in_count
        hist.settings = mode_settings
        finish_counts(hist)
        return hist

    def threshold_of(self, mode, mode_settings, searched, in_count=0, out_count=0):
        address = table_address(mode, searched, in_count, out_count, mode_settings)
        return max(self.initial[mode][address - mode * MODE_STRIDE], mode_settings.min_count)

    def ties(self):
        out = []
        # plateau under the locked kernel, equal interior values
        hist = Histogram("tie_plateau", LOCKED)
        at = self.pick.randint(20, 4000)
        hist.bins[at:at + self.pick.randint(5, 12)] = 40
        hist.in_count = int(hist.bins.sum())
        hist.settings = DEFAULT.locked
        out.append(hist)
        # two equal peaks in one acquire group
        single = settings((1,), 0, 6, 2, DEFAULT.acquire.bg_scale)
        at = self.pick.randint(10, 4000)
        out.append(self.spikes("tie_group", ACQUIRE, [at, at + 2, at + 1], [90, 90, 3], single))
        # equal middle peaks for K = 3, several groups
        places = [100 + 40 * k for k in range(7)]
        values = [50, 80, 80, 80, 70, 80, 60]
        out.append(self.spikes("tie_middle", ACQUIRE, places, values, single))
        values = [50, 30, 90, 90, 90, 20, 60]
        out.append(self.spikes("tie_middle_first", ACQUIRE, places, values, single))
        # ties at the search edges
        out.append(self.spikes("tie_edges", ACQUIRE, [0, 1, 4094, 4095], [70, 70, 70, 70], single))
        return out

    def separation(self):
        out = []
        for mode in (ACQUIRE, LOCKED):
            sep = self.pick.choice([1, 2, 3, 8, 20, self.pick.randint(1, 255)])
            mode_settings = settings((1,), 0, 5, sep, model.background_scale(mode, PERIOD))
            threshold = self.threshold_of(mode, mode_settings, BINS)
            for gap in (sep - 1, sep, sep + 1, sep + 2):
                base = self.pick.randint(0, 300)
                places, values = [], []
                at = base
                for _ in range(5):
                    places.append(at)
                    values.append(threshold + self.pick.randint(0, 30))
                    at += gap + 1
                hist = self.spikes(f"sep_{mode}_{sep}_{gap}", mode, places, values, mode_settings, in_count=0)
                out.append(hist)
            # exactly at threshold and one below
            at = self.pick.randint(0, 3000)
            places = [at, at + sep + 1, at + 2 * (sep + 1), at + 3 * (sep + 1)]
            values = [threshold - 1, threshold, threshold - 1, threshold]
            out.append(self.spikes(f"edge_{mode}_{sep}", mode, places, values, mode_settings, in_count=0))
        return out

    def saturation(self):
        out = []
        for kernel in ((4, 4, 4, 4), (15, 1), (2,) * 8, (1, 15), (16 // 16,)):
            if sum(kernel) > 16:
                continue
            mode = self.pick.choice([ACQUIRE, LOCKED])
            mode_settings = settings(kernel, self.pick.randint(0, 7), 12, self.pick.randint(1, 10),
                                     model.background_scale(mode, PERIOD))
            hist = Histogram("saturated", mode)
            poisson_background(self.rng, hist, self.pick.choice(BACKGROUNDS))
            at = self.pick.randint(0, 4080)
            hist.bins[at:at + self.pick.randint(1, 14)] = 70000
            at = self.pick.choice([0, 4090])
            hist.bins[at:at + 6] = 70000
            hist.settings = mode_settings
            finish_counts(hist)
            out.append(hist)
        return out

    def parity(self):
        out = []
        for mode in (ACQUIRE, LOCKED):
            hist = self.scene(mode, self.pick.choice(BACKGROUNDS), 1)
            hist.kind = "parity_inside"
            hist.parity = [self.pick.randint(hist.low, hist.high)]
            out.append(hist)
            hist = self.scene(mode, self.pick.choice(BACKGROUNDS), 1)
            hist.kind = "parity_outside"
            hist.low, hist.high = 100, 140
            hist.parity = [self.pick.choice([0, 99, 141, 4095])]
            out.append(hist)
            hist = self.scene(mode, 1.0, 2)
            hist.kind = "parity_several"
            hist.parity = self.pick.sample(range(BINS), 5)
            out.append(hist)
        return out

    def flags(self):
        out = []
        for flag in (0x0002, 0x0004, 0x0008, 0x0010, 0x0020, 0x0040, 0x0080, 0x0100, SEED_BAD):
            hist = self.scene(self.pick.choice([ACQUIRE, LOCKED]), self.pick.choice(BACKGROUNDS), 1)
            hist.kind = f"flags_{flag:x}"
            hist.flags = flag | (hist.flags & SATURATED)
            out.append(hist)
        return out

    def extremes(self):
        out = []
        for mode in (ACQUIRE, LOCKED):
            for in_count, out_count, bg_scale in ((0xFFFFFFFF, 0xFFFFFFFF, (1 << 24) - 1),
                                                  (0xFFFFFFFF, 0, 1 << 23), (1, 0, 1),
                                                  (12345678, 87654321, 200000)):
                hist = self.scene(mode, 0.1, 1)
                hist.kind = "extreme_counts"
                hist.in_count, hist.out_count = in_count, out_count
                base = self.current[mode] if self.pick.random() < 0.5 else self.random_settings(mode)
                hist.settings = settings(base.kernel, base.centre, base.min_count, base.min_separation, bg_scale)
                out.append(hist)
        return out

    def kernels(self, count):
        out = []
        for index in range(count):
            mode = index & 1
            hist = self.scene(mode, self.pick.choice(BACKGROUNDS), self.pick.randint(0, 4),
                              self.pick.choice([50.0, 50.0, 200.0]))
            hist.kind = "kernel_" + hist.kind
            hist.settings = self.random_settings(mode)
            if self.pick.random() < 0.3:
                near = [hist.low - 1, hist.low - 2, hist.high + 1, hist.high + 3]
                for place in near:
                    if 0 <= place < BINS:
                        hist.bins[place] = 5000
                hist.kind += "_outside"
            finish_counts(hist)
            out.append(hist)
        return out

    def many_groups(self, count):
        out = []
        for _ in range(count):
            mode = self.pick.choice([ACQUIRE, LOCKED])
            mode_settings = settings((1,), 0, 20, self.pick.randint(1, 6), model.background_scale(mode, PERIOD))
            groups = self.pick.randint(3, 9)
            places = sorted(self.pick.sample(range(0, BINS, 16), groups))
            values = [self.pick.choice([30, 40, 50, 60, 60]) for _ in places]
            out.append(self.spikes("many_groups", mode, places, values, mode_settings))
        return out

    def odd_regions(self):
        out = []
        for mode in (ACQUIRE, LOCKED):
            # high below low searches nothing, class_n 0
            hist = self.scene(mode, 1.0, 1)
            hist.kind = "reversed_region"
            hist.low = self.pick.randint(1, BINS - 1)
            hist.high = self.pick.randint(0, hist.low - 1)
            out.append(hist)
            # cut short by the readout, no ro_last and no record
            for length in (self.pick.choice([0, 1, 4095]), self.pick.randint(2, 4094)):
                hist = self.scene(mode, self.pick.choice(BACKGROUNDS), 2)
                hist.kind = f"cut_short_{length}"
                hist.length = length
                out.append(hist)
        return out

    # ------------------------------------------------------------------------
    # Threshold probe: a staircase whose first group above threshold shows it
    # ------------------------------------------------------------------------

    def probe(self, mode, low, high, in_count, out_count, kind):
        mode_settings = settings((1,), 0, 0, 1, model.background_scale(mode, PERIOD))
        hist = Histogram(kind, mode, low, high)
        for step, place in enumerate(range(low, high + 1, 2)):
            hist.bins[place] = step + 1
        hist.in_count, hist.out_count = in_count, out_count
        hist.settings = mode_settings
        return hist

    def address_of(self, hist, mode_settings=None):
        mode_settings = mode_settings or hist.settings or self.current[hist.mode]
        return table_address(hist.mode, hist.high - hist.low + 1, hist.in_count, hist.out_count, mode_settings)

# ============================================================================
# Case list
# ============================================================================


def build(surfaces, full, seed, limit=None):
    builder = Builder(surfaces, seed)
    pick = builder.pick
    scale = 6 if full else 1
    plan = []

    # background only and weak returns, every background, both modes
    for _ in range(scale):
        for mode in (ACQUIRE, LOCKED):
            for fraction in BACKGROUNDS:
                plan += [builder.empty(mode, fraction) for _ in range(2)]
                plan += [builder.scene(mode, fraction, 1) for _ in range(3)]
                plan.append(builder.scene(mode, fraction, 2))
                plan.append(builder.scene(mode, fraction, 3))
                plan.append(builder.scene(mode, fraction, 4, 120.0))

        plan += builder.ties() + builder.separation() + builder.saturation()
        plan += builder.parity() + builder.flags() + builder.extremes()
        plan += builder.kernels(24) + builder.many_groups(8) + builder.odd_regions()

    pick.shuffle(plan)

    # no-stall run for the throughput figure
    quiet = [builder.scene(pick.choice([ACQUIRE, LOCKED]), 1.0, 1) for _ in range(8)]
    for hist in quiet:
        hist.throughput = True
    plan = plan[:20] + quiet + plan[20:]

    for hist in plan:
        if not hist.throughput:
            hist.profile = pick.choice([(0, 0, 0), (10, 10, 10), (30, 30, 50), (5, 60, 5), (50, 5, 80)])
    for hist in plan[:limit]:
        builder.add(hist)
    if limit is not None:
        for hist in builder.items:
            hist.profile = (10, 50, 10)
        return builder

    table_tests(builder)
    fault_tests(builder)
    return builder


def table_tests(builder):
    pick = builder.pick

    # a write of the word the next histogram uses, for each mode
    for mode in (ACQUIRE, LOCKED):
        for width in (64, 41, BINS):
            low = pick.randint(0, BINS - width)
            total = pick.randint(0, 400000)
            probe = builder.probe(mode, low, low + width - 1, total // 2, total - total // 2, f"table_write_{mode}")
            address = builder.address_of(probe)
            value = pick.randint(2, min(width // 2, 1000) - 1)
            builder.items.append(("write", mode, address - mode * MODE_STRIDE, [value]))
            builder.add(probe)
            # a scene that reads the same word
            scene = builder.scene(mode, 0.2, 1)
            scene.low, scene.high = probe.low, probe.high
            scene.in_count, scene.out_count = probe.in_count, probe.out_count
            scene.settings = probe.settings
            scene.kind = f"table_write_scene_{mode}"
            builder.add(scene)

    # a long write of consecutive words
    for mode, totals in ((ACQUIRE, (50000, 200000, 299900)), (LOCKED, (700000, 2000000, 20000000))):
        first = 6 * 256 + 40
        words = [pick.randint(1, 30) for _ in range(126)]
        builder.items.append(("write", mode, first, words))
        for total in totals:
            builder.add(builder.probe(mode, 1000, 1063, total, 0, "table_write_long"))

    # a write past address 3327 leaves the other mode's words alone
    builder.items.append(("write", ACQUIRE, 3325, [9, 9, 9, 9, 9, 9]))
    builder.add(builder.probe(LOCKED, 0, 0, 0, 0, "table_write_end_acquire"))
    builder.items.append(("write", LOCKED, 3327, [7, 7, 7]))
    builder.add(builder.probe(ACQUIRE, 0, 0, 0, 0, "table_write_end_locked"))


def fault_tests(builder):
    pick = builder.pick

    def probe(mode, kind, total=None):
        total = pick.randint(0, 300000) if total is None else total
        return builder.probe(mode, 0, BINS - 1, total, 0, kind)

    def spacer(count=3):
        for _ in range(count):
            builder.add(builder.scene(pick.choice([ACQUIRE, LOCKED]), 0.1, 1))

    # working copy: the hit record is bad, later lookups of the word are right
    first = None
    for mode in (ACQUIRE, LOCKED):
        spacer()
        hit = probe(mode, "fault_working")
        address = builder.address_of(hit)
        builder.items.append(("fault", 0, address, pick.randint(0, 17)))
        builder.add(hit)
        if first is None:
            # a write that meets the reload waits for it and reaches both copies
            first = hit
            builder.items.append(("write", mode, address - mode * MODE_STRIDE, [pick.randint(2, 60)]))
        for _ in range(3):
            builder.add(probe(mode, "fault_working_after", hit.in_count))
    builder.add(probe(first.mode, "fault_write_kept", first.in_count))

    # backup and working copy of one word, then repaired by a write
    spacer()
    mode = pick.choice([ACQUIRE, LOCKED])
    hit = probe(mode, "fault_both")
    address = builder.address_of(hit)
    builder.items.append(("fault", 1, address, pick.randint(0, 15)))
    builder.items.append(("fault", 0, address, pick.randint(0, 17)))
    builder.add(hit)
    for _ in range(3):
        builder.add(probe(mode, "fault_both_after", hit.in_count))
    spacer()
    builder.items.append(("write", mode, address - mode * MODE_STRIDE, [pick.randint(2, 60)]))
    builder.add(probe(mode, "fault_both_repaired", hit.in_count))

    # backup copy alone, read by the reload after a working copy hit elsewhere
    spacer()
    mode = pick.choice([ACQUIRE, LOCKED])
    kept = probe(mode, "fault_backup_word")
    kept_address = builder.address_of(kept)
    builder.items.append(("fault", 1, kept_address, pick.randint(0, 17)))
    hit = probe(1 - mode, "fault_backup_reload")
    builder.items.append(("fault", 0, builder.address_of(hit), pick.randint(0, 17)))
    builder.add(hit)
    spacer(2)
    builder.add(kept)
    builder.add(builder.probe(kept.mode, 0, BINS - 1, kept.in_count, 0, "fault_backup_word_again"))
    spacer()
    builder.items.append(("write", mode, kept_address - mode * MODE_STRIDE, [pick.randint(2, 60)]))
    builder.add(builder.probe(kept.mode, 0, BINS - 1, kept.in_count, 0, "fault_backup_repaired"))
    spacer(2)

    # a kernel register that the table was not made for
    mode = pick.choice([ACQUIRE, LOCKED])
    other = settings((1, 2, 1), 1, 3, 2, model.background_scale(mode, PERIOD))
    stale = probe(mode, "kernel_mismatch")
    stale.settings = other
    stale.stale_kernel = True
    builder.add(stale)
    fixed = probe(mode, "kernel_matched", stale.in_count)
    fixed.settings = other
    builder.add(fixed)
    spacer(2)

# ============================================================================
# Expected records and case file
# ============================================================================


def payload(mode, first, words):
    data = [mode & 1, (first >> 8) & 0xFF, first & 0xFF]
    for word in words:
        data += [(word >> 8) & 0xFF, word & 0xFF]
    return data


class TableState:
    """Both copies of the table as the bench leaves them, and the TABLE_STATUS counts."""

    def __init__(self, initial):
        self.words = {ACQUIRE: list(initial[ACQUIRE]), LOCKED: list(initial[LOCKED])}
        self.working_bad = {}
        self.backup_bad = {}
        self.working_hits = 0
        self.backup_repairs = 0
        self.reloads = 0
        self.both_bad = False
        self.touched = set()

    def value(self, address):
        mode, offset = divmod(address, MODE_STRIDE)
        return self.words[mode][offset]

    def write(self, mode, first, words):
        for offset, word in enumerate(words):
            if first + offset < MODE_STRIDE:
                address = mode * MODE_STRIDE + first + offset
                self.words[mode][first + offset] = word
                self.working_bad.pop(address, None)
                self.backup_bad.pop(address, None)
                self.touched.add(address)

    def flip(self, copy, address, bit):
        bad = self.working_bad if copy == 0 else self.backup_bad
        data = bad.get(address, self.value(address))
        bad[address] = data ^ (1 << bit) if bit < 16 else data
        self.touched.add(address)
        if address in self.working_bad and address in self.backup_bad:
            self.both_bad = True

    def stale(self, mode, mode_settings):
        return self.words[mode][KERNEL_WORD:KERNEL_WORD + 3] != kernel_words(mode_settings)

    def lookup(self, address):
        """Data as read and the parity error. A word bad in the working copy alone starts a reload."""
        if address not in self.working_bad:
            return self.value(address), False
        data = self.working_bad[address]
        self.working_hits += 1
        if address not in self.backup_bad:
            self.reloads += 1
            for other in [other for other in self.backup_bad if other not in self.working_bad]:
                del self.backup_bad[other]
                self.backup_repairs += 1
            self.working_bad = {other: word for other, word in self.working_bad.items() if other in self.backup_bad}
        return data, True

    def status(self, current):
        """TABLE_STATUS once the scrub has repaired every word bad in one copy."""
        if any(address not in self.working_bad for address in self.backup_bad) or \
           any(address not in self.backup_bad for address in self.working_bad):
            raise ValueError("a fault is left for the scrub at the end of the case")
        value = (min(self.backup_repairs, 0xFF) << 16) | min(self.working_hits, 0xFFFF)
        for mode in (ACQUIRE, LOCKED):
            if self.stale(mode, current[mode]):
                value |= MISMATCH[mode]
        return value


def expect(builder, hist, current, state, data=None, error=None):
    """Record words of one histogram, with the threshold word as the table gives it."""
    mode_settings = current[hist.mode]
    searched = hist.high - hist.low + 1
    address = table_address(hist.mode, searched, hist.in_count, hist.out_count, mode_settings)
    if data is None:
        data, error = state.lookup(address)
        error = error or state.stale(hist.mode, mode_settings)
    hist.address, hist.read, hist.error = address, data, error

    status = hist.words(hist.beam, hist.shot)
    flags = status[2]
    if any(place < hist.length for place in hist.parity):
        flags |= PARITY
    if error:
        flags |= TABLE_ERROR
    if flags & BAD_FLAGS:
        flags &= ~GOOD
    record = status[:2] + [flags] + status[3:]

    if searched <= 0:
        hist.threshold = max(data, mode_settings.min_count)
        record.append((hist.high << 16) | (hist.low << 4))
        return record

    tables = {ACQUIRE: tuple(state.words[ACQUIRE]), LOCKED: tuple(state.words[LOCKED])}
    table = list(tables[hist.mode])
    table[address - hist.mode * MODE_STRIDE] = data
    tables[hist.mode] = tuple(table)
    config = model.FilterConfig(current[ACQUIRE], current[LOCKED], builder.surfaces, tables=tables)
    result = model.search(hist.bins, hist.in_count, hist.out_count, hist.mode, config, hist.low, hist.high)
    hist.threshold = result.threshold
    hist.groups = len(result.groups)
    surfaces = result.surfaces
    record.append((hist.high << 16) | (hist.low << 4) | len(surfaces))
    record += [((place & 0xFFF) << 20) | (value & 0xFFFFF) for place, value in surfaces]
    return record


def write_case(builder, path):
    """Case file for the bench, expected records beside it."""
    lines = []
    current = [DEFAULT.acquire, DEFAULT.locked]
    state = TableState(builder.initial)
    pick = builder.pick

    # writes ride on the previous histogram, faults come before this one
    histograms = []
    pending = []
    for item in builder.items:
        if isinstance(item, tuple):
            pending.append(item)
            continue
        item.before = [entry for entry in pending if entry[0] == "fault"]
        item.writes = [entry for entry in pending if entry[0] == "write"]
        pending = []
        histograms.append(item)

    beam = 0
    shot = 1000
    for number, hist in enumerate(histograms):
        hist.beam = beam
        hist.shot = shot
        beam = (beam + 1) & 3
        shot += 100 if beam == 0 else 0

        # an event that the previous histogram cannot carry fires before this one
        def place(at, text):
            previous = histograms[number - 1] if number else None
            if previous is not None and at < previous.length:
                previous.events.append((at, text))
            elif number == 0 and text.startswith("S"):
                lines.append(text)
            else:
                hist.events.append((-1, text))

        wanted = list(current)
        if hist.settings is not None:
            wanted[hist.mode] = hist.settings
        if wanted != current:
            place(pick.randint(64, 2000), settings_line(wanted))
            current = wanted
        writes = list(hist.writes)
        for mode in (ACQUIRE, LOCKED):
            if state.stale(mode, current[mode]) and not (hist.stale_kernel and mode == hist.mode):
                writes.append(("write", mode, KERNEL_WORD, kernel_words(current[mode])))
        at = pick.randint(2000, 3000)
        for _, mode, first, words in writes:
            data = payload(mode, first, words)
            place(at, f"P {len(data):x} " + " ".join(f"{byte:x}" for byte in data))
            state.write(mode, first, words)
            at += 1
        for _, copy, address, bit in hist.before:
            hist.events.append((-1, f"J {copy:x} {address:x} {bit:x}"))
            state.flip(copy, address, bit)

        # The scrub can repair a working word just flipped before the lookup reads it.
        hist.alternative = None
        address = table_address(hist.mode, hist.high - hist.low + 1, hist.in_count, hist.out_count,
                                current[hist.mode])
        if address in state.working_bad and address not in state.backup_bad \
           and any(entry[1] == 0 and entry[2] == address for entry in hist.before):
            right = state.value(address)
            hist.alternative = (right, expect(builder, hist, current, state, right, state.stale(hist.mode,
                                                                                               current[hist.mode])))
        hist.record = expect(builder, hist, current, state)

    # text, now that every event is placed
    for hist in histograms:
        events = sorted(hist.events, key=lambda event: event[0])
        lines.append(f"H {hist.beam:x} {hist.low:x} {hist.high:x} {hist.profile[0]:x} {hist.profile[1]:x} "
                     f"{hist.profile[2]:x} {hist.length:x} {len(events):x}")
        for at, text in events:
            lines.append(f"E {at & 0x1FFF:x} {text}")
        lines.append("V " + " ".join(f"{word:x}" for word in hist.words(hist.beam, hist.shot)))
        words = hist.bins.copy()
        for place in hist.parity:
            words[place] |= 1 << 16
        for start in range(0, BINS, 64):
            lines.append("B " + " ".join(f"{word:x}" for word in words[start:start + 64]))

    # side 1 lookups read words that nothing changes
    quiet = [address for address in range(2 * MODE_STRIDE)
             if address % MODE_STRIDE % 256 < model.MEAN_CLASSES and address not in state.touched]
    chosen = pick.sample(quiet, 64)

    with open(path, "w") as handle:
        handle.write(f"Q {len(chosen):x} " + " ".join(f"{address:x}" for address in chosen) + "\n")
        handle.write("\n".join(lines) + "\nZ\n")

    with open(path + ".expected", "w") as handle:
        handle.write(f"K {builder.surfaces}\n")
        handle.write(f"S {state.status(current):x} {state.reloads} {int(state.both_bad)}\n")
        for mode in (ACQUIRE, LOCKED):
            handle.write(f"I {mode} " + " ".join(f"{word:x}" for word in builder.initial[mode]) + "\n")
        for hist in histograms:
            record = hist.record if hist.length == BINS else []
            handle.write(f"X {hist.kind} {hist.beam} {hist.mode} {hist.low} {hist.high} {hist.length} "
                         f"{int(hist.error)} {int(hist.throughput)} {hist.address} {hist.read} {hist.threshold} "
                         + " ".join(f"{word:x}" for word in record) + "\n")
            if hist.alternative is not None:
                read, words = hist.alternative
                handle.write(f"A {read} " + " ".join(f"{word:x}" for word in words) + "\n")
    return histograms


def coverage(builder, histograms):
    """One line a feature, with how many histograms reach it."""
    surfaces = builder.surfaces
    full = [hist for hist in histograms if hist.length == BINS and hist.high >= hist.low]
    counts = {
        "acquire": sum(1 for hist in histograms if hist.mode == ACQUIRE),
        "locked": sum(1 for hist in histograms if hist.mode == LOCKED),
        "no surface": sum(1 for hist in full if hist.groups == 0),
        f"more groups than K = {surfaces}": sum(1 for hist in full if hist.groups > surfaces),
        "search narrower than 4,096": sum(1 for hist in full if hist.high - hist.low + 1 < BINS),
        "search at bin 0 or 4095": sum(1 for hist in full if hist.low == 0 or hist.high == BINS - 1),
        "saturated bins": sum(1 for hist in histograms if (hist.bins >= 0xFFFF).any()),
        "f = 16 x 65,535": sum(1 for hist in full if any((word & 0xFFFFF) == 16 * 0xFFFF for word in hist.record[6:])),
        "non-default settings": sum(1 for hist in histograms if hist.settings not in (None, DEFAULT.acquire,
                                                                                       DEFAULT.locked)),
        "readout parity bit": sum(1 for hist in histograms if hist.parity),
        "table parity error": sum(1 for hist in histograms if hist.error),
        "table write before": sum(1 for hist in histograms if hist.writes),
        "high below low": sum(1 for hist in histograms if hist.high < hist.low),
        "cut short": sum(1 for hist in histograms if hist.length < BINS),
    }
    return ", ".join(f"{name} {count}" for name, count in counts.items())

# ============================================================================
# Log check
# ============================================================================


class Expected:
    def __init__(self, path):
        self.items = []
        self.initial = {}
        with open(path) as handle:
            for text in handle:
                fields = text.split()
                if fields[0] == "K":
                    self.surfaces = int(fields[1])
                elif fields[0] == "S":
                    self.status = int(fields[1], 16)
                    self.reloads = int(fields[2])
                    self.both_bad = fields[3] == "1"
                elif fields[0] == "A":
                    self.items[-1]["alternative"] = (int(fields[1]), [int(word, 16) for word in fields[2:]])
                elif fields[0] == "I":
                    self.initial[int(fields[1])] = [int(word, 16) for word in fields[2:]]
                elif fields[0] == "X":
                    self.items.append({
                        "kind": fields[1], "beam": int(fields[2]), "mode": int(fields[3]),
                        "low": int(fields[4]), "high": int(fields[5]), "length": int(fields[6]),
                        "error": fields[7] == "1", "throughput": fields[8] == "1",
                        "address": int(fields[9]), "read": int(fields[10]), "threshold": int(fields[11]),
                        "record": [int(word, 16) for word in fields[12:]], "alternative": None})


def read_inputs(case_path):
    """Readout words of every histogram as the bench logs them, in order."""
    words = []
    histograms = 0
    with open(case_path) as handle:
        for text in handle:
            fields = text.split()
            if not fields:
                continue
            if fields[0] == "H":
                beam = int(fields[1], 16)
                length = int(fields[7], 16)
                index = 0
                histograms += 1
            elif fields[0] == "V":
                words += [f"f 1 {number:03x} {beam:x} {int(word, 16):08x} 0" for number, word in enumerate(fields[1:])]
            elif fields[0] == "B":
                for word in fields[1:]:
                    if index < length:
                        words.append(f"f 0 {index:03x} {beam:x} {int(word, 16):08x} {int(index == BINS - 1)}")
                    index += 1
    return histograms, words


def read_log(lines):
    log = {"fo": [], "rec": [], "lookups": [], "done": [], "status": [], "starts": [], "fo_last": [],
           "errors": [], "faults": [], "end": None, "writes": []}
    for number, text in enumerate(lines):
        fields = text.split()
        if not fields:
            continue
        key = fields[0]
        try:
            if key == "f":
                log["fo"].append(" ".join(fields))
            elif key == "r":
                log["rec"].append(tuple(int(value, 16) for value in fields[1:4]) + (int(fields[4]),))
            elif key == "l":
                log["fo_last"].append(int(fields[1]))
            elif key == "L":
                log["lookups"].append(tuple(int(value) for value in fields[1:4]))
            elif key == "D":
                log["done"].append(tuple(int(value) for value in fields[1:5]))
            elif key == "T":
                log["status"].append((int(fields[1]), int(fields[2], 16)))
            elif key == "I":
                log["starts"].append(int(fields[1]))
            elif key == "J":
                log["faults"].append(tuple(int(value) for value in fields[1:5]))
            elif key == "P":
                log["writes"].append(int(fields[1]))
            elif key == "E":
                log["errors"].append(text.strip())
            elif key == "END":
                log["end"] = int(fields[1])
            else:
                log["errors"].append(f"unparsed log line {number + 1}: {text.strip()}")
        except (ValueError, IndexError):
            log["errors"].append(f"unparsed log line {number + 1}: {text.strip()}")
    return log


def lookups_of(log, side):
    """Lookups of one side, a request held over several cycles counted once."""
    events = sorted([(entry[0], 0, entry) for entry in log["lookups"] if entry[1] == side]
                    + [(entry[0], 1, entry) for entry in log["done"] if entry[1] == side])
    lookups, open_request, previous = [], False, None
    for cycle, kind, entry in events:
        if kind == 1:
            open_request = False
            continue
        if not (open_request and previous == cycle - 1):
            lookups.append(entry)
        open_request, previous = True, cycle
    return lookups


RULES = {
    0: "status word 0 passes unchanged (Filter Unit Specification, section 7.2)",
    1: "status word 1 passes unchanged (Filter Unit Specification, section 7.2)",
    2: "final flags: bit 4 on a bin word with bit 16, bit 10 on tl_error, Good cleared "
       "(Filter Unit Specification, section 7.2, Interface, section 5.1)",
    3: "status word 3 passes unchanged (Filter Unit Specification, section 7.2)",
    4: "status word 4 passes unchanged (Filter Unit Specification, section 7.2)",
    5: "search word: last bin 27:16, first bin 15:4, surfaces found 3:0 (Filter Unit Specification, section 7.2)",
}
SURFACE_RULE = ("surface word {bin << 20 | f}: peaks of the groups above threshold, ties to the lowest bin, "
                "first, last and best middle kept (Filter Unit Specification, sections 6 and 7)")


def describe(item, number):
    mode = "locked" if item["mode"] else "acquire"
    return (f"histogram {number} ({item['kind']}, beam {item['beam']}, {mode}, "
            f"search {item['low']} to {item['high']})")


def check(case_path, lines, report=print, loaded=None):
    expected, (histograms, sent) = loaded or (Expected(case_path + ".expected"), read_inputs(case_path))
    log = read_log(lines)
    items = expected.items
    problems = []

    def fail(text):
        problems.append(text)

    for text in log["errors"]:
        fail(f"bench: {text}")
    if log["end"] is None:
        fail("bench: no END line, the run did not finish")
    if histograms != len(items):
        fail(f"case file holds {histograms} histograms, expected file {len(items)}")

    # pass-through, word for word, in the log's own form
    passed = sum(1 for a, b in zip(sent, log["fo"]) if a == b)
    for position, (want, got) in enumerate(zip(sent, log["fo"])):
        if want != got:
            fail(f"pass-through word {position}: expected '{want[2:]}', got '{got[2:]}' as status index beam "
                 f"data last (every readout word passes unchanged, Filter Unit Specification, section 1)")
            break
    if len(log["fo"]) != len(sent):
        fail(f"pass-through carried {len(log['fo'])} words, {len(sent)} were sent")

    # records, one per complete histogram and in order
    records, current = [], []
    for data, beam, last, cycle in log["rec"]:
        current.append((data, beam, cycle))
        if last:
            records.append(current)
            current = []
    if current:
        fail(f"record stream ends with {len(current)} words and no rec_last")
    owners = [number for number, item in enumerate(items) if item["record"]]
    if len(records) != len(owners):
        fail(f"{len(records)} records for {len(owners)} complete histograms (one record per histogram, "
             f"none for a histogram cut short, Filter Unit Specification, sections 1 and 9)")

    # stream order: bins of k, record of k, then histogram k + 1
    for serial, (number, got) in enumerate(zip(owners, records)):
        if serial < len(log["fo_last"]) and got[0][2] <= log["fo_last"][serial]:
            fail(f"{describe(items[number], number)}: record offered at cycle {got[0][2]}, before its last bin "
                 f"left fo_* at cycle {log['fo_last'][serial]} (Filter Unit Specification, section 1.2)")
            break
        if number + 1 < len(log["starts"]) and log["starts"][number + 1] < got[-1][2]:
            fail(f"{describe(items[number], number)}: next status word 0 taken at cycle {log['starts'][number + 1]}, "
                 f"before the record ended at cycle {got[-1][2]} (Filter Unit Specification, section 1.2)")
            break

    lookups = lookups_of(log, 0)
    answers = [entry for entry in log["done"] if entry[1] == 0]
    aligned = len(lookups) == len(items) and len(answers) == len(items)
    if not aligned:
        fail(f"side 0 made {len(lookups)} lookups with {len(answers)} answers for {len(items)} histograms "
             f"(one lookup a histogram, Filter Unit Specification, section 1)")

    # a working word repaired by the scrub before its lookup takes the other outcome
    scrubbed = 0
    for number, item in enumerate(items):
        if aligned and item["alternative"] is not None and answers[number][3] == 0:
            item["read"], item["record"] = item["alternative"]
            item["error"] = False
            scrubbed += 1
            report(f"NOTE {describe(item, number)}: the scrub repaired the flipped word before the lookup")

    exact = 0
    for number, item in enumerate(items):
        name = describe(item, number)
        if aligned:
            asked, answer = lookups[number], answers[number]
            if asked[2] != item["address"]:
                fail(f"{name}: lookup address {asked[2]}, expected {item['address']} "
                     f"(mode * 3328 + class_n * 256 + class_m, Filter Unit Specification, sections 3 and 4)")
            elif answer[2] != item["read"] or answer[3] != int(item["error"]):
                fail(f"{name}: table word {item['address']} answered {answer[2]} error {answer[3]}, expected "
                     f"{item['read']} error {int(item['error'])} (Filter Unit Specification, section 5)")
            if answer[0] - asked[0] < 3:
                fail(f"{name}: lookup answered {answer[0] - asked[0]} cycles after tl_valid (at least 3, Design, "
                     f"section 2.3.1)")
    for number, got in zip(owners, records):
        item = items[number]
        name = describe(item, number)
        want = item["record"]
        words = [word for word, _, _ in got]
        beams = {beam for _, beam, _ in got}
        if beams != {item["beam"]}:
            fail(f"{name}: rec_beam {sorted(beams)}, expected {item['beam']}")
        if words == want:
            exact += 1
            continue
        for index in range(max(len(words), len(want))):
            got_word = words[index] if index < len(words) else None
            want_word = want[index] if index < len(want) else None
            if got_word != want_word:
                got_text = "none" if got_word is None else f"{got_word:08x}"
                want_text = "none" if want_word is None else f"{want_word:08x}"
                fail(f"{name}: record word {index} expected {want_text} got {got_text} "
                     f"({RULES.get(index, SURFACE_RULE)}); threshold {item['threshold']} from table word "
                     f"{item['address']} = {item['read']}")
                break

    # threshold table status, reloads and lookups that meet them
    trace = log["status"]
    final = trace[-1][1] if trace else 0
    if final != expected.status:
        fail(f"TABLE_STATUS at the end {final:08x}, expected {expected.status:08x} (bits 15:0 working words bad, "
             f"23:16 backup words repaired, 26:25 kernel mismatch, 31:28 words bad in both copies, "
             f"Filter Unit Specification, sections 5.3 and 5.5)")
    reloads, previous = 0, 0
    for _, value in trace:
        if value & (1 << 24) and not previous & (1 << 24):
            reloads += 1
        previous = value
    if reloads != expected.reloads - scrubbed:
        fail(f"TABLE_STATUS bit 24 rose {reloads} times, expected {expected.reloads - scrubbed} reloads "
             f"(one for each lookup of a word bad in the working copy alone, Filter Unit Specification, section 5.5)")
    if expected.both_bad and not any(value >> 28 for _, value in trace):
        fail("TABLE_STATUS bits 31:28 never counted the word bad in both copies (Filter Unit Specification, "
             "section 5.5)")

    def reloading(cycle):
        value = 0
        for when, seen in trace:
            if when > cycle:
                break
            value = seen
        return bool(value & (1 << 24))

    for side in (0, 1):
        asked_side = lookups_of(log, side)
        answered = [entry for entry in log["done"] if entry[1] == side]
        for (asked_at, _, address), (done_at, _, _, _) in zip(asked_side, answered):
            if reloading(asked_at) and reloading(done_at):
                fail(f"side {side} lookup of word {address} at cycle {asked_at}, during a reload, answered at "
                     f"cycle {done_at} before the reload ended (Filter Unit Specification, section 5.5)")
                break

    # side 1 lookups read words that never change
    initial = expected.initial
    side_one = [entry for entry in log["done"] if entry[1] == 1]
    asked = lookups_of(log, 1)
    if len(asked) != len(side_one):
        fail(f"side 1: {len(asked)} lookups, {len(side_one)} answers")
    def status_at(cycle):
        value = 0
        for when, seen in trace:
            if when > cycle:
                break
            value = seen
        return value

    for (cycle, _, address), (done, _, data, error) in zip(asked, side_one):
        mode, offset = divmod(address, MODE_STRIDE)
        stale = (status_at(cycle) | status_at(done)) & MISMATCH[mode]
        if (error and not stale) or data != initial[mode][offset]:
            fail(f"side 1 lookup of word {address} at cycle {cycle}: got {data} error {error}, "
                 f"expected {initial[mode][offset]}")
            break
        if done - cycle < 3:
            fail(f"side 1 lookup at cycle {cycle} answered after {done - cycle} cycles (at least 3, Design, "
                 f"section 2.3.1)")
            break

    # throughput
    starts = log["starts"]
    gaps = [starts[number + 1] - starts[number] for number in range(min(len(items), len(starts)) - 1)
            if items[number]["throughput"] and items[number + 1]["throughput"]]
    planned = sum(1 for number in range(len(items) - 1)
                  if items[number]["throughput"] and items[number + 1]["throughput"])
    if not planned:
        report("throughput: not measured, this case has no run without backpressure")
    elif len(gaps) != planned:
        fail(f"throughput: {len(gaps)} of {planned} intervals without backpressure were measured")
    else:
        report(f"throughput: {max(gaps)} cycles per histogram at most, {sum(gaps) / len(gaps):.1f} mean, "
               f"over {len(gaps)} intervals with no stall or backpressure (limit {THROUGHPUT})")
        if max(gaps) > THROUGHPUT:
            fail(f"throughput: {max(gaps)} cycles per histogram, above {THROUGHPUT}")

    report(f"records: {exact} of {len(owners)} bit-exact ({sum(1 for item in items if item['error'])} with a "
           f"table parity error), {len(items) - len(owners)} histograms cut short; pass-through {passed} of "
           f"{len(sent)} words; lookups {len(lookups)} side 0, {len(asked)} side 1; "
           f"TABLE_STATUS {final:08x}, {reloads} reloads")
    for text in problems[:30]:
        report(f"ERROR {text}")
    if len(problems) > 30:
        report(f"ERROR ... {len(problems) - 30} more")
    return not problems

# ============================================================================
# Check of the check
# ============================================================================


def selftest(case_path, lines):
    """Each damaged log must fail."""
    quiet = []
    results = []
    loaded = (Expected(case_path + ".expected"), read_inputs(case_path))

    def mutated(name, change):
        copy = list(lines)
        if not change(copy):
            results.append((name, False, "no line to change"))
            return
        caught = not check(case_path, copy, report=quiet.append, loaded=loaded)
        results.append((name, caught, ""))

    def find(copy, key, nth=0, test=lambda fields: True):
        seen = 0
        for number, text in enumerate(copy):
            fields = text.split()
            if fields and fields[0] == key and test(fields):
                if seen == nth:
                    return number
                seen += 1
        return None

    def flip_record_bit(copy):
        number = find(copy, "r", 7)
        if number is None:
            return False
        fields = copy[number].split()
        fields[1] = f"{int(fields[1], 16) ^ (1 << 20):x}"
        copy[number] = " ".join(fields)
        return True

    def flip_flag(copy):
        number = find(copy, "r", 2)
        if number is None:
            return False
        fields = copy[number].split()
        fields[1] = f"{int(fields[1], 16) ^ 1:x}"
        copy[number] = " ".join(fields)
        return True

    def change_passthrough(copy):
        number = find(copy, "f", 5000)
        if number is None:
            return False
        fields = copy[number].split()
        fields[4] = f"{int(fields[4], 16) ^ 0x8:x}"
        copy[number] = " ".join(fields)
        return True

    def drop_record(copy):
        numbers = [n for n, text in enumerate(copy) if text.startswith("r ")]
        ends = [n for n in numbers if copy[n].split()[3] == "1"]
        if not ends:
            return False
        for number in reversed([n for n in numbers if n <= ends[0]]):
            del copy[number]
        return True

    def swap_records(copy):
        numbers = [n for n, text in enumerate(copy) if text.startswith("r ")]
        if len(numbers) < 20:
            return False
        copy[numbers[0]], copy[numbers[9]] = copy[numbers[9]], copy[numbers[0]]
        return True

    def slow_down(copy):
        numbers = [n for n, text in enumerate(copy) if text.startswith("I ")]
        if not numbers:
            return False
        shift = 0
        for n in numbers:
            copy[n] = f"I {int(copy[n].split()[1]) + shift}"
            shift += 200
        return True

    def hide_table_error(copy):
        expected = Expected(case_path + ".expected")
        owners = [n for n, item in enumerate(expected.items) if item["record"]]
        target = next((serial for serial, n in enumerate(owners) if expected.items[n]["error"]), None)
        if target is None:
            return False
        groups, current = [], []
        for number, text in enumerate(copy):
            fields = text.split()
            if fields and fields[0] == "r":
                current.append(number)
                if fields[3] == "1":
                    groups.append(current)
                    current = []
        if target >= len(groups) or len(groups[target]) < 3:
            return False
        flags = groups[target][2]
        parts = copy[flags].split()
        parts[1] = f"{(int(parts[1], 16) & ~TABLE_ERROR) | GOOD:x}"
        copy[flags] = " ".join(parts)
        return True

    def no_counter(copy):
        changed = False
        for number, text in enumerate(copy):
            if text.startswith("T "):
                fields = text.split()
                fields[2] = f"{int(fields[2], 16) & ~0xFFFF:x}"
                copy[number] = " ".join(fields)
                changed = True
        return changed

    def drop_reload(copy):
        changed = False
        for number, text in enumerate(copy):
            if text.startswith("T "):
                fields = text.split()
                fields[2] = f"{int(fields[2], 16) & ~(1 << 24):x}"
                copy[number] = " ".join(fields)
                changed = True
        return changed

    def no_end(copy):
        number = find(copy, "END")
        if number is None:
            return False
        del copy[number]
        return True

    def change_field(key, field, value, nth=0, test=lambda fields: True):
        def change(copy):
            number = find(copy, key, nth, test)
            if number is None:
                return False
            fields = copy[number].split()
            fields[field] = value(fields[field])
            copy[number] = " ".join(fields)
            return True
        return change

    side_zero = lambda fields: fields[2] == "0"
    side_one = lambda fields: fields[2] == "1"
    damages = [
        ("lookup_address", change_field("L", 3, lambda text: str(int(text) ^ 1), 5, side_zero)),
        ("lookup_data", change_field("D", 3, lambda text: str(int(text) ^ 4), 5, side_zero)),
        ("side_one_data", change_field("D", 3, lambda text: str(int(text) ^ 1), 5, side_one)),
        ("side_one_latency", change_field("D", 1, lambda text: str(int(text) - 4), 5, side_one)),
        ("record_beam", change_field("r", 2, lambda text: f"{int(text, 16) ^ 1:x}", 40)),
        ("record_before_bins", change_field("r", 4, lambda text: "0", 0)),
        ("bench_error", lambda copy: copy.insert(len(copy) // 2, "E fo word changed or withdrawn") or True),("record_bit", flip_record_bit), ("good_flag", flip_flag),
               ("passthrough_word", change_passthrough), ("missing_record", drop_record),
               ("record_order", swap_records), ("throughput", slow_down), ("drop_reload", drop_reload),
               ("table_flag_hidden", hide_table_error), ("table_counter", no_counter),
               ("unfinished_run", no_end)]

    # each damaged copy is checked in its own process
    children = []
    for name, change in damages:
        reader, writer = os.pipe()
        child = os.fork()
        if child == 0:
            os.close(reader)
            mutated(name, change)
            os.write(writer, b"1" if results[-1][1] else b"0")
            os._exit(0)
        os.close(writer)
        children.append((name, child, reader))
    for name, child, reader in children:
        answer = os.read(reader, 1)
        os.close(reader)
        os.waitpid(child, 0)
        results.append((name, answer == b"1", "" if answer else "no answer"))
    ok = True
    for name, caught, note in results:
        print(f"{'caught' if caught else 'MISSED'} {name} {note}".rstrip())
        ok = ok and caught
    return ok

# ============================================================================
# Command line
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["case", "check", "selftest"])
    parser.add_argument("case")
    parser.add_argument("log", nargs="?")
    parser.add_argument("--surfaces", type=int, default=3)
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--histograms", type=int, help="first histograms of the plan alone, no table tests")
    args = parser.parse_args()

    if args.action == "case":
        builder = build(args.surfaces, args.full, args.seed, args.histograms)
        histograms = write_case(builder, args.case)
        print(f"{len(histograms)} histograms: {coverage(builder, histograms)}")
        return 0
    with open(args.log) as handle:
        lines = handle.read().splitlines()
    if args.action == "check":
        return 0 if check(args.case, lines) else 1
    return 0 if selftest(args.case, lines) else 1


if __name__ == "__main__":
    sys.exit(main())
