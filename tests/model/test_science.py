# ----------------------------------------------------------------------------
# test_science.py : band selection and tag packet payloads
# ----------------------------------------------------------------------------

import math

import numpy as np
import pytest

from altmodel import packets, science


def one_sum(tags_by_shot, first=0x000100, win=0x100000, mode=1, half=3040, enable=True,
            close=True):
    shots = [((first + index) & 0xFFF, tags) for index, tags in enumerate(tags_by_shot)]
    return science.sum_events(first, win, mode, shots, half, enable, close)


# ============================================================================
# Band
# ============================================================================

def test_band_is_centred_on_the_window_in_both_modes():
    assert science.band_of(0x100000, 1, 100) == (0x100000 + 16384 - 100, 0x100000 + 16384 + 100)
    assert science.band_of(0x100000, 0, 100) == (0x100000 + 327680 - 100, 0x100000 + 327680 + 100)


def test_band_holds_its_low_edge_and_not_its_high_edge():
    band = science.band_of(0, 1, 10)
    assert [band.holds(t) for t in (16373, 16374, 16393, 16394)] == [False, True, True, False]


def test_band_past_24_bits_is_not_wrapped():
    band = science.band_of(0xFFFFFF, 0, 3040)
    assert band.low > 0xFFFFFF
    assert not band.holds(0)


def test_empty_band_selects_nothing():
    result = science.select_and_pack(one_sum([[16384, 0x100000 + 16384]], half=0))
    assert result.packets == [] and result.selected == 0


def test_disabled_sum_selects_nothing():
    centre = 0x100000 + 16384
    result = science.select_and_pack(one_sum([[centre]], enable=False))
    assert result.packets == []


# ============================================================================
# Shots and payload words
# ============================================================================

def test_shot_number_carries_across_the_marker_wrap():
    assert science.shot_of(0x123FFE, 0xFFF) == 0x123FFF
    assert science.shot_of(0x123FFE, 0x001) == 0x124001


def test_payload_words_of_a_small_packet():
    centre = 0x100000 + 16384
    events = one_sum([[centre - 1, centre + 5000], [], [centre + 7]], first=0x00ABCD)
    result = science.select_and_pack(events)
    assert len(result.packets) == 1
    assert result.packets[0].payload == [0x0000ABCD, 0x00000000 | (centre - 1), 0x02000000 | (centre + 7)]


def test_whole_packet_from_payload():
    centre = 0x100000 + 16384
    result = science.select_and_pack(one_sum([[centre]]))
    words = science.tag_packets(5, result, first_sequence=9)[0]
    assert words[0] == 0xA5250004
    assert words[1] == 0x00090000
    assert words[-1] == packets.crc32_words(words[:-1])


# ============================================================================
# Packet boundaries
# ============================================================================

@pytest.mark.parametrize("count, sizes", [(254, [254]), (255, [255]), (256, [255, 1]),
                                          (600, [255, 255, 90])])
def test_packet_closes_at_255_tags(count, sizes):
    centre = 0x100000 + 16384
    tags = [centre - 1500 + index for index in range(count)]
    result = science.select_and_pack(one_sum([tags]))
    assert [len(item.tags) for item in result.packets] == sizes


def test_packet_closes_when_the_shot_offset_would_pass_255():
    centre = 0x100000 + 16384
    shots = [[centre] if index in (0, 255, 256) else [] for index in range(260)]
    result = science.select_and_pack(one_sum(shots, first=0x000F00))
    assert [(item.first_shot, [o for o, _ in item.tags]) for item in result.packets] == \
        [(0x000F00, [0, 255]), (0x000F00 + 256, [0])]


def test_marker_going_back_closes_the_packet():
    centre = 0x100000 + 16384
    events = [("open", 0x800, 0x100000, 1, 3040, True), ("marker", 0x800), ("tag", centre),
              ("marker", 0x7FF), ("tag", centre + 1), ("close",)]
    result = science.select_and_pack(events)
    assert [(item.first_shot, len(item.tags)) for item in result.packets] == [(0x800, 1), (0x800 + 0xFFF, 1)]


def test_sum_close_ends_the_packet_and_a_loss_close_too():
    centre = 0x100000 + 16384
    events = one_sum([[centre]]) + one_sum([[centre + 1]], first=0x200)
    events += one_sum([[centre + 2]], first=0x300, close=False) + [("close",)]
    result = science.select_and_pack(events)
    assert [item.first_shot for item in result.packets] == [0x100, 0x200, 0x300]


# ============================================================================
# Drops
# ============================================================================

def test_dropped_tags_are_counted_in_their_packet():
    centre = 0x100000 + 16384
    result = science.select_and_pack(one_sum([[centre + index for index in range(10)]]),
                                     dropped={0, 3})
    assert result.packets[0].dropped == 2
    assert len(result.packets[0].tags) == 8
    assert result.packets[0].payload[0] >> 24 == 2


