# ----------------------------------------------------------------------------
# cases.py : case file reader and expansion
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy

from . import filter as surface_filter
from . import frontend, hist, packets, registers, science, terrain

# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------

SCENES = ("flat", "sloped", "canopy", "ocean", "cloud", "lossoflock", "empty", "layers", "bins")
OWN_SCENES = ("empty", "bins")

SETTINGS = {
    "seed":           (int, 1),
    "scene":          (str, "flat"),
    "shots":          (int, 36),
    "slots_per_shot": (int, 3000),
    "shots_per_sum":  (int, 12),
    "shot_period":    (int, -1),
    "train_words":    (int, 2000),
    "first_shot":     (int, 0),
    "background":     (float, 1.0),
    "signal":         (float, 0.5),
    "win_start":      (str, "scene"),
    "win_mode":       (str, "1"),
    "dump_mask":      (int, 0xFF),
    "bin_pattern":    (str, "none"),
    "filter":         (str, "on"),
    "tracker":        (str, "off"),
    "track_enable":   (int, 0xFF),
    "track_gains":    (int, hist.TRACK_RESET[hist.TRACK_GAINS]),
    "track_reads":    (str, "auto"),
    "scene_shot":     (int, 0),
    "hk_period":      (int, -1),
    "i2c_control":    (int, -1),
    "flash_status":   (int, 0x34),
    "sensor_nack":    (int, 0),
    "band_half":      (int, science.HALF_WIDTH_RESET),
    "band_enable":    (int, science.ENABLE_RESET),
    "band_drops":     (int, 0),
    "band_marks":     (int, 0),
    "ground_marks":   (str, "any"),
    "register_check": (str, "none"),
    "readout":        (str, "ample"),
}

FAULT_ARGS = {
    "corrupt":   {"beam": int, "word": int, "bit": int},
    "slip":      {"beam": int, "lane": int, "bits": int, "word": int},
    "clock_gap": {"side": str, "start_us": float, "length_us": float},
    "reset":     {"domain": str, "start_us": float, "access": str},
    "dhb_stop":  {"start_us": float, "length_us": float, "after": str},
    "dhb_ready": {"start_us": float, "length_us": float},
    "drift":     {"side": str, "ppm": float},
    "parity":    {"ram": str, "beam": int, "bank": str, "bin": int, "mode": int,
                  "address": int, "copy": str, "tile": int, "post": int, "start_us": float},
}
FAULT_OPTIONAL = {"corrupt": {"bit"}, "reset": {"access"}, "dhb_stop": {"after"}}
PARITY_ARGS = {"hist":  {"beam", "bank", "bin"},
               "table": {"mode", "address", "copy"},
               "tile":  {"tile", "post"}}
BANKS = ("counting", "closed")
COPIES = ("working", "both")

COMMAND_ARGS = {
    "tile":       {"at_us": float, "tile": int, "shot": int},
    "navigation": {"at_us": float, "tile": int, "shot": int},
    "write":      {"at_us": float, "address": int, "data": int},
    "table":      {"at_us": float, "mode": int, "address": int},
    "flash":      {"at_us": float, "sub": int, "result": int, "address": int, "count": int,
                   "length": int, "crc": str, "status": int, "flags": int},
    "read":       {"at_us": float, "address": int, "data": int, "mask": int, "reply": str},
}
COMMAND_OPTIONAL = {"tile": {"shot"}, "navigation": {"shot"}, "read": {"data", "mask", "reply"},
                    "flash": {"address", "count", "length", "crc", "status", "flags"}}
DOMAINS = ("core", "sdram", "dhb", "left", "right")
SIDES = ("left", "right")


class CaseError(Exception):
    pass


def _number(kind, text):
    if kind is int:
        return int(text, 0)
    if kind is float:
        return float(text)
    return text


def read_case(path):
    case = {key: default for key, (_, default) in SETTINGS.items()}
    case["faults"] = []
    case["commands"] = []
    case["late"] = []
    seen = set()
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{number}"
            if line.split()[0] == "fault":
                case["faults"].append(_read_fault(line, where))
                continue
            if line.split()[0] == "command":
                case["commands"].append(_read_command(line, where))
                continue
            if line.split()[0] == "expect":
                case["late"].append(_read_late(line, where))
                continue
            key, equals, value = line.partition("=")
            key, value = key.strip(), value.strip()
            if not equals or key not in SETTINGS or not value:
                raise CaseError(f"{where}: cannot read '{line}'")
            if key in seen:
                raise CaseError(f"{where}: {key} given twice")
            seen.add(key)
            try:
                case[key] = _number(SETTINGS[key][0], value)
            except ValueError:
                raise CaseError(f"{where}: bad value for {key}: '{value}'") from None
    _check_case(case, path)
    return case


def _read_fault(line, where):
    fields = line.split()
    if len(fields) < 2 or fields[1] not in FAULT_ARGS:
        raise CaseError(f"{where}: unknown fault '{line}'")
    kind = fields[1]
    fault = {"kind": kind, "line": " ".join(fields)}
    for field in fields[2:]:
        name, equals, value = field.partition("=")
        if not equals or name not in FAULT_ARGS[kind] or name in fault:
            raise CaseError(f"{where}: bad fault argument '{field}'")
        try:
            fault[name] = _number(FAULT_ARGS[kind][name], value)
        except ValueError:
            raise CaseError(f"{where}: bad value in '{field}'") from None
    if kind == "parity":
        return _check_parity(fault, where)
    missing = set(FAULT_ARGS[kind]) - set(fault) - FAULT_OPTIONAL.get(kind, set())
    if missing:
        raise CaseError(f"{where}: fault {kind} needs {', '.join(sorted(missing))}")
    if kind == "reset" and fault["domain"] not in DOMAINS:
        raise CaseError(f"{where}: unknown reset domain {fault['domain']}")
    if kind == "reset" and fault.get("access", "first") != "first":
        raise CaseError(f"{where}: access must be first")
    if kind in ("dhb_stop", "dhb_ready") and not (fault["start_us"] > 0 and fault["length_us"] > 0):
        raise CaseError(f"{where}: {kind} needs start_us and length_us above 0")
    if kind == "dhb_stop" and fault.get("after", "sync") != "sync":
        raise CaseError(f"{where}: after must be sync")
    if kind in ("clock_gap", "drift") and fault["side"] not in SIDES:
        raise CaseError(f"{where}: unknown side {fault['side']}")
    if kind in ("corrupt", "slip") and not 0 <= fault["beam"] < hist.BEAMS:
        raise CaseError(f"{where}: no beam {fault['beam']}")
    if kind == "corrupt" and not 0 <= fault.get("bit", 4) < 30:
        raise CaseError(f"{where}: bit must be 0 to 29")
    if kind == "slip" and not (0 <= fault["lane"] < 3 and 1 <= fault["bits"] <= 9):
        raise CaseError(f"{where}: slip needs lane 0 to 2 and bits 1 to 9")
    return fault


def _check_parity(fault, where):
    ram = fault.get("ram")
    if ram not in PARITY_ARGS:
        raise CaseError(f"{where}: parity needs ram=hist, table or tile")
    given = set(fault) - {"kind", "line", "ram", "start_us"}
    if "start_us" not in fault or given != PARITY_ARGS[ram]:
        raise CaseError(f"{where}: parity ram={ram} takes start_us and "
                        f"{', '.join(sorted(PARITY_ARGS[ram]))}")
    if ram == "hist" and not (0 <= fault["beam"] < hist.BEAMS and fault["bank"] in BANKS
                              and 0 <= fault["bin"] < hist.BINS):
        raise CaseError(f"{where}: parity ram=hist needs beam 0 to 7, bank counting or "
                        f"closed and bin 0 to 4095")
    if ram == "table" and not (fault["mode"] in (0, 1) and fault["copy"] in COPIES
                               and 0 <= fault["address"] < surface_filter.TABLE_WORDS):
        raise CaseError(f"{where}: parity ram=table needs mode 0 or 1, copy working or both "
                        f"and an address below {surface_filter.TABLE_WORDS}")
    if ram == "tile" and not (fault["tile"] in (0, 1) and 0 <= fault["post"] < terrain.TILE_POSTS):
        raise CaseError(f"{where}: parity ram=tile needs tile 0 or 1 and post 0 to 4095")
    if fault["start_us"] < 0:
        raise CaseError(f"{where}: start_us must not be negative")
    return fault


def _read_late(line, where):
    """expect late beam=<b> shot=<first shot>: that record misses its step."""
    fields = line.split()
    late = {}
    for field in fields[2:]:
        name, equals, value = field.partition("=")
        if not equals or name not in ("beam", "shot") or name in late:
            raise CaseError(f"{where}: bad expect argument '{field}'")
        try:
            late[name] = int(value, 0)
        except ValueError:
            raise CaseError(f"{where}: bad value in '{field}'") from None
    if len(fields) < 2 or fields[1] != "late" or set(late) != {"beam", "shot"}:
        raise CaseError(f"{where}: expect takes 'late beam=<b> shot=<first shot>'")
    if not 0 <= late["beam"] < hist.BEAMS:
        raise CaseError(f"{where}: no beam {late['beam']}")
    return (late["beam"], late["shot"] & hist.COUNTER_MASK)


