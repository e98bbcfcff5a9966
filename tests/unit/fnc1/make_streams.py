#!/usr/bin/env python3
"""Element streams and expected beats of the Code 128 FNC1 unit bench."""

import argparse
import importlib
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))

GS = '\x1d'
LINES = 15
ENABLE = 0x3F
SCALES = (20, 28, 36)


def release(tree):
    """The model's decode, symbols and params modules of the tree."""
    # Both trees name their package model, so each one is imported on its own and then dropped from
    # sys.modules. The functions keep their module globals, so both releases stay usable side by side.
    sys.path.insert(0, tree)
    try:
        loaded = [importlib.import_module('model.' + name) for name in ('decode', 'symbols', 'params')]
    finally:
        sys.path.remove(tree)
        for name in [n for n in sys.modules if n == 'model' or n.startswith('model.')]:
            del sys.modules[name]
    for module in loaded:
        if not os.path.abspath(module.__file__).startswith(os.path.join(tree, 'model') + os.sep):
            sys.exit('make_streams.py: %s was not loaded from %s' % (module.__name__, tree))
    return loaded


decode, symbols, params = release(ROOT)

LAST_BATCH = (LINES - 1) // params.LANES

# (01)09506000134352 (17)261231 (10)1234 in code set C
GTIN_DATE_LOT = [1, 9, 50, 60, 0, 13, 43, 52, 17, 26, 12, 31, 10, 12, 34]
# (01)09506000134352 (10)1234 FNC1 (17)261231
GTIN_LOT_DATE = [1, 9, 50, 60, 0, 13, 43, 52, 10, 12, 34, 102, 17, 26, 12, 31]
# SSCC (00)006141410000001842, check value 102
SSCC = [0, 0, 61, 41, 41, 0, 0, 0, 18, 42]
PAIRS = [10, 12, 34, 56, 78, 90, 12, 34, 56, 78, 90, 12, 34, 56]
DIGITS = ''.join('%02d' % pair for pair in PAIRS)

# name, values from the start on (check and stop are added), mirrored, text of the tree (release 1.2 on) and of
# release 1.1
CASES = [
    ('gs1_30_digits', [105, 102] + GTIN_DATE_LOT, False,
     '010950600013435217261231101234', '010950600013435217261231101234'),
    ('gs1_30_digits_reversed', [105, 102] + GTIN_DATE_LOT, True,
     '010950600013435217261231101234', '010950600013435217261231101234'),
    ('gs1_31_chars', [105, 102] + GTIN_LOT_DATE, False, None, '010950600013435210123417261231'),
    ('gs1_31_chars_reversed', [105, 102] + GTIN_LOT_DATE, True, None, '010950600013435210123417261231'),
    ('sscc', [105, 102] + SSCC, False, '00006141410000001842', '00006141410000001842'),
    ('sscc_reversed', [105, 102] + SSCC, True, '00006141410000001842', '00006141410000001842'),
    ('limit_30_with_gs', [105, 102] + PAIRS + [102, 100, 33], False, DIGITS + GS + 'A', DIGITS + 'A'),
    ('limit_31_with_gs', [105, 102] + PAIRS + [102, 100, 33, 34], False, None, DIGITS + 'AB'),
    ('set_c', [105, 10, 12, 102, 20, 89], False, '1012' + GS + '2089', '10122089'),
    ('set_b_after_code_b', [105, 102, 10, 100, 33, 102, 17, 23], False, '10A' + GS + '17', '10A17'),
    ('gs_before_check', [105, 102, 10, 100, 33, 102], False, '10A' + GS, '10A'),
    ('set_b', [104, 102, 33, 102, 34], False, 'A' + GS + 'B', 'AB'),
    ('set_a', [103, 102, 33, 102, 34], False, 'A' + GS + 'B', 'AB'),
    ('shift_in_b', [104, 102, 65, 98, 102, 66], False, 'a' + GS + 'b', 'ab'),
    ('shift_in_a', [103, 33, 98, 102, 66], False, 'A' + GS + '\x02', 'A\x02'),
    ('two_fnc1_first', [104, 102, 102, 33], False, GS + 'A', 'A'),
    ('leading_fnc1', [103, 102, 33], False, 'A', 'A'),
]


