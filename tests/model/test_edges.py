"""Unit tests of the edge locator and width quantizer model."""

import math
import random

import pytest

from model.edges import (COLOUR_BAR, element_stream, line_records, locate_edges, region_records,
                         region_words_of)

LIGHT = 200
DARK = 40


def in_tile(values):
    return [(1, value) for value in values]


def pattern(widths, first_dark=True, light=LIGHT, dark=DARK):
    """Sharp elements of whole-sample widths, starting with a bar when first_dark."""
    values = []
    dark_now = first_dark
    for width in widths:
        values += [dark if dark_now else light] * width
        dark_now = not dark_now
    return values


def blurred_step(count, edge, sigma, rising=True):
    """An edge at a fractional position, integrated over each sample and blurred by a Gaussian."""
    values = []
    for t in range(count):
        level = 0.5 * (1 + math.erf((t - edge) / (sigma * math.sqrt(2))))
        if not rising:
            level = 1 - level
        values.append(round(DARK + (LIGHT - DARK) * level))
    return values


def widths_of(records):
    return [record & 0x7FFF for record in records]


def colours_of(records):
    return [record >> 15 for record in records]


# sharp edges

def test_single_sharp_step():
    records, overflow = line_records(in_tile([DARK] * 50 + [LIGHT] * 131), 16)
    assert not overflow
    assert records == [COLOUR_BAR | (16 * 50 - 8), 16 * 130 + 8]


def test_sharp_bars_give_whole_widths():
    widths = [10, 3, 2, 4, 6, 2, 2, 3, 20]
    values = pattern(widths, first_dark=False)
    values += [LIGHT] * (181 - len(values))
    records, _ = line_records(in_tile(values), 16)
    inner = widths_of(records)[1:len(widths) - 1]
    assert inner == [16 * width for width in widths[1:-1]]
    assert colours_of(records)[:4] == [0, 1, 0, 1]


def test_record_widths_add_up_to_the_line():
    values = pattern([7, 2, 5, 3, 3, 9, 2, 4] * 6)[:181]
    records, _ = line_records(in_tile(values), 16)
    assert sum(widths_of(records)) == 16 * 180
    colours = colours_of(records)
    assert all(colours[k] != colours[k + 1] for k in range(len(colours) - 1))


# blurred edges and sub-pixel placement

def test_two_sample_ramp_is_centred():
    values = [DARK] * 60 + [(DARK + LIGHT) // 2] + [LIGHT] * 120
    edges = locate_edges(values, 16)
    assert edges == [(16 * 60, True)]


@pytest.mark.parametrize("sigma", [0.5, 0.8, 1.2])
def test_blurred_edge_within_an_eighth_of_a_pixel(sigma):
    for sixteenth in range(16):
        edge = 80 + sixteenth / 16 - 0.5
        for rising in (True, False):
            edges = locate_edges(blurred_step(181, edge, sigma, rising), 16)
            assert len(edges) == 1
            position, edge_rising = edges[0]
            assert edge_rising == rising
            assert abs(position - 16 * edge) <= 2


def test_offset_is_symmetric():
    up = locate_edges(blurred_step(181, 90.3, 0.7), 16)
    down = locate_edges(blurred_step(181, 90.3, 0.7, rising=False), 16)
    assert up[0][0] == down[0][0]


# threshold

def test_flat_noise_below_minimum_gives_one_light_run():
    generator = random.Random(3)
    values = [128 + generator.randint(-7, 7) for _ in range(181)]
    records, _ = line_records(in_tile(values), 16)
    assert records == [16 * 180]


def test_minimum_threshold_is_inclusive():
    values = [100] * 90 + [116] * 91
    assert len(locate_edges(values, 16)) == 1
    assert locate_edges(values, 17) == []


def test_adaptive_threshold_holds_off_a_weak_edge_then_decays():
    strong = [20] * 30 + [230] * 6
    weak_soon = strong + [200] * 145
    assert len(locate_edges(weak_soon, 16)) == 1
    weak_late = strong + [230] * 60 + [200] * 85
    assert len(locate_edges(weak_late, 16)) == 2


def test_stronger_candidate_of_one_polarity_wins():
    values = [50] * 40 + [70] * 3 + [200] * 138
    edges = locate_edges(values, 16)
    assert edges == [(16 * 43 - 8, True)]


def test_noisy_bars_keep_their_elements():
    generator = random.Random(11)
    widths = [12] + [generator.randint(2, 8) for _ in range(30)] + [12]
    values = [value + generator.randint(-4, 4) for value in pattern(widths, first_dark=False)]
    values = (values + [LIGHT] * 181)[:181]
    records, _ = line_records(in_tile(values), 16)
    expected = [16 * width for width in widths[1:-1]]
    inner = widths_of(records)[1:len(widths) - 1]
    assert len(records) == len(widths)
    assert all(abs(a - b) <= 8 for a, b in zip(inner, expected))


# out-of-tile samples, region size

def test_records_start_at_first_in_tile_sample():
    values = [DARK] * 20 + [LIGHT] * 40
    samples = [(0, 0)] * 100 + in_tile(values) + [(0, 0)] * 21
    records, _ = line_records(samples, 16)
    assert records == [COLOUR_BAR | (16 * 20 - 8), 16 * 39 + 8]


def test_line_outside_the_tile_has_no_records():
    assert line_records([(0, 0)] * 181, 16) == ([], False)


def test_single_in_tile_sample():
    assert line_records([(0, 0)] * 90 + [(1, 7)] + [(0, 0)] * 90, 16) == ([0], False)


def test_gap_in_tile_run_is_refused():
    with pytest.raises(ValueError):
        line_records([(1, 9)] * 10 + [(0, 0)] + [(1, 9)] * 170, 16)


@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_densest_line_fits_every_region(lanes):
    values = pattern([2] * 91)[:181]
    records, overflow = line_records(in_tile(values), 16, lanes)
    assert len(records) == 91
    assert not overflow
    assert len(records) <= region_records(lanes)


def test_cap_keeps_first_records():
    values = pattern([2] * 91)[:181]
    full, _ = line_records(in_tile(values), 16)
    capped, overflow = line_records(in_tile(values), 16, lanes=16)
    assert overflow
    assert capped == full[:32]


# edge-list words and element streams

def test_words_pack_two_records():
    assert region_words_of([1, 2, 3]) == [(2 << 16) | 1, 3]


def test_streams_run_both_directions():
    lines = [(4, [COLOUR_BAR | 16, 32, COLOUR_BAR | 48]), (5, []), (6, [80])]
    forward = element_stream(lines, 0)
    reverse = element_stream(lines, 1)
    assert [beat["width"] for beat in forward] == [16, 32, 48, 0, 80]
    assert [beat["width"] for beat in reverse] == [48, 32, 16, 0, 80]
    assert [beat["first"] for beat in reverse] == [1, 0, 0, 1, 1]
    assert [beat["last"] for beat in forward] == [0, 0, 1, 1, 1]
    assert [beat["empty"] for beat in forward] == [0, 0, 0, 1, 0]
    assert [beat["line"] for beat in reverse] == [4, 4, 4, 5, 6]
