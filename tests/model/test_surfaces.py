# ----------------------------------------------------------------------------
# test_surfaces.py : three surfaces in records, cases and acceptance
# ----------------------------------------------------------------------------

import numpy as np
import pytest

from altmodel import acceptance, cases, scenes
from altmodel.filter import LOCKED, FilterConfig, SearchResult, select
from altmodel.tracker import Window

BIG_CASE = """\
scene          = bins
shots          = 30
slots_per_shot = 200
shots_per_sum  = 12
train_words    = 100
win_start      = 020000
win_mode       = 1
dump_mask      = 0x01
bin_pattern    = run:100:5:0
command read at_us=10 address=0x0004
"""


def result_of(surfaces):
    return SearchResult(list(surfaces), 0, 0, 0, 4096, list(surfaces))

# ============================================================================
# Defaults and selection
# ============================================================================

def test_default_keeps_three_surfaces():
    assert FilterConfig.default().surfaces == 3
    assert FilterConfig.default(1200).surfaces == 3


def test_middle_is_strongest_then_lowest_bin():
    groups = [(10, 50), (40, 70), (80, 90), (120, 90), (200, 60)]
    assert select(groups, 3) == [(10, 50), (80, 90), (200, 60)]
    assert select(groups[:2], 3) == groups[:2]
    assert select(groups, 2) == [(10, 50), (200, 60)]
    assert select(groups, 1) == [(200, 60)]

# ============================================================================
# VERSION read in a case
# ============================================================================

def test_version_read_needs_no_tracker_and_is_checked_at_the_end(tmp_path):
    path = tmp_path / "version.case"
    path.write_text(BIG_CASE)
    cases.expand(str(path), str(tmp_path / "out"), quiet=True)
    lines = (tmp_path / "out" / "commands.txt").read_text().splitlines()
    assert "read end 0004 00030000 FFFFFFFF" in lines
    assert not any(line.startswith("read ") and " 0004 " in line and "end" not in line for line in lines)


def test_state_read_still_needs_the_tracker(tmp_path):
    path = tmp_path / "state.case"
    path.write_text(BIG_CASE.replace("address=0x0004", "address=0x0200"))
    with pytest.raises(cases.CaseError, match="needs tracker on"):
        cases.read_case(str(path))

# ============================================================================
# Acceptance scoring of layers and middle slots
# ============================================================================

def layer_tally():
    return {"layer_sums": 0, "layer_hits_0": 0, "layer_hits_1": 0, "layer_hits_2": 0}


def test_layers_scored_per_surface():
    scene = scenes.Scene("layers", seed=1)
    truth = acceptance._sum_layers(scene, 2, 0)
    window = Window(int(truth[2]) - 2048 * 8, LOCKED)
    bins = [int((time - window.start) // 8) for time in truth]

    tally = layer_tally()
    acceptance._score_layers(tally, result_of([(b, 99) for b in bins]), scene, 2, 0, window)
    assert [tally[f"layer_hits_{i}"] for i in range(3)] == [1, 1, 1]

    # Understory lost: the first and last slots still score
    tally = layer_tally()
    acceptance._score_layers(tally, result_of([(bins[0], 99), (bins[2], 99)]), scene, 2, 0, window)
    assert [tally[f"layer_hits_{i}"] for i in range(3)] == [1, 0, 1]

    # Understory two bins off
    tally = layer_tally()
    found = [(bins[0], 99), (bins[1] + 2, 99), (bins[2], 99)]
    acceptance._score_layers(tally, result_of(found), scene, 2, 0, window)
    assert [tally[f"layer_hits_{i}"] for i in range(3)] == [1, 0, 1]


def test_two_surface_sums_of_the_cloud_scene_are_thin_cloud_only():
    scene = scenes.Scene("cloud", seed=1)
    states = set()
    for first in range(0, 40_000, 2_000):
        x, _ = scene.footprint_centre(0, first)
        if acceptance._two_surfaces(scene, 0, first):
            states.add(scene.cloud_state(x))
    assert states == {1}
    assert acceptance._two_surfaces(scenes.Scene("canopy", seed=1), 0, 0)
    assert not acceptance._two_surfaces(scenes.Scene("layers", seed=1), 0, 0)


def test_surface_rows_judge_both_bars():
    placement = {"layers": {"layer_sums": 1000, "layer_hits_0": 990, "layer_hits_1": 940, "layer_hits_2": 999},
                 "canopy": {"middle_sums": 1000, "middle_false": 0},
                 "cloud": {"middle_sums": 1000, "middle_false": 20}}
    rows = acceptance.surface_rows(placement)
    assert [row["met"] for row in rows["layers"]] == [True, False, True]
    assert [row["met"] for row in rows["middle"]] == [True, False]


def test_locked_two_surface_sum_gives_no_middle():
    scene = scenes.Scene("canopy", seed=1)
    config = FilterConfig.default(surfaces=3)
    rng = np.random.default_rng(9)
    filled = 0
    for first in range(0, 2_000, 100):
        start = int(scenes.truth(scene, 1, first)[-1]) - 2048 * 8
        times = scenes.sum_times(scene, 1, first, 100, rng)
        counts, in_count, out_count = acceptance.histogram(times, start, LOCKED)
        found = acceptance.search(counts, in_count, out_count, LOCKED, config).surfaces
        filled += len(found) == 3
    assert filled <= 1
