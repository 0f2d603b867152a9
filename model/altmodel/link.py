# ----------------------------------------------------------------------------
# link.py : tag link words, check code and word lock
# ----------------------------------------------------------------------------

import itertools
import random
import sys

# ----------------------------------------------------------------------------
# Word format
# ----------------------------------------------------------------------------

IDLE   = 0
TAG    = 1
MARKER = 2
TRAIN  = 3

IDLE_PAYLOAD  = 0x139F71
TRAIN_PAYLOAD = 0x3E973B
CHECK_XOR     = 0x5
CHECK_POLY    = 0x3
LOCK_WORDS    = 32
DROP_FAILURES = 4

WORD_MASK    = (1 << 30) - 1
PAYLOAD_MASK = (1 << 24) - 1
SYMBOL_MASK  = 0x3FF
SHOT_MASK    = 0xFFF


def _crc4_serial(register, value, width):
    for position in range(width - 1, -1, -1):
        feedback = ((register >> 3) ^ (value >> position)) & 1
        register = (register << 1) & 0xF
        if feedback:
            register ^= CHECK_POLY
    return register


# The CRC is linear with a zero initial value, so a 26-bit check is the XOR
# of three table entries.
_CRC_HIGH = [_crc4_serial(0, index << 17, 26) for index in range(512)]
_CRC_MID  = [_crc4_serial(0, index << 8, 26) for index in range(512)]
_CRC_LOW  = [_crc4_serial(0, index, 26) for index in range(256)]


def crc4(value, width=26):
    """CRC-4 of the low width bits, fed most significant bit first."""
    if width != 26:
        return _crc4_serial(0, value, width)
    return (_CRC_HIGH[(value >> 17) & 0x1FF] ^ _CRC_MID[(value >> 8) & 0x1FF]
            ^ _CRC_LOW[value & 0xFF])


def encode_word(word_type, payload):
    head = ((word_type & 0x3) << 24) | (payload & PAYLOAD_MASK)
    return (head << 4) | (crc4(head) ^ CHECK_XOR)


def check_ok(word):
    return (word & 0xF) == (crc4((word >> 4) & ((1 << 26) - 1)) ^ CHECK_XOR)


def word_type(word):
    return (word >> 28) & 0x3


def word_payload(word):
    return (word >> 4) & PAYLOAD_MASK


def marker_payload(shot, count):
    return ((shot & SHOT_MASK) << 12) | (count & 0xFFF)


def marker_fields(payload):
    return (payload >> 12) & SHOT_MASK, payload & 0xFFF


IDLE_WORD  = encode_word(IDLE, IDLE_PAYLOAD)
TRAIN_WORD = encode_word(TRAIN, TRAIN_PAYLOAD)


def word_good(word):
    """Check passes, and an IDLE or TRAIN word carries its own constant."""
    kind = word_type(word)
    if kind == IDLE:
        return word == IDLE_WORD
    if kind == TRAIN:
        return word == TRAIN_WORD
    return check_ok(word)

# ----------------------------------------------------------------------------
# Lane symbols and slips
# ----------------------------------------------------------------------------


def lane_symbols(word):
    return [(word >> 20) & SYMBOL_MASK, (word >> 10) & SYMBOL_MASK,
            word & SYMBOL_MASK]


def join_symbols(symbols):
    return (symbols[0] << 20) | (symbols[1] << 10) | symbols[2]


def rotate_symbol(symbol, bits):
    bits %= 10
    return ((symbol << bits) | (symbol >> (10 - bits))) & SYMBOL_MASK


def slipped_constant(word, slips):
    # A repeated word seen through a lane slip is each symbol rotated
    return join_symbols([rotate_symbol(symbol, slip)
                         for symbol, slip in zip(lane_symbols(word), slips)])


def slip_survey(word):
    common = [bits for bits in range(1, 10)
              if check_ok(slipped_constant(word, (bits, bits, bits)))]
    per_lane = [slips for slips in itertools.product(range(10), repeat=3)
                if slips != (0, 0, 0)
                and check_ok(slipped_constant(word, slips))]
    return common, per_lane


