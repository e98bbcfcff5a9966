#!/usr/bin/env python3
"""Element streams, gaps and expected line-end beats of the Code 39 and Code 128 decoder checks."""

import argparse
import os
import random
import string
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, ROOT)

from model import decode, params, symbols  # noqa: E402

LINES = 15
LAST_BATCH = (LINES - 1) // params.LANES
ENABLE = 0x3F
STOP = 106
FNC1 = 102


def records_of(widths, rng, scale, jitter, reverse=False):
    """Quiet zone, symbol, quiet zone, widths in modules, as edge records in sixteenths of a pixel."""
    elements = [(0, rng.uniform(10, 16))]
    elements += [(1 - i % 2, w) for i, w in enumerate(widths)]
    elements.append((0, rng.uniform(10, 16)))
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


def code39_text(rng):
    length = rng.choice([1, 1, 2, 3, 5, 8, 12, 20, 28])
    return ''.join(rng.choice(symbols.CODE39_CHARS) for _ in range(length))


def code39_line(rng, text, bad=False, reverse=False):
    widths, _ = symbols.encode_code39(text, bad_check=bad, ratio=rng.choice([2.0, 2.2, 2.5, 3.0]))
    return records_of(widths, rng, rng.uniform(18, 40), rng.choice([0.0, 0.03, 0.06]), reverse)


def code39_tiles(rng, count):
    """Tiles with a Code 39 symbol on the last line, so that the next tile follows a candidate, and line 0
    alternating between a symbol, an empty line and a single record."""
    tags = rng.sample(range(1, 0x10000), count)
    tiles = []
    for index, tag in enumerate(tags):
        lines = []
        for line in range(LINES):
            if line == 0:
                kind = ['symbol', 'empty', 'single'][index % 3]
            elif line == LINES - 1:
                kind = 'symbol'
            else:
                kind = rng.choice(['symbol', 'symbol', 'symbol', 'bad', 'reverse', 'noise', 'empty', 'single'])
            if kind == 'symbol':
                lines.append(code39_line(rng, code39_text(rng)))
            elif kind == 'bad':
                lines.append(code39_line(rng, code39_text(rng), bad=True))
            elif kind == 'reverse':
                lines.append(code39_line(rng, code39_text(rng), reverse=True))
            elif kind == 'noise':
                lines.append(noise_records(rng, rng.randrange(2, 129)))
            elif kind == 'empty':
                lines.append([])
            else:
                lines.append(noise_records(rng, 1))
        tiles.append((tag, lines))
    return tiles


def code128_widths(values):
    """Elements of the values as given, stop appended, with no check character added."""
    widths = []
    for value in values + [STOP]:
        widths += [int(c) for c in symbols.CODE128[value]]
    return widths


def code128_check(values):
    return (values[0] + sum(i * v for i, v in enumerate(values[1:], 1))) % 103


def code128_line(rng, values, tail=None):
    records = records_of(code128_widths(values), rng, rng.uniform(20, 36), 0.0)
    if tail is not None:
        records += records_of(code128_widths(tail), rng, rng.uniform(20, 36), 0.0)[1:]
    return records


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


