"""Encode then decode every symbology on ideal widths."""

import pytest

from model import decode, symbols

CASES = [
    (symbols.EAN13, '590123412345', '5901234123457'),
    (symbols.EAN13, '400638133393', '4006381333931'),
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
