#!/usr/bin/env python3
"""Pins of the narrow revision against those of the base revision.

Usage: scripts/compare_pins.py BASE.def NARROW.def
"""

import re
import sys

# Orientations of DEF as maps of a shape's corner about the pin's placement point
ORIENTATIONS = {
    'N': lambda x, y: (x, y),
    'W': lambda x, y: (-y, x),
    'S': lambda x, y: (-x, -y),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}

# Pin options that carry no geometry, with the number of values each takes
PLAIN_OPTIONS = {'NET': 1, 'DIRECTION': 1, 'USE': 1, 'SUPPLYSENSITIVITY': 1, 'GROUNDSENSITIVITY': 1}


class Unreadable(Exception):
    pass


def tokens_of(text):
    return re.findall(r'\(|\)|[^\s()]+', text)


def point(tokens, at):
    if tokens[at] != '(' or tokens[at + 3] != ')':
        raise Unreadable('expected a point at %s' % ' '.join(tokens[at:at + 4]))
    return int(tokens[at + 1]), int(tokens[at + 2]), at + 4


def read_pin(statement):
    """Name, use, and the shapes of a pin as (layer, x0, y0, x1, y1) in DEF units."""
    tokens = tokens_of(statement)
    if len(tokens) < 2 or tokens[0] != '-':
        raise Unreadable('pin statement does not start with a name: %s' % statement.strip()[:80])
    name = tokens[1].replace('\\', '')
    use = 'SIGNAL'
    ports = [[[], None]]
    at = 2
    while at < len(tokens):
        if tokens[at] != '+':
            raise Unreadable('%s: unexpected %s' % (name, tokens[at]))
        keyword = tokens[at + 1]
        at += 2
        if keyword == 'USE':
            use = tokens[at]
        if keyword in PLAIN_OPTIONS:
            at += PLAIN_OPTIONS[keyword]
        elif keyword == 'SPECIAL':
            pass
        elif keyword == 'PORT':
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif keyword == 'LAYER':
            layer = tokens[at]
            at += 1
            while tokens[at] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                at += 2
            x0, y0, at = point(tokens, at)
            x1, y1, at = point(tokens, at)
            ports[-1][0].append((layer, x0, y0, x1, y1))
        elif keyword in ('PLACED', 'FIXED', 'COVER'):
            x, y, at = point(tokens, at)
            orientation = tokens[at]
            if orientation not in ORIENTATIONS:
                raise Unreadable('%s: unknown orientation %s' % (name, orientation))
            ports[-1][1] = (x, y, orientation)
            at += 1
        else:
            raise Unreadable('%s: pin option %s is not read by this comparison' % (name, keyword))
    shapes = []
    for port_shapes, placement in ports:
        if port_shapes and placement is None:
            return name, use, None
        for layer, x0, y0, x1, y1 in port_shapes:
            x, y, orientation = placement
            corners = [ORIENTATIONS[orientation](cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
            xs = sorted(x + cx for cx, _ in corners)
            ys = sorted(y + cy for _, cy in corners)
            shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    return name, use, sorted(shapes)


def read_def(path):
    """Units, die box and pins of a DEF."""
    try:
        with open(path) as f:
            text = f.read()
    except OSError as error:
        raise Unreadable(str(error))
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    die = re.search(r'^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;', text, re.M)
    section = re.search(r'^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS', text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable('%s lacks its units, a rectangular die area or the pins' % path)
    pins = {}
    for statement in section.group(2).split(';'):
        if not statement.strip():
            continue
        name, use, shapes = read_pin(statement)
        if name in pins:
            raise Unreadable('%s: pin %s is given twice' % (path, name))
        pins[name] = (use, shapes)
    if len(pins) != int(section.group(1)):
        raise Unreadable('%s: %d pins read, the section announces %s' % (path, len(pins), section.group(1)))
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def edge_of(shapes, die):
    """The edge of the die that every shape of a pin touches, or None."""
    x0, y0, x1, y1 = die
    for edge, touches in (('north', lambda s: s[4] == y1), ('south', lambda s: s[2] == y0),
                          ('east', lambda s: s[3] == x1), ('west', lambda s: s[1] == x0)):
        if all(touches(shape) for shape in shapes):
            return edge
    return None


def describe(shapes, units):
    return ', '.join('%s (%.3f %.3f) (%.3f %.3f)' % (layer, x0 / units, y0 / units, x1 / units, y1 / units)
                     for layer, x0, y0, x1, y1 in shapes)


def compare(base_path, narrow_path):
    base_units, base_die, base_pins = read_def(base_path)
    narrow_units, narrow_die, narrow_pins = read_def(narrow_path)
    if base_units != narrow_units:
        raise Unreadable('the DEFs have different units (%d and %d)' % (base_units, narrow_units))
    units = base_units
    misses = []

    # Outline: the narrow die keeps the west edge and the height
    if (narrow_die[0], narrow_die[1], narrow_die[3]) != (base_die[0], base_die[1], base_die[3]):
        misses.append('outline: the narrow die %s does not keep the west edge and height of the base die %s'
                      % (narrow_die, base_die))
    shift = narrow_die[2] - base_die[2]

    # The same pins in both
    for name in sorted(set(base_pins) - set(narrow_pins)):
        misses.append('%s is missing from the narrow layout' % name)
    for name in sorted(set(narrow_pins) - set(base_pins)):
        misses.append('%s is missing from the base layout' % name)

    counts = {}
    east = {'base': [], 'narrow': []}
    for name in sorted(set(base_pins) & set(narrow_pins)):
        base_use, base_shapes = base_pins[name]
        narrow_use, narrow_shapes = narrow_pins[name]
        if base_use in ('POWER', 'GROUND') or narrow_use in ('POWER', 'GROUND'):
            if base_use != narrow_use:
                misses.append('%s is %s in the base layout and %s in the narrow one' % (name, base_use, narrow_use))
            counts['supply'] = counts.get('supply', 0) + 1
            continue
        if not base_shapes or not narrow_shapes:
            misses.append('%s is not placed in the %s layout' % (name, 'base' if not base_shapes else 'narrow'))
            continue
        edge = edge_of(base_shapes, base_die)
        narrow_edge = edge_of(narrow_shapes, narrow_die)
        if edge is None:
            misses.append('%s is on no edge of the base die: %s' % (name, describe(base_shapes, units)))
            continue
        counts[edge] = counts.get(edge, 0) + 1
        if narrow_edge != edge:
            misses.append('%s is on the %s edge in the base layout and on %s in the narrow one'
                          % (name, edge, 'the %s edge' % narrow_edge if narrow_edge else 'no edge'))
            continue
        if edge == 'east':
            moved = sorted((layer, x0 + shift, y0, x1 + shift, y1) for layer, x0, y0, x1, y1 in base_shapes)
            if narrow_shapes != moved:
                misses.append('%s does not move with the east edge: base %s, narrow %s'
                              % (name, describe(base_shapes, units), describe(narrow_shapes, units)))
            east['base'].append((base_shapes[0][2], name))
            east['narrow'].append((narrow_shapes[0][2], name))
        else:
            if narrow_shapes != base_shapes:
                misses.append('%s differs: base %s, narrow %s'
                              % (name, describe(base_shapes, units), describe(narrow_shapes, units)))
            if any(shape[3] > narrow_die[2] for shape in base_shapes):
                misses.append('%s lies in the east strip of the base layout' % name)

    for edge in ('north', 'south', 'east'):
        if edge not in counts:
            misses.append('no pins on the %s edge of the base layout to compare' % edge)

    # East order, from the south
    base_order = [name for _, name in sorted(east['base'])]
    narrow_order = [name for _, name in sorted(east['narrow'])]
    for index, (base_name, narrow_name) in enumerate(zip(base_order, narrow_order)):
        if base_name != narrow_name:
            misses.append('east order differs at position %d from the south: %s in the base layout, %s in the narrow one'
                          % (index, base_name, narrow_name))

    return misses, counts, base_order


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        misses, counts, east_order = compare(sys.argv[1], sys.argv[2])
    except Unreadable as error:
        print('MISS the comparison could not run: %s' % error)
        return 2
    for miss in misses:
        print('MISS %s' % miss)
    print('Pins: %s' % ', '.join('%d %s' % (counts[edge], edge)
                                 for edge in ('north', 'south', 'east', 'west', 'supply') if edge in counts))
    if east_order:
        print('East order from the south: %s .. %s' % (' '.join(east_order[:4]), ' '.join(east_order[-2:])))
    if misses:
        print('Pin comparison: %d misses' % len(misses))
        return 1
    print('Pin comparison: north and south pins identical, east order kept')
    return 0


if __name__ == '__main__':
    sys.exit(main())
