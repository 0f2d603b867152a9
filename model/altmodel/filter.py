# ----------------------------------------------------------------------------
# filter.py : matched filter, Poisson threshold and surface search
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

BINS           = 4096
TAPS           = 8
WEIGHT_MAX     = 15
WEIGHT_SUM_MAX = 16
VALUE_MAX      = (1 << 20) - 1
COUNT_MAX      = 0xFFFF
ACQUIRE        = 0
LOCKED         = 1
WIDTH          = {ACQUIRE: 160, LOCKED: 8}

BG_SHIFT       = 20
BG_SCALE_LIMIT = 1 << 24
MEAN_CLASSES   = 208
BINS_CLASSES   = 13
TABLE_STRIDE   = 256
TABLE_WORDS    = BINS_CLASSES * TABLE_STRIDE
FALSE_RATE     = 2.0 ** -10


def background_scale(mode, period):
    """BG_SCALE register for a mode: bin width over shot period, 2^28 scaled."""
    return round(WIDTH[mode] * (1 << 28) / period)


@dataclass(frozen=True)
class ModeSettings:
    kernel: tuple
    centre: int
    min_count: int
    min_separation: int
    bg_scale: int

    def __post_init__(self):
        if not 1 <= len(self.kernel) <= TAPS:
            raise ValueError(f"kernel has {len(self.kernel)} taps, 1 to {TAPS} allowed")
        if any(not 0 <= weight <= WEIGHT_MAX for weight in self.kernel) or not any(self.kernel):
            raise ValueError(f"kernel weights {self.kernel} must be 0 to {WEIGHT_MAX}, not all 0")
        if sum(self.kernel) > WEIGHT_SUM_MAX:
            raise ValueError(f"kernel weights {self.kernel} add up to more than {WEIGHT_SUM_MAX}")
        if not 0 <= self.min_count <= 0xFFFF:
            raise ValueError(f"minimum count {self.min_count} does not fit 16 bits")
        if not 0 <= self.centre < TAPS:
            raise ValueError(f"kernel centre {self.centre} out of range")
        if not 1 <= self.min_separation <= 255:
            raise ValueError("minimum separation must be 1 to 255 bins")
        if not 0 <= self.bg_scale < BG_SCALE_LIMIT:
            raise ValueError(f"BG_SCALE {self.bg_scale} does not fit 24 bits, shot period too short")

    @property
    def taps(self):
        return tuple(self.kernel) + (0,) * (TAPS - len(self.kernel))

    @property
    def weight_sum(self):
        return sum(self.kernel)


@dataclass(frozen=True)
class FilterConfig:
    acquire: ModeSettings
    locked: ModeSettings
    surfaces: int = 3
    false_rate: float = FALSE_RATE
    tables: dict = field(default=None, compare=False, hash=False)

    def __post_init__(self):
        if not 1 <= self.surfaces <= 3:
            raise ValueError(f"{self.surfaces} surfaces kept, 1 to 3 supported")

    @classmethod
    def default(cls, slots_per_shot=3000, surfaces=3):
        period = slots_per_shot * 800 // 3
        acquire = ModeSettings(kernel=(1,), centre=0, min_count=6, min_separation=2,
                               bg_scale=background_scale(ACQUIRE, period))
        locked = ModeSettings(kernel=(1, 2, 3, 2, 1), centre=2, min_count=12, min_separation=8,
                              bg_scale=background_scale(LOCKED, period))
        return cls(acquire=acquire, locked=locked, surfaces=surfaces)

    def mode(self, mode):
        return self.locked if mode & 1 else self.acquire

    def table(self, mode):
        if self.tables is not None:
            return self.tables[mode & 1]
        return threshold_table(self.mode(mode).taps, self.false_rate)

    def with_tables(self):
        """Copy holding both tables, to hand to worker processes."""
        tables = {ACQUIRE: self.table(ACQUIRE), LOCKED: self.table(LOCKED)}
        return FilterConfig(self.acquire, self.locked, self.surfaces, self.false_rate, tables)

# ----------------------------------------------------------------------------
# Background and table index
# ----------------------------------------------------------------------------


def background_level(in_count, out_count, bg_scale):
    """Expected background per bin, 1/256 count units."""
    return ((in_count + out_count) * bg_scale) >> BG_SHIFT


def filtered_mean(level, weight_sum):
    """Expected filtered background, 1/16 count units, clamped to 16 bits."""
    return min((level * weight_sum) >> 4, 0xFFFF)


def mean_class(mean16):
    """Class of the filtered mean: exact below 32, then 16 classes per octave."""
    if mean16 < 32:
        return mean16
    exponent = mean16.bit_length() - 5
    return 16 * exponent + (mean16 >> exponent)


def class_limit(index):
    """Smallest filtered mean, 1/16 units, above every member of a mean class."""
    if index < 32:
        return index + 1
    exponent = (index >> 4) - 1
    return ((index & 15) + 17) << exponent


def bins_class(searched):
    return max(searched - 1, 0).bit_length()

# ----------------------------------------------------------------------------
# Threshold table
# ----------------------------------------------------------------------------


