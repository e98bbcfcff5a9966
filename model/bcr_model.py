"""Whole-tile model: fifteen lines, edges, decoders and the vote."""

from model import decode, edges, geometry, params, vote
from model.vote import packets  # noqa: F401

LINES = 15
DEFAULT_CONFIG = {'edge_threshold_min': 0x10, 'symbology_enable': 0x3F, 'lanes': params.LANES}


def tile_lines(pixels, angle, pitch, config=None):
    """Per line: records, overflow flag and the candidates of both directions."""
    config = dict(DEFAULT_CONFIG, **(config or {}))
    out = []
    for k in range(LINES):
        samples = geometry.line_samples(pixels, angle, pitch, k)
        records, overflow = edges.line_records(samples, config['edge_threshold_min'], lanes=config['lanes'])
        candidates = []
        for direction in (0, 1):
            candidates += decode.decode_line(records, direction, config['symbology_enable'])
        out.append({'records': records, 'overflow': overflow, 'candidates': candidates})
    return out


def run_tile(pixels, angle, pitch, config=None):
    lines = tile_lines(pixels, angle, pitch, config)
    return vote.vote_tile([line['candidates'] for line in lines])
