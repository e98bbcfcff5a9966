#!/usr/bin/env python3
"""Element streams and expected decoder beats and result packets for the decode unit testbench."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, ROOT)

from model import decode, params, symbols, vote  # noqa: E402
from model.vote import packets  # noqa: E402

LINES = 15
LANES = params.LANES
REGION_RECORDS = 128
MAX_LINES = 2000

# Code 128 symbols given by their values (start first): the GS1-128 mark with the same string set and
# not set, a GS1 element string of 30 digits, and a literal GS in set A, which carries no mark
FNC1 = 102
MARKED = (105, FNC1, 20, 89)
UNMARKED = (105, 20, 89)
ELEMENT_STRING = (105, FNC1, 1, 9, 50, 60, 0, 13, 43, 52, 17, 26, 12, 31, 10, 12, 34)
LITERAL_GS = (103, 93, 33, 34)

SYMBOLS = [
    (symbols.EAN13, '590123412345'), (symbols.EAN13, '871234567890'), (symbols.EAN13, '127827812345'),
    (symbols.EAN13, '128212345678'), (symbols.UPCA, '03600029145'),
    (symbols.EAN8, '9638507'), (symbols.EAN8, '5512345'), (symbols.CODE128_ID, 'Hello-128'),
    (symbols.CODE128_ID, '12345678'), (symbols.CODE128_ID, 'AB12cd'), (symbols.CODE39_ID, 'CODE 39'),
    (symbols.CODE39_ID, 'X-1'), (symbols.I2OF5_ID, '12345'), (symbols.I2OF5_ID, '0987654'),
    (symbols.CODE128_ID, MARKED), (symbols.CODE128_ID, UNMARKED), (symbols.CODE128_ID, LITERAL_GS)]


def encode(symbology, data, bad_check=False, ratio=2.5):
    """A symbol from its text, or a Code 128 symbol from its values."""
    if isinstance(data, tuple):
        return symbols.encode_code128('', bad_check=bad_check, values=list(data))
    return symbols.encode(symbology, data, bad_check=bad_check, ratio=ratio)


def line_records(widths, rng, scale, jitter, reverse):
    """Quiet zone, symbol, quiet zone as records, with each width scaled and jittered."""
    elements = [(0, rng.uniform(10, 16))]
    for i, w in enumerate(widths):
        elements.append((1 - i % 2, w))
    elements.append((0, rng.uniform(8, 16)))
    if reverse:
        elements = elements[::-1]
    out = []
    for colour, w in elements:
        width = int(round(w * scale * (1 + rng.uniform(-jitter, jitter))))
        out.append(colour << 15 | max(1, min(width, 0x7FFF)))
    return out


def noise_records(rng, count):
    colour = rng.randrange(2)
    out = []
    for _ in range(count):
        out.append(colour << 15 | rng.randrange(1, rng.choice([64, 600, 5000])))
        colour ^= 1
    return out


def make_tile(rng, tile_index):
    """Fifteen lines: a few symbols over several lines each, noise, empty lines."""
    lines = [None] * LINES
    chosen = rng.sample(range(len(SYMBOLS)), 3)
    for pick in chosen:
        symbology, data = SYMBOLS[pick]
        bad = rng.random() < 0.15
        widths, _ = encode(symbology, data, bad_check=bad, ratio=rng.choice([2.0, 2.5, 3.0]))
        scale = rng.uniform(18, 40)
        jitter = rng.choice([0.0, 0.05, 0.12, 0.25])
        reverse = rng.random() < 0.5
        for line in rng.sample(range(LINES), rng.choice([2, 3, 4, 6])):
            if lines[line] is None:
                lines[line] = line_records(widths, rng, scale, jitter, reverse)
    for line in range(LINES):
        if lines[line] is None:
            kind = rng.random()
            lines[line] = [] if kind < 0.2 else noise_records(rng, rng.randrange(1, REGION_RECORDS + 1))
        lines[line] = lines[line][:REGION_RECORDS]
    return lines


def full_tile(rng, tile_index):
    """Eight different symbols on every line, four each way, to overflow the vote table. The lines are
    longer than an edge-list region, which the decoders do not mind."""
    lines = []
    for line in range(LINES):
        tag = '%02d' % ((line + 20 * tile_index) % 100)
        parts = [(symbols.EAN8, '55' + tag + '123'), (symbols.CODE128_ID, 'L' + tag),
                 (symbols.CODE39_ID, 'Q' + tag), (symbols.I2OF5_ID, '9' + tag + '12'),
                 (symbols.EAN8, '77' + tag + '456'), (symbols.CODE128_ID, 'R' + tag),
                 (symbols.CODE39_ID, 'Z' + tag), (symbols.I2OF5_ID, '8' + tag + '34')]
        scale = rng.uniform(20, 32)
        widths = [12.0]
        for i, (symbology, data) in enumerate(parts):
            symbol, _ = symbols.encode(symbology, data, ratio=2.5)
            widths += symbol[::-1] if i >= 4 else symbol
            widths.append(12.0)
        records = []
        for i, w in enumerate(widths):
            records.append((i % 2) << 15 | int(round(w * scale)))
        lines.append(records)
    return lines


def mark_tile(rng, tile_index):
    """The same string with and without the GS1-128 mark on alternate lines, which the vote must keep
    apart, then a marked element string and a literal GS, each on three lines or more."""
    lines = []
    for line in range(LINES):
        if line < 8:
            values = MARKED if line % 2 == 0 else UNMARKED
        elif line < 11:
            values = ELEMENT_STRING
        else:
            values = LITERAL_GS
        widths, _ = encode(symbols.CODE128_ID, values)
        reverse = rng.random() < 0.5
        lines.append(line_records(widths, rng, rng.uniform(18, 30), rng.choice([0.0, 0.05]), reverse))
    return lines


def decode_code128_marked(elements, enable):
    """The model's Code 128 candidate with its GS1-128 mark, 1 when the first value after the start is
    FNC1. The model reports no mark, so the value is taken where the model interprets it. The model stops at
    the first good symbol, so the last first value that it interprets is that symbol's."""
    leading = []
    interpret = decode.code128_interpret

    def watched(value, code_set, shift, first=False):
        if first:
            leading.append(value)
        return interpret(value, code_set, shift, first=first)

    decode.code128_interpret = watched
    try:
        candidate = decode.decode_code128(elements, enable)
    finally:
        decode.code128_interpret = interpret
    if candidate:
        candidate['gs1'] = int(leading[-1] == FNC1)
    return candidate


