# ----------------------------------------------------------------------------
# science.py : band selection and tag packet payloads
# ----------------------------------------------------------------------------

import math
from typing import NamedTuple

from . import hist, packets

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

BINS             = 4096
WIDTH_ACQUIRE    = 160
WIDTH_LOCKED     = 8
HALF_WIDTH_MASK  = 0xFFFFF
HALF_WIDTH_RESET = 2830
ENABLE_RESET     = 0x00
ENABLE_ALL       = 0xFF
PACKET_TAGS      = 255
OFFSET_LIMIT     = 256
SHOT_MASK        = 0xFFF
COUNTER_MASK     = 0xFFFFFF
DROP_MAX         = 0x7F
LINK_FAULT       = 1 << 31

# Lane words of one packet outside its tags: sync word, header (2), first
# shot word and CRC.
PACKET_OVERHEAD  = 5

# Signal photons per shot in the band that the default band is sized for:
# three surfaces at 0.5 photons per shot each.
SIGNAL_IN_BAND   = 1.5

BAND_HALF_WIDTH  = 0x0088
BAND_ENABLE      = 0x008C
TAG_DROPS        = 0x0090


class Band(NamedTuple):
    low: int
    high: int

    def holds(self, time):
        return self.low <= time < self.high


def band_of(win_start, win_mode, half_width):
    """Band of a sum: half_width either side of the window centre, high end open."""
    width = WIDTH_LOCKED if win_mode & 1 else WIDTH_ACQUIRE
    centre = (win_start & COUNTER_MASK) + BINS // 2 * width
    half_width &= HALF_WIDTH_MASK
    return Band(centre - half_width, centre + half_width)


def shot_of(sum_start, marker_shot):
    """24-bit shot number of a MARKER of the sum that opened at sum_start."""
    step = (marker_shot - sum_start) & SHOT_MASK
    return (sum_start + step) & COUNTER_MASK

# ----------------------------------------------------------------------------
# Event streams
# ----------------------------------------------------------------------------
#
# One beam's stream as the band selector sees it, in order:
#   ("open", sum_start, win_start, win_mode, half_width, enable)
#   ("marker", shot)          every MARKER of the open sum, the opening one first
#   ("tag", time)             every TAG of the open sum
#   ("fault",)                a failed word is reported with the next event,
#                             or the sum closes on a loss of lock or clock
#   ("close",)                the sum closes, with or without a MARKER
# A sum that closes at the MARKER opening the next one gives "close", then
# "open" and "marker". A fault reported with that MARKER comes before its
# "close", because it belongs to the sum that closes.


def sum_events(sum_start, win_start, win_mode, shots, half_width=HALF_WIDTH_RESET,
               enable=False, close=True):
    """Events of one sum, shots being (MARKER shot number, tag times) pairs."""
    events = [("open", sum_start & COUNTER_MASK, win_start & COUNTER_MASK, win_mode & 1,
               half_width & HALF_WIDTH_MASK, bool(enable))]
    for marker_shot, tags in shots:
        events.append(("marker", marker_shot & SHOT_MASK))
        events.extend(("tag", time) for time in tags)
    if close:
        events.append(("close",))
    return events


class Packet(NamedTuple):
    first_shot: int
    dropped: int
    tags: tuple
    link_fault: bool = False

    @property
    def payload(self):
        words = [(LINK_FAULT if self.link_fault else 0) | (min(self.dropped, DROP_MAX) << 24)
                 | self.first_shot]
        words.extend(((offset & 0xFF) << 24) | (time & 0xFFFFFF) for offset, time in self.tags)
        return words


class BeamResult(NamedTuple):
    packets: list
    selected: int
    drops: int
    pending_drops: int