def code128_tiles(rng):
    """Symbols that end without a data character, each beside a good symbol, then GS1-128 marks, then
    random symbols."""
    # stop right after Start B, then the only value equal to Start B's check
    empty = [[104], [104, 1]]

    # CODE C, FNC3, SHIFT, FNC1 and CODE B, each followed by a good check
    for values in ([104, 99], [103, 96], [104, 98], [105, 102], [105, 100]):
        empty.append(values + [code128_check(values)])

    lines = []
    for values in empty:
        lines.append(code128_line(rng, values))
        good = values[:1] + [rng.randrange(0, 96)]
        lines.append(code128_line(rng, good + [code128_check(good)]))

    # A start right after a symbol whose check value (2) equals Start C's check
    lines.append(code128_line(rng, [104, 1, 2]))
    lines.append(code128_line(rng, [105]))

    # The empty symbols again, followed on the same line by a good one
    for values in empty:
        good = [104] + [rng.randrange(0, 96) for _ in range(rng.randrange(1, 6))]
        lines.append(code128_line(rng, values, tail=good + [code128_check(good)]))

    # GS1-128 marks: a leading FNC1 marks, a later one and a literal GS in set A do not
    marked = [[105, FNC1, 20, 89], [105, 20, 89], [103, 93, 33, 34], [105, 10, 12, FNC1, 20, 89],
              [104, FNC1, 65, 98, FNC1, 66],
              [105, FNC1, 1, 9, 50, 60, 0, 13, 43, 52, 17, 26, 12, 31, 10, 12, 34]]
    for values in marked:
        lines.append(code128_line(rng, values + [code128_check(values)]))

    # A failed symbol's mark must not reach the next symbol on the line, nor an unmarked symbol on the next
    # line, and a failed unmarked symbol must not keep a marked one from its mark.
    for first, second in (([105, FNC1, 20, 89], [105, 20, 89]), ([105, 20, 89], [105, FNC1, 20, 89]),
                          ([104, FNC1, 33], [104, 33]), ([105, FNC1, 12], [103, 93, 33])):
        bad = first + [(code128_check(first) + 1) % 103]
        lines.append(code128_line(rng, bad, tail=second + [code128_check(second)]))
        lines.append(code128_line(rng, second + [code128_check(second)]))

    for _ in range(40):
        if rng.random() < 0.2:
            lines.append(noise_records(rng, rng.randrange(2, 129)))
            continue
        text = ''.join(rng.choice(string.ascii_letters + string.digits + '-+/ ')
                       for _ in range(rng.randrange(1, 16)))
        widths, _ = symbols.encode_code128(text, bad_check=rng.random() < 0.2)
        lines.append(records_of(widths, rng, rng.uniform(20, 36), 0.03))

    tiles = []
    tags = rng.sample(range(1, 0x10000), (len(lines) + LINES - 1) // LINES)
    for index, tag in enumerate(tags):
        chunk = lines[LINES * index:LINES * (index + 1)]
        chunk += [[]] * (LINES - len(chunk))
        tiles.append((tag, chunk))
    return tiles


def stream(tiles, decoder, rng):
    """Element words and expected beats. Every other tile follows its predecessor with no gap and its
    predecessor's last beat is held for a few cycles, as a busy vote unit does."""
    words = []
    beats = []
    for index, (tag, lines) in enumerate(tiles):
        for line, records in enumerate(lines):
            last_batch = line // params.LANES == LAST_BATCH
            common = line << 19 | tag << 23 | last_batch << 39
            if not records:
                gap = 0 if line == 0 and index % 2 else rng.choice([0, 0, 0, 1, 3])
                words.append(1 << 16 | 1 << 17 | 1 << 18 | common | gap << 40)
            for i, record in enumerate(records):
                gap = 0 if (i == 0 and line == 0 and index % 2) or rng.random() < 0.8 else rng.randrange(1, 5)
                words.append(record | (i == 0) << 16 | (i == len(records) - 1) << 17 | common | gap << 40)

            wait = rng.choice([0, 0, 0, 1, 2, 5])
            if line == LINES - 1 and index % 2 == 0:
                wait = rng.randrange(2, 6)
            beat = wait << 272 | tag << 256 | line << 248 | last_batch << 253
            candidate = decoder(decode.elements_of(records, 0), ENABLE)
            if candidate:
                text = candidate['text'].encode('ascii')
                beat |= candidate.get('gs1', 0) << 254 | 1 << 252 | len(text) << 243 | candidate['symbology'] << 240
                for i, c in enumerate(text):
                    beat |= c << (8 * i)
            beats.append(beat)
    return words, beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--tiles', type=int, default=12, help='Code 39 tiles')
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    sizes = []
    for name, tiles, decoder in (('code39', code39_tiles(rng, args.tiles), decode.decode_code39),
                                 ('code128', code128_tiles(rng), decode_code128_marked)):
        words, beats = stream(tiles, decoder, rng)
        with open(os.path.join(args.out, name + '_elements.hex'), 'w') as f:
            f.writelines('%016x\n' % w for w in words)
        with open(os.path.join(args.out, name + '_beats.hex'), 'w') as f:
            f.writelines('%072x\n' % b for b in beats)
        found = sum(1 for b in beats if b >> 252 & 1)
        tags = len(set(b >> 256 & 0xFFFF for b in beats if b >> 252 & 1))
        sizes += [len(words), len(beats)]
        print('%s: %d elements, %d beats, %d candidates from %d tiles' % (name, len(words), len(beats), found, tags))
    with open(os.path.join(args.out, 'sizes.hex'), 'w') as f:
        f.writelines('%08x\n' % s for s in sizes + [ENABLE])


if __name__ == '__main__':
    main()