def _read_command(line, where):
    fields = line.split()
    if len(fields) < 2 or fields[1] not in COMMAND_ARGS:
        raise CaseError(f"{where}: unknown command '{line}'")
    kind = fields[1]
    command = {"kind": kind, "line": " ".join(fields)}
    for field in fields[2:]:
        name, equals, value = field.partition("=")
        if not equals or name not in COMMAND_ARGS[kind] or name in command:
            raise CaseError(f"{where}: bad command argument '{field}'")
        try:
            command[name] = _number(COMMAND_ARGS[kind][name], value)
        except ValueError:
            raise CaseError(f"{where}: bad value in '{field}'") from None
    missing = set(COMMAND_ARGS[kind]) - set(command) - COMMAND_OPTIONAL.get(kind, set())
    if missing:
        raise CaseError(f"{where}: command {kind} needs {', '.join(sorted(missing))}")
    command.setdefault("shot", 0)
    if kind in ("tile", "navigation") and command["tile"] not in (0, 1):
        raise CaseError(f"{where}: tile must be 0 or 1")
    if kind == "table" and not (command["mode"] in (0, 1)
                                and 0 <= command["address"] < surface_filter.TABLE_WORDS):
        raise CaseError(f"{where}: table needs mode 0 or 1 and an address below "
                        f"{surface_filter.TABLE_WORDS}")
    if kind == "read" and given_read(command):
        if "reply" in command and (command["reply"] != "lost" or "data" in command or "mask" in command):
            raise CaseError(f"{where}: read takes data and mask, or reply=lost alone")
        if not (0 <= command["address"] <= 0xFFFF and 0 <= command.get("data", 0) <= 0xFFFFFFFF
                and 0 <= command.get("mask", 0) <= 0xFFFFFFFF):
            raise CaseError(f"{where}: read needs a 16-bit address and 32-bit data and mask")
    elif kind == "read" and not (command["address"] in (VERSION, TERRAIN_STATUS, TERRAIN_FAULT, PAYLOAD_DONE)
                                 or TRACK_STATE <= command["address"] < TRACK_STATE + 0x80
                                 and command["address"] % 4 == 0):
        raise CaseError(f"{where}: read takes VERSION, PAYLOAD_DONE or a TRACK_ or TERRAIN_ state register, "
                        f"or any register with data or reply=lost")
    if kind == "write" and not (0 <= command["address"] <= 0xFFFF and 0 <= command["data"] <= 0xFFFFFFFF):
        raise CaseError(f"{where}: write needs a 16-bit address and 32-bit data")
    if command["at_us"] <= 0:
        raise CaseError(f"{where}: at_us must be positive")
    check_flash_command(command, where)
    return command


def given_read(command):
    """A read whose outcome the case gives: its value, or a reply that a ring reset loses."""
    return command["kind"] == "read" and ("data" in command or "reply" in command)


def _check_case(case, path):
    if case["scene"] not in SCENES:
        raise CaseError(f"{path}: unknown scene {case['scene']}")
    if not 2 <= case["slots_per_shot"] <= 4096:
        raise CaseError(f"{path}: slots_per_shot must be 2 to 4096")
    if case["shots"] < 1 or case["train_words"] < 0:
        raise CaseError(f"{path}: shots and train_words must be positive")
    if case["win_start"] != "scene":
        try:
            case["win_start"] = int(case["win_start"], 16)
        except ValueError:
            raise CaseError(f"{path}: win_start must be hex") from None
    if case["scene"] == "bins":
        case["runs"] = parse_pattern(case["bin_pattern"], path)
    elif case["bin_pattern"] != "none":
        raise CaseError(f"{path}: bin_pattern needs scene bins")
    case["modes"] = parse_modes(case["win_mode"], path)
    for key, choices in (("filter", ("on", "off")), ("tracker", ("on", "off")),
                         ("track_reads", ("auto", "none")), ("ground_marks", ("any", "some", "none"))):
        if case[key] not in choices:
            raise CaseError(f"{path}: {key} must be {' or '.join(choices)}")
    if case["tracker"] == "on":
        if case["filter"] != "on":
            raise CaseError(f"{path}: tracker on needs filter on")
        if case["scene"] == "bins":
            raise CaseError(f"{path}: tracker on needs a scene with terrain")
        if not 0 <= case["track_enable"] <= 0xFF:
            raise CaseError(f"{path}: track_enable must be 0 to 0xFF")
        # The record of sum k must reach the trackers before the step of sum
        # k + 2, which is S - 1 shots after sum k closes. A case that names
        # its late records takes a shorter margin, and TRACK_LATE read at the
        # end catches any other record that misses its step.
        shots = hist.clamp_shots_per_sum(case["shots_per_sum"])
        margin = (shots - 1) * case["slots_per_shot"] / frontend.WORDS_PER_US
        if margin < TRACK_MARGIN_US and not case["late"]:
            raise CaseError(f"{path}: tracker on needs (S - 1) shots of at least "
                            f"{TRACK_MARGIN_US:.0f} us between a close and the step, "
                            f"this case gives {margin:.0f} us")
    needs_filter = [fault for fault in case["faults"] if fault["kind"] == "parity"]
    if needs_filter and case["filter"] != "on":
        raise CaseError(f"{path}: parity faults need filter on")
    if not 0 <= case["band_half"] <= science.HALF_WIDTH_MASK:
        raise CaseError(f"{path}: band_half must be 0 to 0xFFFFF")
    if not 0 <= case["band_enable"] <= 0xFF:
        raise CaseError(f"{path}: band_enable must be 0 to 0xFF")
    if not 0 <= case["band_drops"] <= 0xFF:
        raise CaseError(f"{path}: band_drops must be 0 to 0xFF")
    if not 0 <= case["band_marks"] <= 0xFF:
        raise CaseError(f"{path}: band_marks must be 0 to 0xFF")
    if case["commands"] and case["filter"] != "on":
        raise CaseError(f"{path}: timed commands need filter on")
    # A working-copy flip leaves flag 10 of its reader open, so in a tracker
    # case the reader must be a beam that is never tracked (check_parity_faults).
    tables = [fault for fault in case["faults"] if fault["kind"] == "parity" and fault["ram"] == "table"
              and fault["copy"] == "both"]
    if tables and case["tracker"] == "on":
        raise CaseError(f"{path}: a table parity fault can leave a record's flags open, "
                        f"which a tracker case cannot take")
    if case["register_check"] not in ("none", "all"):
        raise CaseError(f"{path}: register_check must be none or all")
    if case["readout"] not in ("ample", "timed"):
        raise CaseError(f"{path}: readout must be ample or timed")
    if case["late"] and case["tracker"] != "on":
        raise CaseError(f"{path}: expect late needs tracker on")
    if any(command["kind"] == "read" and command["address"] not in (VERSION, PAYLOAD_DONE)
           and not given_read(command) for command in case["commands"]) and case["tracker"] != "on":
        raise CaseError(f"{path}: command read of a state register needs tracker on")


def parse_modes(text, path):
    """WIN_MODE of every beam: one value for all, or eight separated by commas."""
    fields = [field.strip() for field in text.split(",")]
    try:
        values = [int(field, 0) for field in fields]
    except ValueError:
        raise CaseError(f"{path}: win_mode must be 0 or 1, or eight of them") from None
    if len(values) == 1:
        values = values * hist.BEAMS
    if len(values) != hist.BEAMS or any(value not in (0, 1) for value in values):
        raise CaseError(f"{path}: win_mode must be 0 or 1, or eight of them")
    return values

# ----------------------------------------------------------------------------
# Own scenes
# ----------------------------------------------------------------------------


def parse_pattern(text, path):
    runs = []
    for item in text.replace(",", " ").split():
        fields = item.split(":")
        if len(fields) != 4 or fields[0] != "run":
            raise CaseError(f"{path}: bad bin_pattern item '{item}'")
        bin_index, length, gap = (int(value, 0) for value in fields[1:])
        if not (0 <= bin_index < hist.BINS and length > 0 and gap >= 0):
            raise CaseError(f"{path}: bad bin_pattern item '{item}'")
        runs.append((bin_index, length, gap))
    if not runs:
        raise CaseError(f"{path}: scene bins needs a bin_pattern")
    return runs


