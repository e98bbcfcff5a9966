"""Decoder model: ideal widths of every symbology, the counting and quiet-zone rules, rendered tiles."""

import numpy as np
import pytest

from model import bcr_model, decode, gen_cases, render, symbols, vote

CASES = [
    (symbols.EAN13, '590123412345', '5901234123457'),
    (symbols.EAN13, '400638133393', '4006381333931'),
    (symbols.EAN13, '127827812345', '1278278123458'),
    (symbols.EAN13, '128212345678', '1282123456783'),
    (symbols.UPCA, '03600029145', '036000291452'),
    (symbols.EAN8, '9638507', '96385074'),
    (symbols.CODE128_ID, 'Hello-128', 'Hello-128'),
    (symbols.CODE128_ID, '12345678', '12345678'),
    (symbols.CODE39_ID, 'CODE 39', 'CODE 39'),
    (symbols.CODE39_ID, 'AB-12.$', 'AB-12.$'),
    (symbols.I2OF5_ID, '12345', '123457'),
    (symbols.I2OF5_ID, '1234567890123', '12345678901231'),
]

SCALE = 32


def records(widths, quiet=12, scale=SCALE):
    """Light quiet zone, the symbol (bar first), light quiet zone, as 16-bit records."""
    out = [quiet * scale]
    for i, w in enumerate(widths):
        colour = 1 if i % 2 == 0 else 0
        out.append(colour << 15 | int(round(w * scale)))
    out.append(quiet * scale)
    return out


@pytest.mark.parametrize('symbology, data, text', CASES)
@pytest.mark.parametrize('direction', [0, 1])
def test_round_trip(symbology, data, text, direction):
    widths, expected = symbols.encode(symbology, data)
    assert expected == text
    line = records(widths)
    if direction:
        line = line[::-1]
    found = decode.decode_line(line, direction)
    assert found == [{'symbology': symbology, 'text': text, 'gs1': 0}]
    assert decode.decode_line(line, 1 - direction) == []


@pytest.mark.parametrize('symbology, data, text', CASES)
def test_bad_check_rejected(symbology, data, text):
    widths, _ = symbols.encode(symbology, data, bad_check=True)
    assert decode.decode_line(records(widths), 0) == []


@pytest.mark.parametrize('symbology, data, text', CASES)
def test_symbology_disabled(symbology, data, text):
    widths, _ = symbols.encode(symbology, data)
    enable = 0x3F & ~(1 << symbology)
    found = decode.decode_line(records(widths), 0, enable)
    if symbology == symbols.UPCA:
        assert found == [{'symbology': symbols.EAN13, 'text': '0' + text, 'gs1': 0}]
    else:
        assert found == []


def test_ratio_and_width_tolerance():
    widths, text = symbols.encode_code39('XYZ', ratio=2.0)
    assert decode.decode_line(records(widths, scale=20), 0)[0]['text'] == 'XYZ'
    widths, text = symbols.encode_i2of5('98765', ratio=3.0)
    assert decode.decode_line(records(widths, scale=20), 0)[0]['text'] == text


def test_code128_code_sets():
    # start A, control character, CODE B, lower case, CODE C, digit pairs, FNC1 as GS
    values = [103, 33, 65, 100, 72, 99, 12, 34, 102]
    widths, _ = symbols.encode_code128('', values=values)
    assert decode.decode_line(records(widths), 0) == [{'symbology': symbols.CODE128_ID, 'text': 'A\x01h1234\x1d', 'gs1': 0}]


def code128_read(values, direction=0):
    widths, _ = symbols.encode_code128('', values=values)
    line = records(widths)
    if direction:
        line = line[::-1]
    return [c['text'] for c in decode.decode_line(line, direction)]


# (01)09506000134352 (17)261231 (10)1234
GTIN_DATE_LOT = [1, 9, 50, 60, 0, 13, 43, 52, 17, 26, 12, 31, 10, 12, 34]


