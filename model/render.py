"""Render a symbol at an angle into a 128x128 tile of 8-bit pixels."""

import math

import numpy as np

SIZE = 128
CENTRE = 63.5
HALF_LINE = 90
LINES = 15
SUPERSAMPLE = 4


def chord(angle, offset):
    """In-tile interval (u_min, u_max) of the line through the tile centre shifted by offset along n."""
    a = 2 * math.pi * angle / 1024
    d = (math.cos(a), math.sin(a))
    n = (-math.sin(a), math.cos(a))
    low, high = -HALF_LINE, HALF_LINE
    for axis in (0, 1):
        base = CENTRE + offset * n[axis]
        if abs(d[axis]) < 1e-9:
            if not 0 <= base < SIZE - 1:
                return 0.0, 0.0
            continue
        ends = sorted(((0 - base) / d[axis], (SIZE - 1 - base) / d[axis]))
        low, high = max(low, ends[0]), min(high, ends[1])
    return low, max(low, high)


def fit_module(angle, pitch, modules, quiet=8, lines_needed=7, largest=3.0):
    """Module width (pixels) at which the symbol and its quiet zones fit on the central lines."""
    half = (lines_needed - 1) // 2
    room = min(min(-u_min, u_max) for u_min, u_max in
               (chord(angle, (k - 7) * pitch / 16) for k in range(7 - half, 8 + half)))
    return min(largest, 2 * room / (modules + 2 * quiet))


def render(widths, angle, pitch, rng, module=None, reverse=False, blur=0.6, noise=3.0,
           paper=None, ink=None, shift=(0.0, 0.0), height=None):
    """widths: elements in modules, bar first. The symbol's reading axis follows the line
    direction of angle (reverse: the opposite direction), and its bars reach height pixels
    to each side of its centre line. shift moves the symbol (along the lines, across the lines) in
    pixels. Returns (pixels, module)."""
    modules = float(sum(widths))
    if module is None:
        module = fit_module(angle, pitch, modules)
    paper = rng.uniform(200, 230) if paper is None else paper
    ink = rng.uniform(20, 50) if ink is None else ink

    a = 2 * math.pi * angle / 1024
    d = np.array([math.cos(a), math.sin(a)])
    n = np.array([-d[1], d[0]])
    if reverse:
        d = -d
    if height is None:
        height = LINES * pitch / 16 / 2 + 8
    edges = np.cumsum([0.0] + [float(w) for w in widths]) * module
    start = -edges[-1] / 2

    # coverage of the bars, supersampled over each pixel
    offsets = (np.arange(SUPERSAMPLE) + 0.5) / SUPERSAMPLE - 0.5
    ys, xs = np.mgrid[0:SIZE, 0:SIZE].astype(float)
    coverage = np.zeros((SIZE, SIZE))
    for oy in offsets:
        for ox in offsets:
            px = xs + ox - CENTRE
            py = ys + oy - CENTRE
            u = px * d[0] + py * d[1] - start - shift[0]
            v = px * n[0] + py * n[1] - shift[1]
            index = np.searchsorted(edges, u, side='right') - 1
            bar = (index >= 0) & (index < len(widths)) & (index % 2 == 0) & (np.abs(v) <= height)
            coverage += bar
    coverage /= SUPERSAMPLE ** 2
    image = paper - (paper - ink) * coverage

    # optical blur and sensor noise
    if blur > 0:
        radius = int(math.ceil(3 * blur))
        taps = np.exp(-np.arange(-radius, radius + 1) ** 2 / (2 * blur * blur))
        taps /= taps.sum()
        padded = np.pad(image, radius, mode='edge')
        image = np.apply_along_axis(lambda r: np.convolve(r, taps, mode='valid'), 1, padded)
        image = np.apply_along_axis(lambda c: np.convolve(c, taps, mode='valid'), 0, image)
    image = image + rng.normal(0, noise, image.shape)
    return np.clip(np.round(image), 0, 255).astype(np.uint8), module


def noise_tile(rng, low=0, high=255):
    """Uniform random pixels: every line overflows the edge lists."""
    return rng.integers(low, high + 1, (SIZE, SIZE)).astype(np.uint8)
