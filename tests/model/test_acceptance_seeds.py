# ----------------------------------------------------------------------------
# test_acceptance_seeds.py : every seed of a run decides its exit status
# ----------------------------------------------------------------------------

import pathlib
import subprocess

import pytest

from altmodel import acceptance

ROOT = pathlib.Path(__file__).resolve().parents[2]
MISSED = {}


def stub_tasks(size, seed, config):
    return [("stub", seed), ("stub", seed)]


def stub_task(task):
    return task


def stub_report(args, seed, seeds, results, size, config, elapsed, out):
    assert results == [("stub", seed), ("stub", seed)]
    return MISSED.get(seed, [])


@pytest.fixture
def stubbed(monkeypatch):
    monkeypatch.setattr(acceptance, "build_tasks", stub_tasks)
    monkeypatch.setattr(acceptance, "run_task", stub_task)
    monkeypatch.setattr(acceptance, "report_seed", stub_report)
    MISSED.clear()
    yield
    MISSED.clear()

# ============================================================================
# Exit status
# ============================================================================

@pytest.mark.parametrize("seed", [1, 101, 104])
def test_miss_on_any_seed_fails(stubbed, tmp_path, capsys, seed):
    MISSED[seed] = ["cloud"]
    assert acceptance.main(["--out", str(tmp_path), "--seeds", "1,101,102,103,104", "--jobs", "1"]) == 1
    assert f"seed {seed} cloud" in capsys.readouterr().out


def test_all_seeds_met_passes(stubbed, tmp_path, capsys):
    assert acceptance.main(["--out", str(tmp_path), "--seeds", "1,101,102,103,104", "--jobs", "1"]) == 0
    assert "all targets met" in capsys.readouterr().out

# ============================================================================
# Make target
# ============================================================================

def test_make_target_runs_held_out_seeds():
    command = subprocess.run(["make", "-n", "-s", "acceptance", "ACCEPTANCE_JOBS=3"], cwd=ROOT,
                             capture_output=True, text=True, check=True).stdout
    assert "--seeds 1,101,102,103,104 " in command
    assert "--quick" not in command and "--jobs 3" in command
