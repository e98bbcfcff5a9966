"""Scanline geometry, tile bank map and the cycle model of the lane memory path."""

import math

LINES = 15
LINE_SAMPLES = 181
ORIGIN = 65024          # 63.5 pixels, 10 fraction bits
CACHE_ROWS = 4          # word cache: 4 rows x 2 word columns, direct mapped
PORT_DEPTH = 2          # request register plus one waiting request, per port
FIFO_DEPTH = 4          # samples between lookup and pixel select
FILL_DELAY = 4          # grant in cycle 0, word cache written at the end of cycle 4
OUTPUT_LATENCY = 3      # pixel select, two resampler stages, then the output flop
START_LATENCY = 1       # line_start to the first lookup
SETUP_LATENCY = 7       # line setup: setup_valid in cycle 0, result_valid in cycle 7

SIN = [round(1024 * math.sin(2 * math.pi * i / 1024)) for i in range(1024)]

# bank skew by row pair (0 = the plain map); chosen by the orientation sweep
SKEW = 0


def _wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cos_of(angle):
    return SIN[(angle + 256) & 1023]


def sin_of(angle):
    return SIN[angle & 1023]


def line_setup(angle, pitch, k):
    """Start (20-bit) and step (12-bit) of line k, signed, 10 fraction bits."""
    dx = cos_of(angle)
    dy = sin_of(angle)
    pstep_x = (pitch * -dy) >> 4
    pstep_y = (pitch * dx) >> 4
    start_x = ORIGIN + (k - 7) * pstep_x - 90 * dx
    start_y = ORIGIN + (k - 7) * pstep_y - 90 * dy
    return _wrap(start_x, 20), _wrap(start_y, 20), _wrap(dx, 12), _wrap(dy, 12)


def sample_position(start, step, t):
    return _wrap(start + t * step, 20)


def interpolate(p00, p10, p01, p11, fx, fy):
    top = (p00 << 4) + (p10 - p00) * fx
    bottom = (p01 << 4) + (p11 - p01) * fx
    return ((top << 4) + (bottom - top) * fy + 128) >> 8


def sample_at(pixels, x, y):
    """(in_tile, value) of the sample at position (x, y)."""
    xi = x >> 10
    yi = y >> 10
    if not (0 <= xi <= 126 and 0 <= yi <= 126):
        return 0, 0
    fx = (x >> 6) & 15
    fy = (y >> 6) & 15
    p00 = int(pixels[yi][xi])
    p10 = int(pixels[yi][xi + 1])
    p01 = int(pixels[yi + 1][xi])
    p11 = int(pixels[yi + 1][xi + 1])
    return 1, interpolate(p00, p10, p01, p11, fx, fy)


def line_samples(pixels, angle, pitch, k):
    start_x, start_y, step_x, step_y = line_setup(angle, pitch, k)
    samples = []
    for t in range(LINE_SAMPLES):
        x = sample_position(start_x, step_x, t)
        y = sample_position(start_y, step_y, t)
        samples.append(sample_at(pixels, x, y))
    return samples


def skew_of(y, skew=None):
    skew = SKEW if skew is None else skew
    if skew == 0:
        return 0
    if skew == 1:
        return (y >> 1) & 3
    if skew == 2:
        return ((y >> 1) & 1) << 1
    if skew == 3:
        return (y >> 3) & 3
    raise ValueError("unknown skew")


def bank_of(y, w, skew=None):
    return ((y & 1) << 2) | ((w ^ skew_of(y, skew)) & 3)


def port_of(y, w, skew=None):
    """Request port of a word: bank bit 0, the word parity under the plain map."""
    return bank_of(y, w, skew) & 1


def bank_address_of(y, w):
    return ((y >> 1) << 2) | (w >> 2)


def tile_words(pixels):
    """Beat words of a tile in beat order: beat b holds row b >> 4, word b & 15."""
    words = []
    for b in range(2048):
        y, w = b >> 4, b & 15
        word = 0
        for i in range(8):
            word |= int(pixels[y][8 * w + i]) << (8 * i)
        words.append(word)
    return words


