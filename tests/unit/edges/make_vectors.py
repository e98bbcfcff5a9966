#!/usr/bin/env python3
"""Writes the sample streams and the expected records and element streams of the edge unit testbench."""

import argparse
import math
import os
import random
import sys

import numpy as np

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, REPO)

from model.edges import element_stream, line_records, region_words, region_words_of  # noqa: E402
from model import geometry, params, render, symbols  # noqa: E402

LINES = 15
SAMPLES = 181


def blurred_profile(edges, first_dark, sigma, offset):
    """Level (0 dark, 1 light) of each sample of a line with elements between the given edges."""
    levels = []
    for t in range(SAMPLES):
        x = t + offset
        level = 0.0 if first_dark else 1.0
        for index, edge in enumerate(edges):
            step = 1.0 if (index % 2 == 0) == first_dark else -1.0
            if sigma > 0:
                weight = 0.5 * (1 + math.erf((x - edge) / (sigma * math.sqrt(2))))
            else:
                weight = 1.0 if x >= edge else (0.5 if x + 0.5 > edge else 0.0)
            level += step * weight
        levels.append(min(1.0, max(0.0, level)))
    return levels


def bar_line(generator):
    module = generator.choice([1.5, 2.0, 2.7, 3.5])
    sigma = generator.choice([0.0, 0.6, 1.0])
    noise = generator.choice([0, 3, 6])
    dark = generator.randint(10, 70)
    light = generator.randint(150, 250)
    position = generator.uniform(5, 25)
    edges = []
    while position < SAMPLES + 5:
        edges.append(position)
        position += module * generator.randint(1, 4)
    levels = blurred_profile(edges, generator.random() < 0.5, sigma, generator.uniform(0, 1))
    return [min(255, max(0, round(dark + (light - dark) * level + generator.gauss(0, noise)))) for level in levels]


def stripe_line(_generator):
    return [40 if (t // 2) % 2 == 0 else 200 for t in range(SAMPLES)]


def dense_line(generator):
    """A record every sample after a flat start: the budget ends the line."""
    start = generator.randint(0, 40)
    low = generator.randint(0, 60)
    high = generator.randint(180, 255)
    return [low if t < start or (t - start) % 2 == 0 else high for t in range(SAMPLES)]


def burst_line(generator):
    """Short runs of one-sample elements between flat stretches, near the budget's limit."""
    values = []
    while len(values) < SAMPLES:
        values += [60] * generator.randint(2, 14)
        values += [60 if k % 2 else 220 for k in range(generator.randint(1, 9))]
    return values[:SAMPLES]


def ean_tile_lines(seed):
    """Lines across an EAN-13 symbol of 1.57 px modules at an eighth of a turn."""
    rng = np.random.default_rng(seed)
    widths, _ = symbols.encode(symbols.EAN13, "590123412345")
    pixels, _ = render.render(widths, 128, 0x10, rng, module=1.57, blur=0.4, noise=2.5)
    return [geometry.line_samples(pixels, 128, 0x10, k) for k in range(LINES)]


def flat_line(generator):
    base = generator.randint(20, 230)
    return [min(255, max(0, base + generator.randint(-5, 5))) for _ in range(SAMPLES)]


def step_line(generator):
    edge = generator.uniform(10, 170)
    return [round(v) for v in (50 + 150 * level for level in blurred_profile([edge], True, 0.7, 0.0))]


def in_tile_window(generator):
    kind = generator.random()
    if kind < 0.55:
        return 0, SAMPLES
    if kind < 0.9:
        start = generator.randint(0, 90)
        return start, generator.randint(start + 1, SAMPLES)
    if kind < 0.95:
        single = generator.randint(0, SAMPLES - 1)
        return single, single + 1
    return 0, 0


def make_line(generator, tile):
    if tile < 2:
        maker = [dense_line, stripe_line][tile]
    else:
        maker = generator.choice([bar_line, bar_line, bar_line, step_line, flat_line, dense_line, burst_line])
    values = maker(generator)
    start, end = (0, SAMPLES) if tile < 2 else in_tile_window(generator)
    return [(1, value) if start <= t < end else (0, 0) for t, value in enumerate(values)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(REPO, "build", "edge"))
    parser.add_argument("--lanes", type=int, default=params.LANES)
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected record, to see the testbench fail")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    lanes = arguments.lanes
    words_per_region = region_words(lanes)
    os.makedirs(arguments.out, exist_ok=True)

    thresholds = []
    overflow_lines = 0
    sample_words = []
    expected_words = []
    beats = [[], []]
    for tile in range(arguments.tiles):
        threshold = 16 if tile == 2 else generator.choice([16, 16, 8, 24, 40])
        thresholds.append(threshold)
        if tile == 2:
            lines = ean_tile_lines(arguments.seed)
        else:
            lines = [make_line(generator, tile) for _ in range(LINES)]
        records = []
        for samples in lines:
            sample_words += [(in_tile << 8) | value for in_tile, value in samples]
            line_result, overflow = line_records(samples, threshold, lanes)
            overflow_lines += int(overflow)
            records.append(line_result)
            words = region_words_of(line_result)
            expected_words += [len(line_result) | (int(overflow) << 8)] + words + [0] * (words_per_region - len(words))
        batches = (LINES + lanes - 1) // lanes
        for batch in range(batches):
            batch_lines = [(k, records[k]) for k in range(batch * lanes, min(LINES, (batch + 1) * lanes))]
            for direction in (0, 1):
                for beat in element_stream(batch_lines, direction):
                    beats[direction].append(
                        beat["width"] | (beat["colour"] << 15) | (beat["line"] << 16) | (beat["last"] << 20)
                        | (beat["first"] << 21) | (beat["empty"] << 22) | (tile << 23)
                        | (int(batch == batches - 1) << 39))

    if arguments.corrupt:
        # a word of the narrow-module EAN-13 line in the middle of its tile
        stride = 1 + words_per_region
        line = 2 * LINES + 7
        expected_words[line * stride + 4] ^= 1 << 4

    def write(name, words, digits):
        with open(os.path.join(arguments.out, name), "w") as handle:
            for word in words:
                handle.write(f"{word:0{digits}x}\n")

    write("config.hex", [arguments.tiles] + thresholds, 8)
    write("samples.hex", sample_words, 3)
    write("words.hex", expected_words, 8)
    write("beats_forward.hex", [len(beats[0])] + beats[0], 10)
    write("beats_reverse.hex", [len(beats[1])] + beats[1], 10)
    record_count = sum(expected_words[k * (1 + words_per_region)] & 0xFF for k in range(arguments.tiles * LINES))
    print(f"{arguments.tiles} tiles, {arguments.tiles * LINES} lines ({overflow_lines} over the budget), "
          f"{record_count} records, {len(beats[0])} beats a direction")


if __name__ == "__main__":
    main()
