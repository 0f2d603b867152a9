# ----------------------------------------------------------------------------
# test_cases.py : case file reader and generated files
# ----------------------------------------------------------------------------

import os
import pathlib
import re
import subprocess
import sys

import pytest

from altmodel import cases

import spec

MODEL_PATH = pathlib.Path(__file__).resolve().parents[2] / "model"

DEFAULTS = {
    "seed": 1, "scene": "flat", "shots": 36, "slots_per_shot": 3000,
    "shots_per_sum": 12, "train_words": 2000, "first_shot": 0,
    "background": 1.0, "signal": 0.5, "win_mode": "1", "dump_mask": 0xFF,
    "filter": "on", "tracker": "off", "track_enable": 0xFF,
}

SMALL_CASE = """\
# small bins case
scene          = bins
shots          = 30
slots_per_shot = 200
shots_per_sum  = 12
train_words    = 100
win_start      = 020000
win_mode       = 1
dump_mask      = 0x01
bin_pattern    = run:100:5:0 run:4095:3:2
fault corrupt beam=2 word=5000
fault clock_gap side=left start_us=50 length_us=1
"""

WIN_START = 0x020000


def write_case(tmp_path, text, name="test.case"):
    path = tmp_path / name
    path.write_text(text)
    return path


# ============================================================================
# Case file reader
# ============================================================================

def test_defaults(tmp_path):
    case = cases.read_case(write_case(tmp_path, "# only a comment\n\nseed = 4\n"))
    for key, value in DEFAULTS.items():
        if key != "seed":
            assert case[key] == value, key
    assert case["seed"] == 4
    assert len(case["faults"]) == 0


def test_settings_and_faults(tmp_path):
    case = cases.read_case(write_case(tmp_path, SMALL_CASE))
    assert case["scene"] == "bins"
    assert case["shots"] == 30
    assert case["slots_per_shot"] == 200
    assert case["dump_mask"] == 1
    assert len(case["faults"]) == 2
    assert "corrupt" in str(case["faults"][0])
    assert "clock_gap" in str(case["faults"][1])


def run_cli(case_path, out_dir):
    environment = dict(os.environ, PYTHONPATH=os.environ.get("ALTMODEL_PATH", str(MODEL_PATH)))
    return subprocess.run([sys.executable, "-m", "altmodel.cases", str(case_path), str(out_dir)],
                          env=environment, capture_output=True, text=True, timeout=300)


@pytest.mark.parametrize("line", [
    "colour = red",
    "shots = many",
    "fault melt beam=1",
    "fault slip beam=2 lane=1 bits=10 word=400",
    "fault slip beam=2 lane=3 bits=3 word=400",
    "fault reset domain=io start_us=10",
    "fault clock_gap side=top start_us=10 length_us=1",
    "fault corrupt beam=8 word=10",
])
def test_bad_case_exits_with_status_1(tmp_path, line):
    path = write_case(tmp_path, "scene = bins\nbin_pattern = run:1:1:0\nshots = 16\n"
                                "slots_per_shot = 100\ntrain_words = 100\n" + line + "\n")
    result = run_cli(path, tmp_path / "out")
    assert result.returncode == 1
    assert result.stdout.strip() or result.stderr.strip()


# ============================================================================
# Generated files
# ============================================================================

@pytest.fixture(scope="module")
def expanded(tmp_path_factory):
    directory = tmp_path_factory.mktemp("small")
    path = directory / "small.case"
    path.write_text(SMALL_CASE)
    out_dir = directory / "out"
    result = run_cli(path, out_dir)
    assert result.returncode == 0, result.stdout + result.stderr
    return out_dir


def hex_lines(path):
    lines = path.read_text().split("\n")
    assert lines[-1] == ""
    return lines[:-1]


