# ----------------------------------------------------------------------------
# test_link.py : link word encoding, check and framing
# ----------------------------------------------------------------------------

import random

import pytest

from altmodel import frontend, link

import spec

# ============================================================================
# Word encoding
# ============================================================================

# Worked values from the Tag Link Word Details, section 1, each also
# recomputed by spec.word.
WORKED = [
    (spec.IDLE,   0x139F71, 0x0139F715),
    (spec.TRAIN,  0x3E973B, 0x33E973B5),
    (spec.TAG,    0x0A5F3C, 0x10A5F3C9),
    (spec.MARKER, 0x000000, 0x2000000C),
    (spec.MARKER, 0xFFFBB7, 0x2FFFBB72),
]


def test_type_constants():
    assert (link.IDLE, link.TAG, link.MARKER, link.TRAIN) == (0, 1, 2, 3)


@pytest.mark.parametrize("word_type, payload, expected", WORKED)
def test_worked_words(word_type, payload, expected):
    assert spec.word(word_type, payload) == expected
    assert link.encode_word(word_type, payload) == expected
    assert link.check_ok(expected)


def test_encoding_matches_spec_on_random_words():
    rng = random.Random(7)
    for _ in range(5000):
        word_type = rng.randrange(4)
        payload = rng.randrange(1 << 24)
        value = link.encode_word(word_type, payload)
        assert value == spec.word(word_type, payload)
        assert value >> 28 == word_type
        assert (value >> 4) & 0xFFFFFF == payload
        assert value < 1 << 30


def test_check_rejects_wrong_check_bits():
    rng = random.Random(8)
    for _ in range(2000):
        value = spec.word(rng.randrange(4), rng.randrange(1 << 24))
        for other in range(16):
            bad = (value & ~0xF) | other
            assert link.check_ok(bad) == (bad == value)


@pytest.mark.parametrize("payload", [0x139F71, 0x3E973B, 0x0A5F3C, 0xFFFFFF])
def test_single_bit_errors_fail(payload):
    value = spec.word(spec.TAG, payload)
    for bit in range(30):
        assert not link.check_ok(value ^ (1 << bit))


def test_two_bit_errors_pass_only_15_apart():
    value = spec.word(spec.TAG, 0x123456)
    for low in range(30):
        for high in range(low + 1, 30):
            passes = link.check_ok(value ^ (1 << low) ^ (1 << high))
            assert passes == (high - low == 15)


# ============================================================================
# Bit slips of constant streams
# ============================================================================

@pytest.mark.parametrize("name, payload, word_type", [
    ("IDLE", spec.IDLE_PAYLOAD, spec.IDLE),
    ("TRAIN", spec.TRAIN_PAYLOAD, spec.TRAIN),
])
@pytest.mark.parametrize("slip", range(1, 10))
def test_common_slip_of_constant_stream_fails(name, payload, word_type, slip):
    stream = [spec.word(word_type, payload)] * 8
    received = spec.received_words(stream, (slip, slip, slip))
    assert len(received) == 7
    for value in received:
        assert not spec.word_passes(value), name
        assert not link.check_ok(value), name


def test_unslipped_stream_passes():
    stream = [spec.word(spec.IDLE, spec.IDLE_PAYLOAD)] * 4
    for value in spec.received_words(stream, (0, 0, 0)):
        assert value == stream[0]
        assert link.check_ok(value)


def test_slip_test_fails_on_a_bad_constant():
    # A constant with a passing common slip, to show the slip test can fail.
    stream = [spec.word(spec.IDLE, 0x000002)] * 8
    passing = [slip for slip in range(1, 10)
               if all(spec.word_passes(value)
                      for value in spec.received_words(stream, (slip,) * 3))]
    assert passing


# ============================================================================
# MARKER fields
# ============================================================================

@pytest.mark.parametrize("shot, count, payload", [
    (0, 0, 0x000000),
    (4095, 2999, 0xFFFBB7),
    (4096, 5, 0x000005),
    (4097, 4096, 0x001000),
    (0x123, 0x456, 0x123456),
])
def test_marker_payload(shot, count, payload):
    assert link.marker_payload(shot, count) == payload
    assert link.encode_word(link.MARKER, link.marker_payload(shot, count)) == spec.marker(shot, count)


# ============================================================================
# Framing
# ============================================================================