@pytest.mark.parametrize('direction', [0, 1])
def test_fnc1_thirty_digits(direction):
    # no separator: the release 1.1 string, exactly 30 characters
    assert code128_read([105, 102] + GTIN_DATE_LOT, direction) == ['010950600013435217261231101234']


@pytest.mark.parametrize('direction', [0, 1])
def test_fnc1_separator_over_limit(direction):
    # (01)09506000134352 (10)1234 GS (17)261231: 31 characters, read as 30 digits by release 1.1
    values = [105, 102, 1, 9, 50, 60, 0, 13, 43, 52, 10, 12, 34, 102, 17, 26, 12, 31]
    assert code128_read(values, direction) == []
    assert code128_read(values[:13] + values[14:], direction) == ['010950600013435210123417261231']


def test_fnc1_separator_at_limit():
    # 28 digits, GS and A make 30 characters; one more is rejected
    pairs = [10, 12, 34, 56, 78, 90, 12, 34, 56, 78, 90, 12, 34, 56]
    digits = ''.join('%02d' % pair for pair in pairs)
    assert code128_read([105, 102] + pairs + [102, 100, 33]) == [digits + decode.GS + 'A']
    assert code128_read([105, 102] + pairs + [102, 100, 33, 34]) == []


@pytest.mark.parametrize('direction', [0, 1])
def test_fnc1_check_value_102(direction):
    # SSCC (00)006141410000001842: the check value is 102 and adds nothing
    values = [105, 102, 0, 0, 61, 41, 41, 0, 0, 0, 18, 42]
    assert symbols.code128_check(values) == 102
    assert code128_read(values, direction) == ['00006141410000001842']


@pytest.mark.parametrize('values, text', [
    ([105, 10, 12, 102, 20, 89], '1012\x1d2089'),
    ([105, 102, 10, 100, 33, 102, 17, 23], '10A\x1d17'),
    ([104, 102, 33, 102, 34], 'A\x1dB'),
    ([103, 102, 33, 102, 34], 'A\x1dB'),
    ([104, 102, 65, 98, 102, 66], 'a\x1db'),
    ([103, 33, 98, 102, 66], 'A\x1d\x02'),
    ([104, 102, 102, 33], '\x1dA'),
    ([103, 102, 33], 'A'),
])
def test_fnc1_separator(values, text):
    # code sets C, B and A; after SHIFT, which the FNC1 uses up; a second FNC1 right after the first
    assert code128_read(values) == [text]


def test_fnc1_vote_and_packet():
    # the same digits with and without GS are two strings
    separated = {'symbology': symbols.CODE128_ID, 'text': '12\x1d34', 'gs1': 0}
    plain = {'symbology': symbols.CODE128_ID, 'text': '1234', 'gs1': 0}
    results = vote.vote_tile([[separated, plain]] * 3 + [[]] * 12)
    assert [r['text'] for r in results] == ['12\x1d34', '1234']
    words = vote.packets(results[:1], 0)[0]
    assert words[0] >> 19 & 31 == 5
    assert words[1:] == [0x34331D3231, 0, 0, 0]


def test_empty_and_noise():
    assert decode.decode_line([], 0) == []
    assert decode.decode_line([0x1000, 0x8010, 0x0010], 1) == []


def test_module_boundaries():
    # boundaries between legal counts sit an eighth of a module closer to 3.5 than plain rounding
    frame = 7
    for modules, count in [(2.6, 2), (2.625, 3), (3.49, 3), (3.5, 4), (4.37, 4), (4.375, 5), (5.49, 5)]:
        assert decode.quantize(int(modules * 800), frame * 100 * 8, frame, 5) == count
    assert decode.quantize(1490, 7000, 7, 5) is None
    assert decode.quantize(5500, 7000, 7, 5) is None
    for modules, count in [(2.62, 2), (4.375, 5), (5.37, 5), (5.375, 6), (6.375, 7), (7.49, 7)]:
        assert decode.quantize(int(modules * 800), 11 * 800, 11, 7) == count
    assert decode.quantize(7500, 11000, 11, 7) is None