def filtered_tail(taps, rate, length):
    """P(filtered value >= t) for t < length, when every bin is Poisson(rate).

    Panjer recursion on the compound Poisson sum. The running terms are
    rescaled, because exp(-rate * taps) underflows at the top classes.
    """
    weights = {}
    for weight in taps:
        if weight:
            weights[weight] = weights.get(weight, 0) + 1
    terms = [1.0] + [0.0] * (length - 1)
    for n in range(1, length):
        total = 0.0
        for weight, count in weights.items():
            if weight <= n:
                total += count * weight * terms[n - weight]
        terms[n] = rate * total / n
        if terms[n] > 1e200:
            terms[:n + 1] = [term * 1e-200 for term in terms[:n + 1]]

    tails = [0.0] * (length + 1)
    for n in range(length - 1, -1, -1):
        tails[n] = tails[n + 1] + terms[n]
    norm = tails[0]
    return [tail / norm for tail in tails[:length]]


@lru_cache(maxsize=16)
def threshold_table(taps, false_rate=FALSE_RATE):
    """Threshold words: address bins_class * 256 + mean_class, 16-bit values.

    Each class is evaluated at its upper edge plus one LSB of the floors
    above, and every bin of the search is counted as one trial.
    """
    weight_sum = sum(taps)
    square_sum = sum(weight * weight for weight in taps)
    table = [0xFFFF] * TABLE_WORDS

    for index in range(MEAN_CLASSES):
        mean = (class_limit(index) + 1) / 16.0
        rate = mean / weight_sum
        spread = math.sqrt(rate * square_sum)
        length = int(mean + 16 * spread + 8 * max(taps) + 16)
        tail = filtered_tail(taps, rate, length)

        for searched_class in range(BINS_CLASSES):
            limit = false_rate / (1 << searched_class)
            threshold = next((t for t in range(length) if tail[t] <= limit), 0xFFFF)
            table[searched_class * TABLE_STRIDE + index] = min(threshold, 0xFFFF)
    return tuple(table)


def table_hex(table):
    return "".join(f"{word:04x}\n" for word in table)

# ----------------------------------------------------------------------------
# Matched filter and search
# ----------------------------------------------------------------------------


def matched_filter(counts, settings, low=0, high=BINS - 1):
    """Filtered values of bins low to high as int64, saturated to 20 bits."""
    padded = np.zeros(BINS + 2 * TAPS, dtype=np.int64)
    padded[TAPS:TAPS + BINS] = np.asarray(counts, dtype=np.int64)
    index = np.arange(low, high + 1)
    values = np.zeros(len(index), dtype=np.int64)
    for tap, weight in enumerate(settings.taps):
        if weight:
            values += weight * padded[index + tap - settings.centre + TAPS]
    return np.minimum(values, VALUE_MAX)


@dataclass
class SearchResult:
    surfaces: list
    threshold: int
    level: int
    mean16: int
    searched: int
    groups: list


def search(counts, in_count, out_count, mode, config, low=0, high=BINS - 1):
    """Surfaces of one histogram as (bin, filtered value), earliest first."""
    settings = config.mode(mode)
    low = max(low, 0)
    high = min(high, BINS - 1)
    if high < low:
        raise ValueError(f"empty search region {low} to {high}")
    searched = high - low + 1

    level = background_level(in_count, out_count, settings.bg_scale)
    mean16 = filtered_mean(level, settings.weight_sum)
    address = bins_class(searched) * TABLE_STRIDE + mean_class(mean16)
    threshold = max(config.table(mode)[address], settings.min_count)

    values = matched_filter(counts, settings, low, high)
    above = np.flatnonzero(values >= threshold)

    # Groups close after min_separation bins below threshold in a row
    groups = []
    if len(above):
        breaks = np.flatnonzero(np.diff(above) > settings.min_separation) + 1
        for members in np.split(above, breaks):
            peak = members[int(np.argmax(values[members]))]
            groups.append((int(peak) + low, int(values[peak])))

    return SearchResult(select(groups, config.surfaces), threshold, level, mean16, searched, groups)


def select(groups, surfaces):
    """Keep the first and last groups, then the strongest between them."""
    if len(groups) <= surfaces:
        return list(groups)
    if surfaces == 1:
        return [groups[-1]]
    middle = sorted(groups[1:-1], key=lambda group: (-group[1], group[0]))[:surfaces - 2]
    return [groups[0]] + sorted(middle) + [groups[-1]]

# ----------------------------------------------------------------------------
# Ground outside the terrain prior
# ----------------------------------------------------------------------------

OUTSIDE_PRIOR = 1 << 12


def outside_prior(surfaces, start, mode, prior):
    """Flag bit 12: the last surface's bin lies wholly outside the prior (first, last).

    prior is None when the sum's window was not made by a tracker step, the
    beam was not tracked, or the prior was marked bad.
    """
    if prior is None or not surfaces:
        return False
    first, last = prior
    width = WIDTH[mode & 1]
    low_edge = (start & 0xFFFFFF) + surfaces[-1][0] * width
    return low_edge + width <= first or low_edge > last
