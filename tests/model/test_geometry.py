"""Unit tests of the scanline geometry, the bank map and the lane memory cycle model."""

import math

import numpy
import pytest

from model import geometry


def test_sine_table():
    assert len(geometry.SIN) == 1024
    assert geometry.SIN[0] == 0 and geometry.SIN[256] == 1024 and geometry.SIN[768] == -1024
    for i in range(1024):
        assert abs(geometry.SIN[i] - 1024 * math.sin(2 * math.pi * i / 1024)) <= 0.5
        # the quarter-wave table of the line setup reproduces the full table
        quarter = geometry.SIN[i & 255] if (i >> 8) in (0, 2) else geometry.SIN[256 - (i & 255)]
        assert geometry.SIN[i] == (quarter if i < 512 else -quarter)


def test_line_setup_centre_line():
    # the middle line passes through the tile centre at t = 90
    for angle in (0, 100, 256, 600, 1000):
        start_x, start_y, step_x, step_y = geometry.line_setup(angle, 64, 7)
        assert start_x + 90 * step_x == geometry.ORIGIN
        assert start_y + 90 * step_y == geometry.ORIGIN


def test_line_setup_pitch():
    # lines of a horizontal scan are pitch apart in y, rounded down
    _, y6, _, _ = geometry.line_setup(0, 40, 6)
    _, y7, _, _ = geometry.line_setup(0, 40, 7)
    assert y7 - y6 == 40 * 1024 // 16
    # arithmetic shift of the negative normal component
    x6, _, _, _ = geometry.line_setup(1, 255, 8)
    assert x6 - geometry.ORIGIN + 90 * geometry.cos_of(1) == (255 * -geometry.SIN[1]) >> 4


def test_line_setup_fits_the_registers():
    for angle in range(0, 1024, 7):
        for pitch in (0, 255):
            for k in (0, 14):
                start_x, start_y, step_x, step_y = geometry.line_setup(angle, pitch, k)
                for t in (0, 180):
                    for start, step in ((start_x, step_x), (start_y, step_y)):
                        position = start + t * step
                        assert -(1 << 19) <= position < (1 << 19)


def test_interpolation_corners_and_rounding():
    assert geometry.interpolate(10, 20, 30, 40, 0, 0) == 10
    assert geometry.interpolate(10, 20, 30, 40, 8, 0) == 15
    assert geometry.interpolate(10, 20, 30, 40, 0, 8) == 20
    assert geometry.interpolate(255, 255, 255, 255, 15, 15) == 255
    # equal to the textbook form of the formula for every fraction
    for fx in range(16):
        for fy in range(16):
            p = (3, 250, 17, 128)
            textbook = ((p[0] * (16 - fx) + p[1] * fx) * (16 - fy)
                        + (p[2] * (16 - fx) + p[3] * fx) * fy + 128) >> 8
            assert geometry.interpolate(*p, fx, fy) == textbook


def test_line_samples_of_a_ramp():
    pixels = numpy.tile(numpy.arange(128, dtype=numpy.uint8), (128, 1))
    samples = geometry.line_samples(pixels, 0, 64, 7)
    assert len(samples) == geometry.LINE_SAMPLES
    # a horizontal line through the centre reads x = t - 26.5 on a ramp in x
    assert samples[0] == (0, 0)
    in_tile = [value for flag, value in samples if flag]
    assert in_tile == sorted(in_tile)
    assert samples[90] == (1, 64)


def test_out_of_tile_edges():
    pixels = numpy.zeros((128, 128), dtype=numpy.uint8)
    assert geometry.sample_at(pixels, 126 * 1024 + 1023, 0)[0] == 1
    assert geometry.sample_at(pixels, 127 * 1024, 0)[0] == 0
    assert geometry.sample_at(pixels, -1, 0)[0] == 0


def test_bank_map_two_by_two():
    for skew in (0, 1, 3):
        for y in range(127):
            for w in range(15):
                banks = {geometry.bank_of(y + a, w + b, skew) for a in (0, 1) for b in (0, 1)}
                assert len(banks) == 4
                # the two words of one row always use different ports
                assert geometry.port_of(y, w, skew) != geometry.port_of(y, w + 1, skew)


def test_bank_map_is_one_to_one():
    places = {(geometry.bank_of(y, w), geometry.bank_address_of(y, w))
              for y in range(128) for w in range(16)}
    assert len(places) == 2048


def test_tile_words_layout():
    pixels = numpy.arange(128 * 128, dtype=numpy.uint32).reshape(128, 128).astype(numpy.uint8)
    words = geometry.tile_words(pixels)
    assert words[0] & 0xFF == int(pixels[0][0])
    assert (words[17] >> 8) & 0xFF == int(pixels[1][9])


def test_single_lane_rate():
    # a lone horizontal line stalls only at each new word column, while the sample queue waits
    # for the column's two words
    parameters = geometry.line_setup(0, 64, 7)
    cycles, per_lane = geometry.batch_cycles([parameters])
    assert per_lane[0] == cycles
    assert geometry.LINE_SAMPLES + 10 <= cycles <= 2 * geometry.LINE_SAMPLES


def test_first_sample_latency():
    # line_start in cycle 0; the two words of sample 0 share a port and are asked in cycles 2
    # and 3, so the sample leaves in cycle 3 + 8 = 11
    parameters = (10 * 1024, 10 * 1024, 1024, 0)
    lane = geometry.LaneFetch(geometry.line_words(*parameters), 0)
    arbiter = geometry.Arbiter(1)
    for cycle in range(1, 40):
        lane.clock(cycle, arbiter.grant([lane.requests()])[0])
    assert geometry.line_words(*parameters)[0] is not None
    assert lane.output_time[0] == 11


def test_cycle_model_equal_addresses_share():
    arbiter = geometry.Arbiter(2)
    grants = arbiter.grant([[(2, 5, 0), None], [(2, 5, 3), None]])
    assert grants == [[True, False], [True, False]]
    grants = arbiter.grant([[(2, 5, 0), None], [(2, 6, 3), None]])
    assert grants.count([True, False]) == 1


def test_cycle_model_rotates_priority():
    arbiter = geometry.Arbiter(3)
    winners = []
    for _ in range(6):
        grants = arbiter.grant([[(4, j, 0), None] for j in range(3)])
        winners.append([g[0] for g in grants].index(True))
    assert winners == [0, 1, 2, 0, 1, 2]


@pytest.mark.parametrize("angle,pitch", [(0, 64), (256, 16), (128, 200)])
def test_tile_scan_within_bound(angle, pitch):
    for lanes in (3, 4, 5):
        batches = -(-geometry.LINES // lanes)
        assert geometry.tile_scan_cycles(angle, pitch, lanes) / batches < 600
