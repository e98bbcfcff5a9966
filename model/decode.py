"""Decoders of EAN/UPC, Code 128, Code 39 and Interleaved 2 of 5, element by element as the RTL."""

from model import symbols

# EAN character by the two edge distances (t1, t2) in modules; None where the bar sum decides
EAN_PAIRS = {
    (2, 2): (6, 0), (2, 3): (0, 1), (2, 4): (4, 0), (2, 5): (3, 1), (3, 2): (9, 1),
    (3, 5): (5, 0), (4, 2): (9, 0), (4, 5): (5, 1), (5, 2): (6, 1), (5, 3): (0, 0),
    (5, 4): (4, 1), (5, 5): (3, 0)}
# ambiguous pairs: (digit, class) for narrow bar sum (c = 1) and for wide (c = 0)
EAN_AMBIGUOUS = {
    (3, 3): ((2, 0), (8, 0)), (4, 4): ((1, 0), (7, 0)),
    (3, 4): ((7, 1), (1, 1)), (4, 3): ((8, 1), (2, 1))}
EAN_FIRST_DIGIT = {int(''.join('1' if c == 'G' else '0' for c in p), 2): d
                   for d, p in enumerate(symbols.EAN_PARITY)}

CODE128_BY_SIGNATURE = {}
for _value, _pattern in enumerate(symbols.CODE128):
    _e = [int(c) for c in _pattern]
    CODE128_BY_SIGNATURE[tuple(_e[j] + _e[j + 1] for j in range(4))] = _value

CODE39_BY_PATTERN = {int(p, 2): (43 if c == '*' else symbols.CODE39_CHARS.index(c))
                     for c, p in symbols.CODE39.items()}
I2OF5_BY_PATTERN = {int(p, 2): d for d, p in enumerate(symbols.I2OF5)}

MAX_CHARS = 30
GS = '\x1d'


# Module count boundaries in eighths of a module: a distance of x modules counts as m when
# BOUNDS[m - 2] <= 8 x < BOUNDS[m - 1]. Near 1.5 px a module, blur and sampling widen narrow elements and
# narrow wide ones, so every boundary between two legal counts sits an eighth of a module closer to 3.5.
BOUNDS = {7: [12, 21, 28, 35, 44], 11: [12, 21, 28, 35, 43, 51, 60]}


def quantize(t, total, frame, largest):
    """Modules of an edge distance t over a character of total width and frame modules, 2 .. largest,
    else None."""
    x = 8 * frame * t
    bounds = BOUNDS[frame]
    if x < bounds[0] * total:
        return None
    for m in range(2, largest + 1):
        if x < bounds[m - 1] * total:
            return m
    return None


class Window:
    """The last elements of the line, newest first; w(j) is None before the line start."""

    def __init__(self, elements):
        self.elements = elements
        self.i = -1

    def w(self, j):
        k = self.i - j
        return self.elements[k][1] if k >= 0 else None

    def dark(self, j):
        return self.elements[self.i - j][0] == 1

    def has(self, n):
        return self.i + 1 >= n


def ean_char(win):
    if not win.has(4):
        return None
    e1, e2, e3, e4 = win.w(3), win.w(2), win.w(1), win.w(0)
    total = e1 + e2 + e3 + e4
    t1 = quantize(e1 + e2, total, 7, 5)
    t2 = quantize(e2 + e3, total, 7, 5)
    if t1 is None or t2 is None:
        return None
    if (t1, t2) in EAN_AMBIGUOUS:
        # bars of 3 or 5 modules in class L (1, 7 and 2, 8), of 4 or 2 modules in class G
        narrow_bars = 7 * (e2 + e4) < (3 if t1 != t2 else 4) * total
        return EAN_AMBIGUOUS[(t1, t2)][0 if narrow_bars else 1]
    return EAN_PAIRS.get((t1, t2))


def ean_start(win):
    if not win.has(4) or win.dark(3) or not win.dark(0):
        return False
    guard = win.w(2) + win.w(1) + win.w(0)
    return 3 * win.w(3) >= 5 * guard and all(2 * win.w(j) <= guard for j in range(3))


def ean_centre(win):
    if not win.has(9):
        return False
    char = sum(win.w(j) for j in range(5, 9))
    guard = sum(win.w(j) for j in range(5))
    return 2 * guard >= char and 14 * guard <= 13 * char


