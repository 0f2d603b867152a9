# ----------------------------------------------------------------------------
# test_scenes.py : scene geometry and the three-layer scene
# ----------------------------------------------------------------------------

import math

import numpy as np
import pytest

from altmodel import scenes
from altmodel.filter import LOCKED, WIDTH, FilterConfig, search

SHORTEST_CASE_SLOTS = 1200


def locked_histogram(times, start):
    offset = np.asarray(times, dtype=np.int64) - start
    inside = (offset >= 0) & (offset < 4096 * WIDTH[LOCKED])
    counts = np.bincount(offset[inside] // WIDTH[LOCKED], minlength=4096)
    return counts, int(np.count_nonzero(inside)), len(offset) - int(np.count_nonzero(inside))


def sum_truth_bins(scene, beam, first, start):
    times = np.mean([scenes.truth(scene, beam, shot) for shot in range(first, first + 100)], axis=0)
    return [math.floor((time - start) / WIDTH[LOCKED]) for time in times]

# ============================================================================
# Scene list
# ============================================================================

def test_earlier_scenes_keep_their_index():
    # The acceptance run seeds its streams with the scene index.
    assert scenes.SCENES[:7] == ("flat", "sloped", "canopy", "ocean", "cloud", "lossoflock", "empty")


def test_layers_returns_three_surfaces_top_first():
    scene = scenes.Scene("layers", seed=1)
    parts = scene.components(3, 0)
    assert [kind for kind, _, _ in parts] == ["canopy", "understory", "ground"]
    assert all(rate == 0.5 for _, rate, _ in parts)
    ground = parts[2][2]
    assert parts[0][2] == pytest.approx(ground + scenes.LAYER_CANOPY)
    assert parts[1][2] == pytest.approx(ground + scenes.LAYER_SHRUBS)
    assert len(scenes.truth(scene, 3, 0)) == 3

# ============================================================================
# Separation at the locked bins
# ============================================================================

@pytest.mark.parametrize("slots", [scenes.FULL_SLOTS, SHORTEST_CASE_SLOTS])
def test_layers_separable_with_locked_settings(slots):
    scene = scenes.Scene("layers", seed=1, slots_per_shot=slots)
    locked = FilterConfig.default(slots_per_shot=slots).locked
    span = len(locked.kernel) + locked.min_separation

    # Depth tail at 1e-6 and four pulse sigmas, in locked bins
    bin_metres = scene.scale * WIDTH[LOCKED] * scenes.TAG_LSB * scenes.LIGHT_SPEED / 2.0
    tail = (scenes.LAYER_DEPTH * math.log(1e6) * scene.scale
            + 4.0 * scene.geometry.pulse_rms / (WIDTH[LOCKED] * scenes.TAG_LSB) * bin_metres)
    for beam in range(scenes.BEAMS):
        times = scenes.truth(scene, beam, 0)
        gaps = np.diff(times) / WIDTH[LOCKED]
        assert min(gaps) > span + tail / bin_metres, (beam, gaps)


@pytest.mark.parametrize("slots", [scenes.FULL_SLOTS, SHORTEST_CASE_SLOTS])
def test_layers_three_surfaces_found_within_one_bin(slots):
    scene = scenes.Scene("layers", seed=1, slots_per_shot=slots)
    config = FilterConfig.default(slots_per_shot=slots, surfaces=3)
    rng = np.random.default_rng(42)
    for beam in (0, 5):
        for first in (0, 300):
            start = scenes.truth(scene, beam, first)[2] - 2048 * WIDTH[LOCKED]
            start = int(start)
            counts, in_count, out_count = locked_histogram(scenes.sum_times(scene, beam, first, 100, rng), start)
            found = search(counts, in_count, out_count, LOCKED, config).surfaces
            expected = sum_truth_bins(scene, beam, first, start)
            assert len(found) == 3, (beam, first, found)
            for (bin_index, _), truth_bin in zip(found, expected):
                assert abs(bin_index - truth_bin) <= 1, (beam, first, found, expected)


def test_layers_photons_stay_near_their_layer():
    scene = scenes.Scene("layers", seed=1)
    rng = np.random.default_rng(3)
    ground = float(scene.ground_height(*scene.footprint_centre(0, 0)))
    for kind, height in (("canopy", scenes.LAYER_CANOPY), ("understory", scenes.LAYER_SHRUBS)):
        heights = scene.photon_heights(kind, 2000, 0, 0, rng) - ground
        assert np.all(heights <= height + 0.1)
        assert np.all(heights > height - 1.0)
