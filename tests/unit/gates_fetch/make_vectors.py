"""Vectors of the Code 39 gate and lane fetch benches: python3 tests/unit/gates_fetch/make_vectors.py OUT_DIR."""

import os
import random
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import decode, geometry, symbols  # noqa: E402

SEED = 7
ENABLE = 0x3F

# Code 39 lines: text, module width in sixteenths, wide ratio and whether the symbol runs backwards
CODE39_LINES = [("CODE 39", 24, 2.5, False), ("X-1", 40, 3.0, False), ("GATE7", 20, 2.0, True),
                ("Q17", 32, 2.5, False)]

# (angle, pitch) of the fetch lines: the axes, a diagonal, steep lines and a pitch of one pixel
ORIENTATIONS = [(0, 64), (128, 40), (256, 128), (260, 16), (700, 255), (1000, 16)]
FETCH_LINES = [0, 3, 7, 11, 14]

# Lines of the line setup run out of the tile at both ends, so these (start and step in pixels) also
# end inside it, where the last sample waits for its own words.
INSIDE_LINES = [(5.25, 3.5, 0.5, 0.25), (120.0, 2.0, -0.25, 0.6), (60.5, 0.5, 0.0, 0.69),
                (0.0, 0.0, 0.69, 0.69), (126.9, 64.0, -0.7, 0.02), (30.0, 125.0, 0.55, -0.66)]
RANDOM_INSIDE_LINES = 30


def element_word(record, first, last, empty, line, tile_end):
    return record | first << 16 | last << 17 | empty << 18 | line << 19 | 1 << 23 | tile_end << 39


def code39_lines(rng):
    lines = []
    for text, module, ratio, backwards in CODE39_LINES:
        widths, _ = symbols.encode(symbols.CODE39_ID, text, ratio=ratio)
        records = [rng.randrange(240, 400)]
        records += [(1 - i % 2) << 15 | int(round(w * module)) for i, w in enumerate(widths)]
        records.append(rng.randrange(240, 400))
        lines.append(records[::-1] if backwards else records)

    # noise and an empty line, which must give no candidate
    colour = 0
    noise = []
    for _ in range(60):
        noise.append(colour << 15 | rng.randrange(1, 600))
        colour ^= 1
    lines.insert(2, noise)
    lines.append([])
    return lines


def write_code39(out, rng):
    lines = code39_lines(rng)
    elements = []
    beats = []
    for line, records in enumerate(lines):
        tile_end = line == len(lines) - 1
        for i, record in enumerate(records):
            elements.append(element_word(record, i == 0, i == len(records) - 1, 0, line, tile_end))
        if not records:
            elements.append(element_word(0, 1, 1, 1, line, tile_end))
        candidate = decode.decode_code39(decode.elements_of(records, 0), ENABLE)
        beat = line << 248 | tile_end << 253
        if candidate:
            text = candidate["text"].encode("ascii")
            beat |= 1 << 252 | len(text) << 243
            for i, c in enumerate(text):
                beat |= c << (8 * i)
        beats.append(beat)

    with open(os.path.join(out, "elements.hex"), "w") as stream:
        stream.write(f"{len(elements):016x}\n")
        for word in elements:
            stream.write(f"{word:016x}\n")
    with open(os.path.join(out, "beats.hex"), "w") as stream:
        stream.write(f"{len(beats):064x}\n")
        for word in beats:
            stream.write(f"{word:064x}\n")
    return sum(1 for beat in beats if beat >> 252 & 1)


def write_fetch(out):
    generator = numpy.random.default_rng(SEED)
    pixels = generator.integers(0, 256, size=(128, 128), dtype=numpy.uint8)
    with open(os.path.join(out, "tile.hex"), "w") as stream:
        for word in geometry.tile_words(pixels):
            stream.write(f"{word:016x}\n")

    parameters = [geometry.line_setup(angle, pitch, k) for angle, pitch in ORIENTATIONS for k in FETCH_LINES]
    inside = list(INSIDE_LINES)
    for _ in range(RANDOM_INSIDE_LINES):
        start = generator.uniform(0, 126.9, size=2)
        end = generator.uniform(0, 126.9, size=2)
        step = (end - start) / (geometry.LINE_SAMPLES - 1)
        inside.append((start[0], start[1], step[0], step[1]))
    parameters += [tuple(round(1024 * value) for value in line) for line in inside]

    words = [len(parameters)]
    for start_x, start_y, step_x, step_y in parameters:
        words += [start_x & 0xFFFFF, start_y & 0xFFFFF, step_x & 0xFFF, step_y & 0xFFF]
        for t in range(geometry.LINE_SAMPLES):
            x = geometry.sample_position(start_x, step_x, t)
            y = geometry.sample_position(start_y, step_y, t)
            in_tile, value = geometry.sample_at(pixels, x, y)
            words.append(in_tile << 8 | value)
    with open(os.path.join(out, "lines.hex"), "w") as stream:
        for word in words:
            stream.write(f"{word:08x}\n")
    return words[0]


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    found = write_code39(out, random.Random(SEED))
    lines = write_fetch(out)
    print(f"vectors: {len(CODE39_LINES) + 2} Code 39 lines with {found} candidates, {lines} fetch lines")


if __name__ == "__main__":
    main()
