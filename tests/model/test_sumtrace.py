# ----------------------------------------------------------------------------
# test_sumtrace.py : per-sum trace of acceptance tracks
# ----------------------------------------------------------------------------

from altmodel import acceptance, sumtrace
from altmodel.filter import ACQUIRE, LOCKED, FilterConfig


def row(beam, index, visible, surfaces, ground_bin=100, marked=False, accepted=False, mode=LOCKED):
    return {"beam": beam, "sum": index, "visible": visible, "surfaces": surfaces,
            "ground_bin": ground_bin, "marked": marked, "accepted": accepted, "after_mode": mode}

# ============================================================================
# Trace against the acceptance tally
# ============================================================================

def test_trace_matches_tally():
    config = FilterConfig.default().with_tables()
    rows = []
    task = ("cloud", 0, 1.0, 250, 170, 1, config)
    tally = acceptance.run_track(task, trace=rows)[3]
    assert [entry["sum"] for entry in rows] == list(range(250, 420))

    hidden = [entry for entry in rows if entry["visible"] < acceptance.SHOTS_PER_SUM]
    assert len(hidden) == tally["hidden"] == 100
    assert sum(bool(entry["surfaces"]) for entry in hidden) == tally["hidden_reported"] > 0
    assert sum(entry["marked"] for entry in hidden) == tally["hidden_marked"]
    assert sum(entry["marked"] for entry in rows if entry not in hidden) == tally["visible_marked"]
    assert sum(map(sumtrace.hit, rows)) == tally["hits"]
    assert [count for _, _, count in sumtrace.returns(rows)] == tally["returns"] != []

# ============================================================================
# Events
# ============================================================================

def test_return_counts_from_first_clear_sum():
    rows = [row(0, 10, 0, [40], marked=True, accepted=True),
            row(0, 11, 100, [100]),
            row(0, 12, 100, [], mode=ACQUIRE),
            row(0, 13, 100, [101], accepted=True, mode=ACQUIRE),
            row(0, 14, 100, [99], accepted=True)]
    assert sumtrace.returns(rows) == [(0, 11, 3)]


def test_open_clearing_and_beams_apart():
    rows = [row(0, 5, 0, []), row(0, 6, 100, [100]),
            row(1, 5, 0, []), row(1, 6, 100, [100], accepted=True)]
    assert sumtrace.returns(rows) == [(0, 6, None), (1, 6, 0)]


def test_unmarked_hidden_sums():
    rows = [row(0, 1, 0, [40], marked=True), row(0, 2, 0, [40, 90]), row(0, 3, 0, []),
            row(0, 4, 100, [100])]
    assert [entry["sum"] for entry in sumtrace.unmarked_hidden(rows)] == [2]


def test_edge_scan_finds_less_on_a_bin_edge():
    (edge, found_edge, sums), (_, found_centre, _) = sumtrace.edge_scan(1, 60, (0, 80))
    assert edge == 0 and sums == 60
    assert found_edge + 20 < found_centre