def records_of(widths, rng, scale, reverse):
    """Quiet zone, symbol and quiet zone as edge records, widths in sixteenths of a pixel."""
    elements = [(0, rng.uniform(10, 16))]
    elements += [(1 - i % 2, w) for i, w in enumerate(widths)]
    elements.append((0, rng.uniform(10, 16)))
    if reverse:
        elements = elements[::-1]
    out = []
    for colour, w in elements:
        width = int(round(w * scale * (1 + rng.uniform(-0.02, 0.02))))
        out.append(colour << 15 | max(1, min(width, 0x7FFF)))
    return out


def text_of(decoder, elements):
    candidate = decoder(elements, ENABLE)
    return candidate['text'] if candidate else None


def shown(text):
    if text is None:
        return 'no result'
    return '"%s"' % ''.join('<GS>' if c == GS else c if c.isprintable() else '<%02x>' % ord(c) for c in text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--release-1-1', required=True, help='a copy of the tree with the release 1.1 model')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    decode_11, _, _ = release(os.path.abspath(args.release_1_1))
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # one line per case and module width, mirrored labels fed backward as direction 1 reads them
    lines = []
    for number, (name, values, mirrored, text, text_11) in enumerate(CASES):
        widths, _ = symbols.encode_code128('', values=values)
        for scale in SCALES:
            records = records_of(widths, rng, scale, mirrored)
            direction = int(mirrored)
            elements = decode.elements_of(records, direction)
            for model, want, label in ((decode, text, 'tree'), (decode_11, text_11, 'release 1.1')):
                got = text_of(model.decode_code128, elements)
                if got != want:
                    sys.exit('make_streams.py: %s at %d/16 px a module: the %s model reads %s, not %s'
                             % (name, scale, label, shown(got), shown(want)))
            lines.append((number, records[::-1] if direction else records, text))

    if symbols.code128_check([105, 102] + SSCC) != 102:
        sys.exit('make_streams.py: the SSCC check value is not 102')

    # tiles of 15 lines, empty lines after the last case
    tags = rng.sample(range(1, 0x10000), (len(lines) + LINES - 1) // LINES)
    lines += [(0xFF, [], None)] * (LINES * len(tags) - len(lines))

    words = []
    beats = []
    for index, (number, records, text) in enumerate(lines):
        tag = tags[index // LINES]
        line = index % LINES
        last_batch = line // params.LANES == LAST_BATCH
        common = line << 19 | tag << 23 | last_batch << 39
        if not records:
            words.append(1 << 16 | 1 << 17 | 1 << 18 | common | rng.choice([0, 1, 3]) << 40)
        for i, record in enumerate(records):
            gap = 0 if rng.random() < 0.8 else rng.randrange(1, 5)
            words.append(record | (i == 0) << 16 | (i == len(records) - 1) << 17 | common | gap << 40)

        beat = number << 280 | rng.choice([0, 0, 1, 4]) << 272 | tag << 256 | last_batch << 253 | line << 248
        if text is not None:
            encoded = text.encode('ascii')
            beat |= 1 << 252 | len(encoded) << 243 | symbols.CODE128_ID << 240
            for i, c in enumerate(encoded):
                beat |= c << (8 * i)
        beats.append(beat)

    with open(os.path.join(args.out, 'elements.hex'), 'w') as f:
        f.writelines('%016x\n' % w for w in words)
    with open(os.path.join(args.out, 'beats.hex'), 'w') as f:
        f.writelines('%072x\n' % b for b in beats)
    with open(os.path.join(args.out, 'sizes.hex'), 'w') as f:
        f.writelines('%08x\n' % s for s in (len(words), len(beats), len(CASES), ENABLE))

    # case names for the bench, and the cases in which release 1.1 reads otherwise
    with open(os.path.join(args.out, 'cases.txt'), 'w') as f:
        f.writelines('%s\n' % case[0] for case in CASES)
    with open(os.path.join(args.out, 'differ_1_1.txt'), 'w') as f:
        f.writelines('%s\n' % case[0] for case in CASES if case[3] != case[4])

    for name, values, mirrored, text, text_11 in CASES:
        print('%-24s %-9s tree %s, release 1.1 %s' % (name, 'reversed' if mirrored else 'forward', shown(text),
                                                       shown(text_11)))
    print('%d cases, %d lines, %d elements in %d tiles' % (len(CASES), len(beats), len(words), len(tags)))


if __name__ == '__main__':
    main()
