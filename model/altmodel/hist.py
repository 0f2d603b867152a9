# ----------------------------------------------------------------------------
# hist.py : bin mapper, histogram engines and sum scheduler
# ----------------------------------------------------------------------------

from typing import NamedTuple

from . import filter as surface_filter
from . import link, terrain, tracker

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

BEAMS          = 8
BINS           = 4096
COUNT_MAX      = 0xFFFF
WIDTH_ACQUIRE  = 160
WIDTH_LOCKED   = 8
MIN_SHOTS      = 12
COUNTER_MASK   = 0xFFFFFF
CLEAR_CYCLES   = 1024
CORE_MHZ       = 90.0
PRIOR_ENTRIES  = 3

GOOD        = 1 << 0
FAULT       = 1 << 1
SEQUENCE    = 1 << 2
COUNT       = 1 << 3
PARITY      = 1 << 4
NOT_CLEAR   = 1 << 5
CLOCK_GAP   = 1 << 6
AFTER_RESET = 1 << 7
SHOTS       = 1 << 8
SATURATED   = 1 << 9
TABLE_ERROR = 1 << 10
SEED_ERROR  = 1 << 11
OUTSIDE_PRIOR = surface_filter.OUTSIDE_PRIOR

BAD_FLAGS = (FAULT | SEQUENCE | COUNT | PARITY | NOT_CLEAR | CLOCK_GAP | AFTER_RESET | SHOTS
             | TABLE_ERROR | SEED_ERROR)


def bin_of(t, win_start, win_mode):
    if t < win_start:
        return None
    width = WIDTH_LOCKED if win_mode & 1 else WIDTH_ACQUIRE
    index = (t - win_start) // width
    return index if index < BINS else None


class Window(NamedTuple):
    start: int
    mode: int
    low: int = 0
    high: int = BINS - 1
    seed_bad: bool = False


def clamp_shots_per_sum(value):
    value &= 0xFF
    return value if value >= MIN_SHOTS else MIN_SHOTS

# ----------------------------------------------------------------------------
# Closed sum
# ----------------------------------------------------------------------------


class Sum:
    def __init__(self, beam, first_shot, planned, win_start, win_mode, flags=0,
                 low=0, high=BINS - 1, seed_bad=False):
        self.beam = beam
        self.first_shot = first_shot & COUNTER_MASK
        self.planned = planned
        self.win_start = win_start & 0xFFFFFF
        self.win_mode = win_mode & 1
        self.low = low
        self.high = high
        self.flags = flags | (SEED_ERROR if seed_bad else 0)
        self.shots = 1
        self.in_window = 0
        self.out_window = 0
        self.counts = [0] * BINS
        self.open_slot = None
        self.close_slot = None
        self.expect = "exact"
        self.record_flags = None
        self.surfaces = []
        self.lookup = None
        self.flags_free = False
        self.readout = None

    def add_tag(self, t):
        index = bin_of(t, self.win_start, self.win_mode)
        if index is None:
            if self.out_window < 0xFFFFFFFF:
                self.out_window += 1
            return
        if self.in_window < 0xFFFFFFFF:
            self.in_window += 1
        if self.counts[index] >= COUNT_MAX:
            self.flags |= SATURATED
        else:
            self.counts[index] += 1

    def close(self):
        if min(self.shots, 0xFF) != self.planned:
            self.flags |= SHOTS
        if self.flags & BAD_FLAGS:
            self.flags &= ~GOOD
        else:
            self.flags |= GOOD

    @property
    def good(self):
        return bool(self.flags & GOOD)

    @property
    def status(self):
        return [((self.first_shot << 8) | min(self.shots, 0xFF)) & 0xFFFFFFFF,
                (self.beam << 28) | (self.win_mode << 27) | self.win_start,
                self.flags & 0xFFFF,
                self.in_window,
                self.out_window]

    def finish_record(self, added):
        """Final flags of the record: the readout and lookup faults, Good again."""
        flags = self.flags | added
        self.record_flags = (flags & ~GOOD) if flags & BAD_FLAGS else (flags | GOOD)

    @property
    def record_status(self):
        words = self.status
        if self.record_flags is not None:
            words[2] = self.record_flags & 0xFFFF
        return words

    @property
    def record_good(self):
        flags = self.flags if self.record_flags is None else self.record_flags
        return bool(flags & GOOD)