def bins_shot(case, win_start, mode):
    width = hist.WIDTH_LOCKED if mode & 1 else hist.WIDTH_ACQUIRE
    entries = []
    for bin_index, length, gap in sorted(case["runs"]):
        base = win_start + bin_index * width
        for index in range(length):
            if index:
                entries.extend([None] * gap)
            entries.append(base + index * width // length)
    return entries


def empty_shot(case, rng):
    slots = case["slots_per_shot"] - 1
    if case["background"] >= 1.0:
        count = slots
    else:
        count = min(slots, int(rng.poisson(case["background"] * slots)))
    period = frontend.shot_units(case["slots_per_shot"])
    return sorted(int(value) for value in rng.integers(0, period, count))


DEFAULT_WIN_START = 0x020000

# ----------------------------------------------------------------------------
# Tags of every beam
# ----------------------------------------------------------------------------


def scene_window_start(scene, mode, shot):
    """Window centred on the mean ground of the beams at one shot of the scene."""
    if shot == 0:
        return scene.window_start(mode)
    centre = round(sum(scene.ground_time(beam, shot) for beam in range(hist.BEAMS)) / hist.BEAMS)
    half = hist.BINS // 2 * (hist.WIDTH_LOCKED if mode & 1 else hist.WIDTH_ACQUIRE)
    return min(max(centre - half, 0), 0xFFFFFF)


def beam_tags(case):
    """Tag lists per beam and shot, and the window start per beam."""
    scene_name = case["scene"]
    if scene_name in OWN_SCENES:
        starts = [DEFAULT_WIN_START if case["win_start"] == "scene" else case["win_start"]] * hist.BEAMS
        shots = []
        for beam in range(hist.BEAMS):
            rng = numpy.random.default_rng([case["seed"], beam])
            if scene_name == "bins":
                pattern = bins_shot(case, starts[beam], case["modes"][beam])
                shots.append([list(pattern) for _ in range(case["shots"])])
            else:
                shots.append([empty_shot(case, rng) for _ in range(case["shots"])])
        return shots, starts

    try:
        from . import scenes
    except ImportError as error:
        raise CaseError(f"scene {scene_name} needs altmodel.scenes ({error})") from None
    scene = scenes.Scene.from_settings(case)
    if case["win_start"] == "scene":
        starts = [scene_window_start(scene, mode, case["scene_shot"]) for mode in case["modes"]]
    else:
        starts = [case["win_start"]] * hist.BEAMS
    shots = []
    for beam in range(hist.BEAMS):
        rng = numpy.random.default_rng([case["seed"], beam])
        offset = case["scene_shot"]
        shots.append([scenes.shot_tags(scene, beam, offset + index, rng, case["slots_per_shot"],
                                       case["background"], case["signal"])
                      for index in range(case["shots"])])
    return shots, starts

# ----------------------------------------------------------------------------
# Fault windows
# ----------------------------------------------------------------------------

RELOCK_SHOTS     = 6
READOUT_US       = 200.0
RESET_RELEASE_US = 1.0
CORE_LATENCY_US  = 1.0
GUARD_US         = 2.0
RING_RESET_US    = 100.0
LONG_GAP_US      = 10.0
TRACK_MARGIN_US  = 250.0


def side_beams(side):
    return range(0, 4) if side == "left" else range(4, 8)


def slot_of(time_us):
    return int(round(time_us * frontend.WORDS_PER_US))


def reset_release_slot(case, fault):
    """Slot at which a core reset is released, checked against the MARKERs.

    A MARKER arriving near the assertion or the release may or may not be
    seen by the core, and the schedule after the reset depends on it.
    """
    release_us = fault["start_us"] + RESET_RELEASE_US
    for index in range(case["shots"]):
        arrival = frontend.slot_time_us(case["train_words"] + index * case["slots_per_shot"])
        for edge in (fault["start_us"], release_us):
            if edge - GUARD_US - CORE_LATENCY_US < arrival < edge + GUARD_US:
                raise CaseError(f"core reset at {fault['start_us']} us: MARKER of shot "
                                f"index {index} arrives {arrival:.2f} us, too near {edge:.2f} us")
    return slot_of(release_us + CORE_LATENCY_US)


def touched(item, first_slot, last_slot):
    return item.open_slot <= last_slot and item.close_slot >= first_slot


def mark_expectations(case, sums):
    """Sets expect on every sum and returns the slot before which packets may be lost."""
    spp = case["slots_per_shot"]
    relock = RELOCK_SHOTS * spp
    packet_floor = 0

    # The first sum after a reset is bad by rule but fully decided
    for item in sums:
        decided = hist.AFTER_RESET | hist.SEED_ERROR
        item.expect = "bad" if item.flags & hist.BAD_FLAGS & ~decided else "exact"

    for fault in case["faults"]:
        kind = fault["kind"]
        if kind == "corrupt":
            # A corrupted word in the last shot may be charged to the next sum
            word = fault["word"]
            beam_sums = [item for item in sums if item.beam == fault["beam"]]
            for current, following in zip(beam_sums, beam_sums[1:]):
                if touched(current, word, word) and word >= current.close_slot - spp:
                    if following.expect == "exact":
                        following.expect = "either"
        elif kind == "slip":
            _either(sums, [fault["beam"]], fault["word"], fault["word"] + relock)
        elif kind == "clock_gap":
            first = slot_of(fault["start_us"])
            last = slot_of(fault["start_us"] + fault["length_us"]) + relock
            _either(sums, side_beams(fault["side"]), first, last)
        elif kind == "reset" and fault["domain"] in SIDES:
            first = slot_of(fault["start_us"])
            _either(sums, side_beams(fault["domain"]), first, first + relock)
        elif kind == "reset" and fault["domain"] == "core":
            # The register file restarts from its reset values, so the window
            # of the first sum after the reset depends on when the testbench
            # has written it again.
            first = slot_of(fault["start_us"] - READOUT_US)
            last = slot_of(fault["start_us"])
            for item in sums:
                if first <= item.close_slot <= last + spp:
                    item.expect = "either"
                if item.open_slot > last and item.flags & hist.AFTER_RESET:
                    item.expect = "bad"
        elif kind == "reset":
            packet_floor = max(packet_floor, slot_of(fault["start_us"] + RING_RESET_US))
    return packet_floor


def check_dhb_stops(case, sums, packet_floor):
    """Listed packets made while the DHB clock is stopped, which the ring must keep."""
    stops = [fault for fault in case["faults"] if fault["kind"] == "dhb_stop"]
    if not stops:
        return 0
    ring_resets = [fault for fault in case["faults"]
                   if fault["kind"] == "reset" and fault["domain"] in ("sdram", "dhb")]
    if ring_resets:
        raise CaseError("a dhb_stop cannot share a case with an sdram or dhb reset, whose "
                        "loss rules would cover the stop")
    kept = 0
    for fault in stops:
        # A stop at a sync word is there for the packet it cuts
        if fault.get("after") == "sync":
            continue
        first = slot_of(fault["start_us"])
        last = slot_of(fault["start_us"] + fault["length_us"] - READOUT_US)
        made = [item for item in sums if item.expect == "exact" and item.close_slot >= packet_floor
                and first <= item.close_slot <= last]
        if not made:
            raise CaseError(f"dhb_stop at {fault['start_us']} us: no listed packet is made "
                            f"while the clock is stopped")
        kept += len(made)
    return kept


def _either(sums, beams, first_slot, last_slot):
    for item in sums:
        if item.beam in beams and touched(item, first_slot, last_slot):
            item.expect = "either"

# ----------------------------------------------------------------------------
# Commands and their timeline
# ----------------------------------------------------------------------------

BYTE_US          = 1.0
WRITE_US         = 11.0
READ_US          = 7.0
READ_GAP_US      = 0.5
REWRITE_WAIT_US  = 2.0
COMMAND_APPLY_US = 2.0
COMMAND_GUARD_US = 8.0
PRELINK_US       = 350.0
SWAP_US          = 3.0
READOUT_MHZ      = 90.0
OPCODE_WRITE     = 0x01
VERSION          = 0x0004
VERSION_VALUE    = 0x00030000
OPCODE_TABLE     = 0x06
ACQ_BG_SCALE     = 0x004C
LOCK_BG_SCALE    = 0x0058
TABLE_STATUS     = 0x005C
TERRAIN_STATUS   = 0x0060
TRACK_LATE       = 0x0064
TERRAIN_FAULT    = 0x0068
TRACK_STATE      = 0x0200
PAYLOAD_DONE     = 0x00B0
PAYLOAD_KINDS    = {0x03: 0, 0x06: 1, 0x04: 2, 0x05: 3}


def frame_us(payload):
    """Length of a command frame: flag, opcode, length, payload and CRC bytes."""
    return (5 + len(payload)) * BYTE_US


def write_payload(address, data):
    return bytes([address >> 8 & 0xFF, address & 0xFF, data >> 24 & 0xFF, data >> 16 & 0xFF,
                  data >> 8 & 0xFF, data & 0xFF])


def scene_of(case):
    if case["scene"] == "bins":
        return None
    from . import scenes
    return scenes.Scene.from_settings(case)


def navigation_message(scene, shot, tile):
    message = scene.navigation(shot)
    message["tile"] = tile
    return message


def tile_frames(scene, shot, tile):
    """Tile write payloads holding every post that the beams' cells read."""
    view = terrain.Terrain()
    view.navigate(scene.navigation(shot))
    posts = sorted({post for beam in range(hist.BEAMS) for post in view.cell_posts(beam)})
    heights = scene.terrain_tile()
    runs = []
    for post in posts:
        if runs and post == runs[-1][-1] + 1 and len(runs[-1]) < 126:
            runs[-1].append(post)
        else:
            runs.append([post])
    frames = []
    for run in runs:
        payload = [tile & 1, run[0] >> 8, run[0] & 0xFF]
        for post in run:
            payload += [heights[post] >> 8, heights[post] & 0xFF]
        frames.append(bytes(payload))
    return frames


def tracked_at_setup(case):
    return case["track_enable"] if case["tracker"] == "on" else 0


def setup_frames(case, scene):
    """Frames sent after regs.hex, before the link and after every core reset."""
    if case["tracker"] != "on":
        return []
    first = case["scene_shot"]
    frames = [(hist.OPCODE_TILE, payload) for payload in tile_frames(scene, first, 0)]
    frames.append((hist.OPCODE_NAVIGATION,
                   terrain.encode_navigation(navigation_message(scene, first, 0))))
    frames.append((OPCODE_WRITE, write_payload(hist.TRACK_ENABLE, case["track_enable"])))
    return frames


def timed_frames(case, scene):
    """Command lines of the case as (end time, opcode, payload)."""
    frames = []
    for command in case["commands"]:
        if command["kind"] in ("flash", "read"):
            continue
        if command["kind"] in ("tile", "navigation") and scene is None:
            raise CaseError(f"command {command['kind']} needs a scene with terrain")
        if command["kind"] == "tile":
            payloads = tile_frames(scene, case["scene_shot"] + command["shot"], command["tile"])
            time_us = command["at_us"]
            for payload in reversed(payloads):
                frames.append((time_us, hist.OPCODE_TILE, payload))
                time_us -= frame_us(payload)
        elif command["kind"] == "navigation":
            message = navigation_message(scene, case["scene_shot"] + command["shot"], command["tile"])
            frames.append((command["at_us"], hist.OPCODE_NAVIGATION, terrain.encode_navigation(message)))
        elif command["kind"] == "table":
            # The generated word is written back to both copies
            config = filter_config(case)
            word = config.table(command["mode"])[command["address"]]
            frames.append((command["at_us"], OPCODE_TABLE,
                           bytes([command["mode"], command["address"] >> 8, command["address"] & 0xFF,
                                  word >> 8, word & 0xFF])))
        else:
            frames.append((command["at_us"], OPCODE_WRITE,
                           write_payload(command["address"], command["data"])))
    return sorted(frames, key=lambda frame: frame[0])

# ----------------------------------------------------------------------------
# Schedule of steps from the MARKERs alone
# ----------------------------------------------------------------------------


def marker_time(case, index):
    return frontend.slot_time_us(case["train_words"] + index * case["slots_per_shot"])


def marker_schedule(case, releases):
    """Tracker steps as (first shot of the next sum, slot), from the MARKER slots.

    The lock completes on the MARKER of shot index 1, so the scheduler sees
    MARKERs from there. A core reset restarts it at its release slot.
    """
    scheduler = hist.Scheduler(case["shots_per_sum"])
    pending = sorted(releases)
    steps = []
    stepped = None
    for index in range(1, case["shots"]):
        slot = case["train_words"] + index * case["slots_per_shot"]
        while pending and pending[0] <= slot:
            pending.pop(0)
            scheduler.reset()
            stepped = None
        scheduler.marker(0, (case["first_shot"] + index) & 0xFFF)
        if (scheduler.aligned and stepped != scheduler.next_start
                and scheduler.counter == (scheduler.next_start - 1) & hist.COUNTER_MASK):
            stepped = scheduler.next_start
            steps.append((scheduler.next_start, slot))
    return steps


def step_conflict(time_us, steps, case, wide=False):
    """Step whose outcome a command ending at time_us could change, or None.

    A frame or read is decided when it ends well clear of the step MARKER.
    A register write can also change the window latched at the opening
    MARKER one shot later.
    """
    shot_us = case["slots_per_shot"] / frontend.WORDS_PER_US
    for start, slot in steps:
        step_us = frontend.slot_time_us(slot)
        last_us = step_us + (shot_us if wide else 0.0)
        if step_us - COMMAND_GUARD_US < time_us < last_us + COMMAND_GUARD_US:
            return start
    return None


class Timeline:
    """Command frames after the link start, one at a time on the command line."""

    def __init__(self, case, steps):
        self.case = case
        self.steps = steps
        self.busy = []
        self.lines = []
        self.events = {}
        self.payloads = []
        self.core_resets = []

    def payload_done(self, time_us):
        """PAYLOAD_DONE read by a frame ending at time_us.

        A register frame is made once every payload frame ahead of it has
        been stored, so the read counts every payload frame that ended
        before it since the last core reset.
        """
        cleared = max([reset for reset in self.core_resets if reset < time_us], default=None)
        value = 0
        for end_us, opcode in self.payloads:
            if end_us < time_us and (cleared is None or end_us > cleared):
                shift = 8 * PAYLOAD_KINDS[opcode]
                value = (value & ~(0xFF << shift)) | ((((value >> shift) & 0xFF) + 1) & 0xFF) << shift
        return value

    def occupy(self, first_us, last_us, what):
        for begin, end, other in self.busy:
            if first_us < end and begin < last_us:
                raise CaseError(f"{what} from {first_us:.1f} to {last_us:.1f} us overlaps {other}")
        self.busy.append((first_us, last_us, what))

    def free(self, first_us, last_us):
        return all(not (first_us < end and begin < last_us) for begin, end, _ in self.busy)

    def apply(self, time_us, action):
        self.events.setdefault(slot_of(time_us + COMMAND_APPLY_US), []).append(action)

    def frame(self, time_us, opcode, payload, what, checked=True):
        self.occupy(time_us - frame_us(payload), time_us, what)
        if opcode in PAYLOAD_KINDS:
            self.payloads.append((time_us, opcode))
        if checked:
            conflict = step_conflict(time_us, self.steps, self.case, opcode == OPCODE_WRITE)
            if conflict is not None:
                raise CaseError(f"{what} ends at {time_us:.1f} us, too near the tracker step "
                                f"of the sum opening at shot {conflict}")
        if opcode == OPCODE_WRITE:
            address = (payload[0] << 8) | payload[1]
            data = int.from_bytes(payload[2:6], "big")
            self.apply(time_us, ("register", address, data))
        elif opcode == OPCODE_TABLE:
            self.apply(time_us, ("table_write", payload[0] & 1, (payload[1] << 8) | payload[2]))
        else:
            self.apply(time_us, ("frame", opcode, bytes(payload)))

    def place_read(self, first_us, address):
        """Earliest read ending clear of every step and every other frame."""
        time_us = first_us
        while (not self.free(time_us - READ_US, time_us)
               or step_conflict(time_us, self.steps, self.case) is not None):
            time_us += 0.5
        self.occupy(time_us - READ_US, time_us, f"read of {address:04X}")
        return time_us

# ----------------------------------------------------------------------------
# Expansion
# ----------------------------------------------------------------------------


def apply_corrupt(streams, faults):
    for fault in faults:
        if fault["kind"] != "corrupt":
            continue
        stream = streams[fault["beam"]]
        if not 0 <= fault["word"] < len(stream):
            raise CaseError(f"corrupt: beam {fault['beam']} has no word {fault['word']}")
        stream[fault["word"]] ^= 1 << fault.get("bit", 4)


def shot_period_cycles(case):
    # Timeout set a quarter above the nominal shot so the counter never coasts
    # ahead of a MARKER that is merely late.
    if case["shot_period"] >= 0:
        return case["shot_period"]
    return int(case["slots_per_shot"] * 1.5 * 1.25)


def filter_config(case):
    if case["filter"] != "on":
        return None
    return surface_filter.FilterConfig.default(case["slots_per_shot"]).with_tables()


def register_writes(case, starts, scene=None):
    writes = [(0x0008, case["shots_per_sum"] & 0xFF),
              (0x000C, shot_period_cycles(case) & 0xFFFF),
              (0x0010, case["dump_mask"] & 0xFF)]
    config = filter_config(case)
    if config is not None:
        writes.append((ACQ_BG_SCALE, config.acquire.bg_scale))
        writes.append((LOCK_BG_SCALE, config.locked.bg_scale))
    tracked = tracked_at_setup(case)
    for beam in range(hist.BEAMS):
        if tracked >> beam & 1:
            continue
        base = 0x0100 + 0x20 * beam
        writes.append((base + 0x00, starts[beam] & 0xFFFFFF))
        writes.append((base + 0x04, case["modes"][beam]))
    if case["tracker"] == "on":
        # Heights and altitude are scaled with the shot, so the nadir scale
        # stands and the margin is scaled.
        for beam, angle in enumerate(scene.geometry.beam_angles):
            writes.append((hist.BEAM_SCALE + hist.BEAM_STRIDE * beam, terrain.beam_scale(angle)))
        writes.append((hist.ACQ_MARGIN, round(terrain.metres_to_time(30.0) * scene.scale)))
        if case["track_gains"] != hist.TRACK_RESET[hist.TRACK_GAINS]:
            writes.append((hist.TRACK_GAINS, case["track_gains"]))
    if case["band_half"] != science.HALF_WIDTH_RESET:
        writes.append((science.BAND_HALF_WIDTH, case["band_half"]))
    if case["band_enable"] != science.ENABLE_RESET:
        writes.append((science.BAND_ENABLE, case["band_enable"]))
    writes += board_register_writes(case)
    return writes


def format_packet(words, flags_free=False):
    text = [f"{word:08X}" for word in words]
    text[1] = "--------"
    text[-1] = "--------"
    if flags_free:
        text[4] = "--------"
    return " ".join(text)


def hist_faults_of(case):
    faults = []
    for fault in case["faults"]:
        if fault["kind"] == "parity" and fault["ram"] == "hist":
            reach_us = CORE_LATENCY_US + (5 + fault["bin"]) / READOUT_MHZ
            faults.append({"beam": fault["beam"], "bank": fault["bank"], "bin": fault["bin"],
                           "slot": slot_of(fault["start_us"]), "reach": slot_of(reach_us - SWAP_US)})
    return faults


def table_faults_of(case):
    return [{"mode": fault["mode"], "address": fault["address"], "copy": fault["copy"],
             "slot": slot_of(fault["start_us"])}
            for fault in case["faults"] if fault["kind"] == "parity" and fault["ram"] == "table"]


def check_parity_faults(case, sums, loop, steps):
    """Refuses a flip whose outcome the specification does not decide."""
    guard = slot_of(COMMAND_GUARD_US)
    swap = slot_of(SWAP_US)
    for command in case["commands"]:
        if command["kind"] == "table":
            slot = slot_of(command["at_us"] + COMMAND_APPLY_US)
            readout = slot_of(READOUT_US)
            near = [entry for entry in loop.lookups if entry[0] - guard < slot < entry[0] + readout]
            if near:
                raise CaseError(f"table write at {command['at_us']} us falls inside the readout "
                                f"of the sums closed at {frontend.slot_time_us(near[0][0]):.1f} us")
    for fault in case["faults"]:
        if fault["kind"] != "parity":
            continue
        slot = slot_of(fault["start_us"])
        where = f"parity ram={fault['ram']} at {fault['start_us']} us"
        if fault["ram"] == "hist":
            reach = hist_faults_of({"faults": [fault]})[0]["reach"]
            if fault["bank"] == "counting":
                hit = [item for item in sums if item.beam == fault["beam"]
                       and item.open_slot + guard < slot < item.close_slot - guard]
            else:
                hit = [item for item in sums if item.beam == fault["beam"]
                       and item.close_slot + swap < slot < item.close_slot + reach]
            if len(hit) != 1:
                raise CaseError(f"{where}: the flip must fall inside one sum of beam "
                                f"{fault['beam']}, clear of its opening and closing MARKERs "
                                f"(counting bank) or before the readout reaches bin "
                                f"{fault['bin']} (closed bank)")
        elif fault["ram"] == "table":
            readout = slot_of(READOUT_US)
            near = [entry for entry in loop.lookups if entry[0] - guard < slot < entry[0] + readout]
            if near:
                raise CaseError(f"{where}: the flip falls inside the readout of the sums "
                                f"closed at {frontend.slot_time_us(near[0][0]):.1f} us")
            later = [entry for entry in loop.lookups if entry[0] > slot]
            if not later:
                raise CaseError(f"{where}: no lookup follows the flip")
            batch = [entry for entry in later if entry[0] < later[0][0] + readout]
            readers = [entry for entry in batch if entry[2:] == (fault["mode"], fault["address"])]
            if len(readers) != 1 and fault["copy"] == "working":
                addresses = sorted({entry[2:] for entry in batch})
                raise CaseError(f"{where}: {len(readers)} lookups of the next sums read the "
                                f"flipped word, exactly one is needed. The next sums read "
                                f"(mode, address) {addresses}")
            if case["tracker"] == "on" and fault["copy"] == "working":
                enable_writes = [command for command in case["commands"] if command["kind"] == "write"
                                 and command["address"] == hist.TRACK_ENABLE]
                if tracked_at_setup(case) >> readers[0][1] & 1 or enable_writes:
                    raise CaseError(f"{where}: beam {readers[0][1]} reads the flipped word, and a "
                                    f"table parity fault can leave a record's flags open, which a "
                                    f"tracker case cannot take unless that beam is never tracked")
        else:
            conflict = step_conflict(fault["start_us"], steps, case)
            if conflict is not None:
                raise CaseError(f"{where}: too near the tracker step of the sum opening at "
                                f"shot {conflict}")


class LateLoop(hist.WindowLoop):
    """Window loop whose named records reach the trackers after their step.

    A late record is counted in TRACK_LATE and never used, so its step
    coasts as if the sum had not closed (Tracker Specification, section 7.2).
    """

    def __init__(self, config, hist_faults, table_faults, late):
        super().__init__(config, hist_faults, table_faults)
        self.late = set(late)
        self.late_records = []

    def closed(self, item):
        super().closed(item)
        key = (item.beam, item.first_shot)
        if key in self.late:
            del self.records[key]
            self.late_records.append(item)


def check_late(case, sums, loop):
    """Every late record named by the case is the record of an exact sum."""
    closed = {(item.beam, item.first_shot): item for item in sums}
    for beam, shot in case["late"]:
        item = closed.get((beam, shot))
        if item is None:
            raise CaseError(f"expect late: beam {beam} closes no sum with first shot {shot}, "
                            f"its sums start at "
                            f"{sorted(i.first_shot for i in sums if i.beam == beam)}")
        if item.expect != "exact":
            raise CaseError(f"expect late: the sum of beam {beam} at shot {shot} is {item.expect}")
    if len(loop.late_records) != len(set(case["late"])):
        raise hist.ModelError("late records differ from the case")


def check_long_gaps(case, steps):
    """A long clock loss is decided when no sum of the schedule opens near its ends."""
    shot_us = case["slots_per_shot"] / frontend.WORDS_PER_US
    for fault in case["faults"]:
        if fault["kind"] != "clock_gap" or fault["length_us"] < LONG_GAP_US:
            continue
        begin = fault["start_us"]
        end = begin + fault["length_us"]
        for start, slot in steps:
            opening = frontend.slot_time_us(slot) + shot_us
            if (abs(opening - begin) < COMMAND_GUARD_US
                    or end - COMMAND_GUARD_US < opening < end + RELOCK_SHOTS * shot_us):
                raise CaseError(f"clock gap from {begin} us to {end} us: the sum opening at "
                                f"shot {start} ({opening:.1f} us) may or may not open")


CUT_READOUTS = ("cut", "dropped")


def only_not_clear(item):
    """Bad only because its bank was not clear, or for the decided flags 7 and 11."""
    decided = hist.NOT_CLEAR | hist.AFTER_RESET | hist.SEED_ERROR
    return bool(item.flags & hist.NOT_CLEAR) and not item.flags & hist.BAD_FLAGS & ~decided


def check_cut_readouts(case, sums):
    """A cut readout gives no record, which the window loop and the readout bounds must allow."""
    if not any(item.readout in CUT_READOUTS for item in sums):
        return
    if case["tracker"] == "on":
        raise CaseError("a readout is cut, and the trackers would coast on a record that the "
                        "model makes")
    for side in SIDES:
        dumped = [beam for beam in side_beams(side) if case["dump_mask"] >> beam & 1]
        if len(dumped) > 1:
            raise CaseError(f"a readout is cut, and the {side} side dumps beams {dumped}, whose "
                            f"waits for the bin FIFO the readout bounds leave out")


def clock_events(case):
    events = {}
    for fault in case["faults"]:
        if fault["kind"] == "clock_gap" and fault["length_us"] >= LONG_GAP_US:
            beams = tuple(side_beams(fault["side"]))
            events.setdefault(slot_of(fault["start_us"]), []).append(("clock_lost", beams))
            events.setdefault(slot_of(fault["start_us"] + fault["length_us"]), []).append(
                ("clock_back", beams))
    return events


def merge_events(*groups):
    merged = {}
    for group in groups:
        for slot, actions in group.items():
            merged.setdefault(slot, []).extend(actions)
    return merged


# ----------------------------------------------------------------------------
# Tag packets
# ----------------------------------------------------------------------------

# A complete tag packet can still be in its FIFO, the packetizer or the ring
# this long after it closed, so a core or sdram reset within it may lose it.
TAG_LOSS_US = 150.0


def check_band_case(case, core, selector_events):
    """Refuses a band register write where the sum that takes it is not decided."""
    enabled = [beam for beam in range(hist.BEAMS) if science.enabled_anywhere(selector_events[beam])]
    if not enabled:
        return
    guard = slot_of(COMMAND_GUARD_US)
    for write in core.band_writes:
        near = [opening for opening in core.openings if abs(opening - write) < guard]
        if near:
            raise CaseError(f"BAND_HALF or BAND_ENABLE written at "
                            f"{frontend.slot_time_us(write):.1f} us, too near the opening MARKER "
                            f"at {frontend.slot_time_us(near[0]):.1f} us")


def tag_fault_windows(case):
    """Slots, per beam, in which a fault decides which words reach the mapper."""
    relock = RELOCK_SHOTS * case["slots_per_shot"]
    windows = [[] for _ in range(hist.BEAMS)]
    for fault in case["faults"]:
        kind = fault["kind"]
        if kind == "slip":
            windows[fault["beam"]].append((fault["word"], fault["word"] + relock))
        elif kind == "clock_gap":
            first = slot_of(fault["start_us"])
            last = slot_of(fault["start_us"] + fault["length_us"]) + relock
            for beam in side_beams(fault["side"]):
                windows[beam].append((first, last))
        elif kind == "reset" and fault["domain"] in SIDES:
            first = slot_of(fault["start_us"])
            for beam in side_beams(fault["domain"]):
                windows[beam].append((first, first + relock))
    return windows


def tag_loss_windows(case):
    """Slots in which a closed sum's packets may be lost to a core or sdram reset."""
    windows = []
    for fault in case["faults"]:
        if fault["kind"] == "reset" and fault["domain"] in ("core", "sdram"):
            release = fault["start_us"] + RESET_RELEASE_US
            last = release + (RING_RESET_US if fault["domain"] == "sdram" else CORE_LATENCY_US)
            windows.append((slot_of(fault["start_us"] - TAG_LOSS_US), slot_of(last)))
    return windows


def tag_listing(case, core, selector_events):
    """Lines of tags.hex for every beam, in order, and a summary.

    An enabled sum that meets a fault window of its beam lists a FREE line:
    any number of packets of the beam whose first shot lies in the sum. A
    sum that overlaps a loss window lists its packets with a leading '?',
    each of which may be missing. A beam of band_drops lists every packet with a
    leading '~': tags may be dropped from it, and the testbench counts them.
    A beam of band_marks gets a MARKED line, and the testbench then fails
    unless the beam sends a packet with the link fault mark.
    """
    faults = tag_fault_windows(case)
    losses = tag_loss_windows(case)
    end_slot = max(slot for slots in core.sum_slots for pair in slots for slot in pair
                   if slot is not None) + 1 if any(core.sum_slots) else 0
    lines = []
    totals = {"packets": 0, "tags": 0, "beams": 0, "free": 0, "optional": 0, "marked": 0}
    for beam, events in enumerate(selector_events):
        sent = False
        for item in science.sum_packets(events, core.sum_slots[beam], end_slot):
            if not item.enabled:
                continue
            if any(item.open_slot <= last and item.close_slot >= first for first, last in faults[beam]):
                if lines and lines[-1][0] == "FREE" and lines[-1][1] == beam:
                    lines[-1][3] = item.last_shot
                else:
                    lines.append(["FREE", beam, item.first_shot, item.last_shot])
                    totals["free"] += 1
                continue
            sent = sent or bool(item.packets)
            if case["band_drops"] >> beam & 1:
                mark = "~"
            elif any(item.open_slot <= last and item.close_slot >= first for first, last in losses):
                mark = "?"
                totals["optional"] += len(item.packets)
            else:
                mark = ""
            for packet in item.packets:
                words = packets.build_packet(packets.TAGS, beam, 0, 0, packet.payload)
                lines.append([mark, beam, words])
                totals["packets"] += 1
                totals["tags"] += len(packet.tags)
                totals["marked"] += int(packet.link_fault)
        totals["beams"] += int(sent)
    text = []
    for beam in range(hist.BEAMS):
        if not case["band_marks"] >> beam & 1:
            continue
        if not any(line[0] in ("", "~") and line[1] == beam and line[2][2] & science.LINK_FAULT
                   for line in lines):
            raise CaseError(f"band_marks: beam {beam} lists no packet with the link fault mark")
        text.append(f"MARKED {beam}")
    for line in lines:
        if line[0] == "FREE":
            text.append(f"FREE {line[1]} {line[2]:06X} {line[3]:06X}")
        else:
            text.append((line[0] + " " if line[0] else "") + format_packet(line[2]))
    return text, totals


def write_tag_packets(path, case, core, selector_events):
    """tags.hex, every beam's tag packets in order, and a summary for the log."""
    text, totals = tag_listing(case, core, selector_events)
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in text))
    edges = [0, 0, 0, 0]
    for events in selector_events:
        edges = [a + b for a, b in zip(edges, science.edge_tags(events))]
    return totals, edges