def test_packet_with_every_tag_dropped_is_not_sent_and_the_next_reports_it():
    centre = 0x100000 + 16384
    events = one_sum([[centre, centre + 1]]) + one_sum([[centre + 2]], first=0x200)
    result = science.select_and_pack(events, dropped={0, 1})
    assert [(item.first_shot, item.dropped) for item in result.packets] == [(0x200, 2)]
    assert result.drops == 2 and result.pending_drops == 0


def test_drop_field_saturates_at_127():
    centre = 0x100000 + 16384
    tags = [centre - 1500 + index for index in range(3 * 255 + 1)]
    result = science.select_and_pack(one_sum([tags]), dropped=set(range(3 * 255)))
    assert [(item.dropped, len(item.tags)) for item in result.packets] == [(127, 1)]
    assert result.packets[0].payload[0] >> 24 == 127
    assert result.drops == 765


# ============================================================================
# Link fault mark
# ============================================================================

def with_fault_before(events, index):
    return events[:index] + [("fault",)] + events[index:]


def test_fault_marks_the_open_packet_and_the_rest_of_its_sum():
    centre = 0x100000 + 16384
    tags = [centre - 1000 + index for index in range(300)]
    events = one_sum([tags[:100], tags[100:]])
    # before the 50th tag of the first shot: both packets of the sum are marked
    events = with_fault_before(events, 2 + 50)
    result = science.select_and_pack(events)
    assert [len(item.tags) for item in result.packets] == [255, 45]
    assert [item.link_fault for item in result.packets] == [True, True]
    assert all(item.payload[0] >> 31 == 1 for item in result.packets)


def test_fault_after_a_packet_closed_leaves_it_unmarked():
    centre = 0x100000 + 16384
    tags = [centre - 1000 + index for index in range(300)]
    events = with_fault_before(one_sum([tags]), 2 + 280)
    result = science.select_and_pack(events)
    assert [item.link_fault for item in result.packets] == [False, True]


def test_fault_with_the_closing_marker_marks_the_closing_packet():
    centre = 0x100000 + 16384
    events = one_sum([[centre]], close=False) + [("fault",), ("close",)]
    events += one_sum([[centre + 1]], first=0x200)
    result = science.select_and_pack(events)
    assert [(item.first_shot, item.link_fault) for item in result.packets] == [(0x100, True), (0x200, False)]


def test_fault_with_a_marker_that_ends_the_packet_by_offset_marks_it():
    centre = 0x100000 + 16384
    events = science.sum_events(0x100, 0x100000, 1, [(0x100, [centre]), (0x200, [centre + 1])], 3040, True)
    events = with_fault_before(events, 3)
    result = science.select_and_pack(events)
    assert [(item.first_shot, item.link_fault) for item in result.packets] == [(0x100, True), (0x200, True)]


def test_mark_and_drops_share_the_top_byte():
    packet = science.Packet(0x123456, 200, ((0, 1),), True)
    assert packet.payload[0] == 0x80000000 | (127 << 24) | 0x123456


def test_first_shot_is_that_of_the_first_selected_tag_even_if_dropped():
    centre = 0x100000 + 16384
    result = science.select_and_pack(one_sum([[centre], [centre + 1]]), dropped={0})
    assert result.packets[0].first_shot == 0x100
    assert result.packets[0].tags == ((1, centre + 1),)


# ============================================================================
# Default band
# ============================================================================

def rate_deviation(half_width):
    # Poisson spread of a 100 ms mean: 160 sums of the band's tag count
    tags = 100 * (1.5 + 2997.5 * 2 * half_width / 800000)
    return math.sqrt(160 * tags) * 32 / 0.1


def test_default_band_keeps_three_deviations_under_the_science_rate():
    rate = science.science_rate()
    assert rate + 3 * rate_deviation(science.HALF_WIDTH_RESET) <= 120e6
    assert rate > 119e6


def test_next_wider_band_step_of_ten_loses_the_three_deviations():
    wider = science.HALF_WIDTH_RESET + 10
    assert science.science_rate(wider) + 3 * rate_deviation(wider) > 120e6


def test_rate_counts_every_overhead():
    # 1.5 signal photons and 21.21 background tags a shot in the band, 9.30
    # packets of 5 overhead words on average, 13-word records
    tags = 100 * (1.5 + 2997.5 * 5660 / 800000)
    words = 200 * 8 * (tags + 5 * science.packets_expected(tags) + 13) + 28
    assert science.science_rate() == pytest.approx(words * 32)


def test_packet_count_follows_the_poisson_tag_count():
    assert science.packets_expected(0) == 0
    assert science.packets_expected(4.5 * 255) == pytest.approx(5, abs=1e-3)
    counts = np.random.default_rng(5).poisson(2278.2, 200000)
    assert science.packets_expected(2278.2) == pytest.approx(np.mean(-(-counts // 255)), abs=0.01)