# ----------------------------------------------------------------------------
# Sum scheduler
# ----------------------------------------------------------------------------


class Scheduler:
    def __init__(self, shots_per_sum=100):
        self.register = clamp_shots_per_sum(shots_per_sum)
        self.reset()

    def reset(self):
        self.aligned = False
        self.counter = 0
        self.next_start = 0
        self.sum_start = None
        self.sum_shots = None
        self.remembered = [None] * BEAMS

    def write_shots_per_sum(self, value):
        self.register = clamp_shots_per_sum(value)

    def marker(self, beam, shot):
        """Every MARKER of a locked beam, in arrival order."""
        previous = self.remembered[beam]
        consecutive = previous is not None and shot == (previous + 1) & link.SHOT_MASK
        self.remembered[beam] = shot

        if not self.aligned:
            if consecutive:
                self.aligned = True
                self.counter = shot
                self.next_start = (shot + 1) & COUNTER_MASK
            return

        step = (shot - self.counter) & link.SHOT_MASK
        if step == 1 or (consecutive and 2 <= step < 2048):
            self.counter = (self.counter + step) & COUNTER_MASK
            if ((self.counter - self.next_start) & COUNTER_MASK) < (1 << 23):
                self.sum_start = self.counter
                self.sum_shots = self.register
                self.next_start = (self.counter + self.register) & COUNTER_MASK

# ----------------------------------------------------------------------------
# Histogram engine of one beam
# ----------------------------------------------------------------------------


class Engine:
    def __init__(self, beam, core):
        self.beam = beam
        self.core = core
        self.reset()

    def reset(self):
        self.open = None
        self.last_shot = None
        self.tags_since_marker = 0
        self.after_reset = True
        self.banks = [None, None]
        self.bank = 0

    def tag(self, payload, fault):
        current = self.open
        if current is None:
            return
        if fault:
            current.flags |= FAULT
        current.add_tag(payload)
        self.tags_since_marker += 1

    def marker(self, payload, fault, slot):
        shot, count = link.marker_fields(payload)
        in_sequence = (self.last_shot is not None
                       and shot == (self.last_shot + 1) & link.SHOT_MASK)
        start = self.core.scheduler.sum_start
        opens = (start is not None
                 and shot == start & link.SHOT_MASK
                 and (self.open is None or self.open.first_shot != start))

        # shot just ended
        if self.open is not None:
            if fault:
                self.open.flags |= FAULT
            if not in_sequence:
                self.open.flags |= SEQUENCE
            if count != self.tags_since_marker & 0xFFF:
                self.open.flags |= COUNT
            if not opens:
                self.open.shots += 1

        # bank swap
        if opens:
            self.close(slot)
            if slot < self.core.clear_until:
                raise ModelError(f"beam {self.beam} opens a sum at slot {slot}, "
                                 f"before the clear ends at slot {self.core.clear_until}")
            window = self.core.window_of(self.beam, start)
            flags = AFTER_RESET if self.after_reset else 0
            self.after_reset = False
            self.bank ^= 1
            if not self.core.bank_clear(self.banks[self.bank], slot):
                flags |= NOT_CLEAR
            self.open = Sum(self.beam, start, self.core.scheduler.sum_shots,
                            window.start, window.mode, flags, window.low, window.high,
                            window.seed_bad)
            self.open.open_slot = slot
            self.banks[self.bank] = self.open

        self.last_shot = shot
        self.tags_since_marker = 0

    def close(self, slot, flags=0):
        if self.open is None:
            return
        self.open.flags |= flags
        self.open.close_slot = slot
        self.open.close()
        self.core.closed.append(self.open)
        self.core.hand_over(self.open, slot)
        if self.core.loop is not None:
            self.core.loop.closed(self.open)
        self.open = None

# ----------------------------------------------------------------------------
# Readout of one side
# ----------------------------------------------------------------------------

CYCLES_PER_SLOT = CORE_MHZ / 60.0


class ReadoutTiming(NamedTuple):
    """Core cycles of the readout with nothing held but the threshold lookup."""
    handed: float
    cleared: float
    following: float
    restart: float


