"""Vote over the candidates of one tile: a result once three distinct lines agree."""

TABLE_ENTRIES = 64
AGREEMENT = 3


def vote_tile_detail(lines, table_entries=TABLE_ENTRIES):
    """lines[k] holds the candidates of line k. Returns (results, dropped candidates).

    The vote unit takes the beats line by line, and within a line forward before reverse in decoder
    order, which is the order of lines[k]; masks and drops depend on it. The key holds the GS1-128 mark,
    so the same text with both marks gives two entries.
    """
    table = {}
    results = []
    dropped = 0
    for line, candidates in enumerate(lines):
        for candidate in candidates:
            key = (candidate['symbology'], candidate['text'], candidate['gs1'])
            if key not in table:
                if len(table) == table_entries:
                    dropped += 1
                    continue
                table[key] = 0
            mask = table[key]
            if mask >> line & 1:
                continue
            table[key] = mask | 1 << line
            if bin(mask).count('1') == AGREEMENT - 1:
                results.append({'symbology': key[0], 'text': key[1], 'gs1': key[2], 'line_mask': table[key]})
    return results, dropped


def vote_tile(lines):
    return vote_tile_detail(lines)[0]


def packets(results, tile_tag):
    """Five 64-bit words per result: header and four character beats (unused beats 0). Header bit 39 is
    the GS1-128 mark, bits 63:40 are 0."""
    out = []
    for result in results:
        text = result['text'].encode('ascii')
        header = (tile_tag & 0xFFFF) | result['symbology'] << 16 | len(text) << 19 | result['line_mask'] << 24
        header |= result['gs1'] << 39
        words = [header]
        for beat in range(4):
            word = 0
            for i, c in enumerate(text[8 * beat:8 * beat + 8]):
                word |= c << (8 * i)
            words.append(word)
        out.append(words)
    return out