def test_frame_link_layout():
    shots = [[100, 200, 300], [], [None, 400, None, 500]]
    words = frontend.frame_link(shots, 10, 5, 4094)
    expected = spec.frame(shots, 10, 5, 4094)
    assert len(words) == 5 + 3 * 10
    # The count carried by the first MARKER is not fixed by the specification.
    first_marker = 5
    assert words[first_marker] >> 16 == expected[first_marker] >> 16
    assert words[:first_marker] == expected[:first_marker]
    assert words[first_marker + 1:] == expected[first_marker + 1:]


def test_frame_link_marker_counts_previous_shot():
    shots = [[1] * 7, [2] * 3, [None, None], [4]]
    words = frontend.frame_link(shots, 12, 0, 10)
    markers = [value for value in words if value >> 28 == spec.MARKER]
    assert len(markers) == 4
    fields = [((value >> 16) & 0xFFF, (value >> 4) & 0xFFF) for value in markers]
    assert [shot for shot, _ in fields] == [10, 11, 12, 13]
    assert [count for _, count in fields[1:]] == [7, 3, 0]


# ============================================================================
# Word-level lock
# ============================================================================

def locked_receiver(first_shot=20):
    receiver = link.Receiver()
    delivered = [receiver.push(value) for value in
                 [spec.word(spec.TRAIN, spec.TRAIN_PAYLOAD)] * 40
                 + [spec.marker(first_shot, 0), spec.marker(first_shot + 1, 0)]]
    return receiver, delivered


def test_lock_needs_two_markers_in_sequence():
    _, delivered = locked_receiver()
    assert delivered[:41] == [None] * 41
    kind, payload, fault = delivered[41]
    assert kind == spec.MARKER
    assert payload == (21 << 12)


def test_marker_out_of_sequence_does_not_lock():
    receiver = link.Receiver()
    words = ([spec.word(spec.TRAIN, spec.TRAIN_PAYLOAD)] * 40
             + [spec.marker(20, 0), spec.marker(22, 0), spec.word(spec.TAG, 5)])
    delivered = [receiver.push(value) for value in words]
    assert delivered == [None] * 43


def test_locked_stream_delivers_tags_and_markers_only():
    receiver, _ = locked_receiver()
    words = [spec.word(spec.TAG, 0x000100), spec.word(spec.IDLE, spec.IDLE_PAYLOAD),
             spec.word(spec.TRAIN, spec.TRAIN_PAYLOAD), spec.marker(22, 1)]
    delivered = [receiver.push(value) for value in words]
    assert delivered[0][:2] == (spec.TAG, 0x000100)
    assert delivered[1] is None
    assert delivered[2] is None
    assert delivered[3][:2] == (spec.MARKER, (22 << 12) | 1)
    assert not delivered[0][2] and not delivered[3][2]


def test_failing_word_dropped_and_next_word_faulted():
    receiver, _ = locked_receiver()
    bad = spec.word(spec.TAG, 0x000200) ^ 0x10
    assert receiver.push(bad) is None
    kind, payload, fault = receiver.push(spec.word(spec.TAG, 0x000300))
    assert (kind, payload) == (spec.TAG, 0x000300)
    assert fault
    assert not receiver.push(spec.word(spec.TAG, 0x000400))[2]


def test_four_failing_words_drop_lock():
    receiver, _ = locked_receiver()
    for index in range(4):
        assert receiver.push(spec.word(spec.TAG, index) ^ 0x10) is None
    for index in range(40):
        assert receiver.push(spec.word(spec.TAG, 0x1000 + index)) is None


def test_three_failing_words_keep_lock():
    receiver, _ = locked_receiver()
    for index in range(3):
        assert receiver.push(spec.word(spec.TAG, index) ^ 0x10) is None
    delivered = receiver.push(spec.word(spec.TAG, 0x5000))
    assert delivered is not None and delivered[2]


# ============================================================================
# Constant words while locked
# ============================================================================

def slipped_idle(count):
    """IDLE words read with the lane 0 boundary one bit late."""
    stream = [spec.word(spec.IDLE, spec.IDLE_PAYLOAD)] * (count + 1)
    return spec.received_words(stream, (1, 0, 0))


