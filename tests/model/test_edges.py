"""Unit tests of the edge locator and width quantizer model."""

import math
import random

import pytest

import numpy as np

from model import geometry, render, symbols
from model.edges import (COLOUR_BAR, CREDIT_BURST, credit_steps, element_stream, line_records, locate_edges,
                         region_records, region_words_of)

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


# The opposite edge one step away pulls the parabola, so each edge of a one-sample element moves out by
# three sixteenths

def test_one_sample_bar_keeps_both_edges():
    values = [LIGHT] * 50 + [DARK] + [LIGHT] * 130
    records, overflow = line_records(in_tile(values), 16)
    assert not overflow
    assert records == [16 * 50 - 8 - 3, COLOUR_BAR | (16 + 6), 16 * 130 - 8 - 3]


def test_narrow_space_between_strong_bars():
    values = [DARK] * 60 + [LIGHT] + [DARK] * 60 + [LIGHT] * 60
    edges = locate_edges(values, 16)
    assert edges == [(16 * 60 - 8 - 3, True), (16 * 61 - 8 + 3, False), (16 * 121 - 8, True)]


def test_narrow_module_ean13_across_the_tile():
    rng = np.random.default_rng(5)
    widths, _ = symbols.encode(symbols.EAN13, "590123412345")
    pixels, module = render.render(widths, 128, 0x10, rng, module=1.57, blur=0.4, noise=2.5)
    for k in range(15):
        records, overflow = line_records(geometry.line_samples(pixels, 128, 0x10, k), 16)
        assert not overflow
        assert len(records) == len(widths) + 2
        errors = [abs((record & 0x7FFF) / (16 * module) - width) for record, width in zip(records[1:-1], widths)]
        assert max(errors) < 0.5
        assert colours_of(records)[1:-1] == [1 - (index % 2) for index in range(len(widths))]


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


# record budget

def alternating(count=181):
    return [DARK if t % 2 == 0 else LIGHT for t in range(count)]


def test_credit_steps():
    assert credit_steps(10, lanes=4) == [2, 4, 6, 8, 10]
    assert credit_steps(10, lanes=3) == [2, 4, 6, 8, 10]
    assert credit_steps(10, lanes=5) == [3, 5, 8, 10]


def test_record_every_step_runs_out_of_credits():
    # records leave at steps 3, 4, 5, ...; six credits plus one at every even step last to step 14
    records, overflow = line_records(in_tile(alternating()), 16)
    assert overflow
    assert len(records) == 12
    assert CREDIT_BURST == 6


def test_budget_keeps_a_prefix():
    samples = in_tile(alternating(101))
    full, full_overflow = line_records(samples, 16, burst=200)
    kept, overflow = line_records(samples, 16)
    assert not full_overflow and overflow
    assert kept == full[:len(kept)]


def test_two_sample_stripes_stay_within_the_budget():
    values = pattern([2] * 91)[:181]
    records, overflow = line_records(in_tile(values), 16)
    assert len(records) == 91
    assert not overflow
    records, overflow = line_records(in_tile(values), 16, lanes=5)
    assert overflow


def test_quiet_start_refills_the_burst():
    # records leave at steps 42, 43, ...; the full burst and the even steps last to step 52
    values = [LIGHT] * 40 + alternating(141)
    records, overflow = line_records(in_tile(values), 16)
    assert overflow
    assert len(records) == 11


@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_budget_keeps_every_line_within_its_region(lanes):
    generator = random.Random(lanes)
    for _ in range(200):
        values = [generator.choice([DARK, LIGHT, generator.randint(0, 255)]) for _ in range(181)]
        records, _ = line_records(in_tile(values), generator.choice([0, 8, 16]), lanes)
        assert len(records) <= CREDIT_BURST + 90 <= region_records(lanes)
        assert all(record & 0x7FFF <= 16 * 180 for record in records)


def test_widths_add_up_without_overflow():
    generator = random.Random(21)
    for _ in range(200):
        values = [generator.randint(0, 255) if generator.random() < 0.3 else LIGHT for _ in range(181)]
        records, overflow = line_records(in_tile(values), 8, burst=200)
        assert not overflow
        assert sum(widths_of(records)) == 16 * 180


def test_region_cap_keeps_first_records():
    values = pattern([2] * 91)[:181]
    full, _ = line_records(in_tile(values), 16, burst=200)
    capped, overflow = line_records(in_tile(values), 16, lanes=16, burst=200)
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


# write queue of the edge store

QUEUE_DEPTH = 4
LINE_GAP = 18


def worst_queue(lanes, burst=CREDIT_BURST, limit=8):
    """Most words that one lane's write queue holds, over every behaviour of the lane.

    Every cycle the lane may take a step or not, and a step may commit a record; a step may also end the
    run, after which the held edge may be committed two cycles later and the trailing record comes four
    cycles later. The next line's first record comes LINE_GAP cycles after that at the earliest. Records
    follow the budget, a word leaves the writer the cycle after its second record (or the trailing one),
    and the rotating grant serves word k at g_k = max(a_k, g_k-1) + lanes at the latest. Returns None
    when the queue grows past limit.
    """
    period = max(4, lanes)

    def spend(credits, held, dropped):
        if dropped or credits == 0:
            return credits, held, True, False
        return credits - 1, not held, False, held

    start = (burst, 0, False, False, "line", 0, False, ())
    seen = {start}
    frontier = [start]
    worst = 0
    while frontier:
        following = []
        for credits, remainder, held, dropped, phase, countdown, push, grants in frontier:
            if push:
                grant = max(0, max(grants, default=0)) + lanes
                grants += (grant,)
                worst = max(worst, sum(1 for time in grants if time > 0))
                if worst > limit:
                    return None
            grants = tuple(time - 1 for time in grants if time > 0)

            outcomes = []
            if phase == "line":
                outcomes.append((credits, remainder, held, dropped, "line", 0, False))
                total = remainder + 2
                earned = min(burst, credits + 1) if total >= period else credits
                total = total - period if total >= period else total
                for ending in (False, True):
                    next_phase, next_countdown = ("end", 4) if ending else ("line", 0)
                    outcomes.append((earned, total, held, dropped, next_phase, next_countdown, False))
                    left, now_held, now_dropped, word = spend(earned, held, dropped)
                    outcomes.append((left, total, now_held, now_dropped, next_phase, next_countdown, word))
            elif phase == "end":
                countdown -= 1
                if countdown == 2:
                    outcomes.append((credits, remainder, held, dropped, "end", countdown, False))
                    left, now_held, now_dropped, word = spend(credits, held, dropped)
                    outcomes.append((left, remainder, now_held, now_dropped, "end", countdown, word))
                elif countdown == 0:
                    left, now_held, now_dropped, word = spend(credits, held, dropped)
                    outcomes.append((burst, 0, False, False, "gap", LINE_GAP - 1, word or now_held))
                else:
                    outcomes.append((credits, remainder, held, dropped, "end", countdown, False))
            else:
                countdown -= 1
                if countdown == 0:
                    outcomes.append((burst, 0, False, False, "line", 0, False))
                else:
                    outcomes.append((credits, remainder, held, dropped, "gap", countdown, False))

            for outcome in outcomes:
                state = outcome + (grants,)
                if state not in seen:
                    seen.add(state)
                    following.append(state)
        frontier = following
    return worst


@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_write_queue_never_overflows(lanes):
    assert worst_queue(lanes) <= QUEUE_DEPTH


def test_write_queue_bound_is_tight_and_fails_on_a_loose_budget():
    assert worst_queue(5) == QUEUE_DEPTH
    assert worst_queue(5, burst=12) is None
