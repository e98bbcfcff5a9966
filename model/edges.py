"""Edge locator, width quantizer and edge-list streams of the lanes and the edge store."""

LIST_WORDS = 256
WIDTH_MASK = 0x7FFF
COLOUR_BAR = 1 << 15


def region_words(lanes=4):
    return LIST_WORDS // lanes


def region_records(lanes=4):
    return 2 * region_words(lanes)


def in_tile_values(samples):
    """Values of the in-tile samples of a line, which must be contiguous."""
    flags = [bool(in_tile) for in_tile, _ in samples]
    if True in flags:
        first = flags.index(True)
        last = len(flags) - 1 - flags[::-1].index(True)
        if not all(flags[first:last + 1]):
            raise ValueError("in-tile samples of a line are not contiguous")
    return [value for in_tile, value in samples if in_tile]


def sub_pixel_offset(before, centre, after):
    """Parabolic peak offset in sixteenths of a pixel, -8..8, rounded half away from zero."""
    sign = 1 if centre > 0 else -1
    a = sign * before
    b = sign * centre
    c = sign * after
    numerator = c - a
    denominator = 2 * b - a - c
    quotient = (16 * abs(numerator) + denominator) // (2 * denominator)
    return quotient if numerator >= 0 else -quotient


def locate_edges(values, threshold_min):
    """Edges of one line as (position, rising), position in sixteenths from the first value."""
    count = len(values)
    derivative = [0] + [values[j] - values[j - 1] for j in range(1, count)] + [0]

    envelope = 0
    pending = None
    edges = []
    for step in range(1, count + 1):
        peak = step - 1
        before = derivative[peak - 1] if peak >= 1 else 0
        centre = derivative[peak]
        after = derivative[step]
        amplitude = abs(centre)

        # peak rule and adaptive threshold
        shape = amplitude > abs(before) and amplitude >= abs(after)
        threshold = max(threshold_min, envelope >> 2)
        candidate = shape and amplitude >= threshold
        decayed = envelope - (envelope >> 4)
        envelope = amplitude if candidate and amplitude > decayed else decayed
        if not candidate:
            continue

        # one edge per polarity change, the strongest candidate wins
        position = 16 * peak - 8 + sub_pixel_offset(before, centre, after)
        rising = centre > 0
        if pending is None:
            pending = (position, rising, amplitude)
        elif pending[1] == rising:
            if amplitude > pending[2]:
                pending = (position, rising, amplitude)
        else:
            edges.append(pending[:2])
            pending = (position, rising, amplitude)

    if pending is not None:
        edges.append(pending[:2])
    return edges


def element_records(values, edges):
    """Element records (colour and width) of a line from its edges."""
    if not values:
        return []
    end_position = 16 * (len(values) - 1)
    records = []
    previous = 0
    for position, rising in edges:
        records.append((COLOUR_BAR if rising else 0) | (position - previous))
        previous = position
    trailing_bar = bool(edges) and not edges[-1][1]
    records.append((COLOUR_BAR if trailing_bar else 0) | (end_position - previous))
    return records


def line_records(samples, threshold_min, lanes=4):
    """Records of one scanline as written to the edge list, and the overflow flag."""
    values = in_tile_values(samples)
    records = element_records(values, locate_edges(values, threshold_min))
    limit = region_records(lanes)
    return records[:limit], len(records) > limit


def region_words_of(records):
    """Edge-list words of a line, two records a word."""
    words = []
    for index in range(0, len(records), 2):
        high = records[index + 1] if index + 1 < len(records) else 0
        words.append((high << 16) | records[index])
    return words


def element_stream(lines, direction):
    """Beats of one element stream for a batch.

    lines holds (line_index, records) for every lane that carried a line, in lane order. A beat is a dict
    with colour, width, first, last, empty and line.
    """
    beats = []
    for line, records in lines:
        if not records:
            beats.append(dict(colour=0, width=0, first=1, last=1, empty=1, line=line))
            continue
        ordered = records if direction == 0 else records[::-1]
        for index, record in enumerate(ordered):
            beats.append(dict(colour=record >> 15, width=record & WIDTH_MASK, first=int(index == 0),
                              last=int(index == len(ordered) - 1), empty=0, line=line))
    return beats