def ean_end(win):
    if not win.has(7):
        return False
    char = sum(win.w(j) for j in range(3, 7))
    guard = sum(win.w(j) for j in range(3))
    return 14 * guard >= 3 * char and 14 * guard <= 9 * char


def decode_ean(elements, enable):
    win = Window(elements)
    active = False
    for win.i in range(len(elements)):
        char = ean_char(win)
        if ean_start(win):
            active, left, position, digits, parity, acc, alive13, mode8 = True, True, 0, [], 0, 0, True, False
            continue
        if not active:
            continue
        position += 1
        if left:
            k = position // 4
            if position % 4 == 0 and k <= 6:
                if k == 5:
                    acc8 = acc
                if char is None:
                    if k == 5:
                        alive13 = False
                    else:
                        active = False
                        continue
                else:
                    digits.append(char[0])
                    parity |= char[1] << (k - 1)
                    acc = (acc + (3 if k % 2 else 1) * char[0]) % 10
                if k == 6:
                    pattern = sum(((parity >> j) & 1) << (5 - j) for j in range(6))
                    if not alive13 or pattern not in EAN_FIRST_DIGIT:
                        active = False
                        continue
                    first = EAN_FIRST_DIGIT[pattern]
            if position == 21:
                if ean_centre(win) and parity & 15 == 0:
                    mode8, left, position, digits, acc = True, False, 0, digits[:4], acc8
                elif not alive13:
                    active = False
            if position == 29:
                if ean_centre(win):
                    left, position = False, 0
                else:
                    active = False
        else:
            count = 4 if mode8 else 6
            k = position // 4
            if position % 4 == 0 and k <= count:
                if char is None or char[1] != 0:
                    active = False
                    continue
                digits.append(char[0])
                acc = (acc + (3 if k % 2 else 1) * char[0]) % 10
            if position == 4 * count + 3:
                active = False
                if not ean_end(win):
                    continue
                text = ''.join(str(d) for d in digits)
                if mode8:
                    if acc == 0 and enable >> symbols.EAN8 & 1:
                        return {'symbology': symbols.EAN8, 'text': text, 'gs1': 0}
                elif (acc + first) % 10 == 0:
                    if first == 0 and enable >> symbols.UPCA & 1:
                        return {'symbology': symbols.UPCA, 'text': text, 'gs1': 0}
                    if enable >> symbols.EAN13 & 1:
                        return {'symbology': symbols.EAN13, 'text': str(first) + text, 'gs1': 0}
    return None


def code128_char(win):
    if not win.has(6):
        return None
    e = [win.w(j) for j in range(5, -1, -1)]
    total = sum(e)
    signature = tuple(quantize(e[j] + e[j + 1], total, 11, 7) for j in range(4))
    return CODE128_BY_SIGNATURE.get(signature)


def code128_interpret(value, code_set, shift, first=False):
    """Returns (characters, new code set, new shift) for a data value, with characters None for FNC4,
    which ends the reading. first: the value right after the start character."""
    if value == 102:
        return ('' if first else GS), code_set, False
    current = code_set
    if shift:
        current = 1 - code_set
    if current == 2:
        if value < 100:
            return '%02d' % value, code_set, False
        return '', {100: 1, 101: 0}[value], False
    if value < 96:
        if current == 1 or value < 64:
            return chr(value + 32), code_set, False
        return chr(value - 64), code_set, False
    if value == 98:
        return '', code_set, True
    if value == 99:
        return '', 2, False
    if value == 100 and current == 0:
        return '', 1, False
    if value == 101 and current == 1:
        return '', 0, False
    if value in (100, 101):
        return None, code_set, False
    return '', code_set, False


def decode_code128(elements, enable):
    win = Window(elements)
    active = False
    for win.i in range(len(elements)):
        value = code128_char(win)
        if (value in (103, 104, 105) and win.has(7) and not win.dark(6)
                and 11 * win.w(6) >= 5 * sum(win.w(j) for j in range(6))):
            active, position, count, last, code_set, shift, check, text = True, 0, 0, None, value - 103, False, value - 103, ''
            gs1 = 0
            continue
        if not active:
            continue
        position += 1
        if position < 6:
            continue
        position = 0
        if value is None or value in (103, 104, 105):
            active = False
        elif value == 106:
            active = False
            if last is not None and check == last and text and enable >> symbols.CODE128_ID & 1:
                return {'symbology': symbols.CODE128_ID, 'text': text, 'gs1': gs1}
        elif count == 31:
            active = False
        else:
            if last is not None:
                check = (check + count * last) % 103
                chars, code_set, shift = code128_interpret(last, code_set, shift, first=count == 1)
                if chars is None:
                    active = False
                    continue
                if count == 1:
                    gs1 = int(last == 102)
                if len(text) + len(chars) > MAX_CHARS:
                    active = False
                    continue
                text += chars
            last = value
            count += 1
    return None