def select_and_pack(events, dropped=()):
    """Tag packets of one beam from its event stream.

    dropped holds the indices, in selection order, of selected tags that the
    FIFO refused. A packet closes after its 255th selected tag, at a MARKER
    not 0 to 255 shots after its first shot, and at the close of its sum, so
    its boundaries depend on the stream alone. A packet whose tags were all
    dropped is not sent, and its drops are reported by the next packet sent.
    A packet carries the link fault mark when a "fault" event of its sum
    came before its close.
    """
    dropped = set(dropped)
    result = []
    open_packet = None
    shot = 0
    sum_start = 0
    enabled = False
    band = Band(0, 0)
    selected = 0
    drops = 0
    pending = 0
    sum_fault = False

    def finish():
        nonlocal open_packet, pending
        first_shot, chosen, kept = open_packet
        if kept:
            result.append(Packet(first_shot, min(pending, DROP_MAX), tuple(kept), sum_fault))
            pending = 0
        open_packet = None

    for event in events:
        kind = event[0]
        if kind == "open":
            _, sum_start, win_start, win_mode, half_width, enabled = event
            band = band_of(win_start, win_mode, half_width)
            sum_fault = False
        elif kind == "fault":
            sum_fault = True
        elif kind == "close":
            if open_packet is not None:
                finish()
        elif kind == "marker":
            shot = shot_of(sum_start, event[1])
            if open_packet is not None and (shot - open_packet[0]) & COUNTER_MASK >= OFFSET_LIMIT:
                finish()
        elif kind == "tag":
            time = event[1]
            if not (enabled and band.holds(time)):
                continue
            if open_packet is None:
                open_packet = (shot, [0], [])
            first_shot, chosen, kept = open_packet
            if selected in dropped:
                drops += 1
                pending += 1
            else:
                kept.append(((shot - first_shot) & COUNTER_MASK, time))
            selected += 1
            chosen[0] += 1
            if chosen[0] == PACKET_TAGS:
                finish()
        else:
            raise ValueError(f"unknown science event {event}")
    return BeamResult(result, selected, drops, min(pending, DROP_MAX))


def tag_packets(beam, result, first_sequence=0, refused=0):
    """Whole type 2 packets of one beam, numbered from first_sequence."""
    return [packets.build_packet(packets.TAGS, beam, first_sequence + index, refused, item.payload)
            for index, item in enumerate(result.packets)]

# ----------------------------------------------------------------------------
# Selector events of a whole case
# ----------------------------------------------------------------------------


class SelectorEngine(hist.Engine):
    """Histogram engine that also logs what the mapper tap shows its selector."""

    def tag(self, payload, fault):
        if self.open is not None:
            if fault:
                self.core.selector_events[self.beam].append(("fault",))
            self.core.selector_events[self.beam].append(("tag", payload))
        super().tag(payload, fault)

    def marker(self, payload, fault, slot):
        before = self.open
        if fault and before is not None:
            self.core.selector_events[self.beam].append(("fault",))
        super().marker(payload, fault, slot)
        current = self.open
        if current is None:
            return
        events = self.core.selector_events[self.beam]
        if current is not before:
            events.append(("open", current.first_shot, current.win_start, current.win_mode,
                           self.core.band_half_width, bool(self.core.band_enable >> self.beam & 1)))
            self.core.openings.append(slot)
            self.core.sum_slots[self.beam].append([slot, None])
        events.append(("marker", (payload >> 12) & SHOT_MASK))

    def close(self, slot, flags=0):
        if self.open is not None:
            if flags & hist.FAULT:
                self.core.selector_events[self.beam].append(("fault",))
            self.core.selector_events[self.beam].append(("close",))
            self.core.sum_slots[self.beam][-1][1] = slot
        super().close(slot, flags)