DECODERS = [decode_code128_marked if decoder is decode.decode_code128 else decoder
            for decoder in decode.DECODERS]


def vote_packets(per_line, tile):
    """The model's vote and packets with the mark in the key and in header bit 39. The model's vote keys on
    symbology and text, so the mark is carried above the symbology's three bits."""
    keyed = [[dict(c, symbology=c['symbology'] | c.get('gs1', 0) << 3) for c in found] for found in per_line]
    results, dropped = vote.vote_tile_detail(keyed)
    words = []
    for result in results:
        packet = packets([dict(result, symbology=result['symbology'] & 7)], tile)[0]
        packet[0] |= (result['symbology'] >> 3) << 39
        words.append(packet)
    return results, words, dropped


def rendered_tiles(count):
    """Edge records of the first tiles of the orientations and symbologies case sets, through the lane
    model."""
    from model import bcr_model
    tiles = []
    for name in ('orientations', 'symbologies'):
        with open(os.path.join(ROOT, 'tests', 'cases', name, 'tiles.hex')) as f:
            words = [int(line, 16) for line in f if line.strip() and not line.startswith('//')]
        for tile in range(words[0]):
            if len(tiles) == count:
                return tiles
            base = 1 + tile * 2049
            angle, pitch = words[base] & 0x3FF, words[base] >> 10 & 0xFF
            pixels = [[0] * 128 for _ in range(128)]
            for beat in range(2048):
                word = words[base + 1 + beat]
                for i in range(8):
                    pixels[beat >> 4][8 * (beat & 15) + i] = word >> (8 * i) & 0xFF
            tiles.append([line['records'] for line in bcr_model.tile_lines(pixels, angle, pitch)])
    return tiles