def reads_at(loop, time_us, address):
    """Expected value and mask of a tracker or terrain register read at time_us."""
    slot = slot_of(time_us + COMMAND_APPLY_US)
    if address in (TERRAIN_STATUS, TERRAIN_FAULT):
        value = (0, 0)
        for entry_slot, status, fault in loop.terrain_log:
            if entry_slot < slot:
                value = (status, fault)
        if address == TERRAIN_STATUS:
            return value[0], 0x1FFFFF
        return value[1], 0x0FFF0FFF
    beam = (address - TRACK_STATE) // 0x10
    field = (address - TRACK_STATE) % 0x10 // 4
    views = None
    for entry_slot, entry_views, _ in loop.history:
        if entry_slot < slot:
            views = entry_views
    if views is None:
        return 0, 0xFFFFFFFF
    return views[beam][field], 0x01FFFFFF if field == 3 else 0xFFFFFFFF


def expand(case_path, out_dir, quiet=False):
    case = read_case(case_path)
    os.makedirs(out_dir, exist_ok=True)
    scene = scene_of(case)

    # link words
    shots, starts = beam_tags(case)
    streams = [frontend.frame_link(shots[beam], case["slots_per_shot"],
                                   case["train_words"], case["first_shot"])
               for beam in range(hist.BEAMS)]
    apply_corrupt(streams, case["faults"])
    for beam, stream in enumerate(streams):
        with open(os.path.join(out_dir, f"link_b{beam}.hex"), "w") as handle:
            handle.write("".join(f"{word:08X}\n" for word in stream))

    # registers and the frames sent before the link starts
    writes = register_writes(case, starts, scene)
    setup = setup_frames(case, scene)
    prelink = WRITE_US * len(writes) + 2 * READ_US + sum(frame_us(payload) for _, payload in setup)
    if prelink > PRELINK_US:
        raise CaseError(f"commands before the link take {prelink:.0f} us, at most "
                        f"{PRELINK_US:.0f} us fit")
    with open(os.path.join(out_dir, "regs.hex"), "w") as handle:
        for address, data in writes:
            handle.write(f"{address:04X} {data:08X}\n")
    with open(os.path.join(out_dir, "faults.txt"), "w") as handle:
        for fault in case["faults"]:
            if fault["kind"] != "corrupt":
                handle.write(fault["line"] + "\n")

    # command timeline after the link start
    releases = {}
    for fault in case["faults"]:
        if fault["kind"] == "reset" and fault["domain"] == "core":
            releases[reset_release_slot(case, fault)] = fault
    steps = marker_schedule(case, list(releases))
    timeline = Timeline(case, steps)
    for address, data in writes:
        timeline.apply(-COMMAND_APPLY_US, ("register", address, data))
    for opcode, payload in setup:
        timeline.apply(-COMMAND_APPLY_US, ("frame", opcode, payload) if opcode != OPCODE_WRITE
                       else ("register", hist.TRACK_ENABLE, case["track_enable"]))
        if opcode in PAYLOAD_KINDS:
            timeline.payloads.append((-PRELINK_US, opcode))
    for fault in case["faults"]:
        if fault["kind"] != "reset":
            continue
        time_us = fault["start_us"]
        timeline.occupy(time_us - WRITE_US, time_us, f"reset {fault['domain']} frame")
        if fault["domain"] != "core":
            continue
        timeline.core_resets.append(time_us)
        time_us += REWRITE_WAIT_US
        for address, data in writes:
            time_us += WRITE_US
            timeline.frame(time_us, OPCODE_WRITE, write_payload(address, data),
                           f"rewrite of {address:04X} after the core reset", checked=False)
        time_us += READ_US
        timeline.occupy(time_us - READ_US, time_us, "read-back after the core reset")
        for opcode, payload in setup:
            time_us += frame_us(payload)
            timeline.frame(time_us, opcode, payload, f"setup frame {opcode:02X} after the core reset")
    for time_us, opcode, payload in timed_frames(case, scene):
        timeline.frame(time_us, opcode, payload, f"command frame {opcode:02X} at {time_us:.1f} us")
        timeline.lines.append(f"at {time_us:.3f} {opcode:02X} {bytes(payload).hex().upper()}")
    flash_plan = place_flash_frames(case, timeline)

    # tracker reads, clear of every step, before the last MARKER
    read_plan = []
    for command in case["commands"]:
        if given_read(command):
            time_us = command["at_us"]
            timeline.occupy(time_us - READ_US, time_us, f"read of {command['address']:04X}")
            given = "lost" if "reply" in command else (command["data"], command.get("mask", 0xFFFFFFFF))
            read_plan.append((time_us, command["address"], given))
            continue
        if command["kind"] != "read" or command["address"] == VERSION:
            continue
        time_us = command["at_us"]
        if step_conflict(time_us, steps, case) is not None:
            raise CaseError(f"read of {command['address']:04X} ends at {time_us:.1f} us, too near "
                            f"the tracker step of the sum opening at shot "
                            f"{step_conflict(time_us, steps, case)}")
        timeline.occupy(time_us - READ_US, time_us, f"read of {command['address']:04X}")
        read_plan.append((time_us, command["address"], None))
    tracked = tracked_at_setup(case)
    if case["tracker"] == "on" and case["track_reads"] == "auto":
        addresses = [TERRAIN_STATUS]
        if any(fault["kind"] == "parity" and fault["ram"] == "tile" for fault in case["faults"]):
            addresses.append(TERRAIN_FAULT)
        for beam in range(hist.BEAMS):
            if tracked >> beam & 1:
                addresses += [TRACK_STATE + 0x10 * beam, TRACK_STATE + 0x10 * beam + 0xC]
        for side in (range(0, 4), range(4, 8)):
            chosen = [beam for beam in side if tracked >> beam & 1][:1]
            for beam in chosen:
                addresses += [TRACK_STATE + 0x10 * beam + 0x4, TRACK_STATE + 0x10 * beam + 0x8]
        if len(steps) < 2:
            raise CaseError("tracker reads need at least two steps")
        time_us = frontend.slot_time_us(steps[-2][1]) + COMMAND_GUARD_US + READ_US
        last_us = marker_time(case, case["shots"] - 1) - COMMAND_GUARD_US
        for address in addresses:
            time_us = timeline.place_read(time_us, address)
            read_plan.append((time_us, address, None))
            time_us += READ_US + READ_GAP_US
        if read_plan and read_plan[-1][0] > last_us:
            raise CaseError(f"tracker reads end at {read_plan[-1][0]:.1f} us, after the last "
                            f"MARKER less the guard ({last_us:.1f} us): add shots")

    # core model
    events = merge_events(timeline.events, clock_events(case))
    for slot in releases:
        events.setdefault(slot, []).insert(0, ("core_reset",))
    for fault in case["faults"]:
        if fault["kind"] == "parity" and fault["ram"] == "tile":
            events.setdefault(slot_of(fault["start_us"]), []).append(
                ("tile_flip", fault["tile"], fault["post"]))
    events = {max(slot, 0): actions for slot, actions in sorted(events.items())}
    windows = [((0, 0) if tracked >> beam & 1 else (starts[beam], case["modes"][beam]))
               for beam in range(hist.BEAMS)]
    config = filter_config(case)
    loop = None
    if config is not None:
        loop = LateLoop(config, hist_faults_of(case), table_faults_of(case), case["late"])
    core = science.SelectorCore(case["shots_per_sum"], windows, loop=loop,
                                timed_readout=case["readout"] == "timed")
    try:
        sums = core.run(streams, events)
    except hist.UndecidedError as error:
        raise CaseError(f"outcome not decided by the specification: {error}") from None
    if [start for start, _ in core.steps] != [start for start, _ in steps]:
        raise hist.ModelError("tracker steps differ from the MARKER schedule")
    check_long_gaps(case, steps)
    check_cut_readouts(case, sums)
    if loop is not None:
        check_parity_faults(case, sums, loop, steps)
    packet_floor = mark_expectations(case, sums)
    if case["late"]:
        check_late(case, sums, loop)
    selector_events = core.end_of_link()
    check_band_case(case, core, selector_events)

    # expected sums
    with open(os.path.join(out_dir, "sums.txt"), "w") as handle:
        for item in sums:
            status = " ".join(f"{word:08X}" for word in item.status)
            cut = f" {item.readout}" if item.readout in CUT_READOUTS else ""
            handle.write(f"SUM {item.beam} {item.expect} {status}{cut}\n")
            for index, count in enumerate(item.counts):
                if count:
                    handle.write(f"{index} {count}\n")
            handle.write("END\n")

    # expected packets: record and dump carry the record's status words
    records = 0
    dumps = 0
    with open(os.path.join(out_dir, "packets.hex"), "w") as handle:
        for item in sums:
            if item.readout in CUT_READOUTS or item.close_slot < packet_floor:
                continue
            if item.expect == "bad" and only_not_clear(item):
                # A sum opened on a bank whose readout was cut still gives a
                # record and a dump, whose status words alone are decided.
                status = item.record_status
                kinds = [packets.RECORD] if config is not None else []
                if case["dump_mask"] >> item.beam & 1:
                    kinds.append(packets.DUMP)
                for kind in kinds:
                    header = 0xA5000000 | kind << 20 | item.beam << 16
                    words = [f"{header:08X}", "--------"] + [f"{word:08X}" for word in status]
                    handle.write(" ".join(words) + " *\n")
                    records += kind == packets.RECORD
                    dumps += kind == packets.DUMP
                continue
            if item.expect != "exact":
                continue
            status = item.record_status
            if config is not None:
                payload = packets.record_payload(status, item.surfaces, item.low, item.high)
                handle.write(format_packet(packets.build_packet(
                    packets.RECORD, item.beam, 0, 0, payload), item.flags_free) + "\n")
                records += 1
            if case["dump_mask"] >> item.beam & 1:
                payload = packets.dump_payload(status, item.counts)
                handle.write(format_packet(packets.build_packet(
                    packets.DUMP, item.beam, 0, 0, payload), item.flags_free) + "\n")
                dumps += 1

    write_marks(case, sums, packet_floor, os.path.join(out_dir, "marks.txt"))
    tag_totals, edges = write_tag_packets(os.path.join(out_dir, "tags.hex"), case, core, selector_events)
    write_board(case, sums, flash_plan, os.path.join(out_dir, "board.txt"))
    held_sums = check_dhb_stops(case, sums, packet_floor)

    # commands for the testbench
    drain_us = drain_time_us(case, sums, frontend.slot_time_us(len(streams[0])))
    with open(os.path.join(out_dir, "commands.txt"), "w") as handle:
        if drain_us > DRAIN_US:
            handle.write(f"drain {drain_us:.0f}\n")
        # The register check runs before regs.hex and ends with a core
        # reset, so the link part of the case starts from the defaults.
        if case["register_check"] == "all":
            lines = registers.command_lines(registers.check_sequence())
            handle.write("".join(line + "\n" for line in lines))
        for opcode, payload in setup:
            handle.write(f"setup {opcode:02X} {bytes(payload).hex().upper()}\n")
        for line in timeline.lines:
            handle.write(line + "\n")
        for time_us, address, given in sorted(read_plan, key=lambda read: read[:2]):
            if given == "lost":
                handle.write(f"read {time_us:.3f} {address:04X} lost\n")
                continue
            if given is not None:
                data, mask = given
            elif address == PAYLOAD_DONE:
                data, mask = timeline.payload_done(time_us), 0xFFFFFFFF
            else:
                data, mask = reads_at(loop, time_us, address)
            handle.write(f"read {time_us:.3f} {address:04X} {data:08X} {mask:08X}\n")
        # VERSION is constant, so its read is placed after the traffic
        for command in case["commands"]:
            if command["kind"] == "read" and command["address"] == VERSION:
                handle.write(f"read end {VERSION:04X} {VERSION_VALUE:08X} FFFFFFFF\n")
        if loop is not None:
            handle.write(f"read end {TABLE_STATUS:04X} {loop.table_status():08X} FFFFFFFF\n")
        if case["tracker"] == "on":
            handle.write(f"read end {TRACK_LATE:04X} {len(loop.late_records):08X} 0000FFFF\n")
        # The testbench replaces the 0 of a band_drops beam by the drops it
        # counts in that beam's packets.
        for beam, events in enumerate(selector_events):
            if science.enabled_anywhere(events):
                handle.write(f"read end {science.TAG_DROPS + 4 * beam:04X} 00000000 FFFFFFFF\n")

    summary = {expect: sum(1 for item in sums if item.expect == expect)
               for expect in ("exact", "bad", "either")}
    if not quiet:
        words = len(streams[0])
        print(f"{os.path.basename(case_path)}: {words} words per beam "
              f"({frontend.slot_time_us(words):.1f} us), sums exact {summary['exact']} "
              f"bad {summary['bad']} either {summary['either']}, "
              f"packets record {records} dump {dumps}")
        if loop is not None and case["tracker"] == "on":
            print("  " + track_summary(sums, case))
        if held_sums:
            print(f"  {held_sums} listed sums close while the DHB clock is stopped")
        cut = [item for item in sums if item.readout in CUT_READOUTS]
        if cut:
            print(f"  readouts cut {sum(item.readout == 'cut' for item in cut)} dropped "
                  f"{sum(item.readout == 'dropped' for item in cut)}, sums opened on a bank not "
                  f"clear {sum(1 for item in sums if item.flags & hist.NOT_CLEAR)}")
        if tag_totals["tags"] or tag_totals["free"]:
            print(f"  tag packets {tag_totals['packets']} of {tag_totals['tags']} tags on "
                  f"{tag_totals['beams']} beams, {tag_totals['marked']} with the link fault mark, "
                  f"band edge tags: low - 1 {edges[0]}, low {edges[1]}, high - 1 {edges[2]}, "
                  f"high {edges[3]}")
        if tag_totals["free"] or tag_totals["optional"]:
            print(f"  tag packets {tag_totals['optional']} may be lost to a reset, "
                  f"{tag_totals['free']} fault spans")
    return sums