def compressed(widths, narrow, wide):
    """Widths as blur and sampling near 1.5 px a module leave them: narrow elements wider, wide ones
    narrower."""
    return [w + narrow if w == 1 else w - wide if w >= 3 else w for w in widths]


@pytest.mark.parametrize('symbology, data, text', CASES)
def test_compressed_widths(symbology, data, text):
    widths, _ = symbols.encode(symbology, data)
    found = decode.decode_line(records(compressed(widths, 0.15, 0.3)), 0)
    assert found == [{'symbology': symbology, 'text': text, 'gs1': 0}]


@pytest.mark.parametrize('symbology, data, quiet', [
    (symbols.EAN13, '590123412345', 5), (symbols.EAN8, '9638507', 5), (symbols.CODE128_ID, 'AB', 5),
    (symbols.CODE39_ID, 'AB', 5), (symbols.I2OF5_ID, '12345', 5)])
def test_quiet_zone(symbology, data, quiet):
    # at least five modules (Code 39: a third of the start character, five narrow modules at ratio 3)
    widths, text = symbols.encode(symbology, data, ratio=3.0)
    assert decode.decode_line(records(widths, quiet=quiet), 0)
    line = records(widths, quiet=quiet)
    line[0] -= 1
    assert decode.decode_line(line, 0) == []


def test_ean_class_g_ambiguity():
    # class G 1, 2, 7 and 8 (bars of 4 and 2 modules) with every bar 0.3 module narrower
    for data in ('127827812345', '128212345678'):
        widths, text = symbols.encode_ean13(data)
        thin = [w + (-0.3 if i % 2 == 0 else 0.3) for i, w in enumerate(widths)]
        assert decode.decode_line(records(thin), 0) == [{'symbology': symbols.EAN13, 'text': text, 'gs1': 0}]


@pytest.mark.parametrize('angle, seed', [(128, 1), (640, 2)])
def test_rendered_ean13(angle, seed):
    """An EAN-13 at 1.5 px a module near a diagonal, blur 0.5 and noise 2.5, read on most lines where its
    quiet zone lies in the tile."""
    rng = np.random.default_rng(seed)
    widths, text = symbols.encode_ean13('590123412345')
    module = gen_cases.place(angle, gen_cases.PITCH, sum(widths), 1.6)
    pixels, _ = render.render(widths, angle, gen_cases.PITCH, rng, module=module, blur=0.5, noise=2.5)
    lines = bcr_model.tile_lines(pixels, angle, gen_cases.PITCH)
    expected = {'symbology': symbols.EAN13, 'text': text, 'gs1': 0}
    read = [k for k, line in enumerate(lines) if expected in line['candidates']]
    assert len(read) >= 6
    assert all(len(line['candidates']) <= 1 for line in lines)


@pytest.mark.parametrize('values', [
    [104, 100, 58],           # START B, FNC4, 'Z'
    [103, 101, 49],           # START A, FNC4, 'Q'
    [104, 33, 98, 101, 49],   # FNC4 of set A after SHIFT in set B
    [103, 33, 98, 100, 58],   # FNC4 of set B after SHIFT in set A
    [104, 58, 100],           # FNC4 as the last data value
])
def test_code128_fnc4_not_read(values):
    assert code128_read(values) == []


@pytest.mark.parametrize('check', [100, 101])
def test_code128_check_value_of_fnc4(check):
    # The check character is never interpreted, so a check value of 100 or 101 reads
    for second in range(95):
        values = [104, 33, second]
        if symbols.code128_check(values) == check:
            break
    assert symbols.code128_check(values) == check
    assert code128_read(values) == ['A' + chr(second + 32)]
