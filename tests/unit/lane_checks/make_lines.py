#!/usr/bin/env python3
"""Element lines and expected line-end beats of the I2of5 decoder, from model/decode.py."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, ROOT)

from model import decode, symbols  # noqa: E402

LINES = 15
LAST_BATCH = 12


def records(widths, scale, jitter, rng, colour=0):
    out = []
    for w in widths:
        width = int(round(w * scale * (1 + rng.uniform(-jitter, jitter))))
        out.append(colour << 15 | max(1, min(width, 0x7FFF)))
        colour ^= 1
    return out


def noise(rng, count):
    colour = rng.randrange(2)
    out = []
    for _ in range(count):
        out.append(colour << 15 | rng.randrange(1, rng.choice([64, 600, 5000])))
        colour ^= 1
    return out


def symbol(rng, bad=False, digits=None):
    if digits is None:
        digits = rng.choice([5, 7, 9, 11, 15, 21, 29, 31])
    body = ''.join(rng.choice('0123456789') for _ in range(digits))
    widths, _ = symbols.encode(symbols.I2OF5_ID, body, bad_check=bad, ratio=rng.choice([2.0, 2.5, 3.0]))
    return widths


def make_line(rng):
    """Widths in modules. Every line starts with a light element, and a symbol starts with a bar."""
    scale = rng.uniform(18, 40)
    jitter = rng.choice([0.0, 0.04, 0.08])
    kind = rng.choice(['symbol', 'symbol', 'symbol', 'trailing', 'cut', 'bad', 'two', 'noise', 'empty',
                       'single'])
    lead = [rng.uniform(10, 16)]
    if kind == 'empty':
        return []
    if kind == 'single':
        return noise(rng, 1)
    if kind == 'noise':
        return noise(rng, rng.randrange(2, 160))
    if kind == 'cut':
        # ends on the stop pattern's last bar, so the next line's first element follows the stop
        return records(lead + symbol(rng), scale, jitter, rng)
    if kind == 'two':
        widths = lead + symbol(rng) + [rng.uniform(10, 16)] + symbol(rng) + [rng.uniform(8, 16)]
        return records(widths, scale, jitter, rng)
    widths = lead + symbol(rng, bad=(kind == 'bad')) + [rng.uniform(8, 16)]
    line = records(widths, scale, jitter, rng)
    if kind == 'trailing':
        line += noise(rng, rng.randrange(1, 40))
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--lines', type=int, default=900)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--enable', type=lambda text: int(text, 0), default=0x3F)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    stream = []
    beats = []
    found = 0
    for n in range(args.lines):
        line, tile = n % LINES, n // LINES
        tile_end = line >= LAST_BATCH
        tag = line << 19 | tile << 23 | tile_end << 39
        line_records = make_line(rng)
        for i, record in enumerate(line_records):
            stream.append(record | (i == 0) << 16 | (i == len(line_records) - 1) << 17 | tag)
        if not line_records:
            stream.append(1 << 16 | 1 << 17 | 1 << 18 | tag)

        candidate = decode.decode_i2of5(decode.elements_of(line_records, 0), args.enable)
        beat = line << 248 | tile_end << 253 | tile << 254
        if candidate:
            found += 1
            text = candidate['text'].encode('ascii')
            beat |= 1 << 252 | len(text) << 243 | candidate['symbology'] << 240
            for i, c in enumerate(text):
                beat |= c << (8 * i)
        beats.append(beat)

    with open(os.path.join(args.out, 'elements.hex'), 'w') as f:
        f.writelines('%010x\n' % word for word in stream)
    with open(os.path.join(args.out, 'beats.hex'), 'w') as f:
        f.writelines('%068x\n' % word for word in beats)
    with open(os.path.join(args.out, 'sizes.hex'), 'w') as f:
        f.write('%08x\n%08x\n%08x\n' % (len(stream), len(beats), args.enable))
    print('i2of5 lines: %d elements, %d lines, %d candidates' % (len(stream), len(beats), found))


if __name__ == '__main__':
    main()
