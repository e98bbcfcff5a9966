#!/usr/bin/env python3
"""Pins of a layout that must equal those of an earlier one.

Usage: scripts/compare_release_pins.py OLD.def NEW.def
       scripts/compare_release_pins.py OLD.lef NEW.lef

Two DEFs must have the same units, die area and pins, signal and supply alike, each with the same use,
layers and shapes. Two LEFs must have the same size and the same supply pins.
"""

import re
import sys

from compare_pins import Unreadable, describe, read_def

TOP = 'bcr_engine'

# LEF coordinates are compared in 0.1 nm steps, well below the kit's 1 nm grid
LEF_STEPS = 10000


def compare_defs(old_path, new_path):
    old_units, old_die, old_pins = read_def(old_path)
    new_units, new_die, new_pins = read_def(new_path)
    if old_units != new_units:
        raise Unreadable('the DEFs have different units (%d and %d)' % (old_units, new_units))
    misses = []
    if old_die != new_die:
        misses.append('outline: die %s, the earlier layout has %s' % (new_die, old_die))

    for name in sorted(set(old_pins) - set(new_pins)):
        misses.append('%s is missing from the new layout' % name)
    for name in sorted(set(new_pins) - set(old_pins)):
        misses.append('%s is not in the earlier layout' % name)

    counts = {'signal': 0, 'supply': 0}
    for name in sorted(set(old_pins) & set(new_pins)):
        old_use, old_shapes = old_pins[name]
        new_use, new_shapes = new_pins[name]
        kind = 'supply' if old_use in ('POWER', 'GROUND') else 'signal'
        counts[kind] += 1
        if old_use != new_use:
            misses.append('%s is %s, the earlier layout has %s' % (name, new_use, old_use))
        elif not old_shapes or not new_shapes:
            misses.append('%s is not placed in the %s layout' % (name, 'earlier' if not old_shapes else 'new'))
        elif old_shapes != new_shapes:
            misses.append('%s differs: earlier %s, new %s'
                          % (name, describe(old_shapes, old_units), describe(new_shapes, old_units)))
    if not counts['signal'] or not counts['supply']:
        misses.append('%d signal and %d supply pins to compare' % (counts['signal'], counts['supply']))
    return misses, 'die area, %d signal and %d supply pins identical' % (counts['signal'], counts['supply'])


def read_lef(path):
    """Size and supply pins of the top macro: each pin's use and its shapes as (layer, x0, y0, x1, y1)."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Unreadable(str(error))
    size = None
    pins = {}
    macro = pin = layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(';', ' ; ').split()
        if not words or words[0].startswith('#'):
            continue
        keyword = words[0]
        if keyword == 'MACRO':
            macro = words[1]
        elif macro != TOP:
            continue
        elif keyword == 'SIZE':
            if len(words) < 4 or words[2] != 'BY':
                raise Unreadable('%s:%d: SIZE not understood' % (path, number))
            size = (words[1], words[3])
        elif keyword == 'PIN':
            pin = {'use': 'SIGNAL', 'shapes': []}
            if words[1] in pins:
                raise Unreadable('%s:%d: pin %s is given twice' % (path, number, words[1]))
            pins[words[1]] = pin
            layer = None
        elif keyword == 'OBS':
            pin = None
        elif pin is None:
            if keyword == 'END' and len(words) > 1 and words[1] == TOP:
                macro = None
            continue
        elif keyword == 'USE':
            pin['use'] = words[1]
        elif keyword == 'LAYER':
            layer = words[1]
        elif keyword == 'RECT':
            numbers = [word for word in words[1:] if word != ';']
            if numbers[:1] == ['MASK']:
                numbers = numbers[2:]
            if len(numbers) != 4 or layer is None:
                raise Unreadable('%s:%d: RECT not understood' % (path, number))
            try:
                box = [round(float(word) * LEF_STEPS) for word in numbers]
            except ValueError:
                raise Unreadable('%s:%d: RECT not understood' % (path, number)) from None
            pin['shapes'].append((layer, min(box[0], box[2]), min(box[1], box[3]),
                                  max(box[0], box[2]), max(box[1], box[3])))
        elif keyword in ('POLYGON', 'VIA'):
            raise Unreadable('%s:%d: %s in pin shapes is not read by this comparison' % (path, number, keyword))
        elif keyword == 'END' and len(words) > 1 and words[1] == TOP:
            macro = pin = None
    if size is None:
        raise Unreadable('%s: no MACRO %s with a SIZE' % (path, TOP))
    supplies = {name: (pin['use'], sorted(pin['shapes'])) for name, pin in pins.items()
                if pin['use'] in ('POWER', 'GROUND')}
    return size, supplies


def compare_lefs(old_path, new_path):
    old_size, old_supplies = read_lef(old_path)
    new_size, new_supplies = read_lef(new_path)
    misses = []
    if tuple(map(float, old_size)) != tuple(map(float, new_size)):
        misses.append('size %s by %s, the earlier abstract has %s by %s' % (new_size + old_size))
    if not old_supplies:
        misses.append('the earlier abstract has no supply pins')
    for name in sorted(set(old_supplies) - set(new_supplies)):
        misses.append('supply pin %s is missing from the new abstract' % name)
    for name in sorted(set(new_supplies) - set(old_supplies)):
        misses.append('supply pin %s is not in the earlier abstract' % name)
    shapes = 0
    for name in sorted(set(old_supplies) & set(new_supplies)):
        old_use, old_shapes = old_supplies[name]
        new_use, new_shapes = new_supplies[name]
        shapes += len(old_shapes)
        if old_use != new_use:
            misses.append('supply pin %s is %s, the earlier abstract has %s' % (name, new_use, old_use))
        if not old_shapes:
            misses.append('supply pin %s has no shapes in the earlier abstract' % name)
        for shape in sorted(set(old_shapes) - set(new_shapes)):
            misses.append('supply pin %s lacks %s' % (name, describe([shape], LEF_STEPS)))
        for shape in sorted(set(new_shapes) - set(old_shapes)):
            misses.append('supply pin %s has %s, which the earlier abstract lacks' % (name, describe([shape], LEF_STEPS)))
        if len(old_shapes) != len(new_shapes) and set(old_shapes) == set(new_shapes):
            misses.append('supply pin %s has %d shapes, the earlier abstract %d' % (name, len(new_shapes), len(old_shapes)))
    summary = 'supply pins %s (%d shapes) and the size %s by %s um identical' % (
        ' '.join(sorted(old_supplies)), shapes, *old_size)
    return misses, summary


def main():
    if len(sys.argv) != 3 or sys.argv[1].endswith('.def') != sys.argv[2].endswith('.def') or \
            not all(re.search(r'\.(def|lef)$', path) for path in sys.argv[1:]):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    old_path, new_path = sys.argv[1:]
    try:
        compare = compare_defs if old_path.endswith('.def') else compare_lefs
        misses, summary = compare(old_path, new_path)
    except Unreadable as error:
        print('MISS the comparison could not run: %s' % error)
        return 2
    print('Pins of %s against %s' % (new_path, old_path))
    for miss in misses:
        print('MISS %s' % miss)
    if misses:
        print('Pin comparison: %d misses' % len(misses))
        return 1
    print('Pin comparison: %s' % summary)
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:
        print('MISS the comparison broke: %r' % error)
        sys.exit(2)