DRAIN_US      = 3000.0
DHB_WORD_US   = 0.08
DHB_STALL_US  = 200.0
DUMP_WORDS    = 2056
RECORD_WORDS  = 12


def write_marks(case, sums, packet_floor, path):
    """Rule for flag 12 over the received records, checked by the testbench."""
    marked = sum(1 for item in sums if item.expect == "exact" and item.close_slot >= packet_floor
                 and item.record_flags is not None and item.record_flags & hist.OUTSIDE_PRIOR)
    rule = case["ground_marks"]
    if rule == "some" and not marked:
        raise CaseError("ground_marks some, but no listed record carries flag 12")
    if rule == "none" and marked:
        raise CaseError(f"ground_marks none, but {marked} listed records carry flag 12")
    with open(path, "w") as handle:
        handle.write(f"{rule} {marked}\n")


def drain_time_us(case, sums, link_us):
    """Time the DHB needs after the link to send every record and dump, plus 1.5 ms.

    The last open sum closes when lock drops and is counted too.
    """
    words = 0
    for beam in range(hist.BEAMS):
        closed = sum(1 for item in sums if item.beam == beam) + 1
        dumped = DUMP_WORDS if case["dump_mask"] >> beam & 1 else 0
        words += closed * (RECORD_WORDS + dumped)
    return max(words * DHB_WORD_US - (link_us - DHB_STALL_US), 0.0) + 1500.0