def beat_word(line, last_batch, candidate):
    word = line << 248 | (1 << 253 if last_batch else 0)
    if candidate:
        text = candidate['text'].encode('ascii')
        word |= candidate.get('gs1', 0) << 254 | 1 << 252 | len(text) << 243 | candidate['symbology'] << 240
        for i, c in enumerate(text):
            word |= c << (8 * i)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'decode', 'unit'))
    parser.add_argument('--tiles', type=int, default=24)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--enable', type=lambda text: int(text, 0), default=0x3F)
    parser.add_argument('--rendered', type=int, default=0, help='rendered tiles of the case sets first')
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    streams = [[], []]
    beats = [[] for _ in range(8)]
    expected = []
    corrupt = None
    drops = 0
    rendered = rendered_tiles(args.rendered)
    for tile in range(args.tiles + len(rendered)):
        if tile < len(rendered):
            lines = rendered[tile]
        elif tile % 12 == 1:
            lines = full_tile(rng, tile)
        elif tile % 12 == 7:
            lines = mark_tile(rng, tile)
        else:
            lines = make_tile(rng, tile)
        per_line = []
        for line, records in enumerate(lines):
            last_batch = line // LANES == (LINES - 1) // LANES
            found_line = []
            for direction in (0, 1):
                ordered = records[::-1] if direction else records
                for i, record in enumerate(ordered):
                    word = (record | (i == 0) << 16 | (i == len(ordered) - 1) << 17 | line << 19
                            | tile << 23 | last_batch << 39)
                    streams[direction].append(word)
                if not ordered:
                    streams[direction].append(1 << 16 | 1 << 17 | 1 << 18 | line << 19 | tile << 23
                                              | last_batch << 39)
                elements = decode.elements_of(records, direction)
                for s, decoder in enumerate(DECODERS):
                    candidate = decoder(elements, args.enable)
                    beats[4 * direction + s].append(beat_word(line, last_batch, candidate))
                    if candidate:
                        found_line.append(candidate)
                        if corrupt is None and direction == 0 and tile >= 2:
                            # a bar near the middle of a decoded line, made four times as wide
                            middle = len(ordered) // 2
                            middle += 0 if ordered[middle] >> 15 else 1
                            corrupt = len(streams[0]) - len(ordered) + middle
            per_line.append(found_line)
        results, tile_packets, dropped = vote_packets(per_line, tile)
        if tile >= len(rendered) and tile % 12 == 1:
            # no string repeats, so no result, and the drop count does not depend on the order
            assert not results
            assert args.enable != 0x3F or sum(len(found) for found in per_line) == 8 * LINES
        drops += dropped
        expected += tile_packets

    def write(name, words, width):
        with open(os.path.join(args.out, name), 'w') as f:
            for word in words:
                f.write('%0*x\n' % (width // 4, word))

    write('forward.hex', streams[0], 64)
    write('reverse.hex', streams[1], 64)
    with open(os.path.join(args.out, 'beats.hex'), 'w') as f:
        for i in range(8):
            f.write('@%x\n' % (i * MAX_LINES))
            for word in beats[i]:
                f.write('%064x\n' % word)
    write('packets.hex', [w for p in expected for w in p], 64)
    write('sizes.hex', [len(streams[0]), len(streams[1])] + [len(b) for b in beats] + [len(expected), corrupt, drops, args.enable], 32)
    found = sum(1 for b in beats for w in b if w >> 252 & 1)
    marked = sum(1 for b in beats for w in b if w >> 254 & 1)
    marked_packets = sum(1 for p in expected if p[0] >> 39 & 1)
    print('streams %d/%d beats, %d candidates (%d marked), %d result packets (%d marked), %d dropped, '
          'corrupt record %d' % (len(streams[0]), len(streams[1]), found, marked, len(expected),
                                 marked_packets, drops, corrupt))


if __name__ == '__main__':
    main()