class SelectorCore(hist.Core):
    """Histogram core with the band registers and every beam's selector events."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.band_half_width = HALF_WIDTH_RESET
        self.band_enable = ENABLE_RESET
        self.band_writes = []
        self.openings = []
        self.selector_events = [[] for _ in range(hist.BEAMS)]
        self.sum_slots = [[] for _ in range(hist.BEAMS)]
        self.engines = [SelectorEngine(beam, self) for beam in range(hist.BEAMS)]

    def core_reset(self, release_slot):
        self.band_half_width = HALF_WIDTH_RESET
        self.band_enable = ENABLE_RESET
        for events, engine, slots in zip(self.selector_events, self.engines, self.sum_slots):
            events.append(("reset",))
            if engine.open is not None:
                slots[-1][1] = release_slot
        super().core_reset(release_slot)

    def _event(self, action, slot):
        if action[0] == "register" and action[1] == BAND_HALF_WIDTH:
            self.band_half_width = action[2] & HALF_WIDTH_MASK
            self.band_writes.append(slot)
        elif action[0] == "register" and action[1] == BAND_ENABLE:
            self.band_enable = action[2] & 0xFF
            self.band_writes.append(slot)
        super()._event(action, slot)

    def end_of_link(self):
        """Events of each beam once its lock drops after the last word, which closes its sum."""
        return [events + [("fault",), ("close",)] if engine.open is not None else list(events)
                for events, engine in zip(self.selector_events, self.engines)]


class SumPackets(NamedTuple):
    first_shot: int
    last_shot: int
    open_slot: int
    close_slot: int
    enabled: bool
    packets: list


def sum_packets(events, slots, end_slot):
    """Tag packets of one beam, sum by sum, with each sum's shots and slots.

    A packet never spans two sums, so packing each sum alone gives the
    packets of the whole stream when nothing is dropped. A sum cut by a core
    reset lists only the packets it had closed. slots holds [open, close] of
    every sum in opening order, close None when the link ends first.
    """
    result = []
    segment = None
    index = 0

    def finish():
        if segment is None:
            return
        open_slot, close_slot = slots[index - 1]
        packed = select_and_pack(segment)
        shots = [shot_of(segment[0][1], event[1]) for event in segment if event[0] == "marker"]
        result.append(SumPackets(segment[0][1], max(shots, default=segment[0][1]), open_slot,
                                 end_slot if close_slot is None else close_slot, segment[0][5],
                                 packed.packets))

    for event in events:
        if event[0] == "open":
            finish()
            segment = [event]
            index += 1
        elif event[0] == "reset":
            finish()
            segment = None
        elif segment is not None:
            segment.append(event)
    finish()
    if index != len(slots):
        raise ValueError(f"{index} openings against {len(slots)} sums")
    return result


def enabled_anywhere(events):
    return any(event[0] == "open" and event[5] for event in events)


def edge_tags(events):
    """Tags of enabled sums at and beside both band edges: (low - 1, low, high - 1, high)."""
    counts = [0, 0, 0, 0]
    band = None
    for event in events:
        if event[0] == "open":
            band = band_of(event[2], event[3], event[4]) if event[5] and event[4] else None
        elif event[0] in ("close", "reset"):
            band = None
        elif event[0] == "tag" and band is not None:
            for index, time in enumerate((band.low - 1, band.low, band.high - 1, band.high)):
                if event[1] == time:
                    counts[index] += 1
    return counts

# ----------------------------------------------------------------------------
# Rate of the default band
# ----------------------------------------------------------------------------


def packets_expected(mean_tags):
    """Mean packet count of one sum whose tag count is Poisson with the given mean."""
    if mean_tags <= 0:
        return 0.0
    last = int(mean_tags + 15 * math.sqrt(mean_tags) + 20)
    log_mean = math.log(mean_tags)
    total = 0.0
    for count in range(1, last + 1):
        probability = math.exp(count * log_mean - mean_tags - math.lgamma(count + 1))
        total += probability * -(-count // PACKET_TAGS)
    return total


def science_rate(half_width=HALF_WIDTH_RESET, signal=SIGNAL_IN_BAND, tags_per_shot=2999,
                 shot_units=800000, shots_per_sum=100, shot_rate=20000, beams=8, surfaces=3,
                 housekeeping_words=28, housekeeping_period=1.0):
    """Mean lane bits per second at a full link, all overheads in.

    signal is the count of signal photons per shot inside the band. Each one
    takes the slot of a background tag, which lands in the band with the
    band's share of the shot.
    """
    background = (tags_per_shot - signal) * 2 * half_width / shot_units
    tags = shots_per_sum * (signal + background)
    words = tags + PACKET_OVERHEAD * packets_expected(tags)
    sums = shot_rate / shots_per_sum
    record_words = 1 + 2 + 5 + 1 + surfaces + 1
    per_second = beams * sums * (words + record_words) + housekeeping_words / housekeeping_period
    return per_second * 32
