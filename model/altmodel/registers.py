# ----------------------------------------------------------------------------
# registers.py : register map and the register check sequence
# ----------------------------------------------------------------------------

from typing import Callable, NamedTuple, Optional

# ----------------------------------------------------------------------------
# Values of this register map version
# ----------------------------------------------------------------------------
# Map version 3: VERSION 0x00030000, BAND_HALF 2,830 and PAYLOAD_DONE (RO,
# reset 0) at 0x00B0
VERSION_RESET       = 0x00030000
BAND_HALF_RESET     = 2830
PAYLOAD_DONE_MAPPED = True

UNMAPPED  = 0xDEADBEEF
BEAM_BASE = 0x0100
BEAM_STEP = 0x20
TRACK_BASE = 0x0200
TRACK_STEP = 0x10
BEAMS     = 8

# ----------------------------------------------------------------------------
# Stored-value rules
# ----------------------------------------------------------------------------


def _shots(old, data):
    return max(data & 0xFF, 12)


def _phase(old, data):
    return data & 0x3F if data & 0x3F <= 47 else old


def _gains(old, data):
    lock_sums = data >> 16 & 0x7 or 1
    coast_limit = data >> 20 & 0x7 or 1
    return coast_limit << 20 | lock_sums << 16 | data & 0xFFFF


def _kernel(old, data):
    total = sum(data >> 4 * tap & 0xF for tap in range(8))
    return data if 0 < total <= 16 else old


def _search(old, data):
    separation = data >> 8 & 0xFF or 1
    return data & 0xFFFF0007 | separation << 8


class Register(NamedTuple):
    name: str
    address: int
    access: str
    reset: Optional[int]
    mask: int = 0xFFFFFFFF
    rule: Optional[Callable] = None
    live: int = 0
    why: str = ""

    def stored(self, old, data):
        if self.rule is not None:
            return self.rule(old, data)
        return data & self.mask


# ----------------------------------------------------------------------------
# Global registers (Interface Specification, section 4)
# ----------------------------------------------------------------------------
# ``live`` holds the bits that move on their own between the reset and a
# read made before the link starts, with the reason.
GLOBAL = [
    Register("ID",             0x0000, "RO", 0x414C5431),
    Register("VERSION",        0x0004, "RO", VERSION_RESET),
    Register("SHOTS_PER_SUM",  0x0008, "RW", 100,        0xFF, _shots),
    Register("SHOT_PERIOD",    0x000C, "RW", 4500,       0xFFFF),
    Register("DUMP_MASK",      0x0010, "RW", 0,          0xFF),
    # Every PLL locked, every clock present, the SDRAM initialized and no
    # beam locked, as before the link starts
    Register("STATUS",         0x0014, "RO", 0x0000007F),
    Register("RESET",          0x0018, "WO", 0),
    Register("DHB_PHASE",      0x001C, "RW", 0,          0x3F, _phase),
    Register("RING_FILL",      0x0020, "RO", 0),
    Register("RING_DROPPED",   0x0024, "RO", 0),
    Register("SHOT_COUNT",     0x0028, "RO", 0, live=0xFFFFFF,
             why="the core shot counter coasts at SHOT_PERIOD from the reset"),
    Register("CMD_ERRORS",     0x002C, "RO", 0),
    Register("TRACK_ENABLE",   0x0030, "RW", 0,          0xFF),
    Register("TRACK_GAINS",    0x0034, "RW", 0x00422080, 0x0077FFFF, _gains),
    Register("TRACK_GATES",    0x0038, "RW", 0x01000140),
    Register("ACQ_MARGIN",     0x003C, "RW", 3202,       0xFFFF),
    Register("RANGE_OFFSET",   0x0040, "RW", 0,          0xFFFFFF),
    Register("ACQ_KERNEL",     0x0044, "RW", 0x00000001, 0xFFFFFFFF, _kernel),
    Register("ACQ_SEARCH",     0x0048, "RW", 0x00060200, 0xFFFFFF07, _search),
    Register("ACQ_BG_SCALE",   0x004C, "RW", 53687,      0xFFFFFF),
    Register("LOCK_KERNEL",    0x0050, "RW", 0x00012321, 0xFFFFFFFF, _kernel),
    Register("LOCK_SEARCH",    0x0054, "RW", 0x000C0802, 0xFFFFFF07, _search),
    Register("LOCK_BG_SCALE",  0x0058, "RW", 2684,       0xFFFFFF),
    Register("TABLE_STATUS",   0x005C, "RO", 0),
    Register("TERRAIN_STATUS", 0x0060, "RO", 0),
    Register("TRACK_LATE",     0x0064, "RO", 0),
    Register("TERRAIN_FAULT",  0x0068, "RO", 0),
    Register("HK_PERIOD",      0x006C, "RW", 1000,       0xFFFF),
    Register("I2C_CONTROL",    0x0070, "RW", 0x00000007, 0x0000010F),
    Register("I2C_SLOTS_01",   0x0074, "RW", 0x02400048, 0xFF7FFF7F),
    Register("I2C_SLOTS_23",   0x0078, "RW", 0x00000140, 0xFF7FFF7F),
    Register("I2C_ERRORS",     0x007C, "RO", 0),
    Register("I2C_STATUS",     0x0080, "RO", 0x0000000F, live=0x0100000F,
             why="the polling round that starts at the reset clears the stale flags"),
    Register("FLASH_STATUS",   0x0084, "RO", 0, live=0x3F,
             why="the flash unit runs its power-up status read after the reset"),
    Register("BAND_HALF",      0x0088, "RW", BAND_HALF_RESET, 0xFFFFF),
    Register("BAND_ENABLE",    0x008C, "RW", 0,          0xFF),
] + [Register(f"TAG_DROPS{beam}", 0x0090 + 4 * beam, "RO", 0) for beam in range(BEAMS)]

