"""Write the test case sets under tests/cases/ (python3 -m model.gen_cases, from the repository root)."""

import argparse
import multiprocessing
import os

import numpy as np

from model import bcr_model, decode, render, symbols, vote
from model.vote import packets

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
CASES = os.path.join(ROOT, 'tests', 'cases')

# Worst orientation of the lanes' memory path; the orientation sweep has not fixed it yet, so the workload
# runs at a quarter turn (lines along the columns) and the smallest pitch
WORKLOAD_ANGLE = 256
PITCH = 0x20

# Worst orientation of the lane memory path at three lanes (python3 -m model.orientation_sweep)
WORST_ANGLE = 832
WORST_PITCH = 48
QUIET = 8
SMALLEST_MODULE = 1.5
RATIO = 3.0


# Code 128 function values by code set (A, B, C), for the README
CODE128_FUNCTIONS = [
    {96: 'FNC3', 97: 'FNC2', 98: 'SHIFT', 99: 'CODE C', 100: 'CODE B', 101: 'FNC4'},
    {96: 'FNC3', 97: 'FNC2', 98: 'SHIFT', 99: 'CODE C', 100: 'FNC4', 101: 'CODE A'},
    {100: 'CODE B', 101: 'CODE A'}]


def spelled(values):
    """Code 128 symbol values in words: the start, digit pairs and characters, functions by name and the
    check value."""
    words = ['START ' + 'ABC'[values[0] - 103]]
    code_set, shift = values[0] - 103, False
    for position, value in enumerate(values[1:], 1):
        current = 1 - code_set if shift else code_set
        chars, code_set, shift = decode.code128_interpret(value, code_set, shift, first=position == 1)
        if value == 102:
            words.append('FNC1')
        elif not chars:
            words.append(CODE128_FUNCTIONS[current][value])
        elif chars.isprintable():
            words.append(chars)
        else:
            words.append('0x%02X' % ord(chars))
    return '%s (check %d)' % (' '.join(words), symbols.code128_check(values))


def shown(text):
    """Text for the README: GS as <GS>."""
    return text.replace(decode.GS, '<GS>')


def place(angle, pitch, modules, largest):
    """Module width (pixels) at which a symbol of modules with QUIET-module quiet zones fits on the
    central seven lines, at most largest. Fails below SMALLEST_MODULE."""
    module = render.fit_module(angle, pitch, modules, quiet=QUIET, lines_needed=7, largest=largest)
    if module < SMALLEST_MODULE:
        raise ValueError('%d modules do not fit at angle %d' % (modules, angle))
    return module