def slipped_stream(words, lane, bits):
    # Receiver symbol boundary moved later by bits on one lane
    out = []
    stream = [lane_symbols(word)[lane] for word in words]
    for index, word in enumerate(words):
        following = stream[index + 1] if index + 1 < len(stream) else stream[index]
        symbol = ((stream[index] << bits) | (following >> (10 - bits))) & SYMBOL_MASK
        symbols = lane_symbols(word)
        symbols[lane] = symbol
        out.append(join_symbols(symbols))
    return out

# ----------------------------------------------------------------------------
# Word lock
# ----------------------------------------------------------------------------


class Receiver:
    """Word-level lock of one beam on an aligned word stream."""

    SEARCH, CANDIDATE, LOCKED = range(3)

    def __init__(self, deliver_lock_marker=True):
        self.deliver_lock_marker = deliver_lock_marker
        self.word_errors = 0
        self.reset()

    def reset(self):
        self.state = self.SEARCH
        self.passing = 0
        self.failures = 0
        self.last_shot = None
        self.fault = False
        self.previous = None

    def push(self, word):
        """Returns (word_type, payload, fault) for a word reaching the core."""
        previous, self.previous = self.previous, word
        if self.state == self.LOCKED:
            return self._push_locked(word, previous)

        good = word_good(word)
        kind = word_type(word)
        payload = word_payload(word)

        if self.state == self.SEARCH:
            self.passing = self.passing + 1 if good else 0
            if self.passing >= LOCK_WORDS:
                self.state = self.CANDIDATE
                self.last_shot = None
            return None

        if self.state == self.CANDIDATE:
            if not good:
                self.state = self.SEARCH
                self.passing = 0
                return None
            if kind != MARKER:
                return None
            shot, _ = marker_fields(payload)
            if self.last_shot is not None and shot == (self.last_shot + 1) & SHOT_MASK:
                self.state = self.LOCKED
                self.failures = 0
                self.last_shot = shot
                if self.deliver_lock_marker:
                    return self._deliver(kind, payload)
                return None
            self.last_shot = shot
            return None

    def _push_locked(self, word, previous):
        # A slipped lane can turn IDLE or TRAIN into a word that passes its
        # check, so those words fail unless they carry their own constant,
        # and a MARKER fails when it repeats the word before it.
        if not word_good(word) or (word == previous and word_type(word) == MARKER):
            self.word_errors += 1
            self.failures += 1
            self.fault = True
            if self.failures >= DROP_FAILURES:
                self.state = self.SEARCH
                self.passing = 0
            return None
        self.failures = 0
        kind = word >> 28
        payload = (word >> 4) & PAYLOAD_MASK
        if kind == MARKER:
            self.last_shot = payload >> 12
        elif kind != TAG:
            return None
        return self._deliver(kind, payload)

    def _deliver(self, kind, payload):
        fault = self.fault
        self.fault = False
        return kind, payload, fault

# ----------------------------------------------------------------------------
# Slip property check
# ----------------------------------------------------------------------------


def main(argv):
    words = [("IDLE", IDLE_WORD), ("TRAIN", TRAIN_WORD)]
    for text in argv:
        kind, _, value = text.partition("=")
        kind = kind.upper()
        code = {"IDLE": IDLE, "TRAIN": TRAIN, "TAG": TAG, "MARKER": MARKER}[kind]
        words = [(kind, encode_word(code, int(value, 0)))]

    failed = 0
    for name, word in words:
        common, per_lane = slip_survey(word)
        print(f"{name:6s} word {word:08X}  common slips passing {len(common)} of 9  "
              f"per-lane settings passing {len(per_lane)} of 999")
        if common:
            print(f"  FAIL: common slips {common} pass the check")
            failed += 1
    print("slip property", "FAILED" if failed else "holds")

    # mixed TAG stream, for reference only
    generator = random.Random(5)
    stream = [encode_word(TAG, generator.getrandbits(24)) for _ in range(20000)]
    rates = [sum(map(check_ok, slipped_stream(stream, lane, bits))) / len(stream)
             for lane in range(3) for bits in range(1, 10)]
    print(f"slipped TAG streams passing: {min(rates):.4f} to {max(rates):.4f} of words")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