if PAYLOAD_DONE_MAPPED:
    GLOBAL.append(Register("PAYLOAD_DONE", 0x00B0, "RO", 0))

# Per-beam registers, offsets from BEAM_BASE + BEAM_STEP * b
BEAM = [
    Register("WIN_START",   0x00, "RW", 0,      0xFFFFFF),
    Register("WIN_MODE",    0x04, "RW", 0,      0x1),
    Register("LANE_DELAY",  0x08, "RW", 0,      0x7F7F7F),
    Register("LINK_STATUS", 0x0C, "RO", 0, live=0x3FFFFE,
             why="the word search moves the slip and skew fields while the beam is unlocked"),
    Register("WORD_ERRORS", 0x10, "RO", 0),
    Register("BAD_SUMS",    0x14, "RO", 0),
    Register("LOCK_LOSSES", 0x18, "RO", 0),
    Register("BEAM_SCALE",  0x1C, "RW", 109302, 0x3FFFF),
]

# Tracker state, offsets from TRACK_BASE + TRACK_STEP * b
TRACK = [
    Register("TRACK_STATUS",   0x0, "RO", 0),
    Register("TRACK_ESTIMATE", 0x4, "RO", 0),
    Register("TRACK_RATE",     0x8, "RO", 0),
    Register("TRACK_WINDOW",   0xC, "RO", 0),
]

# LANE_DELAY is kept through a core reset (Interface, section 4)
KEPT_BY_CORE_RESET = {"LANE_DELAY"}


def beam_register(register, beam):
    return register._replace(name=f"{register.name}{beam}", address=BEAM_BASE + BEAM_STEP * beam + register.address)


def track_register(register, beam):
    return register._replace(name=f"{register.name}{beam}", address=TRACK_BASE + TRACK_STEP * beam + register.address)


def every_register():
    registers = list(GLOBAL)
    for beam in range(BEAMS):
        registers += [beam_register(register, beam) for register in BEAM]
    for beam in range(BEAMS):
        registers += [track_register(register, beam) for register in TRACK]
    return registers