def track_summary(sums, case):
    """Locked and good sums per beam, for the case author."""
    parts = []
    for beam in range(hist.BEAMS):
        mine = [item for item in sums if item.beam == beam]
        text = "".join("L" if item.win_mode else "a" if item.record_good and item.surfaces
                       else "x" if not item.record_good else "." for item in mine)
        parts.append(f"b{beam} {text}")
    return "windows " + " ".join(parts)


# ----------------------------------------------------------------------------
# Board: flash commands, sensors and housekeeping reports
# ----------------------------------------------------------------------------

OPCODE_FLASH     = 0x05
HK_PERIOD        = 0x006C
I2C_CONTROL      = 0x0070
UPDATE_BASE      = 0x400000
SECTOR_BYTES     = 4096
GOLDEN_PATTERN   = 4096
FLASH_OK         = 0x00
FLASH_CRC        = 0x07
SENSOR_ADDRESSES = (0x48, 0x40)
RELOAD_DELAY     = 1048576
PULSE_CYCLES     = 900


def board_register_writes(case):
    writes = []
    if case["hk_period"] >= 0:
        writes.append((HK_PERIOD, case["hk_period"] & 0xFFFF))
    if case["i2c_control"] >= 0:
        writes.append((I2C_CONTROL, case["i2c_control"]))
    return writes