class CaseSet:
    def __init__(self, name, seed, description):
        self.name = name
        self.seed = seed
        self.description = description
        self.rng = np.random.default_rng(seed)
        self.tiles = []

    def add(self, pixels, angle, pitch, note):
        lines = bcr_model.tile_lines(pixels, angle, pitch)
        results = vote.vote_tile([line['candidates'] for line in lines])
        self.tiles.append({'pixels': pixels, 'angle': angle, 'pitch': pitch, 'note': note, 'lines': lines,
                           'results': results, 'records': max(len(line['records']) for line in lines),
                           'read': sum(1 for line in lines if line['candidates']),
                           'overflow': sum(1 for line in lines if line['overflow'])})

    def symbol(self, symbology, data, angle, pitch=PITCH, bad_check=False, reverse=False, ratio=RATIO,
               largest=2.0, values=None, **extra):
        """values: Code 128 symbol values (start first) instead of data."""
        if values is None:
            widths, text = symbols.encode(symbology, data, bad_check=bad_check, ratio=ratio)
            content = '%s "%s"' % (symbols.NAMES[symbology], text)
        else:
            widths, _ = symbols.encode_code128('', bad_check=bad_check, values=values)
            content = 'Code 128 %s' % spelled(values)
        module = place(angle, pitch, sum(widths), largest)
        blur = round(self.rng.uniform(0.4, 0.6), 2)
        noise = round(self.rng.uniform(2.0, 3.0), 2)
        pixels, module = render.render(widths, angle, pitch, self.rng, module=module, reverse=reverse,
                                       blur=blur, noise=noise, **extra)
        note = '%s%s, angle %d, module %.2f px, blur %.2f, noise %.2f%s' % (
            content, ' (wrong check digit)' if bad_check else '', angle, module, blur, noise,
            ', reversed' if reverse else '')
        if symbology in (symbols.CODE39_ID, symbols.I2OF5_ID):
            note += ', ratio %.1f' % ratio
        if pitch != PITCH:
            note += ', pitch 0x%02X' % pitch
        self.add(pixels, angle, pitch, note)
        return self.tiles[-1]

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, 'tiles.hex'), 'w') as f:
            f.write('%016x\n' % len(self.tiles))
            for tile in self.tiles:
                f.write('%016x\n' % ((tile['angle'] & 0x3FF) | (tile['pitch'] & 0xFF) << 10))
                pixels = tile['pixels']
                for beat in range(2048):
                    y, w = beat >> 4, beat & 15
                    word = 0
                    for i in range(8):
                        word |= int(pixels[y][8 * w + i]) << (8 * i)
                    f.write('%016x\n' % word)
        words = []
        for tag, tile in enumerate(self.tiles):
            for packet in packets(tile['results'], tag):
                words += packet
        with open(os.path.join(folder, 'expect.hex'), 'w') as f:
            f.write('%016x\n' % (len(words) // 5))
            for word in words:
                f.write('%016x\n' % word)
        with open(os.path.join(folder, 'README.rst'), 'w') as f:
            title = 'Case set %s' % self.name
            f.write('%s\n%s\n\n' % (title, '=' * len(title)))
            f.write('%s\n\n' % self.description)
            f.write('Generated by ``python3 -m model.gen_cases`` from the repository root with random seed '
                    '%d. Every tile uses pitch 0x%02X unless given, blur and noise are Gaussian sigmas in '
                    'pixels and grey levels, and quiet zones are %d modules. Tile tags count from 0.\n\n'
                    % (self.seed, PITCH, QUIET))
            rows = [('Tile', 'Content', 'Lines read', 'Most records', 'Overflow lines', 'Results')]
            for tag, tile in enumerate(self.tiles):
                texts = ', '.join('%s "%s" lines 0x%04X' % (symbols.NAMES[r['symbology']], shown(r['text']),
                                                           r['line_mask']) for r in tile['results'])
                rows.append((str(tag), tile['note'], str(tile['read']), str(tile['records']),
                             str(tile['overflow']), texts or 'none'))
            widths = [max(len(row[i]) for row in rows) for i in range(6)]
            rule = '  '.join('=' * w for w in widths)
            f.write(rule + '\n')
            f.write('  '.join(rows[0][i].ljust(widths[i]) for i in range(6)).rstrip() + '\n')
            f.write(rule + '\n')
            for row in rows[1:]:
                f.write('  '.join(row[i].ljust(widths[i]) for i in range(6)).rstrip() + '\n')
            f.write(rule + '\n')
        decoded = sum(1 for tile in self.tiles if tile['results'])
        print('%-12s %2d tiles, %2d with a result, %2d packets' % (self.name, len(self.tiles), decoded,
                                                                 len(words) // 5))


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def lines_read(tile):
    return [k for k, line in enumerate(tile['lines']) if line['candidates']]


def workload():
    case = CaseSet('workload', 101, 'Sustained workload: eight tiles at the worst orientation of the memory '
                   'path, each with one symbol short enough to be read along the tile at that angle.')
    choices = [(symbols.EAN8, '4012345', 3.0), (symbols.CODE128_ID, '1234', 3.0),
               (symbols.I2OF5_ID, '12345', 3.0), (symbols.CODE39_ID, 'K7', 2.2),
               (symbols.CODE128_ID, '567890', 3.0), (symbols.EAN8, '5512345', 3.0),
               (symbols.I2OF5_ID, '90817', 2.5), (symbols.CODE128_ID, '2468', 3.0)]
    for i, (symbology, data, ratio) in enumerate(choices):
        tile = case.symbol(symbology, data, WORST_ANGLE, pitch=WORST_PITCH, reverse=bool(i % 2), ratio=ratio)
        check(tile['results'], 'workload tile %d gives no result' % i)
    return case


def symbologies():
    case = CaseSet('symbologies', 102, 'Each of the six symbologies with a correct and with a wrong check '
                   'digit, near the diagonals, where the longest symbols fit.')
    choices = [(symbols.EAN13, '590123412345', 128, 1.6, 3.0), (symbols.EAN8, '9638507', 384, 2.0, 3.0),
               (symbols.UPCA, '03600029145', 640, 1.6, 3.0), (symbols.CODE128_ID, 'Ab-42', 896, 2.0, 3.0),
               (symbols.CODE39_ID, 'AB3', 136, 2.0, 2.5), (symbols.I2OF5_ID, '8765432', 392, 2.0, 3.0)]
    for i, (symbology, data, angle, largest, ratio) in enumerate(choices):
        for bad in (False, True):
            tile = case.symbol(symbology, data, angle, bad_check=bad, reverse=bool(i % 2), ratio=ratio,
                               largest=largest)
            if bad:
                check(not tile['results'], 'wrong check digit read')
            else:
                check(tile['results'], '%s gives no result' % symbols.NAMES[symbology])
    return case


def orientations():
    case = CaseSet('orientations', 103, 'Fourteen symbols at angles around the circle, in both directions: '
                   'the long EAN-13, UPC-A and Code 128 symbols near the diagonals, short symbols elsewhere.')
    choices = [(0, symbols.CODE128_ID, '1234', 3.0), (72, symbols.I2OF5_ID, '12345', 3.0),
               (128, symbols.EAN13, '400638133393', 3.0), (200, symbols.EAN8, '5512345', 3.0),
               (264, symbols.CODE39_ID, 'Z9', 2.2), (384, symbols.UPCA, '03600029145', 3.0),
               (464, symbols.EAN8, '4012345', 3.0), (520, symbols.I2OF5_ID, '24680', 3.0),
               (616, symbols.CODE128_ID, 'Tx71', 3.0), (640, symbols.EAN13, '871234567890', 3.0),
               (776, symbols.CODE128_ID, '5678', 3.0), (896, symbols.CODE39_ID, 'QR7', 2.5),
               (928, symbols.CODE128_ID, '20261220', 3.0), (968, symbols.EAN8, '7351353', 3.0)]
    for i, (angle, symbology, data, ratio) in enumerate(choices):
        largest = 1.6 if symbology in (symbols.EAN13, symbols.UPCA) else 2.0
        tile = case.symbol(symbology, data, angle, reverse=bool(i % 2), ratio=ratio, largest=largest)
        check(tile['results'], 'orientation %d gives no result' % angle)
    return case


def overflow():
    case = CaseSet('overflow', 104, 'Uniform random pixels at an eighth of a turn, whose lines overflow the '
                   'edge lists, then a tile with a symbol, which must still be read.')
    case.add(render.noise_tile(case.rng), 128, PITCH, 'uniform random pixels, angle 128')
    check(case.tiles[-1]['overflow'] > 0, 'the noise tile does not overflow')
    tile = case.symbol(symbols.CODE128_ID, '1234', 136)
    check(tile['results'], 'the tile after the overflow gives no result')
    return case


def same_string():
    case = CaseSet('same_string', 105, 'Two consecutive tiles with the same string, which must give one '
                   'result each.')
    case.symbol(symbols.CODE128_ID, '4711', 128)
    case.symbol(symbols.CODE128_ID, '4711', 136, reverse=True)
    check(all(len(tile['results']) == 1 for tile in case.tiles), 'same_string needs one result per tile')
    return case


def banded(case, first, count, note):
    """A symbol at a quarter turn whose bars cross only lines first .. first + count - 1 (pitch 0x40)."""
    pitch = 0x40
    across = (first - 7 + (count - 1) / 2) * pitch / 16
    height = ((count - 1) / 2 + 0.4) * pitch / 16
    tile = case.symbol(symbols.CODE128_ID, '3579', WORKLOAD_ANGLE, pitch=pitch, shift=(0.0, across),
                       height=height)
    tile['note'] += ', pitch 0x%02X, %s' % (pitch, note)
    read = lines_read(tile)
    check(read == list(range(first, first + count)), 'banded symbol read on lines %s' % read)
    return tile


def two_lines():
    case = CaseSet('two_lines', 106, 'A symbol read on exactly two lines, which must give no result. Line '
                   '12 opens the last batch, which at four lanes leaves lane 3 idle.')
    tile = banded(case, 11, 2, 'lines 11 and 12')
    check(not tile['results'], 'two lines gave a result')
    tile = banded(case, 12, 2, 'lines 12 and 13')
    check(not tile['results'], 'two lines gave a result')
    return case


def late_third():
    case = CaseSet('late_third', 107, 'A symbol read on exactly three lines, the third of them line 14, the '
                   'last line of the last batch: the vote must send exactly one result, after that line.')
    tile = banded(case, 12, 3, 'lines 12 to 14')
    check(len(tile['results']) == 1 and tile['results'][0]['line_mask'] == 0x7000,
          'late_third needs one result of lines 12 to 14')
    return case


def dark_border():
    case = CaseSet('dark_border', 108, 'A symbol read on exactly three lines, 4 to 6, with a dark border across '
                   'the end of every line. Lines 4 to 6 each start right after a line of their own lane whose last '
                   'edge is the strong falling edge of the border, and their own first edge falls too: that edge '
                   'must still be found, or the result is lost.')
    pitch = 0x40
    first, count = 4, 3
    widths, text = symbols.encode(symbols.CODE128_ID, '12')
    across = (first - 7 + (count - 1) / 2) * pitch / 16
    height = ((count - 1) / 2 + 0.4) * pitch / 16
    blur = round(case.rng.uniform(0.4, 0.6), 2)
    noise = round(case.rng.uniform(2.0, 3.0), 2)
    pixels, module = render.render(widths, WORKLOAD_ANGLE, pitch, case.rng, module=1.6, blur=blur, noise=noise,
                                   paper=215, ink=35, shift=(-14.0, across), height=height)
    pixels = pixels.copy()
    pixels[112:, :] = 35
    case.add(pixels, WORKLOAD_ANGLE, pitch, 'Code 128 "%s", angle %d, module %.2f px, blur %.2f, noise %.2f, '
             'pitch 0x%02X, lines 4 to 6, rows 112 to 127 dark' % (text, WORKLOAD_ANGLE, module, blur, noise, pitch))
    tile = case.tiles[-1]
    check(lines_read(tile) == [4, 5, 6] and len(tile['results']) == 1, 'dark_border needs one result of lines 4 to 6')
    return case


def cut_quiet(case, along, first, reverse):
    """Code 39 "7" at a quarter turn on lines first to first + 2 (pitch 0x40), moved along the lines so that
    the tile edge cuts its quiet zone at one end. The other end ends two modules before a dark border, so that
    only the cut end can give a start."""
    pitch = 0x40
    module = 1.6
    widths, text = symbols.encode(symbols.CODE39_ID, '7', ratio=2.5)
    across = (first - 6) * pitch / 16
    height = 1.4 * pitch / 16
    blur = round(case.rng.uniform(0.4, 0.6), 2)
    noise = round(case.rng.uniform(2.0, 3.0), 2)
    pixels, module = render.render(widths, WORKLOAD_ANGLE, pitch, case.rng, module=module, blur=blur, noise=noise,
                                   reverse=reverse, paper=215, ink=35, shift=(along, across), height=height)
    pixels = pixels.copy()
    length = sum(widths) * module
    if reverse:
        border = int(round(63.5 - length / 2 + along - 2 * module))
        pixels[:border, :] = 35
        rows = 'rows 0 to %d dark' % (border - 1)
    else:
        border = int(round(63.5 + length / 2 + along + 2 * module))
        pixels[border:, :] = 35
        rows = 'rows %d to 127 dark' % border
    case.add(pixels, WORKLOAD_ANGLE, pitch, 'Code 39 "%s", angle %d, module %.2f px, blur %.2f, noise %.2f%s, ratio 2.5, '
             'pitch 0x%02X, lines %d to %d, moved %.4f px, %s' % (text, WORKLOAD_ANGLE, module, blur, noise,
                                                           ', reversed' if reverse else '', pitch, first, first + 2,
                                                           along, rows))
    tile = case.tiles[-1]
    check(lines_read(tile) == list(range(first, first + 3)) and len(tile['results']) == 1,
          '%s needs one result of lines %d to %d' % (case.name, first, first + 2))
    return tile


def start_quiet():
    case = CaseSet('start_quiet', 4, 'A Code 39 symbol whose quiet zone before its start is cut by the tile edge '
                   'to a third of the start character: on line 4, three times the quiet zone exceeds the start '
                   'character by one sixteenth of a pixel. Read forward on lines 4 to 6 only.')
    cut_quiet(case, -9.61875, 4, False)
    return case


def end_quiet():
    case = CaseSet('end_quiet', 1, 'A reversed Code 39 symbol whose quiet zone at the end of the lines is cut by '
                   'the tile edge to a third of its start character, so that the width of the trailing run decides '
                   'the reverse read. Read on lines 3 to 5 only.')
    cut_quiet(case, -9.7734375, 3, True)
    return case


def bad_start():
    case = CaseSet('bad_start', 109, 'An Interleaved 2 of 5 symbol whose first start space is four modules wide, '
                   'more than half the start pattern, so that no forward read may start there. Only lines that '
                   'read it in reverse, from its stop, count.')
    widths, text = symbols.encode(symbols.I2OF5_ID, '12345', ratio=RATIO)
    widths = list(widths)
    widths[1] = 4
    blur = round(case.rng.uniform(0.4, 0.6), 2)
    noise = round(case.rng.uniform(2.0, 3.0), 2)
    pixels, module = render.render(widths, 128, PITCH, case.rng, module=1.6, blur=blur, noise=noise)
    case.add(pixels, 128, PITCH, 'I2of5 "%s" with a start space of 4 modules, angle 128, module %.2f px, blur %.2f, '
             'noise %.2f, ratio %.1f' % (text, module, blur, noise, RATIO))
    tile = case.tiles[-1]
    check(len(tile['results']) == 1 and tile['results'][0]['line_mask'] == 0x5004,
          'bad_start needs its one result from lines 2, 12 and 14')
    return case


def word_boundary():
    case = CaseSet('word_boundary', 110, 'Code 128 symbols on steep lines a little off the vertical, whose bars cross '
                   'the word boundaries of the tile. A sample next to a word boundary reads two words of each row, '
                   'and at these angles the right-hand word of the upper row is often granted after the other '
                   'three because other lanes ask for the same banks. Pixel select must wait for it: a sample '
                   'taken from the earlier word of its cache entry moves or loses the edges of line 1, which '
                   'changes the line mask of the result.')
    for angle in (832, 836, 844):
        tile = case.symbol(symbols.CODE128_ID, '1234', angle)
        check(lines_read(tile)[:3] == [0, 1, 2] and len(tile['results']) == 1,
              'word_boundary at angle %d needs one result of lines 0 to 2' % angle)
    return case


def fnc1():
    case = CaseSet('fnc1', 111, 'Code 128 symbols with FNC1 (value 102) in code sets A, B and C and after SHIFT. '
                   'An FNC1 right after the start character gives no character, and every later FNC1 gives GS '
                   '(0x1D, shown as <GS>). Tiles 0 and 1 hold a symbol whose check value is 102, which must '
                   'not add a GS, read in both directions. Tile 5 is at the worst orientation of the memory '
                   'path, where three values fit between start and check. Near the diagonals a tile holds at '
                   'most five, so longer GS1 labels such as an SSCC (eleven values) and the 30-character limit '
                   'are covered by the unit tests of the model instead.')
    choices = [([105, 102, 20, 89], 128, False, '2089'),
               ([105, 102, 20, 89], 640, True, '2089'),
               ([105, 10, 12, 102, 20, 89], 384, True, '1012' + decode.GS + '2089'),
               ([105, 102, 10, 100, 33, 102], 896, False, '10A' + decode.GS),
               ([104, 102, 65, 98, 102, 66], 128, True, 'a' + decode.GS + 'b'),
               ([103, 33, 102, 34], WORST_ANGLE, False, 'A' + decode.GS + 'B')]
    for i, (values, angle, reverse, text) in enumerate(choices):
        pitch = WORST_PITCH if angle == WORST_ANGLE else PITCH
        tile = case.symbol(symbols.CODE128_ID, None, angle, pitch=pitch, reverse=reverse, values=values)
        check([r['text'] for r in tile['results']] == [text],
              'fnc1 tile %d needs one result "%s"' % (i, shown(text)))
    return case


SETS = (workload, symbologies, orientations, overflow, same_string, two_lines, late_third, dark_border, start_quiet,
        end_quiet, bad_start, word_boundary, fnc1)


# Read rate: one symbol of each symbology at 1.5 to 1.6 px a module, at every angle where it fits
RATE_SYMBOLS = [(symbols.EAN13, '590123412345', 3.0), (symbols.EAN8, '9638507', 3.0),
                (symbols.UPCA, '03600029145', 3.0), (symbols.CODE128_ID, '123456', 3.0),
                (symbols.CODE39_ID, 'K7', 2.2), (symbols.I2OF5_ID, '12345', 3.0)]
RATE_ANGLES = range(0, 1024, 64)


def rate_tile(job):
    """Lines that read the symbol, lines with another candidate and whether the tile gave the result."""
    symbology, data, ratio, angle, seed = job
    rng = np.random.default_rng(seed)
    widths, text = symbols.encode(symbology, data, ratio=ratio)
    try:
        module = place(angle, PITCH, sum(widths), 1.6)
    except ValueError:
        return None
    pixels, _ = render.render(widths, angle, PITCH, rng, module=module, reverse=bool(seed % 2),
                              blur=rng.uniform(0.4, 0.6), noise=rng.uniform(2.0, 3.0))
    lines = bcr_model.tile_lines(pixels, angle, PITCH)
    expected = {'symbology': symbology, 'text': text, 'gs1': 0}
    good = sum(1 for line in lines if expected in line['candidates'])
    other = sum(1 for line in lines for c in line['candidates'] if c != expected)
    results = vote.vote_tile([line['candidates'] for line in lines])
    return good, other, any(r['symbology'] == symbology and r['text'] == text for r in results)


def read_rates(tiles, jobs):
    """Table of the share of lines that read the symbol, per symbology and angle, over tiles seeds."""
    work = [(symbology, data, ratio, angle, 1000 + seed) for symbology, data, ratio in RATE_SYMBOLS
            for angle in RATE_ANGLES for seed in range(tiles)]
    with multiprocessing.Pool(jobs) as pool:
        outcomes = pool.map(rate_tile, work)
    print('Lines read (%%) per angle, %d tiles each, and tiles with a result over all angles' % tiles)
    print('%-9s' % 'Angle' + ''.join('%5d' % a for a in RATE_ANGLES) + '  results  other')
    index = 0
    for symbology, _, _ in RATE_SYMBOLS:
        row = '%-9s' % symbols.NAMES[symbology]
        decoded = fitted = others = 0
        for _ in RATE_ANGLES:
            runs = [o for o in outcomes[index:index + tiles] if o is not None]
            index += tiles
            if not runs:
                row += '%5s' % '-'
                continue
            row += '%5d' % round(100 * sum(o[0] for o in runs) / (15 * len(runs)))
            decoded += sum(1 for o in runs if o[2])
            fitted += len(runs)
            others += sum(o[1] for o in runs)
        print(row + '  %3d/%-3d  %5d' % (decoded, fitted, others))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rates', type=int, default=0, help='print read rates over this many tiles instead')
    parser.add_argument('--jobs', type=int, default=2)
    arguments = parser.parse_args()
    if arguments.rates:
        read_rates(arguments.rates, arguments.jobs)
        return
    for make in SETS:
        make().write()


if __name__ == '__main__':
    main()
