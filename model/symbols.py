"""Encoders of the six symbologies, as element widths in modules (bar first)."""

EAN_L = ['3211', '2221', '2122', '1411', '1132', '1231', '1114', '1312', '1213', '3112']

EAN_PARITY = ['LLLLLL', 'LLGLGG', 'LLGGLG', 'LLGGGL', 'LGLLGG',
              'LGGLLG', 'LGGGLL', 'LGLGLG', 'LGLGGL', 'LGGLGL']

CODE128 = [
    '212222', '222122', '222221', '121223', '121322', '131222', '122213', '122312', '132212', '221213',
    '221312', '231212', '112232', '122132', '122231', '113222', '123122', '123221', '223211', '221132',
    '221231', '213212', '223112', '312131', '311222', '321122', '321221', '312212', '322112', '322211',
    '212123', '212321', '232121', '111323', '131123', '131321', '112313', '132113', '132311', '211313',
    '231113', '231311', '112133', '112331', '132131', '113123', '113321', '133121', '313121', '211331',
    '231131', '213113', '213311', '213131', '311123', '311321', '331121', '312113', '312311', '332111',
    '314111', '221411', '431111', '111224', '111422', '121124', '121421', '141122', '141221', '112214',
    '112412', '122114', '122411', '142112', '142211', '241211', '221114', '413111', '241112', '134111',
    '111242', '121142', '121241', '114212', '124112', '124211', '411212', '421112', '421211', '212141',
    '214121', '412121', '111143', '111341', '131141', '114113', '114311', '411113', '411311', '113141',
    '114131', '311141', '411131', '211412', '211214', '211232', '2331112']

CODE39_CHARS = '0123456789ABCDEFGHIJKLMNOPQRSTUVWXYZ-. $/+%'
CODE39 = {
    '0': '000110100', '1': '100100001', '2': '001100001', '3': '101100000', '4': '000110001',
    '5': '100110000', '6': '001110000', '7': '000100101', '8': '100100100', '9': '001100100',
    'A': '100001001', 'B': '001001001', 'C': '101001000', 'D': '000011001', 'E': '100011000',
    'F': '001011000', 'G': '000001101', 'H': '100001100', 'I': '001001100', 'J': '000011100',
    'K': '100000011', 'L': '001000011', 'M': '101000010', 'N': '000010011', 'O': '100010010',
    'P': '001010010', 'Q': '000000111', 'R': '100000110', 'S': '001000110', 'T': '000010110',
    'U': '110000001', 'V': '011000001', 'W': '111000000', 'X': '010010001', 'Y': '110010000',
    'Z': '011010000', '-': '010000101', '.': '110000100', ' ': '011000100', '$': '010101000',
    '/': '010100010', '+': '010001010', '%': '000101010', '*': '010010100'}

I2OF5 = ['00110', '10001', '01001', '11000', '00101', '10100', '01100', '00011', '10010', '01010']

EAN13, EAN8, UPCA, CODE128_ID, CODE39_ID, I2OF5_ID = range(6)
NAMES = ['EAN-13', 'EAN-8', 'UPC-A', 'Code 128', 'Code 39', 'I2of5']


def ean_check(digits):
    """Check digit of an EAN-13, EAN-8 or UPC-A body (weights 3, 1 from the right)."""
    total = sum(int(d) * (3 if i % 2 == 0 else 1) for i, d in enumerate(reversed(digits)))
    return str((10 - total % 10) % 10)


def _digits(code):
    return [int(c) for c in code]


def _wrong(check, modulus):
    return (check + 1) % modulus


def encode_ean13(body, bad_check=False):
    """body: 12 digits. Returns (widths, text)."""
    check = ean_check(body)
    if bad_check:
        check = str(_wrong(int(check), 10))
    code = body + check
    widths = [1, 1, 1]
    parity = EAN_PARITY[int(code[0])]
    for i, d in enumerate(code[1:7]):
        pattern = EAN_L[int(d)]
        widths += _digits(pattern[::-1] if parity[i] == 'G' else pattern)
    widths += [1, 1, 1, 1, 1]
    for d in code[7:]:
        widths += _digits(EAN_L[int(d)])
    widths += [1, 1, 1]
    # the first element of a left character is a space, so the guard and characters alternate
    return widths, code


def encode_upca(body, bad_check=False):
    """body: 11 digits; UPC-A is EAN-13 with a leading 0."""
    widths, code = encode_ean13('0' + body, bad_check)
    return widths, code[1:]


def encode_ean8(body, bad_check=False):
    """body: 7 digits."""
    check = ean_check(body)
    if bad_check:
        check = str(_wrong(int(check), 10))
    code = body + check
    widths = [1, 1, 1]
    for d in code[:4]:
        widths += _digits(EAN_L[int(d)])
    widths += [1, 1, 1, 1, 1]
    for d in code[4:]:
        widths += _digits(EAN_L[int(d)])
    widths += [1, 1, 1]
    return widths, code


def code128_values(text):
    """Code set B for text, set C for an even run of digits. Returns the values, start first."""
    if text.isdigit() and len(text) % 2 == 0:
        return [105] + [int(text[i:i + 2]) for i in range(0, len(text), 2)]
    return [104] + [ord(c) - 32 for c in text]


def code128_check(values):
    """Check value of the symbol values, start first."""
    return (values[0] + sum(i * v for i, v in enumerate(values[1:], 1))) % 103


def encode_code128(text, bad_check=False, values=None):
    """Returns (widths, text). values may give the symbol values (start first) directly."""
    if values is None:
        values = code128_values(text)
    check = code128_check(values)
    if bad_check:
        check = _wrong(check, 103)
    widths = []
    for v in values + [check, 106]:
        widths += _digits(CODE128[v])
    return widths, text


def code39_check(text):
    return CODE39_CHARS[sum(CODE39_CHARS.index(c) for c in text) % 43]


def encode_code39(text, bad_check=False, ratio=2.5):
    check = code39_check(text)
    if bad_check:
        check = CODE39_CHARS[_wrong(CODE39_CHARS.index(check), 43)]
    widths = []
    for c in '*' + text + check + '*':
        widths += [ratio if b == '1' else 1 for b in CODE39[c]]
        widths.append(1)
    return widths[:-1], text


def i2of5_check(digits):
    """Weights 3, 1 from the rightmost data digit."""
    total = sum(int(d) * (3 if i % 2 == 0 else 1) for i, d in enumerate(reversed(digits)))
    return str((10 - total % 10) % 10)


def encode_i2of5(body, bad_check=False, ratio=2.5):
    """body: an odd number of digits; the check digit makes the count even."""
    check = i2of5_check(body)
    if bad_check:
        check = str(_wrong(int(check), 10))
    code = body + check
    widths = [1, 1, 1, 1]
    for i in range(0, len(code), 2):
        bars = I2OF5[int(code[i])]
        spaces = I2OF5[int(code[i + 1])]
        for b, s in zip(bars, spaces):
            widths += [ratio if b == '1' else 1, ratio if s == '1' else 1]
    widths += [ratio, 1, 1]
    return widths, code


def encode(symbology, data, bad_check=False, ratio=2.5):
    """Widths in modules, bar first, and the text a decoder reports."""
    if symbology == EAN13:
        return encode_ean13(data, bad_check)
    if symbology == EAN8:
        return encode_ean8(data, bad_check)
    if symbology == UPCA:
        return encode_upca(data, bad_check)
    if symbology == CODE128_ID:
        return encode_code128(data, bad_check)
    if symbology == CODE39_ID:
        return encode_code39(data, bad_check, ratio)
    return encode_i2of5(data, bad_check, ratio)