def check_flash_command(command, where):
    if command["kind"] != "flash":
        return
    sub = command["sub"]
    needs = {0x01: {"address"}, 0x02: {"address", "count"}, 0x03: {"address", "count"},
             0x04: {"length", "crc"}}.get(sub, set())
    missing = needs - set(command)
    if missing:
        raise CaseError(f"{where}: flash sub-command {sub:#04x} needs {', '.join(sorted(missing))}")
    if "crc" in command and command["crc"] not in ("good", "bad"):
        raise CaseError(f"{where}: crc must be good or bad")
    if not 0 <= command["result"] <= 0x08:
        raise CaseError(f"{where}: result must be 0 to 8")


def golden_byte(address):
    """Golden region contents placed by the testbench in the flash model."""
    return (address * 13 + 0x3C) & 0xFF


def image_byte(seed, offset):
    """Update image byte at an offset from the boot address."""
    return (offset * 7 + seed * 29 + (offset >> 8)) & 0xFF


def crc32_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7 if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
    return crc


class FlashBoard:
    """Flash contents as the accepted commands leave them."""

    def __init__(self, seed):
        self.seed = seed
        self.memory = {address: golden_byte(address) for address in range(GOLDEN_PATTERN)}
        self.erases = 0
        self.programs = 0

    def byte(self, address):
        return self.memory.get(address, 0xFF)

    def frame(self, command):
        """Payload, reply length and expected reply words with their masks."""
        sub = command["sub"]
        result = command["result"]
        address = command.get("address", 0)
        count = command.get("count", 0)
        payload = [sub]
        if sub in (0x01, 0x02, 0x03):
            payload += [address >> 16 & 0xFF, address >> 8 & 0xFF, address & 0xFF]
        if sub in (0x02, 0x03):
            payload.append(count)
        data = [image_byte(self.seed, address - UPDATE_BASE + i) for i in range(count)]
        if sub == 0x02:
            payload += data
        crc = 0
        if sub == 0x04:
            length = command["length"]
            payload += list(length.to_bytes(4, "big"))
            crc = crc32_bytes([self.byte(UPDATE_BASE + i) for i in range(length)])
            expected = crc if command["crc"] == "good" else crc ^ 0x00000001
            payload += list(expected.to_bytes(4, "big"))

        word1 = (UPDATE_BASE if sub == 0x04 else address if sub in (0x01, 0x02, 0x03) else 0)
        words = [((0x0001 << 16) | (sub << 8) | result, 0xFFFFFFFF),
                 ((command.get("status", 0) << 24) | word1,
                  (0xFF000000 if "status" in command else 0) | 0x00FFFFFF),
                 (command.get("flags", 0), 0xFFFFFFFF if "flags" in command else 0)]
        if sub == 0x04:
            words.append((crc if result in (FLASH_OK, FLASH_CRC) else 0, 0xFFFFFFFF))
        if sub == 0x03 and result == FLASH_OK:
            read = [self.byte(address + i) for i in range(count)] + [0, 0, 0]
            for i in range(0, count, 4):
                words.append((int.from_bytes(bytes(read[i:i + 4]), "big"), 0xFFFFFFFF))

        if result == FLASH_OK and sub == 0x01:
            base = address & ~(SECTOR_BYTES - 1)
            for i in range(SECTOR_BYTES):
                self.memory.pop(base + i, None)
            self.erases += 1
        if result == FLASH_OK and sub == 0x02:
            for i, value in enumerate(data):
                self.memory[address + i] = self.byte(address + i) & value
            self.programs += 1
        return bytes(payload), words


