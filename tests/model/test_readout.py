# ----------------------------------------------------------------------------
# test_readout.py : readouts cut short and flag 5
# ----------------------------------------------------------------------------

import pytest

from altmodel import hist

import spec

FIRST_SHOT = 0
TRAIN      = 100
WINDOW     = (0x1000, 1)
NOT_CLEAR  = 1 << 5


def side_words(slots, shots, late_beams=()):
    """Link words of beams 0 to 3. The opening MARKER of the first sum fails
    its check on the late beams, which open their first sum one sum later."""
    streams = []
    for beam in range(4):
        words = spec.frame([[0x1000 + 8 * (beam + 1)] for _ in range(shots)], slots, TRAIN, FIRST_SHOT)
        if beam in late_beams:
            words[TRAIN + 3 * slots] ^= 1 << 4
        streams.append(words)
    return streams


def run_side(slots, shots, late_beams=()):
    core = hist.Core(12, [WINDOW] * 8, timed_readout=True)
    return core.run(side_words(slots, shots, late_beams))


def outcome_table(sums):
    return {(item.beam, item.first_shot): (item.readout, bool(item.flags & NOT_CLEAR)) for item in sums}


# ============================================================================
# Readout slower than the sums
# ============================================================================

# Sums of 12 shots of 10 us (10,800 core cycles) against about 4,160 cycles
# a histogram. Beam 0 alone opens the first sum, so the turn is known: each
# later opening finds two histograms of the side read whole, the third cut
# short and the fourth not started, and the turn goes on after the cut beam
# (Histogram Side Specification, sections 6.1 and 6.2).
EXPECTED = {
    (0, 3):  ("whole", False),
    (0, 15): ("dropped", False), (1, 15): ("whole", False),
    (2, 15): ("whole", False),   (3, 15): ("cut", False),
    (0, 27): ("whole", False),   (1, 27): ("whole", False),
    (2, 27): ("cut", False),     (3, 27): ("dropped", False),
    (0, 39): ("whole", True),    (1, 39): ("cut", False),
    (2, 39): ("dropped", False), (3, 39): ("whole", True),
    (0, 51): ("cut", False),     (1, 51): ("dropped", False),
    (2, 51): ("whole", True),    (3, 51): ("whole", True),
    (0, 63): ("whole", False),   (1, 63): ("whole", True),
    (2, 63): ("whole", True),    (3, 63): ("whole", False),
}


def test_cut_and_dropped_readouts():
    sums = run_side(600, 76, late_beams=(1, 2, 3))
    assert outcome_table(sums) == EXPECTED


def test_flag_5_clears_good():
    sums = run_side(600, 76, late_beams=(1, 2, 3))
    for item in sums:
        if item.flags & NOT_CLEAR:
            assert not item.good


def test_ample_time_reads_every_histogram():
    # 20 us shots: four histograms take well under the 21,600 cycles of a sum
    sums = run_side(1200, 76)
    assert len(sums) == 24
    assert all(item.readout == "whole" for item in sums)
    assert not any(item.flags & NOT_CLEAR for item in sums)


def test_first_turn_after_reset_is_not_decided():
    # Four banks handed together after the reset, then a cut
    with pytest.raises(hist.UndecidedError):
        run_side(600, 76)


def test_seizure_at_a_readout_end_is_not_decided():
    # A sum of 12 shots of 467 slots lasts 8,406 cycles, which the end of the
    # second histogram straddles between the bounds of the readout timing
    with pytest.raises(hist.UndecidedError):
        run_side(467, 60, late_beams=(1, 2, 3))


def test_untimed_readout_never_cuts():
    core = hist.Core(12, [WINDOW] * 8)
    sums = core.run(side_words(600, 76))
    assert all(item.readout is None for item in sums)
    assert not any(item.flags & NOT_CLEAR for item in sums)
