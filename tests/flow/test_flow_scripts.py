# ----------------------------------------------------------------------------
# test_flow_scripts.py : flow report readers reject bad input
# ----------------------------------------------------------------------------
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def run(script, *args, cwd=ROOT):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                          cwd=cwd, capture_output=True, text=True)


# Lint log reader

def test_lint_clean_log_passes(tmp_path):
    log = tmp_path / "lint.log"
    log.write_text("- V e r i l a t e d\n")
    assert run("check_lint.py", log).returncode == 0


def test_lint_unwaived_warning_fails(tmp_path):
    log = tmp_path / "lint.log"
    log.write_text("%Warning-WIDTHEXPAND: rtl/hist/hist_engine.sv:10:5: Operator ASSIGN expects 8 bits\n")
    assert run("check_lint.py", log).returncode == 1


def test_lint_waived_code_in_other_file_fails(tmp_path):
    log = tmp_path / "lint.log"
    log.write_text("%Warning-PROCASSINIT: rtl/hist/hist_engine.sv:3:1: Procedural assignment\n")
    assert run("check_lint.py", log).returncode == 1


def test_lint_error_fails(tmp_path):
    log = tmp_path / "lint.log"
    log.write_text("%Error: rtl/top/altimeter_top.sv:5:1: syntax error\n")
    assert run("check_lint.py", log).returncode == 1


def test_lint_empty_log_fails(tmp_path):
    log = tmp_path / "lint.log"
    log.write_text("")
    assert run("check_lint.py", log).returncode != 0


# Utilization reader

STAT = """
=== altimeter_top ===
    40441 cells
     2207   CCU2C
       72   DP16KD
    21415   LUT4
       10   PDPW16KD
      298   TRELLIS_DPR16X4
    16346   TRELLIS_FF
"""


def test_utilization_counts(tmp_path):
    stat = tmp_path / "stat.txt"
    stat.write_text(STAT)
    result = run("report_util.py", stat)
    assert result.returncode == 0
    assert "27617" in result.stdout
    assert " 82 " in result.stdout


def test_utilization_two_tables_fails(tmp_path):
    stat = tmp_path / "stat.txt"
    stat.write_text(STAT + STAT)
    assert run("report_util.py", stat).returncode != 0


def test_utilization_no_luts_fails(tmp_path):
    stat = tmp_path / "stat.txt"
    stat.write_text("=== altimeter_top ===\n  12 TRELLIS_FF\n")
    assert run("report_util.py", stat).returncode != 0


# Timing reader

def report(tmp_path, achieved, sections=("fmax", "utilization", "critical_paths")):
    data = {"fmax": {"core_clk": {"achieved": achieved, "constraint": 90.0}},
            "utilization": {"DP16KD": {"used": 82, "available": 208}},
            "critical_paths": []}
    path = tmp_path / "report.json"
    path.write_text(json.dumps({key: data[key] for key in sections}))
    return path


def log(tmp_path, hold_line=""):
    path = tmp_path / "nextpnr.log"
    path.write_text("Info: Max frequency for clock 'core_clk': 95.00 MHz (PASS at 90.00 MHz)\n"
                    + hold_line + "Info: Program finished normally.\n")
    return path


def test_timing_pass(tmp_path):
    assert run("report_timing.py", "--log", log(tmp_path), report(tmp_path, 95.0)).returncode == 0


def test_timing_slow_clock_fails(tmp_path):
    assert run("report_timing.py", "--log", log(tmp_path), report(tmp_path, 85.0)).returncode == 1


def test_timing_hold_violation_fails(tmp_path):
    hold = "Info: 3 Hold/min time violations (showing 10 worst paths):\n"
    assert run("report_timing.py", "--log", log(tmp_path, hold), report(tmp_path, 95.0)).returncode == 1


def test_timing_missing_section_fails(tmp_path):
    path = report(tmp_path, 95.0, sections=("fmax", "utilization"))
    assert run("report_timing.py", "--log", log(tmp_path), path).returncode != 0


def test_timing_unfinished_log_fails(tmp_path):
    path = tmp_path / "nextpnr.log"
    path.write_text("Info: Max frequency for clock 'core_clk': 95.00 MHz (PASS at 90.00 MHz)\n")
    assert run("report_timing.py", "--log", path, report(tmp_path, 95.0)).returncode != 0


# Stage runner

def test_stage_missing_input_fails(tmp_path):
    result = run("stage.py", "probe", "--inputs", tmp_path / "absent.sv", "--", "true", cwd=tmp_path)
    assert result.returncode != 0


def test_stage_failed_command_leaves_no_stamp(tmp_path):
    source = tmp_path / "input.txt"
    source.write_text("a\n")
    result = run("stage.py", "probe", "--inputs", source, "--", "false", cwd=tmp_path)
    assert result.returncode != 0
    assert not (tmp_path / "build" / "stamps" / "probe.sha256").exists()


