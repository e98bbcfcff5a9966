"""Writes the memory unit bench's tile and expected samples: python3 tests/unit/memory/make_vectors.py OUT_DIR."""

import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import geometry, params  # noqa: E402

LANES = params.LANES
SEED = 20
# (angle, pitch): the axes, a diagonal, steep and shallow lines, pitch 1 pixel, and the worst points
# of the sweep at four lanes (770, 0), at a pitch of one pixel or more (276, 16), and at three lanes (832, 48)
ORIENTATIONS = [(0, 64), (128, 40), (256, 128), (300, 200), (700, 255), (1000, 16), (260, 16),
                (276, 16), (770, 0), (832, 48)]


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    generator = numpy.random.default_rng(SEED)
    pixels = generator.integers(0, 256, size=(128, 128), dtype=numpy.uint8)

    with open(os.path.join(out, "tile.hex"), "w") as stream:
        for word in geometry.tile_words(pixels):
            stream.write(f"{word:016x}\n")

    words = [len(ORIENTATIONS)]
    for angle, pitch in ORIENTATIONS:
        words += [angle, pitch, geometry.tile_scan_cycles(angle, pitch, LANES)]
        for k in range(geometry.LINES):
            start_x, start_y, step_x, step_y = geometry.line_setup(angle, pitch, k)
            words += [start_x & 0xFFFFF, start_y & 0xFFFFF, step_x & 0xFFF, step_y & 0xFFF]
            for in_tile, value in geometry.line_samples(pixels, angle, pitch, k):
                words.append((in_tile << 8) | value)
    with open(os.path.join(out, "cases.hex"), "w") as stream:
        for word in words:
            stream.write(f"{word:08x}\n")


if __name__ == "__main__":
    main()