def test_slipped_idle_passes_its_check():
    value = slipped_idle(1)[0]
    assert spec.word_passes(value)
    assert value >> 28 == spec.IDLE
    assert (value >> 4) & 0xFFFFFF != spec.IDLE_PAYLOAD


def test_idle_with_other_payload_fails_while_locked():
    receiver, _ = locked_receiver()
    assert receiver.push(slipped_idle(1)[0]) is None
    assert receiver.push(spec.word(spec.TAG, 0x000300)) == (spec.TAG, 0x000300, True)
    assert receiver.word_errors == 1


def test_train_with_other_payload_fails_while_locked():
    receiver, _ = locked_receiver()
    value = spec.word(spec.TRAIN, spec.TRAIN_PAYLOAD ^ 0x000100)
    assert spec.word_passes(value)
    assert receiver.push(value) is None
    assert receiver.push(spec.word(spec.TAG, 0x000300)) == (spec.TAG, 0x000300, True)
    assert receiver.word_errors == 1


def test_own_constants_pass_while_locked():
    receiver, _ = locked_receiver()
    for value in [spec.word(spec.IDLE, spec.IDLE_PAYLOAD),
                  spec.word(spec.TRAIN, spec.TRAIN_PAYLOAD)] * 8:
        assert receiver.push(value) is None
    assert receiver.push(spec.marker(22, 0)) == (spec.MARKER, 22 << 12, False)
    assert receiver.word_errors == 0


def test_four_slipped_idle_words_drop_lock():
    receiver, _ = locked_receiver()
    for value in slipped_idle(4):
        assert receiver.push(value) is None
    assert receiver.state == receiver.SEARCH
    assert receiver.push(spec.marker(22, 0)) is None
    assert receiver.word_errors == 4


def test_three_slipped_idle_words_keep_lock():
    receiver, _ = locked_receiver()
    for value in slipped_idle(3):
        assert receiver.push(value) is None
    assert receiver.push(spec.word(spec.IDLE, spec.IDLE_PAYLOAD)) is None
    for value in slipped_idle(3):
        assert receiver.push(value) is None
    assert receiver.push(spec.marker(22, 0)) == (spec.MARKER, 22 << 12, True)
    assert receiver.word_errors == 6


def test_slipped_idle_restarts_the_search():
    receiver = link.Receiver()
    train = spec.word(spec.TRAIN, spec.TRAIN_PAYLOAD)
    words = [train] * 31 + slipped_idle(1) + [train] * 31 + [spec.marker(20, 0), spec.marker(21, 0)]
    assert [receiver.push(value) for value in words] == [None] * len(words)
    assert receiver.state == receiver.CANDIDATE


def test_slipped_idle_ends_the_candidate():
    receiver = link.Receiver()
    words = ([spec.word(spec.TRAIN, spec.TRAIN_PAYLOAD)] * 40 + [spec.marker(20, 0)]
             + slipped_idle(1) + [spec.marker(21, 0)])
    assert [receiver.push(value) for value in words] == [None] * len(words)
    assert receiver.state == receiver.SEARCH


def test_repeated_marker_fails_while_locked():
    receiver, _ = locked_receiver()
    assert receiver.push(spec.marker(22, 0)) == (spec.MARKER, 22 << 12, False)
    assert receiver.push(spec.marker(22, 0)) is None
    assert receiver.push(spec.word(spec.TAG, 0x000300)) == (spec.TAG, 0x000300, True)
    assert receiver.word_errors == 1


def test_repeated_tag_passes_while_locked():
    receiver, _ = locked_receiver()
    for _ in range(8):
        assert receiver.push(spec.word(spec.TAG, 0x000300)) == (spec.TAG, 0x000300, False)
    assert receiver.word_errors == 0


def test_idle_read_as_marker_drops_lock():
    # A lane 0 boundary five bits late reads IDLE as MARKER 0x609F71
    stream = [spec.word(spec.IDLE, spec.IDLE_PAYLOAD)] * 6
    slipped = spec.received_words(stream, (5, 0, 0))
    assert slipped[0] >> 28 == spec.MARKER and spec.word_passes(slipped[0])
    receiver, _ = locked_receiver()
    delivered = [receiver.push(value) for value in slipped]
    assert delivered == [(spec.MARKER, 0x609F71, False)] + [None] * 4
    assert receiver.state == receiver.SEARCH
    assert receiver.word_errors == 4