def test_stage_reruns_on_content_change(tmp_path):
    source = tmp_path / "input.txt"
    source.write_text("a\n")
    marker = tmp_path / "count.txt"
    command = ["--", "bash", "-c", f"echo x >> {marker}"]
    run("stage.py", "probe", "--inputs", source, *command, cwd=tmp_path)
    run("stage.py", "probe", "--inputs", source, *command, cwd=tmp_path)
    assert marker.read_text().count("x") == 1
    source.write_text("b\n")
    run("stage.py", "probe", "--inputs", source, *command, cwd=tmp_path)
    assert marker.read_text().count("x") == 2


# Coverage report and its waivers
def coverage_tree(tmp_path, waivers):
    """A two-file RTL list: one file with a line point, one with none."""
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl/logic.sv").write_text("module logic_m; always_comb begin end endmodule\n")
    (tmp_path / "rtl/wires.sv").write_text("module wires_m(input a, output b); assign b = a; endmodule\n")
    (tmp_path / "files.f").write_text("rtl/logic.sv\nrtl/wires.sv\n")
    key = "\x01f\x02rtl/logic.sv\x01l\x021\x01t\x02line\x01h\x02top.u"
    (tmp_path / "case.dat").write_text(f"# SystemC::Coverage-3\nC '{key}' 3\n")
    (tmp_path / "waivers.txt").write_text(waivers)
    return ["--files", "files.f", "--waivers", "waivers.txt", "--target", "90", "case.dat"]


def test_coverage_waived_file_passes(tmp_path):
    result = run("report_coverage.py", *coverage_tree(tmp_path, "rtl/wires.sv | assignment only\n"),
                 cwd=tmp_path)
    assert result.returncode == 0, result.stderr
    assert "waived  rtl/wires.sv: assignment only" in result.stdout


def test_coverage_unwaived_file_fails(tmp_path):
    result = run("report_coverage.py", *coverage_tree(tmp_path, "# none\n"), cwd=tmp_path)
    assert result.returncode == 1
    assert "rtl/wires.sv of files.f has no coverage points" in result.stderr


def test_coverage_waiver_without_reason_fails(tmp_path):
    result = run("report_coverage.py", *coverage_tree(tmp_path, "rtl/wires.sv |\n"), cwd=tmp_path)
    assert result.returncode == 1
    assert "a waiver needs a file and its reason" in result.stderr


def test_coverage_waiver_on_file_with_points_fails(tmp_path):
    waivers = "rtl/wires.sv | assignment only\nrtl/logic.sv | stale\n"
    result = run("report_coverage.py", *coverage_tree(tmp_path, waivers), cwd=tmp_path)
    assert result.returncode == 1
    assert "waived file rtl/logic.sv has coverage points" in result.stderr


# Four-seed verdict

def write_seeds(root, results):
    for seed, text in results.items():
        folder = root / f"seed{seed}"
        folder.mkdir()
        if text is not None:
            (folder / "summary.txt").write_text(f"mode: signoff, seed: {seed}\n{text}\n")


def test_seeds_committed_and_one_other_pass(tmp_path):
    write_seeds(tmp_path, {1: "timing: PASS", 2: "timing: FAIL", 3: "timing: PASS", 4: None})
    assert run("check_seeds.py", tmp_path).returncode == 0


def test_seeds_committed_seed_failing_fails(tmp_path):
    write_seeds(tmp_path, {1: "timing: FAIL", 2: "timing: PASS", 3: "timing: PASS", 4: "timing: PASS"})
    assert run("check_seeds.py", tmp_path).returncode == 1


def test_seeds_committed_alone_fails(tmp_path):
    write_seeds(tmp_path, {1: "timing: PASS", 2: "timing: FAIL", 3: "timing: FAIL", 4: "no verdict"})
    assert run("check_seeds.py", tmp_path).returncode == 1


def test_seeds_missing_summary_fails(tmp_path):
    write_seeds(tmp_path, {1: None, 2: "timing: PASS", 3: "timing: PASS", 4: "timing: PASS"})
    assert run("check_seeds.py", tmp_path).returncode == 1


# Routed arrival reader

def arrival_report(path, cell, port="CE", delay=9.1):
    net = {"driver": "lut", "net": "n", "endpoints": [
        {"cell": cell, "port": port, "delay": [delay - 0.4, delay], "event": "posedge $glbnet$core_clk"}]}
    path.write_text(json.dumps({"detailed_net_timings": [net]}))
    return path


def test_arrival_found(tmp_path):
    report = arrival_report(tmp_path / "report.json", "g_filter[1].u_filter.status_word[3]_FF")
    result = run("report_arrivals.py", report, "--cell", r"u_filter\.status_word")
    assert result.returncode == 0 and "9.10 ns" in result.stdout


def test_arrival_no_match_fails(tmp_path):
    report = arrival_report(tmp_path / "report.json", "u_pkt.slots_used_FF")
    assert run("report_arrivals.py", report, "--cell", r"u_filter\.status_word").returncode == 1


def test_arrival_other_port_fails(tmp_path):
    report = arrival_report(tmp_path / "report.json", "g_filter[1].u_filter.status_word[3]_FF", port="DI")
    assert run("report_arrivals.py", report, "--cell", r"u_filter\.status_word").returncode == 1


def test_arrival_no_net_timings_fails(tmp_path):
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"fmax": {}}))
    assert run("report_arrivals.py", report, "--cell", "x").returncode == 1