# Lower and upper bounds of the close to status word 0 of an idle readout,
# status word 0 to the clear of bin 4,095, status word 0 to that of the next
# waiting bank, and a seizure to the next status word 0 (Histogram Side
# Specification, sections 5.3 and 6.3, Filter Unit Specification, section
# 1.3). A seizure must give the same outcome at both bounds, READOUT_MARGIN
# cycles clear of every edge, or the outcome is not decided. A bin FIFO wait
# behind a dump is not bounded, so a case with cut histograms may dump at
# most one beam a side.
READOUT_BOUNDS = (ReadoutTiming(12.0, 4_100.0, 4_160.0, 7.0),
                  ReadoutTiming(20.0, 4_200.0, 4_260.0, 100.0))
READOUT_MARGIN = 50.0


class SideReadout:
    """Closed banks of one side served in turn at one bound of the timing.

    The turn moves on from the beam of the last histogram served, whether it
    ended with its last bin or was cut short. After a core reset the first of
    several banks handed together is not decided, and neither is anything
    that depends on it until every bank handed so far has been served.
    """

    def __init__(self, timing):
        self.timing = timing
        self.outcome = {}
        self.reset()

    def reset(self):
        self.waiting = []
        self.current = None
        self.last_beam = None
        self.unsure = False
        self.free = 0.0
        self.cut_cycle = None

    def hand_over(self, item, cycle):
        self.waiting.append((item, cycle + self.timing.handed))

    def next_start(self):
        if self.current is not None or not self.waiting:
            return None
        return max(self.free, min(ready for _, ready in self.waiting))

    def advance(self, cycle):
        while True:
            if self.current is not None:
                item, start, guessed = self.current
                finish = start + self.timing.cleared
                if finish > cycle:
                    return
                self.outcome[id(item)] = ("whole", finish)
                self.last_beam = None if guessed else item.beam % 4
                self.free = start + self.timing.following
                self.current = None
                if all(ready > finish for _, ready in self.waiting):
                    self.unsure = False
            start = self.next_start()
            if start is None or start > cycle:
                return
            ready = [entry for entry in self.waiting if entry[1] <= start]
            beams = sorted({entry[0].beam % 4 for entry in ready})
            guessed = self.last_beam is None and len(beams) > 1
            if self.last_beam is None:
                beam = beams[0]
            else:
                beam = min(beams, key=lambda other: (other - self.last_beam - 1) % 4)
            entry = next(entry for entry in ready if entry[0].beam % 4 == beam)
            self.waiting.remove(entry)
            self.current = (entry[0], start, guessed)
            self.unsure = self.unsure or guessed

    def seize(self, item, cycle):
        """Outcome for the readout of item when a sum opens on its bank at cycle."""
        self.advance(cycle)
        where = f"beam {item.beam} sum at shot {item.first_shot}"
        if self.unsure:
            raise UndecidedError(f"{where}: its bank is taken while the readout order after "
                                 f"the core reset is not decided")
        if id(item) in self.outcome:
            if self.outcome[id(item)][1] > cycle - READOUT_MARGIN:
                raise UndecidedError(f"{where}: its bank is taken as its readout ends")
            return "whole"
        if self.current is not None and self.current[0] is item:
            start = self.current[1]
            if start > cycle - READOUT_MARGIN or start + self.timing.cleared < cycle + READOUT_MARGIN:
                raise UndecidedError(f"{where}: its bank is taken as its readout starts or ends")
            self.outcome[id(item)] = ("cut", cycle)
            self.last_beam = item.beam % 4
            self.free = cycle + self.timing.restart
            self.cut_cycle = cycle
            self.current = None
            return "cut"
        entry = next((entry for entry in self.waiting if entry[0] is item), None)
        if entry is None:
            return "whole"

        # Banks handed in this cycle and a cut in this cycle come after the
        # seizure, so only an idle readout about to pick can meet it.
        earlier = [ready for _, ready in self.waiting if ready < cycle + self.timing.handed]
        if self.current is None and earlier and self.cut_cycle != cycle:
            if max(self.free, min(earlier)) < cycle + READOUT_MARGIN:
                raise UndecidedError(f"{where}: its bank is taken as the readout picks a bank")
        self.waiting.remove(entry)
        self.outcome[id(item)] = ("dropped", cycle)
        return "dropped"

    def drain(self):
        self.advance(float("inf"))

# ----------------------------------------------------------------------------
# Core: scheduler and eight engines
# ----------------------------------------------------------------------------


class ModelError(Exception):
    pass