def test_link_files(expanded):
    for beam in range(8):
        lines = hex_lines(expanded / f"link_b{beam}.hex")
        assert len(lines) == 100 + 30 * 200
        for line in lines:
            assert re.fullmatch(r"[0-9A-Fa-f]{8}", line), line
        words = [int(line, 16) for line in lines]
        assert words[:100] == [spec.word(spec.TRAIN, spec.TRAIN_PAYLOAD)] * 100
        corrupt = (beam, 5000) if beam == 2 else None
        for index, value in enumerate(words):
            assert spec.word_passes(value) == ((beam, index) != corrupt), index


def test_link_file_shots(expanded):
    words = [int(line, 16) for line in hex_lines(expanded / "link_b5.hex")]
    for shot in range(30):
        slots = words[100 + 200 * shot:100 + 200 * (shot + 1)]
        assert (slots[0] >> 16) & 0xFFF == shot
        if shot > 0:
            assert slots[0] == spec.marker(shot, 8)
        tags = [(value >> 4) & 0xFFFFFF for value in slots if value >> 28 == spec.TAG]
        assert tags == sorted(tags)
        bins = [(t - WIN_START) // 8 for t in tags]
        assert bins.count(100) == 5
        assert bins.count(4095) == 3
        assert len(bins) == 8
        idle = [value for value in slots[1:] if value >> 28 != spec.TAG]
        assert idle == [spec.word(spec.IDLE, spec.IDLE_PAYLOAD)] * (199 - 8)


def test_link_file_run_spacing(expanded):
    words = [int(line, 16) for line in hex_lines(expanded / "link_b6.hex")]
    slots = words[100 + 200 * 7:100 + 200 * 8]
    kinds = "".join("T" if value >> 28 == spec.TAG else "." for value in slots[1:])
    assert "TTTTT" in kinds
    assert "T..T..T" in kinds


def test_regs_file(expanded):
    lines = hex_lines(expanded / "regs.hex")
    writes = []
    for line in lines:
        assert re.fullmatch(r"[0-9A-Fa-f]{4} [0-9A-Fa-f]{8}", line), line
        address, data = line.split()
        writes.append((int(address, 16), int(data, 16)))
    assert writes[:3] == [(0x0008, 12), (0x000C, 375), (0x0010, 0x01)]
    for beam in range(8):
        assert (0x0100 + 0x20 * beam, WIN_START) in writes
        assert (0x0104 + 0x20 * beam, 1) in writes


def test_faults_file(expanded):
    lines = [line for line in hex_lines(expanded / "faults.txt") if line.strip()]
    assert len(lines) == 1
    assert lines[0].split()[:2] == ["fault", "clock_gap"]
    assert "side=left" in lines[0]


def read_sums(path):
    sums = []
    lines = iter(hex_lines(path))
    for line in lines:
        fields = line.split()
        assert fields[0] == "SUM", line
        assert len(fields) == 8
        assert fields[2] in ("exact", "bad", "either")
        for text in fields[3:]:
            assert re.fullmatch(r"[0-9A-Fa-f]{8}", text)
        item = {"beam": int(fields[1]), "expect": fields[2],
                "status": [int(text, 16) for text in fields[3:]], "counts": {}}
        for line in lines:
            if line == "END":
                break
            bin_text, count_text = line.split()
            assert int(count_text) > 0
            item["counts"][int(bin_text)] = int(count_text)
        else:
            raise AssertionError("sum without END")
        sums.append(item)
    return sums


def test_sums_file_right_side(expanded):
    sums = read_sums(expanded / "sums.txt")
    for beam in range(4, 8):
        mine = [item for item in sums if item["beam"] == beam]
        assert len(mine) == 2
        for index, item in enumerate(mine):
            first = 3 + 12 * index
            assert item["expect"] == "exact"
            assert item["status"] == [(first << 8) | 12,
                                      (beam << 28) | (1 << 27) | WIN_START,
                                      0x080 if index == 0 else 0x001,
                                      96, 0]
            assert item["counts"] == {100: 60, 4095: 36}


def test_sums_file_corrupt_beam(expanded):
    sums = read_sums(expanded / "sums.txt")
    second = [item for item in sums if item["beam"] == 2][1]
    assert second["expect"] in ("bad", "either")
    assert not second["status"][2] & 1


def test_packets_file(expanded):
    lines = hex_lines(expanded / "packets.hex")
    sums = read_sums(expanded / "sums.txt")
    exact = [item for item in sums if item["expect"] == "exact"]
    records, dumps = [], []
    for line in lines:
        fields = line.split(" ")
        assert all(re.fullmatch(r"[0-9A-Fa-f]{8}|-{8}", text) for text in fields), line
        assert fields[1] == "--------"
        assert fields[-1] == "--------"
        header = int(fields[0], 16)
        assert header >> 24 == 0xA5
        assert header & 0xFFFF == len(fields) - 1
        kind = (header >> 20) & 0xF
        beam = (header >> 16) & 0xF
        payload = [int(text, 16) for text in fields[2:-1]]
        assert kind in (1, 3)
        (records if kind == 1 else dumps).append((beam, payload))
    assert len(records) == len(exact)
    assert len(dumps) == len([item for item in exact if item["beam"] == 0])
    for beam, payload in dumps:
        assert beam == 0
        assert len(payload) == 5 + 2048
        assert payload[5 + 50] == 60 << 16
        assert payload[5 + 2047] == 36


# ============================================================================
# Tracker, timed commands and parity faults
# ============================================================================

TRACK_CASE = """\
scene          = flat
seed           = 11
shots          = 66
slots_per_shot = 1500
shots_per_sum  = 12
train_words    = 2000
signal         = 3
dump_mask      = 0x01
tracker        = on
"""


@pytest.fixture(scope="module")
def tracked(tmp_path_factory):
    directory = tmp_path_factory.mktemp("tracked")
    path = directory / "tracked.case"
    path.write_text(TRACK_CASE)
    out_dir = directory / "out"
    result = run_cli(path, out_dir)
    assert result.returncode == 0, result.stdout + result.stderr
    return out_dir


def test_filter_and_tracker_defaults(tmp_path):
    case = cases.read_case(write_case(tmp_path, "seed = 2\n"))
    assert case["filter"] == "on"
    assert case["tracker"] == "off"
    assert case["modes"] == [1] * 8
    case = cases.read_case(write_case(tmp_path, "win_mode = 0,1,0,1,0,1,0,1\n", "modes.case"))
    assert case["modes"] == [0, 1] * 4


def test_regs_file_writes_bg_scale_for_the_shot(expanded):
    writes = dict((int(address, 16), int(data, 16)) for address, data in
                  (line.split() for line in hex_lines(expanded / "regs.hex")))
    period = 200 * 800 // 3
    assert writes[0x004C] == round(160 * 2 ** 28 / period)
    assert writes[0x0058] == round(8 * 2 ** 28 / period)


def test_record_packets_carry_search_word(expanded):
    for line in hex_lines(expanded / "packets.hex"):
        fields = line.split(" ")
        if (int(fields[0], 16) >> 20) & 0xF == 1:
            search = int(fields[7], 16)
            assert search >> 16 == 4095 and (search >> 4) & 0xFFF == 0
            assert search & 0xF == len(fields) - 9


def test_tracked_case_locks_and_lists_reads(tracked):
    sums = read_sums(tracked / "sums.txt")
    modes = [(item["status"][1] >> 27) & 1 for item in sums if item["beam"] == 2]
    assert modes[0] == 0 and modes[-1] == 1
    lines = hex_lines(tracked / "commands.txt")
    setup = [line.split() for line in lines if line.startswith("setup")]
    assert [fields[1] for fields in setup] == ["03", "03", "04", "01"]
    assert setup[-1][2] == "0030000000FF"
    reads = [line.split() for line in lines if line.startswith("read ")]
    status = [fields for fields in reads if fields[2] == "0200"]
    assert len(status) == 1 and int(status[0][3], 16) & 1 == 1
    assert ["read", "end", "0064", "00000000", "0000FFFF"] in reads
    times = [float(fields[1]) for fields in reads if fields[1] != "end"]
    assert times == sorted(times)
    assert all(later - earlier >= 7.0 for earlier, later in zip(times, times[1:]))


def test_tracked_case_search_region_of_acquiring_sums(tracked):
    for line in hex_lines(tracked / "packets.hex"):
        fields = line.split(" ")
        if (int(fields[0], 16) >> 20) & 0xF != 1:
            continue
        mode = (int(fields[3], 16) >> 27) & 1
        search = int(fields[7], 16)
        low, high = (search >> 4) & 0xFFF, search >> 16
        if mode:
            assert (low, high) == (0, 4095)
        else:
            assert 0 < high - low < 100


@pytest.mark.parametrize("extra, message", [
    ("tracker = on\nshots_per_sum = 12\n", "between a close and the step"),
    ("tracker = on\nfilter = off\n", "needs filter on"),
    ("tracker = maybe\n", "tracker must be"),
    ("win_mode = 0,1\n", "win_mode"),
    ("fault parity ram=hist beam=1 bank=open bin=4 start_us=9\n", "bank counting or closed"),
    ("fault parity ram=table mode=0 copy=both start_us=9\n", "takes start_us"),
    ("fault parity ram=table mode=0 address=4 copy=half start_us=9\n", "copy working or both"),
    ("fault parity ram=rom start_us=9\n", "ram=hist, table or tile"),
    ("command tile at_us=100\n", "needs tile"),
    ("command write at_us=100 address=0x30\n", "needs data"),
    ("command jump at_us=100\n", "unknown command"),
    ("command read at_us=100 address=0x0024\n", "or any register with data"),
    ("command read at_us=100 address=0x0024 reply=kept\n", "reply=lost alone"),
    ("command read at_us=100 address=0x0024 data=1 reply=lost\n", "reply=lost alone"),
    ("fault dhb_stop start_us=100 length_us=5 after=restart\n", "after must be sync"),
    ("fault dhb_ready start_us=100 length_us=0\n", "above 0"),
])
def test_bad_new_keys_refused(tmp_path, extra, message):
    path = write_case(tmp_path, "shots = 20\nslots_per_shot = 1200\n" + extra)
    with pytest.raises(cases.CaseError, match=message):
        cases.expand(path, tmp_path / "out", quiet=True)


def test_reads_with_a_given_outcome(tmp_path):
    path = write_case(tmp_path, "shots = 20\nslots_per_shot = 1200\ndump_mask = 0\n"
                                "command read at_us=40 address=0x0000 reply=lost\n"
                                "command read at_us=60 address=0x0024 data=1\n"
                                "command read at_us=70 address=0x0110 data=0 mask=0xFFFF\n")
    cases.expand(path, tmp_path / "out", quiet=True)
    lines = hex_lines(tmp_path / "out" / "commands.txt")
    assert "read 40.000 0000 lost" in lines
    assert "read 60.000 0024 00000001 FFFFFFFF" in lines
    assert "read 70.000 0110 00000000 0000FFFF" in lines


def test_stop_at_a_sync_word_and_ready_low_reach_the_faults_file(tmp_path):
    path = write_case(tmp_path, "shots = 20\nslots_per_shot = 1200\ndump_mask = 0\n"
                                "fault dhb_stop start_us=60 length_us=5 after=sync\n"
                                "fault dhb_ready start_us=100 length_us=50\n")
    cases.expand(path, tmp_path / "out", quiet=True)
    lines = hex_lines(tmp_path / "out" / "faults.txt")
    assert lines == ["fault dhb_stop start_us=60 length_us=5 after=sync",
                     "fault dhb_ready start_us=100 length_us=50"]


def test_failing_words_counted_in_the_reports(tmp_path):
    # 20 us shots: every beam is locked from the MARKER of shot index 2, word 4,400
    path = write_case(tmp_path, "shots = 20\nslots_per_shot = 1200\ndump_mask = 0\n"
                                "fault corrupt beam=2 word=8300\n")
    cases.expand(path, tmp_path / "out", quiet=True)
    lines = hex_lines(tmp_path / "out" / "board.txt")
    assert "word_error 2 138.333" in lines
    assert "open link" not in lines
    path = write_case(tmp_path, "shots = 20\nslots_per_shot = 1200\ndump_mask = 0\n"
                                "fault corrupt beam=2 word=1500\n")
    cases.expand(path, tmp_path / "before", quiet=True)
    assert "open link" in hex_lines(tmp_path / "before" / "board.txt")


GUARDED = TRACK_CASE.replace("shots          = 66", "shots          = 40")


@pytest.mark.parametrize("extra, message", [
    # step of the sum opening at shot 15 is the MARKER of shot 14, at 383.3 us
    ("command navigation at_us=386 tile=0\n", "too near the tracker step"),
    ("command write at_us=400 address=0x0030 data=0x0F\n", "too near the tracker step"),
    ("command write at_us=200 address=0x0030 data=0x0F\n"
     "command write at_us=205 address=0x0030 data=0xFF\n", "overlaps"),
    ("fault parity ram=tile tile=0 post=286 start_us=380\n", "too near the tracker step"),
    ("fault parity ram=hist beam=1 bank=counting bin=3000 start_us=410\n", "inside one sum"),
    ("fault parity ram=hist beam=1 bank=closed bin=10 start_us=700\n", "inside one sum"),
    ("fault parity ram=table mode=0 address=1340 copy=both start_us=700\n", "tracker case cannot take"),
    ("fault parity ram=tile tile=0 post=287 start_us=10\ntrack_enable = 0xF7\n", "not decided"),
    ("fault clock_gap side=left start_us=700 length_us=300\n", "may or may not open"),
])
def test_undecided_timing_refused(tmp_path, extra, message):
    path = write_case(tmp_path, GUARDED + extra)
    with pytest.raises(cases.CaseError, match=message):
        cases.expand(path, tmp_path / "out", quiet=True)


def test_guarded_case_expands_when_clear(tmp_path):
    path = write_case(tmp_path, GUARDED + "command navigation at_us=450 tile=0\n"
                                         "command write at_us=500 address=0x0030 data=0x0F\n")
    cases.expand(path, tmp_path / "out", quiet=True)
    lines = hex_lines(tmp_path / "out" / "commands.txt")
    assert any(line.startswith("at 450.000 04 ") for line in lines)
    assert "at 500.000 01 0030000000 0F".replace(" 0F", "0F") in lines


TABLE_BASE = """\
scene          = flat
seed           = 12
shots          = 40
slots_per_shot = 1200
shots_per_sum  = 12
train_words    = 2000
win_mode       = 0
dump_mask      = 0x01
"""


@pytest.mark.parametrize("extra, message", [
    # sums close at 573.3 us, so their readout runs to 773.3 us
    ("fault parity ram=table mode=0 address=1340 copy=working start_us=600\n", "readout of the sums"),
    ("fault parity ram=table mode=0 address=1 copy=working start_us=790\n", "0 lookups"),
    ("fault parity ram=table mode=1 address=3097 copy=working start_us=790\n", "0 lookups"),
    ("command table at_us=700 mode=0 address=4\n", "inside the readout"),
])
def test_undecided_table_timing_refused(tmp_path, extra, message):
    path = write_case(tmp_path, TABLE_BASE + extra)
    with pytest.raises(cases.CaseError, match=message):
        cases.expand(path, tmp_path / "out", quiet=True)
