"""GS1-128 mark: decided by the first value after the start, cleared by every start, kept in the vote key
and sent in header bit 39."""

import pytest

from model import decode, symbols, vote

SCALE = 32
QUIET = 12


def records(*symbol_widths, scale=SCALE):
    """Each symbol (widths in modules, bar first) behind a light quiet zone, and a quiet zone at the end."""
    out = []
    for widths in symbol_widths:
        out.append(QUIET * scale)
        for i, w in enumerate(widths):
            out.append((1 - i % 2) << 15 | int(round(w * scale)))
    out.append(QUIET * scale)
    return out


def widths_of(values, bad_check=False):
    return symbols.encode_code128('', bad_check=bad_check, values=values)[0]


def read(line, direction=0):
    return [(c['text'], c['gs1']) for c in decode.decode_line(line, direction)]


def mirrored(line):
    """The line as the reverse stream reads a label printed the other way round."""
    return line[::-1]


# (01)09506000134352 (17)261231 (10)1234
GTIN_DATE_LOT = [1, 9, 50, 60, 0, 13, 43, 52, 17, 26, 12, 31, 10, 12, 34]


@pytest.mark.parametrize('values, text, mark', [
    ([105, 102, 20, 89], '2089', 1),
    ([105, 20, 89], '2089', 0),
    ([103, 93, 33, 34], '\x1dAB', 0),
    ([105, 10, 12, 102, 20, 89], '1012\x1d2089', 0),
    ([105, 102] + GTIN_DATE_LOT, '010950600013435217261231101234', 1),
    ([105, 102, 10, 100, 33, 102, 17, 23], '10A\x1d17', 1),
    ([104, 102, 65, 98, 102, 66], 'a\x1db', 1),
    ([104, 102, 102, 33], '\x1dA', 1),
    ([103, 93, 33], '\x1dA', 0),
    ([104, 33, 98, 102, 66], 'A\x1db', 0),
])
@pytest.mark.parametrize('direction', [0, 1])
def test_mark_of_first_value(values, text, mark, direction):
    # the specification's table, a set A symbol that starts with value 93 (a literal GS), and a leading
    # GS from two FNC1, which is marked
    line = records(widths_of(values))
    if direction:
        line = mirrored(line)
    assert read(line, direction) == [(text, mark)]


def test_leading_fnc1_gives_no_character():
    # string and length of release 1.2: the mark adds no character
    marked = read(records(widths_of([105, 102, 20, 89])))
    plain = read(records(widths_of([105, 20, 89])))
    assert [text for text, _ in marked] == [text for text, _ in plain] == ['2089']


def cut_widths(values):
    """Start and values without check character and stop, as a label cut short."""
    widths = []
    for value in values:
        widths += [int(c) for c in symbols.CODE128[value]]
    return widths


@pytest.mark.parametrize('first, second, text, mark', [
    (widths_of([105, 102, 20, 89], bad_check=True), [105, 20, 89], '2089', 0),
    (widths_of([105, 20, 89], bad_check=True), [105, 102, 20, 89], '2089', 1),
    (cut_widths([105, 102, 10, 12, 34]), [105, 56, 78], '5678', 0),
    (cut_widths([104, 33, 34]), [104, 102, 33, 34], 'AB', 1),
])
@pytest.mark.parametrize('direction', [0, 1])
def test_second_start_on_the_line(first, second, text, mark, direction):
    # the first symbol fails on its check character or is cut after its data, and the second start's own
    # first value decides the mark
    line = records(first, widths_of(second))
    if direction:
        line = mirrored(line)
    assert read(line, direction) == [(text, mark)]


@pytest.mark.parametrize('symbology, data', [
    (symbols.EAN13, '590123412345'), (symbols.UPCA, '03600029145'), (symbols.EAN8, '9638507'),
    (symbols.CODE39_ID, 'CODE 39'), (symbols.I2OF5_ID, '12345'), (symbols.CODE128_ID, 'Ab-42')])
@pytest.mark.parametrize('direction', [0, 1])
def test_mark_zero_elsewhere(symbology, data, direction):
    widths, _ = symbols.encode(symbology, data)
    line = records(widths)
    if direction:
        line = mirrored(line)
    found = decode.decode_line(line, direction)
    assert len(found) == 1 and found[0]['gs1'] == 0


def candidate(text, mark):
    return {'symbology': symbols.CODE128_ID, 'text': text, 'gs1': mark}


def test_vote_needs_three_lines_with_the_same_mark():
    # five lines read the string, three with each mark would be needed
    lines = [[candidate('2089', 1)]] * 2 + [[candidate('2089', 0)]] * 2 + [[]] * 11
    assert vote.vote_tile(lines) == []
    lines = [[candidate('2089', 1)]] * 3 + [[candidate('2089', 0)]] * 2 + [[]] * 10
    assert vote.vote_tile(lines) == [{'symbology': symbols.CODE128_ID, 'text': '2089', 'gs1': 1,
                                      'line_mask': 0x0007}]
    lines = [[candidate('2089', 0)]] * 2 + [[candidate('2089', 1)]] * 2 + [[candidate('2089', 0)]] + [[]] * 10
    assert vote.vote_tile(lines) == [{'symbology': symbols.CODE128_ID, 'text': '2089', 'gs1': 0,
                                      'line_mask': 0x0013}]


def test_vote_sends_both_marks():
    # a leading GS read with and without the mark, on the same three lines: two packets
    lines = [[candidate('\x1dA', 0), candidate('\x1dA', 1)]] * 3 + [[]] * 12
    results = vote.vote_tile(lines)
    assert [(r['text'], r['gs1'], r['line_mask']) for r in results] == [('\x1dA', 0, 7), ('\x1dA', 1, 7)]


def test_vote_table_counts_each_mark():
    # 32 strings with both marks fill the 64 entries, so a further string is dropped
    strings = ['%02d' % i for i in range(32)]
    line = [candidate(s, m) for s in strings for m in (0, 1)] + [candidate('99', 0)]
    results, dropped = vote.vote_tile_detail([line] * 3 + [[]] * 12)
    assert len(results) == 64 and dropped == 3


def test_packet_header_mark():
    results = [{'symbology': symbols.CODE128_ID, 'text': '2089', 'gs1': 1, 'line_mask': 0x001C},
               {'symbology': symbols.CODE128_ID, 'text': '2089', 'gs1': 0, 'line_mask': 0x001C},
               {'symbology': symbols.EAN8, 'text': '96385074', 'gs1': 0, 'line_mask': 0x7000}]
    marked, plain, ean = (words[0] for words in vote.packets(results, 0x1234))
    assert marked >> 39 == 1 and plain >> 39 == 0 and ean >> 39 == 0
    assert marked & ((1 << 39) - 1) == plain
    assert plain == 0x1234 | 3 << 16 | 4 << 19 | 0x001C << 24
