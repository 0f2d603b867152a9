# ----------------------------------------------------------------------------
# test_tag_expansion.py : tag packets of an expanded case
# ----------------------------------------------------------------------------

import pytest

from altmodel import cases, hist, science

WIN_START = 0x020000
CENTRE = WIN_START + 2048 * 8
HALF = 800

# Runs ending on low - 1, at low, ending on high - 1 and at high
EDGE_CASE = f"""\
scene          = bins
shots          = 30
slots_per_shot = 200
shots_per_sum  = 12
train_words    = 100
win_start      = {WIN_START:06X}
win_mode       = 1
dump_mask      = 0
bin_pattern    = run:1947:8:0 run:1948:1:0 run:2147:8:0 run:2148:1:0
"""


def expand(tmp_path, extra=""):
    path = tmp_path / "edge.case"
    path.write_text(EDGE_CASE + extra)
    out_dir = tmp_path / "out"
    cases.expand(path, out_dir, quiet=True)
    return out_dir


def tag_lines(out_dir):
    lines = (out_dir / "tags.hex").read_text().split("\n")
    assert lines[-1] == ""
    return [line.split() for line in lines[:-1]]


def register_writes(out_dir):
    return [tuple(int(field, 16) for field in line.split())
            for line in (out_dir / "regs.hex").read_text().split("\n") if line]


def test_band_enable_reset_is_zero():
    assert science.ENABLE_RESET == 0
    assert science.HALF_WIDTH_RESET == 2830


def test_no_tag_packet_at_the_reset_values(tmp_path):
    out_dir = expand(tmp_path)
    assert tag_lines(out_dir) == []
    addresses = [address for address, _ in register_writes(out_dir)]
    assert science.BAND_ENABLE not in addresses and science.BAND_HALF_WIDTH not in addresses
    assert "0090" not in (out_dir / "commands.txt").read_text()


def test_enabled_beams_send_every_tag_of_the_band_and_no_other(tmp_path):
    out_dir = expand(tmp_path, f"band_half = {HALF}\nband_enable = 0x81\n")
    assert (science.BAND_ENABLE, 0x81) in register_writes(out_dir)
    assert (science.BAND_HALF_WIDTH, HALF) in register_writes(out_dir)
    packets = tag_lines(out_dir)
    beams = [int(words[0], 16) >> 16 & 0xF for words in packets]
    assert beams == [0, 0, 0, 7, 7, 7]
    low, high = CENTRE - HALF, CENTRE + HALF
    kept = {low} | set(range(high - 8, high))
    for words in packets:
        assert words[1] == "--------" and words[-1] == "--------"
        assert int(words[0], 16) >> 20 == 0xA52
        assert int(words[0], 16) & 0xFFFF == len(words) - 1
        times = [int(word, 16) & 0xFFFFFF for word in words[3:-1]]
        assert set(times) == kept
    # sums open at shots 3, 15 and 27, and the last closes when lock drops,
    # which marks its packet with the link fault
    first_shots = [int(words[2], 16) for words in packets[:3]]
    first_shots[2] ^= science.LINK_FAULT
    sizes = [len(words) - 4 for words in packets[:3]]
    assert first_shots == [3, 15, 27]
    assert sizes == [12 * 9, 12 * 9, 3 * 9]
    offsets = [int(word, 16) >> 24 for word in packets[0][3:-1]]
    assert offsets == [shot for shot in range(12) for _ in range(9)]
    reads = (out_dir / "commands.txt").read_text()
    assert "read end 0090 00000000 FFFFFFFF" in reads and "read end 00AC 00000000" in reads
    assert "read end 0094" not in reads


def test_timed_enable_is_used_from_the_next_opening(tmp_path):
    out_dir = expand(tmp_path, f"band_half = {HALF}\n"
                               "command write at_us=30 address=0x008C data=0x08\n")
    packets = tag_lines(out_dir)
    assert [int(words[2], 16) for words in packets] == [15, science.LINK_FAULT | 27]
    assert all(int(words[0], 16) >> 16 & 0xF == 3 for words in packets)


def marks(out_dir):
    return [line.split()[0] for line in (out_dir / "tags.hex").read_text().splitlines()]


@pytest.mark.parametrize("extra, mark", [
    ("fault reset domain=left start_us=30\n", "FREE"),
    ("fault clock_gap side=left start_us=30 length_us=1\n", "FREE"),
    ("fault slip beam=0 lane=0 bits=3 word=3000\n", "FREE"),
    ("fault reset domain=sdram start_us=100\n", "?"),
])
def test_enabled_band_with_a_fault_lists_what_it_may_change(tmp_path, extra, mark):
    out_dir = expand(tmp_path, f"band_half = {HALF}\nband_enable = 0x01\n" + extra)
    assert mark in marks(out_dir)


def test_enabled_band_across_a_dhb_reset_is_exact(tmp_path):
    out_dir = expand(tmp_path, f"band_half = {HALF}\nband_enable = 0x01\n"
                               "fault reset domain=dhb start_us=30\n")
    assert all(mark.startswith("A52") for mark in marks(out_dir))


def test_fault_on_the_other_side_leaves_the_beam_exact(tmp_path):
    out_dir = expand(tmp_path, f"band_half = {HALF}\nband_enable = 0x01\n"
                               "fault reset domain=right start_us=30\n")
    assert all(mark.startswith("A52") for mark in marks(out_dir))


def test_band_drops_marks_every_packet_of_its_beam(tmp_path):
    out_dir = expand(tmp_path, f"band_half = {HALF}\nband_enable = 0x09\nband_drops = 0x01\n")
    lines = (out_dir / "tags.hex").read_text().splitlines()
    assert lines
    for line in lines:
        beam = int(line.lstrip("~ ")[3], 16)
        assert line.startswith("~ ") == (beam == 0)


def test_band_write_at_an_opening_is_refused(tmp_path):
    with pytest.raises(cases.CaseError):
        expand(tmp_path, "command write at_us=52 address=0x0088 data=0x100\n")


def test_packets_by_sum_are_the_packets_of_the_stream():
    events = []
    slots = []
    for index in range(3):
        shots = [(12 * index + k, [CENTRE + k * 7 + j for j in range(40)]) for k in range(12)]
        events += science.sum_events(12 * index, WIN_START, 1, shots, half_width=HALF, enable=True)
        slots.append([100 * index, 100 * index + 99])
    whole = science.select_and_pack(events).packets
    by_sum = science.sum_packets(events, slots, 300)
    assert [packet for item in by_sum for packet in item.packets] == whole
    assert [(item.first_shot, item.last_shot) for item in by_sum] == [(0, 11), (12, 23), (24, 35)]


def test_a_core_reset_lists_only_the_packets_the_cut_sum_closed():
    shots = [(k, [CENTRE + j for j in range(100)]) for k in range(6)]
    events = science.sum_events(0, WIN_START, 1, shots, half_width=HALF, enable=True, close=False)
    events.append(("reset",))
    by_sum = science.sum_packets(events, [[0, 50]], 60)
    assert [len(packet.tags) for packet in by_sum[0].packets] == [255, 255]