def code39_char(win):
    if not win.has(9):
        return None
    e = [win.w(j) for j in range(8, -1, -1)]
    total = sum(e)
    pattern = 0
    for x in e:
        pattern = pattern << 1 | (8 * x > total)
    return CODE39_BY_PATTERN.get(pattern)


def decode_code39(elements, enable):
    win = Window(elements)
    active = False
    for win.i in range(len(elements)):
        value = code39_char(win)
        if (value == 43 and win.has(10) and not win.dark(9)
                and 3 * win.w(9) >= sum(win.w(j) for j in range(9))):
            active, position, last, check, text = True, 0, None, 0, ''
            continue
        if not active:
            continue
        position += 1
        if position < 10:
            continue
        position = 0
        if value is None:
            active = False
        elif value == 43:
            active = False
            if last is not None and check == last and text and enable >> symbols.CODE39_ID & 1:
                return {'symbology': symbols.CODE39_ID, 'text': text, 'gs1': 0}
        else:
            if last is not None:
                if len(text) == MAX_CHARS:
                    active = False
                    continue
                check = (check + last) % 43
                text += symbols.CODE39_CHARS[last]
            last = value
    return None


def i2of5_pair(win):
    if not win.has(10):
        return None
    e = [win.w(j) for j in range(9, -1, -1)]
    total = sum(e)
    bars = spaces = 0
    for j, x in enumerate(e):
        wide = 10 * x > total
        if j % 2 == 0:
            bars = bars << 1 | wide
        else:
            spaces = spaces << 1 | wide
    if bars in I2OF5_BY_PATTERN and spaces in I2OF5_BY_PATTERN:
        return I2OF5_BY_PATTERN[bars], I2OF5_BY_PATTERN[spaces]
    return None


def i2of5_start(win):
    if not win.has(5) or win.dark(4) or not win.dark(3):
        return False
    guard = sum(win.w(j) for j in range(4))
    return 4 * win.w(4) >= 5 * guard and all(2 * win.w(j) <= guard for j in range(4))


def i2of5_stop(win):
    if not win.has(14) or not win.dark(3) or win.dark(0):
        return False
    pair = sum(win.w(j) for j in range(4, 14))
    return (10 * win.w(3) > pair and 10 * win.w(2) <= pair and 10 * win.w(1) <= pair
            and 4 * win.w(0) >= pair)


def decode_i2of5(elements, enable):
    win = Window(elements)
    active = False
    for win.i in range(len(elements)):
        pair = i2of5_pair(win)
        if i2of5_start(win):
            active, position, pairs, acc, text = True, 0, 0, 0, ''
            continue
        if not active:
            continue
        position += 1
        if position == 4 and pairs >= 3 and i2of5_stop(win):
            active = False
            if acc == 0 and enable >> symbols.I2OF5_ID & 1:
                return {'symbology': symbols.I2OF5_ID, 'text': text, 'gs1': 0}
            continue
        if position < 10:
            continue
        position = 0
        if pair is None or pairs == 15:
            active = False
        else:
            text += '%d%d' % pair
            acc = (acc + 3 * pair[0] + pair[1]) % 10
            pairs += 1
    return None


DECODERS = [decode_ean, decode_code128, decode_code39, decode_i2of5]


WIDTH_LIMIT = 4095


def elements_of(records, direction):
    """Colour and width of each record. Widths beyond 4095 sixteenths (longer than any line) are clamped."""
    elements = [(r >> 15 & 1, min(r & 0x7FFF, WIDTH_LIMIT)) for r in records]
    return elements[::-1] if direction else elements


def decode_line(records, direction, symbology_enable=0x3F):
    """Candidates of the four decoders of one direction on one line (at most one each). A candidate holds
    symbology, text and gs1, the GS1-128 mark, which only Code 128 sets."""
    elements = elements_of(records, direction)
    found = []
    for decoder in DECODERS:
        candidate = decoder(elements, symbology_enable)
        if candidate is not None:
            found.append(candidate)
    return found