def place_flash_frames(case, timeline):
    """Flash frames on the command timeline and their expected replies."""
    board = FlashBoard(case["seed"])
    replies = []
    for command in sorted((c for c in case["commands"] if c["kind"] == "flash"),
                          key=lambda c: c["at_us"]):
        payload, words = board.frame(command)
        time_us = command["at_us"]
        timeline.occupy(time_us - frame_us(payload), time_us,
                        f"flash frame {command['sub']:02X} at {time_us:.1f} us")
        timeline.lines.append(f"at {time_us:.3f} {OPCODE_FLASH:02X} {payload.hex().upper()}")
        timeline.payloads.append((time_us, OPCODE_FLASH))
        replies.append((time_us, command["sub"], words))
    return board, replies


def write_board(case, sums, flash_plan, path):
    """board.txt: what the board models hold and what the reports must show."""
    board, replies = flash_plan
    link_us = frontend.slot_time_us(case["train_words"] + case["shots"] * case["slots_per_shot"])
    shot_us = case["slots_per_shot"] / frontend.WORDS_PER_US
    lines = [f"flash_status {case['flash_status']:02X}",
             f"golden {GOLDEN_PATTERN} {crc32_bytes([golden_byte(i) for i in range(GOLDEN_PATTERN)]):08X}",
             f"hk_period {max(case['hk_period'], 0)}",
             f"i2c_control {case['i2c_control'] if case['i2c_control'] >= 0 else 7:08X}",
             f"link {case['first_shot']} {frontend.slot_time_us(case['train_words']):.3f} "
             f"{shot_us:.3f} {link_us:.3f}"]
    for address in SENSOR_ADDRESSES:
        lines.append(f"sensor {address:02X} {'nack' if case['sensor_nack'] == address else 'answer'}")

    # report fields that the faults of the case leave open
    opened = set()
    for fault in case["faults"]:
        kind = fault["kind"]
        if kind in ("clock_gap", "slip") or (kind == "reset" and fault["domain"] in SIDES):
            opened.add("link")
        # A failing word counts in WORD_ERRORS only while its beam is locked, which
        # is sure from the MARKER of shot index 2 on
        if kind == "corrupt" and fault["word"] < case["train_words"] + 2 * case["slots_per_shot"]:
            opened.add("link")
        elif kind == "corrupt":
            lines.append(f"word_error {fault['beam']} {frontend.slot_time_us(fault['word']):.3f}")
        if kind == "reset" and fault["domain"] in ("sdram", "dhb"):
            opened.add("ring")
        if kind == "dhb_stop":
            opened.update(("ring", "dhb"))
        if kind == "parity":
            opened.add("tables")
        if kind == "reset" and fault["domain"] == "core":
            lines.append(f"core_reset {fault['start_us']:.3f}")
    if case["tracker"] == "on" or case["commands"] and any(c["kind"] in ("tile", "navigation", "table")
                                                           for c in case["commands"]):
        opened.add("tables")
    for name in sorted(opened):
        lines.append(f"open {name}")

    # sums closed with Good clear, counted in BAD_SUMS when they close
    for item in sums:
        if item.status[2] & 1 and item.expect != "either":
            continue
        kind = "either" if item.expect == "either" else "bad"
        lines.append(f"sum {kind} {item.beam} {frontend.slot_time_us(item.close_slot):.3f}")

    for time_us, sub, words in replies:
        fields = " ".join(f"{value:08X} {mask:08X}" for value, mask in words)
        lines.append(f"reply {time_us:.3f} {len(words)} {fields}")
    reloads = [time_us for time_us, sub, words in replies if sub == 0x05 and words[0][0] & 0xFF == FLASH_OK]
    lines.append(f"programn pulse {PULSE_CYCLES * 1000.0 / hist.CORE_MHZ - 1.0:.1f}" if reloads
                 else "programn never")
    lines.append(f"reload {RELOAD_DELAY}")
    lines.append("fill_slack 0")
    lines.append(f"writes {board.erases} {board.programs}")
    lines.append(f"image {case['seed']} {max([a - UPDATE_BASE + 1 for a in board.memory if a >= UPDATE_BASE], default=0)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="altmodel.cases",
                                     description="Expand a case file for the testbench.")
    parser.add_argument("case")
    parser.add_argument("out_dir")
    arguments = parser.parse_args(argv)
    try:
        expand(arguments.case, arguments.out_dir)
    except (CaseError, hist.ModelError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
