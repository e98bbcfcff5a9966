"""Decoder model: ideal widths of every symbology, the counting and quiet-zone rules, rendered tiles."""

import numpy as np
import pytest

from model import bcr_model, decode, gen_cases, render, symbols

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
    assert found == [{'symbology': symbology, 'text': text}]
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
        assert found == [{'symbology': symbols.EAN13, 'text': '0' + text}]
    else:
        assert found == []


def test_ratio_and_width_tolerance():
    widths, text = symbols.encode_code39('XYZ', ratio=2.0)
    assert decode.decode_line(records(widths, scale=20), 0)[0]['text'] == 'XYZ'
    widths, text = symbols.encode_i2of5('98765', ratio=3.0)
    assert decode.decode_line(records(widths, scale=20), 0)[0]['text'] == text


def test_code128_code_sets():
    # start A, control character, CODE B, lower case, CODE C, digit pairs, FNC1 ignored
    values = [103, 33, 65, 100, 72, 99, 12, 34, 102]
    widths, _ = symbols.encode_code128('', values=values)
    assert decode.decode_line(records(widths), 0) == [{'symbology': symbols.CODE128_ID, 'text': 'A\x01h1234'}]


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
    assert found == [{'symbology': symbology, 'text': text}]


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
        assert decode.decode_line(records(thin), 0) == [{'symbology': symbols.EAN13, 'text': text}]


@pytest.mark.parametrize('angle, seed', [(128, 1), (640, 2)])
def test_rendered_ean13(angle, seed):
    """An EAN-13 at 1.5 px a module near a diagonal, blur 0.5 and noise 2.5, read on most lines where its
    quiet zone lies in the tile."""
    rng = np.random.default_rng(seed)
    widths, text = symbols.encode_ean13('590123412345')
    module = gen_cases.place(angle, gen_cases.PITCH, sum(widths), 1.6)
    pixels, _ = render.render(widths, angle, gen_cases.PITCH, rng, module=module, blur=0.5, noise=2.5)
    lines = bcr_model.tile_lines(pixels, angle, gen_cases.PITCH)
    expected = {'symbology': symbols.EAN13, 'text': text}
    read = [k for k, line in enumerate(lines) if expected in line['candidates']]
    assert len(read) >= 6
    assert all(len(line['candidates']) <= 1 for line in lines)