class Core:
    def __init__(self, shots_per_sum=100, windows=None, deliver_lock_marker=True, loop=None,
                 timed_readout=False):
        self.scheduler = Scheduler(shots_per_sum)
        self.windows = list(windows) if windows else [(0, 0)] * BEAMS
        self.loop = loop
        self.clear_until = 0
        self.engines = [Engine(beam, self) for beam in range(BEAMS)]
        self.receivers = [link.Receiver(deliver_lock_marker) for _ in range(BEAMS)]
        self.closed = []
        self.steps = []
        self.planned = [None] * BEAMS
        self.stepped_for = None
        self.silent = set()
        # Untimed, every readout is taken to end before its bank is needed
        self.readouts = None
        if timed_readout:
            self.readouts = [[SideReadout(timing) for timing in READOUT_BOUNDS] for _ in range(2)]

    def core_reset(self, release_slot):
        """Core reset released at release_slot, then both banks are cleared."""
        self.scheduler.reset()
        for engine in self.engines:
            engine.reset()
        for side in self.readouts or []:
            for readout in side:
                readout.reset()
        self.planned = [None] * BEAMS
        self.stepped_for = None
        if self.loop is not None:
            self.loop.core_reset(release_slot)
        self.clear_until = release_slot + int(CLEAR_CYCLES * WORDS_PER_CORE_CYCLE + 0.999)

    def hand_over(self, item, slot):
        if self.readouts is None:
            return
        for readout in self.readouts[item.beam // 4]:
            readout.hand_over(item, slot * CYCLES_PER_SLOT)

    def bank_clear(self, held, slot):
        """False when a sum opening at slot takes the bank of held before its readout ends."""
        if held is None or self.readouts is None:
            return True
        outcomes = {readout.seize(held, slot * CYCLES_PER_SLOT) for readout in self.readouts[held.beam // 4]}
        if len(outcomes) != 1:
            raise UndecidedError(f"beam {held.beam} sum at shot {held.first_shot}: its readout ends "
                                 f"before its bank is taken at one bound of the readout timing only")
        held.readout = outcomes.pop()
        return held.readout == "whole"

    def finish_readout(self):
        """Outcome of every readout once the link has ended and no sum opens."""
        if self.readouts is None:
            return
        for side in self.readouts:
            for readout in side:
                readout.drain()
        for item in self.closed:
            outcomes = {readout.outcome.get(id(item), (None,))[0] for readout in self.readouts[item.beam // 4]}
            if len(outcomes) != 1:
                raise UndecidedError(f"beam {item.beam} sum at shot {item.first_shot}: the readout "
                                     f"outcome differs between the bounds of its timing")
            item.readout = outcomes.pop()

    def window_of(self, beam, first_shot):
        """Window of a sum opening now: the tracker's from the last step, else the registers."""
        planned = self.planned[beam]
        if planned is not None and planned[0] == first_shot:
            return planned[1]
        start, mode = self.windows[beam][:2]
        return Window(start, mode)

    def _step_if_due(self, slot):
        # The trackers step when the counter reaches the shot before the next
        # scheduled sum, which at alignment is the aligning shot itself.
        scheduler = self.scheduler
        if not scheduler.aligned or self.stepped_for == scheduler.next_start:
            return
        if scheduler.counter != (scheduler.next_start - 1) & COUNTER_MASK:
            return
        self.stepped_for = scheduler.next_start
        self.steps.append((scheduler.next_start, slot))
        windows = self.loop.step(scheduler.next_start, slot) if self.loop else [None] * BEAMS
        self.planned = [None if window is None else (scheduler.next_start, window)
                        for window in windows]

    def step(self, beam, item, slot):
        kind, payload, fault = item
        engine = self.engines[beam]
        if kind == link.TAG:
            engine.tag(payload, fault)
            return
        self.scheduler.marker(beam, link.marker_fields(payload)[0])
        self._step_if_due(slot)
        engine.marker(payload, fault, slot)

    def clock_loss(self, beams, slot):
        """Side clock lost: open sums close bad and the receivers search again."""
        for beam in beams:
            self.engines[beam].close(slot, CLOCK_GAP | FAULT)
            self.receivers[beam].reset()
            self.silent.add(beam)

    def run(self, streams, events=None):
        """Feed per-beam link word streams slot by slot in beam order.

        events maps a slot to a list of actions taken before that slot:
        ("core_reset",), ("window", beam, start, mode), ("shots_per_sum", value),
        ("clock_lost", beams), ("clock_back", beams), and any action of the
        window loop.
        """
        events = events or {}
        length = max(len(stream) for stream in streams)
        for slot in range(length):
            if slot in events:
                for action in events[slot]:
                    self._event(action, slot)
            for beam, stream in enumerate(streams):
                if slot >= len(stream) or beam in self.silent:
                    continue
                receiver = self.receivers[beam]
                engine = self.engines[beam]
                was_locked = receiver.state == receiver.LOCKED
                item = receiver.push(stream[slot])
                if was_locked and receiver.state != receiver.LOCKED:
                    engine.close(slot, FAULT)
                if item is None:
                    continue
                if item[0] == link.TAG:
                    engine.tag(item[1], item[2])
                else:
                    self.step(beam, item, slot)
        self.finish_readout()
        return self.closed

    def _event(self, action, slot):
        if action[0] == "core_reset":
            self.core_reset(slot)
        elif action[0] == "window":
            self.windows[action[1]] = (action[2], action[3])
        elif action[0] == "shots_per_sum":
            self.scheduler.write_shots_per_sum(action[1])
        elif action[0] == "clock_lost":
            self.clock_loss(action[1], slot)
        elif action[0] == "clock_back":
            self.silent.difference_update(action[1])
        elif self.loop is not None:
            self.loop.event(action, slot)
        elif action[0] not in ("register", "frame"):
            raise ValueError(f"unknown core event {action[0]}")

WORDS_PER_CORE_CYCLE = 60.0 / CORE_MHZ

# ----------------------------------------------------------------------------
# Window loop: trackers, terrain and their registers
# ----------------------------------------------------------------------------

TRACK_ENABLE   = 0x0030
TRACK_GAINS    = 0x0034
TRACK_GATES    = 0x0038
ACQ_MARGIN     = 0x003C
RANGE_OFFSET   = 0x0040
BEAM_SCALE     = 0x011C
BEAM_STRIDE    = 0x20

TRACK_RESET = {TRACK_ENABLE: 0, TRACK_GAINS: 0x00422080, TRACK_GATES: 0x01000140,
               ACQ_MARGIN: 3202, RANGE_OFFSET: 0}
TRACK_RESET.update({BEAM_SCALE + BEAM_STRIDE * beam: 109302 for beam in range(BEAMS)})
TRACK_MASKS = {TRACK_ENABLE: 0xFF, TRACK_GAINS: 0x0077FFFF, TRACK_GATES: 0xFFFFFFFF,
               ACQ_MARGIN: 0xFFFF, RANGE_OFFSET: 0xFFFFFF}
TRACK_MASKS.update({BEAM_SCALE + BEAM_STRIDE * beam: 0x3FFFF for beam in range(BEAMS)})

OPCODE_TILE       = 0x03
OPCODE_NAVIGATION = 0x04


def tracker_settings(gains, gates):
    lock_sums = (gains >> 16) & 7
    coast_limit = (gains >> 20) & 7
    return tracker.TrackerSettings(alpha=gains & 0xFF, beta=(gains >> 8) & 0xFF,
                                   lock_sums=lock_sums or 1, coast_limit=coast_limit or 1,
                                   gate_acquire=gates & 0xFFFF, gate_locked=gates >> 16)


class UndecidedError(ModelError):
    pass


class WindowLoop:
    """Windows of every scheduled sum, made at the tracker steps.

    The loop also makes each closed sum's record: the surfaces from the
    filter model over the sum's search region and the final flags, with the
    parity faults a case places on the readout and the threshold table.
    """

    def __init__(self, config, hist_faults=(), table_faults=()):
        self.config = config
        self.terrain = terrain.Terrain()
        self.hist_faults = list(hist_faults)
        self.table_faults = [dict(fault, reader=None, errors=0, repaired=None) for fault in table_faults]
        self.bad_posts = set()
        self.lookups = []
        self.history = []
        self.terrain_log = []
        self.written = [False, False]
        self.reset_state()

    def reset_state(self):
        self.registers = dict(TRACK_RESET)
        self.trackers = [tracker.Tracker() for _ in range(BEAMS)]
        self.tracking = [False] * BEAMS
        self.lock_losses = [0] * BEAMS
        self.terrain.core_reset()
        self.starts = []
        self.records = {}
        self.prior_entries = [[] for _ in range(BEAMS)]
        self.tile_hits = 0
        self.resend = [0, 0]
        self.last_fault = [0, 0]

    def core_reset(self, slot=None):
        # The tile RAMs keep their words, so a flipped bit stays.
        self.reset_state()
        if slot is not None:
            self.terrain_log.append((slot, self.terrain_status(), self.terrain_fault()))

    # ------------------------------------------------------------------------
    # Registers and commands
    # ------------------------------------------------------------------------

    def write(self, address, data):
        if address not in TRACK_MASKS:
            return
        value = data & TRACK_MASKS[address]
        if address == TRACK_GAINS:
            if not value & (7 << 16):
                value |= 1 << 16
            if not value & (7 << 20):
                value |= 1 << 20
        self.registers[address] = value

    def terrain_settings(self):
        scales = [self.registers[BEAM_SCALE + BEAM_STRIDE * beam] for beam in range(BEAMS)]
        return terrain.TerrainSettings(beam_scales=scales,
                                       range_offset=self.registers[RANGE_OFFSET],
                                       margin=self.registers[ACQ_MARGIN])

    def event(self, action, slot):
        kind = action[0]
        if kind == "register":
            self.write(action[1], action[2])
        elif kind == "frame" and action[1] == OPCODE_TILE:
            payload = action[2]
            tile = payload[0] & 1
            first = (payload[1] << 8) | payload[2]
            for offset in range((len(payload) - 3) // 2):
                post = (first + offset) % terrain.TILE_POSTS
                self.bad_posts.discard((tile, post))
                if self.resend[tile] and post == self.last_fault[tile]:
                    self.resend[tile] = 0
            self.terrain.write_posts(payload)
            self.written[tile] = True
        elif kind == "frame" and action[1] == OPCODE_NAVIGATION:
            self.terrain.navigate(terrain.decode_navigation(action[2]))
        elif kind == "tile_flip":
            self.bad_posts.add((action[1], action[2]))
        elif kind == "table_write":
            for fault in self.table_faults:
                if (fault["mode"], fault["address"]) == action[1:3] and fault["slot"] < slot:
                    fault["repaired"] = slot
        else:
            raise ValueError(f"unknown loop event {action}")
        self.terrain_log.append((slot, self.terrain_status(), self.terrain_fault()))

    # ------------------------------------------------------------------------
    # Step
    # ------------------------------------------------------------------------

    def prior(self, beam, settings):
        """Prior, whether it is bad, and the failing posts read."""
        if self.terrain.navigation is None:
            return (0, 0), True, []
        tile = self.terrain.navigation["tile"]
        failing = [post for post in self.terrain.cell_posts(beam) if (tile, post) in self.bad_posts]
        bad = bool(failing) or not self.written[tile] or self.terrain.stale()
        return self.terrain.seed(beam, settings), bad, failing

    def step(self, next_start, slot):
        self.starts.append(next_start)
        earlier = self.starts[-3] if len(self.starts) >= 3 else None
        settings = tracker_settings(self.registers[TRACK_GAINS], self.registers[TRACK_GATES])
        places = self.terrain_settings()
        enable = self.registers[TRACK_ENABLE]
        windows = []
        self.terrain.step()
        for beam in range(BEAMS):
            prior, bad, failing = self.prior(beam, places)
            self.keep_prior(beam, next_start, prior if enable >> beam & 1 and not bad else None)
            if not enable >> beam & 1:
                if failing:
                    raise UndecidedError(f"beam {beam} is not tracked but reads a flipped tile post")
                # Held fresh, with its count of returns to acquisition kept
                self.lock_losses[beam] = self.trackers[beam].lock_losses
                self.trackers[beam] = tracker.Tracker(settings)
                self.trackers[beam].lock_losses = self.lock_losses[beam]
                self.tracking[beam] = False
                windows.append(None)
                continue

            # record of the sum two before, bad or good, if it closed
            beam_tracker = self.trackers[beam]
            beam_tracker.settings = settings
            self.tracking[beam] = True
            item = self.records.get((beam, earlier)) if earlier is not None else None
            record = None
            if item is not None:
                record = tracker.Record.from_status(item.record_status, item.surfaces or ())
            window = beam_tracker.update(record, prior)

            if failing:
                if window.mode != surface_filter.ACQUIRE:
                    raise UndecidedError(f"beam {beam} is locked but reads a flipped tile post")
                tile = self.terrain.navigation["tile"]
                self.tile_hits = min(self.tile_hits + 1, 0xFFFF)
                self.resend[tile] = 1
                self.last_fault[tile] = failing[-1]
            seed_bad = bad and window.mode == surface_filter.ACQUIRE
            windows.append(Window(window.start, window.mode, window.low, window.high, seed_bad))
        self.history.append((slot, self.views(windows), self.terrain_status()))
        self.terrain_log.append((slot, self.terrain_status(), self.terrain_fault()))
        return windows

    def keep_prior(self, beam, first_shot, prior):
        # The filter unit holds the priors of the last three steps of a beam
        entries = self.prior_entries[beam]
        entries.append((first_shot & COUNTER_MASK, prior))
        del entries[:-PRIOR_ENTRIES]

    def prior_of(self, beam, first_shot):
        for entry_shot, prior in self.prior_entries[beam]:
            if entry_shot == first_shot:
                return prior
        return None

    def views(self, windows):
        """TRACK_STATUS, TRACK_ESTIMATE, TRACK_RATE and TRACK_WINDOW of every tracked beam."""
        result = []
        for beam in range(BEAMS):
            if not self.tracking[beam]:
                result.append((min(self.lock_losses[beam], 0xFFFF) << 16, 0, 0, 0))
                continue
            state = self.trackers[beam]
            status = (state.mode | (min(state.hits, 7) << 4) | (min(state.coasts, 7) << 8)
                      | (int(state.accepted) << 12) | (min(state.lock_losses, 0xFFFF) << 16))
            window = windows[beam]
            result.append((status, state.estimate & 0xFFFFFFFF, state.rate & 0xFFFFFFFF,
                           window.start | (window.mode << 24)))
        return result

    def terrain_status(self):
        held = int(self.terrain.navigation is not None)
        return (self.tile_hits | (held << 16) | (self.resend[0] << 17) | (self.resend[1] << 18)
                | (int(self.written[0]) << 19) | (int(self.written[1]) << 20) | self.terrain.stale_bit())

    def terrain_fault(self):
        return self.last_fault[0] | (self.last_fault[1] << 16)

    def table_status(self):
        """TABLE_STATUS once every scrub pass after the last event is over."""
        working = sum(1 if fault["copy"] == "working" else fault["errors"] for fault in self.table_faults)
        both = sum(1 for fault in self.table_faults if fault["copy"] == "both" and fault["repaired"] is None)
        return min(working, 0xFFFF) | (min(both, 15) << 28)

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------

    def closed(self, item):
        added = 0
        for fault in self.hist_faults:
            if fault["beam"] != item.beam:
                continue
            if fault["bank"] == "counting" and item.open_slot < fault["slot"] < item.close_slot:
                if item.counts[fault["bin"]]:
                    raise UndecidedError(f"beam {item.beam} bin {fault['bin']} counts "
                                         f"{item.counts[fault['bin']]} tags in the sum of the flip")
                added |= PARITY
            elif fault["bank"] == "closed" and item.close_slot < fault["slot"] <= item.close_slot + fault["reach"]:
                added |= PARITY

        if self.config is not None:
            result = surface_filter.search(item.counts, item.in_window, item.out_window,
                                           item.win_mode, self.config, item.low, item.high)
            address = (surface_filter.bins_class(result.searched) * surface_filter.TABLE_STRIDE
                       + surface_filter.mean_class(result.mean16))
            item.lookup = (item.win_mode, address)
            item.surfaces = result.surfaces
            self.lookups.append((item.close_slot, item.beam, item.win_mode, address))
            for fault in self.table_faults:
                if item.close_slot < fault["slot"] or (fault["mode"], fault["address"]) != item.lookup:
                    continue
                if fault["repaired"] is not None and item.close_slot > fault["repaired"]:
                    continue
                if fault["copy"] == "both":
                    # Bad in both copies: every lookup fails until a table write
                    fault["errors"] += 1
                    added |= TABLE_ERROR
                elif fault["reader"] is None:
                    # The scrub can repair the working word before the lookup
                    # reads it, so flag 10 of this record is not decided.
                    fault["reader"] = item
                    item.flags_free = True
            if surface_filter.outside_prior(item.surfaces, item.win_start, item.win_mode,
                                            self.prior_of(item.beam, item.first_shot)):
                added |= OUTSIDE_PRIOR
        item.finish_record(added)
        self.records[(item.beam, item.first_shot)] = item