def by_name(name):
    for register in every_register():
        if register.name == name:
            return register
    raise KeyError(name)


# Unmapped addresses: holes of the global map, past the tracker blocks, and
# addresses that are not a multiple of 4 in each part of the map
UNMAPPED_READS = ([0x00B4, 0x00FC, 0x0280, 0x0300, 0x1000, 0x8000, 0xFFFC,
                   0x0001, 0x0002, 0x0003, 0x0009, 0x0091, 0x0105, 0x01FE, 0x0201, 0x027F]
                  + ([] if PAYLOAD_DONE_MAPPED else [0x00B0]))
UNMAPPED_WRITES = [0x00B4, 0x0280, 0x8000, 0x0009, 0x000A, 0x0031, 0x0101, 0x01E3]

# ----------------------------------------------------------------------------
# Check sequence
# ----------------------------------------------------------------------------
WRITE_US = 11.0
READ_US  = 7.0

# The polling round at the reset must have ended before the I2C settings
# change, so that no read on the bus meets them. It takes about 1.5 ms.
ROUND_END_US = 2200.0
PHASE_START_US = 100.0

# Replies are refused by the ring until the SDRAM is initialized, about
# 220 us after the reset.
FIRST_READ_US = 300.0

# Safe values for registers whose every bit cannot be set before the link.
# DHB_PHASE above 5 steps moves the launch past the DHB sample point of the
# testbench, so its upper bits are written only in values above 47, which
# must be ignored. HK_PERIOD is never written below 1000, so no report
# tick comes in the check.
PHASE_VALUES  = [5, 0x3F, 0x30, 0xFFFFFFC4, 1, 2]
KERNEL_VALUES = [0x11111111, 0x22222222, 0x44440000, 0x00004444, 0x88000000, 0x00880000,
                 0x00008800, 0x00000088, 0x22222223]
SHOTS_VALUES  = [11, 12, 13]


class Sequence:
    """Register check steps with the values the interface tables give."""

    def __init__(self):
        self.steps = []
        self.state = {}
        self.time_us = PHASE_START_US
        for register in every_register():
            if register.access == "RW":
                self.state[register.name] = register.reset

    def read(self, register, mask=None, expected=None):
        if expected is None:
            if register.access == "RW":
                expected = self.state[register.name]
            else:
                expected = register.reset
        if mask is None:
            mask = 0xFFFFFFFF & ~register.live
        self.steps.append(("read", register.address, expected & mask, mask))
        self.time_us += READ_US

    def read_address(self, address, expected, mask=0xFFFFFFFF):
        self.steps.append(("read", address, expected, mask))
        self.time_us += READ_US

    def write(self, register, data):
        if register.access == "RW":
            self.state[register.name] = register.stored(self.state[register.name], data)
        self.steps.append(("write", register.address, data))
        self.time_us += WRITE_US

    def write_address(self, address, data):
        self.steps.append(("write", address, data))
        self.time_us += WRITE_US

    def wait_until(self, time_us):
        if time_us > self.time_us:
            self.steps.append(("wait", time_us - self.time_us))
            self.time_us = time_us

    def core_reset(self, release_us):
        self.steps.append(("reset", release_us))
        self.time_us += WRITE_US + release_us
        for register in every_register():
            if register.access == "RW" and register.name.rstrip("01234567") not in KEPT_BY_CORE_RESET:
                self.state[register.name] = register.reset


def writable():
    """RW registers, per beam first and the I2C settings last."""
    registers = [register for register in every_register() if register.access == "RW"]
    beams = [register for register in registers if register.address >= BEAM_BASE]
    others = [register for register in registers if register.address < BEAM_BASE
              and not register.name.startswith("I2C")]
    i2c = [register for register in registers if register.name.startswith("I2C")]
    return beams + others + i2c


