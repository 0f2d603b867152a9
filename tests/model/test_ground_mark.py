# ----------------------------------------------------------------------------
# test_ground_mark.py : flag 12, ground outside the terrain prior
# ----------------------------------------------------------------------------

import pytest

from altmodel import hist
from altmodel.filter import ACQUIRE, LOCKED, OUTSIDE_PRIOR, outside_prior

PRIOR = (10_000, 20_000)


@pytest.mark.parametrize("mode, bin_index, expected", [
    (ACQUIRE, 61, True), (ACQUIRE, 62, False), (ACQUIRE, 125, False), (ACQUIRE, 126, True),
    (LOCKED, 1249, True), (LOCKED, 1250, False), (LOCKED, 2500, False), (LOCKED, 2501, True),
])
def test_bin_edges(mode, bin_index, expected):
    assert outside_prior([(bin_index, 9)], 0, mode, PRIOR) is expected


def test_last_surface_decides():
    assert outside_prior([(70, 5), (200, 5)], 0, ACQUIRE, PRIOR)
    assert not outside_prior([(10, 5), (70, 5)], 0, ACQUIRE, PRIOR)
    assert not outside_prior([(10, 5), (20, 5), (70, 5)], 0, ACQUIRE, PRIOR)


def test_no_surface_or_no_prior():
    assert not outside_prior([], 0, ACQUIRE, PRIOR)
    assert not outside_prior([(0, 5)], 0, ACQUIRE, None)


def test_window_start_counts():
    assert not outside_prior([(0, 5)], 19_000, LOCKED, PRIOR)
    assert outside_prior([(0, 5)], 20_001, LOCKED, PRIOR)


def test_loop_keeps_three_priors_per_beam():
    loop = hist.WindowLoop(None)
    for step, shot in enumerate((12, 24, 36, 48)):
        loop.keep_prior(2, shot, (step, step + 1))
    assert loop.prior_of(2, 12) is None
    assert loop.prior_of(2, 24) == (1, 2)
    assert loop.prior_of(2, 48) == (3, 4)
    assert loop.prior_of(3, 48) is None
    assert OUTSIDE_PRIOR == 1 << 12 and not OUTSIDE_PRIOR & hist.BAD_FLAGS