# ---------------------------------------------------------------------------------------------
# cycle model of the lane fetch path and the bank arbiter, register for register

def line_words(start_x, start_y, step_x, step_y):
    """Per sample: None when out of the tile, else the list of (row, word) it reads, in
    lookup order (row yi first, then yi + 1; word w0 before w1)."""
    result = []
    for t in range(LINE_SAMPLES):
        x = sample_position(start_x, step_x, t)
        y = sample_position(start_y, step_y, t)
        xi, yi = x >> 10, y >> 10
        if not (0 <= xi <= 126 and 0 <= yi <= 126):
            result.append(None)
            continue
        columns = [xi >> 3] if (xi & 7) != 7 else [xi >> 3, (xi >> 3) + 1]
        result.append([(r, c) for r in (yi, yi + 1) for c in columns])
    return result


class LaneFetch:
    """The lane fetch path from line_start to the output flop, at cycle level."""

    def __init__(self, words, skew):
        self.words = words
        self.skew = skew
        self.next_t = 0                     # stepper: sample at lookup
        self.stepper_valid = True
        self.retire_t = 0
        entries = 2 * CACHE_ROWS
        self.allocated = [False] * entries
        self.tag = [None] * entries
        self.filled = [False] * entries
        self.used = [False] * entries
        self.last_user = [0] * entries
        self.port = [[], []]                # entries (bank, address, slot)
        self.delay = [[None] * FILL_DELAY for _ in range(2)]
        self.fifo = []                      # sample indices
        self.output_time = {}

    @staticmethod
    def slot_of(row, column):
        return ((row % CACHE_ROWS) << 1) | (column & 1)

    def requests(self):
        return [self.port[p][0] if self.port[p] else None for p in range(2)]

    def busy(self):
        return (self.stepper_valid or self.port[0] or self.port[1] or self.fifo
                or any(d is not None for p in range(2) for d in self.delay[p]))

    def reading(self):
        return self.stepper_valid or bool(self.port[0]) or bool(self.port[1])

    def clock(self, cycle, grants):
        """One clock edge; grants[p] is the arbiter's answer to this cycle's request of port p."""
        allocated = list(self.allocated)
        tag = list(self.tag)
        filled = list(self.filled)
        used = list(self.used)
        last_user = list(self.last_user)

        # pixel select: the oldest sample leaves once its words are filled
        fifo = list(self.fifo)
        retire_t = self.retire_t
        if self.fifo:
            t = self.fifo[0]
            needed = self.words[t] or []
            if all(self.filled[self.slot_of(r, c)] for r, c in needed):
                fifo.pop(0)
                retire_t += 1
                self.output_time[t] = cycle + OUTPUT_LATENCY

        # fills: the last delay stage writes the cache
        delay = [[None] + self.delay[p][:-1] for p in range(2)]
        for p in range(2):
            fill = self.delay[p][-1]
            if fill is not None:
                assert allocated[fill] and not filled[fill]
                filled[fill] = True
            if grants[p]:
                delay[p][0] = self.port[p][0][2]

        ports = [list(self.port[p]) for p in range(2)]
        for p in range(2):
            if grants[p]:
                ports[p].pop(0)

        # lookup: reads this cycle's registers, writes at the edge
        accept = False
        if self.stepper_valid:
            t = self.next_t
            needed = self.words[t] or []
            pushed = [False, False]
            ready = True
            for r, c in needed:
                s = self.slot_of(r, c)
                key = (r // CACHE_ROWS, c >> 1)
                if self.allocated[s] and self.tag[s] == key:
                    continue
                p = port_of(r, c, self.skew)
                busy = self.used[s] and self.last_user[s] >= self.retire_t
                if not busy and len(self.port[p]) < PORT_DEPTH and not pushed[p]:
                    allocated[s] = True
                    tag[s] = key
                    filled[s] = False
                    ports[p].append((bank_of(r, c, self.skew), bank_address_of(r, c), s))
                    pushed[p] = True
                else:
                    ready = False
            if ready and len(self.fifo) < FIFO_DEPTH:
                accept = True
                for r, c in needed:
                    s = self.slot_of(r, c)
                    used[s] = True
                    last_user[s] = t
                fifo.append(t)

        if accept:
            self.next_t += 1
            self.stepper_valid = self.next_t < LINE_SAMPLES

        self.allocated, self.tag, self.filled = allocated, tag, filled
        self.used, self.last_user = used, last_user
        self.port, self.delay, self.fifo, self.retire_t = ports, delay, fifo, retire_t


class Arbiter:
    """One grant per bank a cycle, rotating priority, equal addresses share the read."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.pointer = [0] * 8

    def grant(self, requests):
        """requests[j][p] is None or (bank, address, slot); port p asks only banks of word
        parity p. Returns grants[j][p]."""
        grants = [[False, False] for _ in range(self.lanes)]
        for b in range(8):
            p = b & 1
            asking = [j for j in range(self.lanes)
                      if requests[j][p] is not None and requests[j][p][0] == b]
            if not asking:
                continue
            order = sorted(asking, key=lambda j: (j - self.pointer[b]) % self.lanes)
            winner = order[0]
            address = requests[winner][p][1]
            for j in asking:
                if requests[j][p][1] == address:
                    grants[j][p] = True
            self.pointer[b] = (winner + 1) % self.lanes
        return grants


def batch_cycles(line_parameters, skew=None, limit=20000, arbiter=None):
    """Cycles from the first line_start of a batch to the last sample_valid of the batch.

    line_parameters holds the (start_x, start_y, step_x, step_y) of each lane's line, or None for
    an idle lane. Lane j gets line_start SETUP_LATENCY + 1 cycles after lane j - 1, as the
    sequencer runs one line setup at a time. Returns (cycles, per-lane cycles of the line)."""
    skew = SKEW if skew is None else skew
    lanes = len(line_parameters)
    # the arbiter's priority pointers carry over from the batch before, as in the RTL
    arbiter = arbiter or Arbiter(lanes)
    fetch = [None] * lanes
    start_cycle = [None] * lanes
    stagger = SETUP_LATENCY + 1
    for j, parameters in enumerate(line_parameters):
        if parameters is not None:
            start_cycle[j] = j * stagger
    cycle = 0
    while cycle < limit:
        for j in range(lanes):
            if start_cycle[j] is not None and cycle == start_cycle[j] + START_LATENCY:
                fetch[j] = LaneFetch(line_words(*line_parameters[j]), skew)
        requests = [fetch[j].requests() if fetch[j] else [None, None] for j in range(lanes)]
        grants = arbiter.grant(requests)
        for j in range(lanes):
            if fetch[j]:
                fetch[j].clock(cycle, grants[j])
        cycle += 1
        started = [j for j in range(lanes) if start_cycle[j] is not None]
        if all(fetch[j] is not None and not fetch[j].busy() for j in started):
            break
    per_lane = []
    for j in range(lanes):
        if fetch[j] is None:
            per_lane.append(None)
            continue
        last = fetch[j].output_time[LINE_SAMPLES - 1]
        per_lane.append(last + 1 - start_cycle[j])
    end = max(fetch[j].output_time[LINE_SAMPLES - 1] + 1 for j in range(lanes) if fetch[j])
    return end, per_lane


def tile_scan_cycles(angle, pitch, lanes=4, skew=None):
    """Sampling cycles of a tile: the sum over batches of batch_cycles, lines k = 0..14 handed
    to lanes in order. Sequencer and edge-writer overheads between batches are not included."""
    total = 0
    arbiter = Arbiter(lanes)
    for first in range(0, LINES, lanes):
        parameters = []
        for j in range(lanes):
            k = first + j
            parameters.append(line_setup(angle, pitch, k) if k < LINES else None)
        cycles, _ = batch_cycles(parameters, skew, arbiter=arbiter)
        total += cycles
    return total