def pattern(register, kind):
    """Value written by a pass: all ones, all zeros, or alternating."""
    if register.name == "DHB_PHASE":
        return {"ones": 0xFFFFFFFF, "zeros": 0, "alternating": 0x00000005}[kind]
    if kind == "ones":
        return 0xFFFFFFFF
    if kind == "zeros":
        return 0
    # Alternating bits, with the index of the register or beam in every
    # byte so that a write landing in another register shows
    if register.address >= BEAM_BASE:
        index = (register.address - BEAM_BASE) // BEAM_STEP
    else:
        index = register.address // 4
    base = 0x55555555 if index % 2 == 0 else 0xAAAAAAAA
    value = base ^ (index * 0x01010101 << 1)
    if register.name == "HK_PERIOD":
        value |= 0x4000
    return value & 0xFFFFFFFF


def check_sequence(core_release_us=2.0):
    sequence = Sequence()
    registers = every_register()

    # every register after the power-on reset
    sequence.wait_until(FIRST_READ_US)
    for register in registers:
        sequence.read(register)
    for address in UNMAPPED_READS:
        sequence.read_address(address, UNMAPPED)

    # stored-value rules
    shots = by_name("SHOTS_PER_SUM")
    for value in SHOTS_VALUES:
        sequence.write(shots, value)
        sequence.read(shots)
    phase = by_name("DHB_PHASE")
    for value in PHASE_VALUES:
        sequence.write(phase, value)
        sequence.read(phase)
    for name in ("ACQ_KERNEL", "LOCK_KERNEL"):
        kernel = by_name(name)
        for value in KERNEL_VALUES:
            sequence.write(kernel, value)
            sequence.read(kernel)

    # three passes over every writable field
    read_only = [register for register in GLOBAL if register.access == "RO"]
    read_only += [beam_register(register, beam) for beam in (0, 7) for register in BEAM
                  if register.access == "RO"]
    read_only += [track_register(register, beam) for beam in (0, 7) for register in TRACK]
    round_checked = False
    for kind in ("ones", "zeros", "alternating"):
        for register in writable():
            if register.name.startswith("I2C") and not round_checked:
                sequence.wait_until(ROUND_END_US)
                sequence.read(by_name("I2C_STATUS"), mask=0xFFFFFFFF, expected=0x00000008)
                round_checked = True
            sequence.write(register, pattern(register, kind))
        if kind == "ones":
            # writes that must change nothing: read-only, reserved RESET bits,
            # unmapped and unaligned addresses
            for register in read_only:
                sequence.write(register, 0xFFFFFFFF)
            sequence.write(by_name("RESET"), 0xFFFFFFE0)
            for address in UNMAPPED_WRITES:
                sequence.write_address(address, 0xFFFFFFFF)
        for register in writable():
            sequence.read(register)
        if kind == "ones":
            for name in ("ID", "VERSION", "RESET", "CMD_ERRORS", "STATUS"):
                register = by_name(name)
                sequence.read(register)
            sequence.read(by_name("TRACK_STATUS0"))
            sequence.read(by_name("TRACK_WINDOW7"))

    sequence.read(by_name("CMD_ERRORS"))

    # A core reset restores every default but LANE_DELAY, which is written
    # back to 0 before the link
    sequence.core_reset(core_release_us)
    for register in writable():
        sequence.read(register)
    for name in ("CMD_ERRORS", "TABLE_STATUS", "SHOT_COUNT"):
        sequence.read(by_name(name))
    for beam in range(BEAMS):
        delay = beam_register(BEAM[2], beam)
        sequence.write(delay, 0)
        sequence.read(delay)
    return sequence


def command_lines(sequence):
    lines = []
    for step in sequence.steps:
        if step[0] == "read":
            lines.append(f"register read {step[1]:04X} {step[2]:08X} {step[3]:08X}")
        elif step[0] == "write":
            lines.append(f"register write {step[1]:04X} {step[2]:08X}")
        elif step[0] == "wait":
            lines.append(f"register wait {step[1]:.3f}")
        else:
            lines.append(f"register reset {step[1]:.3f}")
    return lines
