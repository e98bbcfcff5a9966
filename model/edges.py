"""Edge locator, width quantizer and edge-list streams of the lanes and the edge store."""

LIST_WORDS = 256
WIDTH_MASK = 0x7FFF
COLOUR_BAR = 1 << 15

# record budget: credits that a line starts with and holds at most
CREDIT_BURST = 6


def region_words(lanes=4):
    return LIST_WORDS // lanes


def region_records(lanes=4):
    return 2 * region_words(lanes)


def credit_period(lanes=4):
    """Steps over which a lane earns two record credits, so that LANES lanes write a word a cycle at most."""
    return max(4, lanes)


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
    return [edge[:2] for edge in committed_edges(values, threshold_min)]


def committed_edges(values, threshold_min):
    """Edges as (position, rising, step), step being the derivative step that commits the edge.

    The edge held at the end of the run is committed after the last step and gets step len(values) + 1.
    """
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

        # signed peak rule and adaptive threshold
        if centre > 0:
            shape = centre > before and centre >= after
        else:
            shape = centre < 0 and centre < before and centre <= after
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
            edges.append(pending[:2] + (step,))
            pending = (position, rising, amplitude)

    if pending is not None:
        edges.append(pending[:2] + (count + 1,))
    return edges


def element_records(values, edges):
    """Element records (colour and width) of a line from its edges."""
    if not values:
        return []
    end_position = 16 * (len(values) - 1)
    records = []
    previous = 0
    for position, rising, *_ in edges:
        records.append((COLOUR_BAR if rising else 0) | (position - previous))
        previous = position
    trailing_bar = bool(edges) and not edges[-1][1]
    records.append((COLOUR_BAR if trailing_bar else 0) | (end_position - previous))
    return records


def credit_steps(count, lanes=4):
    """Steps 1..count at which a lane earns a record credit."""
    period = credit_period(lanes)
    return [step for step in range(1, count + 1) if (2 * step) // period > (2 * step - 2) // period]


def budget_records(commit_steps, count, lanes=4, burst=CREDIT_BURST):
    """Number of leading records that the credit budget lets through.

    Record k leaves at commit_steps[k]; the trailing record comes after every step. A line starts with
    burst credits, earns one at each credit step up to burst, and each record spends one. The first
    record without a credit and every record after it are dropped.
    """
    credits = burst
    earned = iter(credit_steps(count, lanes))
    next_credit = next(earned, None)
    for kept, step in enumerate(commit_steps):
        while next_credit is not None and next_credit <= step:
            credits = min(burst, credits + 1)
            next_credit = next(earned, None)
        if credits == 0:
            return kept
        credits -= 1
    return len(commit_steps)


def line_records(samples, threshold_min, lanes=4, burst=CREDIT_BURST):
    """Records of one scanline as written to the edge list, and the overflow flag."""
    values = in_tile_values(samples)
    edges = committed_edges(values, threshold_min)
    records = element_records(values, edges)
    commit_steps = [edge[2] for edge in edges] + [len(values) + 2] if values else []
    limit = min(region_records(lanes), budget_records(commit_steps, len(values), lanes, burst))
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
