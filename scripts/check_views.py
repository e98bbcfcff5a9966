#!/usr/bin/env python3
"""Hand-off views of a revision checked against each other."""

import argparse
import mmap
import os
import re
import struct
import sys
import traceback

CORNERS = ('slow', 'fast')

# Clock-to-output delays are compared at the ideal clock edge of the model's port and at the load
# that the block's constraints put on every output
COMPARE_LOAD_FF = 10.0
COMPARE_POINT = {'input_net_transition': 0.0, 'related_pin_transition': 0.0,
                 'total_output_net_capacitance': COMPARE_LOAD_FF}

# The kit's fast cells are some 40% faster than its slow ones. A fast delay within 10% of the slow
# one is taken for the slow corner carried into the fast view.
FAST_SHARE = 0.9

CLOCK_TO_OUTPUT = ('rising_edge', 'falling_edge')
CLOCK_TREE = ('min_clock_tree_path', 'max_clock_tree_path')
MINIMUM_PERIOD = ('minimum_period',)
SETUP = ('setup_rising', 'setup_falling')
HOLD = ('hold_rising', 'hold_falling')


class ViewError(Exception):
    """A view that can't be read."""


class Misses:
    def __init__(self):
        self.lines = []

    def add(self, code, view, subject, detail):
        line = f'FAIL {code} {view} {subject}: {detail}'
        self.lines.append(line)
        print(line)


# Liberty

TOKEN = re.compile(r'\\\n|\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ''


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.isspace() or token == '\\\n' or token.startswith('/*'):
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else 'the end'
            raise ViewError(f'{path}: expected {token!r} at token {position}, found {found!r}')
        position += 1

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ':':
            position += 1
            value = []
            while tokens[position] != ';':
                value.append(unquote(tokens[position]))
                position += 1
            position += 1
            parent.attributes[name] = ' '.join(value)
            return
        expect('(')
        arguments = []
        while tokens[position] != ')':
            if tokens[position] != ',':
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == '{':
            position += 1
            group = Group(name, arguments)
            while tokens[position] != '}':
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ';':
                position += 1
            parent.complex.setdefault(name, []).append(arguments)

    root = Group('file', [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise ViewError(f'{path}: ends inside a group') from None
    libraries = root.children('library')
    if len(libraries) != 1:
        raise ViewError(f'{path}: holds {len(libraries)} libraries')
    return libraries[0]


def unit_scale(text, units):
    """Factor from a Liberty unit such as '1ns' to the unit in units, a dict of suffix to factor."""
    match = re.fullmatch(r'\s*([\d.]+)\s*([a-zA-Z]+)\s*', text)
    if not match or match.group(2).lower() not in units:
        raise ViewError(f'unit {text!r} not understood')
    return float(match.group(1)) * units[match.group(2).lower()]


class LibertyView:
    """Ports, clock marks, timing groups and tables of a timing model cell."""

    def __init__(self, path, top):
        library = parse_liberty(path)
        self.time_scale = unit_scale(library.attributes.get('time_unit', '1ns'),
                                     {'ps': 1.0, 'ns': 1000.0, 'us': 1e6})
        load = library.complex.get('capacitive_load_unit')
        if not load:
            raise ViewError(f'{path}: no capacitive_load_unit')
        self.load_scale = unit_scale(''.join(load[0]), {'ff': 1.0, 'pf': 1000.0})
        self.templates = {group.name(): group for group in library.children('lu_table_template')}
        cells = [cell for cell in library.children('cell') if cell.name() == top]
        if len(cells) != 1:
            raise ViewError(f'{path}: {len(cells)} cells named {top}')
        cell = cells[0]
        self.power = {pin.name(): pin.attributes.get('pg_type', '') for pin in cell.children('pg_pin')}
        self.ports = {}
        for pin in cell.children('pin'):
            self.ports[pin.name()] = pin
        for bus in cell.children('bus'):
            for pin in bus.children('pin'):
                if 'direction' not in pin.attributes and 'direction' in bus.attributes:
                    pin.attributes['direction'] = bus.attributes['direction']
                self.ports[pin.name()] = pin

    def direction(self, port):
        return self.ports[port].attributes.get('direction', '')

    def is_clock(self, port):
        return self.ports[port].attributes.get('clock', 'false') == 'true'

    def timings(self, port):
        """Timing groups of a port by key: related pin, timing type and condition."""
        found = {}
        for timing in self.ports[port].children('timing'):
            key = (timing.attributes.get('related_pin', ''), timing.attributes.get('timing_type', 'combinational'),
                   timing.attributes.get('sdf_cond', ''), timing.attributes.get('when', ''))
            found.setdefault(key, []).append(timing)
        return found

    def table_value(self, table):
        """A delay table at the compare point, in ps."""
        template = self.templates.get(table.name())
        axes = []
        for number in (1, 2, 3):
            index = table.complex.get(f'index_{number}') or (template.complex.get(f'index_{number}') if template else None)
            if not index:
                break
            variable = template.attributes.get(f'variable_{number}', '') if template else ''
            if variable not in COMPARE_POINT:
                raise ViewError(f'table variable {variable!r} not understood')
            scale = self.load_scale if 'capacitance' in variable else self.time_scale
            values = [float(value) * scale for value in ','.join(index[0]).split(',')]
            axes.append((values, COMPARE_POINT[variable]))
        rows = [[float(value) for value in row.split(',')] for row in table.complex['values'][0]]
        if len(axes) == 0:
            return rows[0][0] * self.time_scale
        if len(axes) == 1:
            return interpolate(axes[0][0], [value for row in rows for value in row], axes[0][1]) * self.time_scale
        if len(axes) == 2:
            column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
            return interpolate(axes[0][0], column, axes[0][1]) * self.time_scale
        raise ViewError('three-dimensional table')


def interpolate(index, values, point):
    """Linear in the segment that holds point, or extended from the nearest one outside the index."""
    if len(index) != len(values):
        raise ViewError('table size does not match its index')
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and point > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


# LEF

class LefView:
    def __init__(self, path, top):
        self.pins = {}
        self.obstructions = {}
        self.width = None
        self.height = None
        macro = None
        pin = None
        layer = None
        section = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(';', ' ; ').split()
                if not words or words[0].startswith('#'):
                    continue
                keyword = words[0]
                if keyword == 'MACRO':
                    macro = words[1]
                elif macro != top:
                    continue
                elif keyword == 'SIZE':
                    self.width, self.height = float(words[1]), float(words[3])
                elif keyword == 'ORIGIN' and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise ViewError(f'{path}:{number}: an ORIGIN other than 0 0')
                elif keyword == 'PIN':
                    pin = {'direction': '', 'use': 'SIGNAL', 'shapes': []}
                    self.pins[words[1]] = pin
                    section = 'pin'
                elif keyword == 'OBS':
                    section = 'obstruction'
                elif keyword == 'DIRECTION' and section == 'pin':
                    pin['direction'] = words[1]
                elif keyword == 'USE' and section == 'pin':
                    pin['use'] = words[1]
                elif keyword == 'LAYER':
                    layer = words[1]
                elif keyword == 'RECT':
                    numbers = [float(word) for word in words[1:] if word not in (';', 'MASK') and not word.isalpha()]
                    if len(numbers) < 4:
                        raise ViewError(f'{path}:{number}: RECT not understood')
                    box = tuple(numbers[-4:])
                    if section == 'pin':
                        pin['shapes'].append((layer, box))
                    elif section == 'obstruction':
                        self.obstructions.setdefault(layer, []).append(box)
                elif keyword == 'END' and len(words) > 1 and words[1] == top:
                    macro = None
        if self.width is None:
            raise ViewError(f'{path}: no MACRO {top} with a SIZE')

    def signal_ports(self):
        return {name: pin for name, pin in self.pins.items() if pin['use'] not in ('POWER', 'GROUND')}

    def edge(self, box):
        """The outline edge that a shape touches, if any."""
        x0, y0, x1, y1 = box
        for name, hit in (('east', abs(x1 - self.width) < 1e-6), ('west', abs(x0) < 1e-6),
                          ('north', abs(y1 - self.height) < 1e-6), ('south', abs(y0) < 1e-6)):
            if hit:
                return name
        return None


# Netlist and constraints

def read_netlist(path, top):
    """Port directions of the top module, the input bits that drive something, and the outputs
    driven straight from a tie cell."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not match:
        raise ViewError(f'{path}: no module {top}')
    body = match.group(1)
    directions = {}
    widths = {}
    for direction, high, low, names in re.findall(
            r'\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);', body):
        for name in [name.strip() for name in names.split(',')]:
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    directions[f'{name}[{bit}]'] = direction
                widths[name] = True
            else:
                directions[name] = direction
    if not directions:
        raise ViewError(f'{path}: module {top} declares no ports')
    used = set()
    for name, bit in re.findall(r'\(\s*([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?\s*\)', body):
        if bit:
            used.add(f'{name}[{bit.strip("[] ")}]')
        elif name in widths:
            used.update(port for port in directions if port.startswith(name + '['))
        else:
            used.add(name)
    for expression in re.findall(r'\bassign\b[^=]*=([^;]*);', body):
        for name, bit in re.findall(r'([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?', expression):
            used.add(f'{name}[{bit.strip("[] ")}]' if bit else name)
            if not bit and name in widths:
                used.update(port for port in directions if port.startswith(name + '['))
    loaded = {port for port, direction in directions.items() if direction != 'output' and port in used}
    tie_nets = set(re.findall(r'\bTIE\w*\s+\S+\s*\(\s*\.\w+\s*\(\s*([^)\s]+)\s*\)\s*\)', body))
    tied = {port for port, direction in directions.items() if direction == 'output' and port in tie_nets}
    return directions, loaded, tied


def sdc_commands(path):
    with open(path) as handle:
        text = handle.read().replace('\\\n', ' ')
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            yield line


def port_matches(pattern_text, ports):
    found = set()
    for pattern in pattern_text.split():
        expression = ''.join('.*' if char == '*' else '.' if char == '?' else re.escape(char) for char in pattern)
        found.update(port for port in ports if re.fullmatch(expression, port))
    return found


def command_ports(command, ports, option=None):
    """Ports named by get_ports in a command, or in the list that follows option."""
    if option:
        match = re.search(re.escape(option) + r'\s+(\[list\s.*?\]\s*\]|\[get_ports.*?\])', command)
        if not match:
            return set()
        command = match.group(1)
    found = set()
    for braced, bare in re.findall(r'get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))', command):
        found |= port_matches(braced or bare, ports)
    return found


def read_constraints(path, ports):
    clocks, names, constant, no_setup, no_hold = set(), set(), {}, set(), set()
    for command in sdc_commands(path):
        words = command.split()
        if words[0] == 'create_clock':
            clocks |= command_ports(command, ports)
            if '-name' in words[:-1]:
                names.add(words[words.index('-name') + 1])
        elif words[0] == 'set_case_analysis':
            for port in command_ports(command, ports):
                constant[port] = words[1]
        elif words[0] == 'set_false_path' and '-to' not in words and '-through' not in words:
            sources = command_ports(command, ports, '-from')
            if '-hold' in words:
                no_hold |= sources
            elif '-setup' in words:
                no_setup |= sources
            else:
                no_hold |= sources
                no_setup |= sources
    return clocks, names, constant, no_setup, no_hold


def clock_periods(path):
    """Periods of the clocks that an SDC creates, by name, in the SDC's time unit."""
    periods = {}
    for command in sdc_commands(path):
        words = command.split()
        if words[0] == 'create_clock' and '-name' in words[:-1] and '-period' in words[:-1]:
            periods[words[words.index('-name') + 1]] = float(words[words.index('-period') + 1])
    return periods


def check_periods(misses, view, path, expected, libraries):
    """Clock periods of a mode's SDC against the expected ones in ns. The SDC carries no unit, and
    the timer that writes it also writes the mode's models, so their time unit is taken for it."""
    if not libraries:
        misses.add('sdc-period', view, 'unit', 'no timing model of the mode to take the time unit from')
        return []
    scale = next(iter(libraries.values())).time_scale
    periods = clock_periods(path)
    found = []
    for clock, period in sorted(expected.items()):
        if clock not in periods:
            misses.add('sdc-period', view, clock, 'no period')
            continue
        nanoseconds = periods[clock] * scale / 1000.0
        found.append(f'{clock} {nanoseconds:.4f} ns')
        if abs(nanoseconds - period) > 0.0005:
            misses.add('sdc-period', view, clock, f'{nanoseconds:.4f} ns, expected {period:.4f} ns')
    return found


def model_constraints(path):
    """Commands of an SDC without its comments and driving cells, for comparing a model's constraints
    with its mode's."""
    return [command for command in sdc_commands(path) if not command.startswith('set_driving_cell')]


def read_east_pins(path):
    order = None
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#'):
                if 'south to north' in line:
                    order = 'south to north'
                elif 'north to south' in line:
                    order = 'north to south'
                continue
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise ViewError(f'{path}:{number}: expected pin, layer and y')
            pins.append((words[0], words[1], float(words[2])))
    return order, pins


# Tags and names

TAG = re.compile(r'([\w.-]+) ([\w.-]+) release ([\w.-]+)')

# Where each text format keeps the tag: a comment, or the Liberty library's comment attribute
TAG_LINES = {'.lef': r'\s*#', '.sdc': r'\s*#', '.txt': r'\s*#', '.v': r'\s*//', '.spef': r'\s*//',
             '.lib': r'\s*comment\s*:'}
TAG_HEADER_LINES = 20


def read_tag(path):
    """The first tag in the header of a view, such as 'bcr_engine base release 1.0', or None."""
    if path.endswith('.gds'):
        return gds_library_name(path)
    prefix = re.compile(TAG_LINES[os.path.splitext(path)[1]])
    with open(path, errors='replace') as handle:
        for number, line in enumerate(handle):
            if number >= TAG_HEADER_LINES:
                break
            match = prefix.match(line)
            tag = match and TAG.search(line, match.end())
            if tag:
                return '{} {} release {}'.format(*tag.groups())
    return None


GDS_LIBNAME = 0x0206
GDS_STRNAME = 0x0606


def gds_records(handle):
    while True:
        head = handle.read(4)
        if len(head) < 4:
            return
        length, kind = struct.unpack('>HH', head)
        if length < 4:
            raise ViewError(f'{handle.name}: a record of {length} bytes')
        yield kind, handle.read(length - 4)


def gds_library_name(path):
    with open(path, 'rb') as handle:
        for count, (kind, body) in enumerate(gds_records(handle)):
            if kind == GDS_LIBNAME:
                return body.rstrip(b'\0').decode('ascii', 'replace')
            if count > 2:
                break
    raise ViewError(f'{path}: no LIBNAME record')


def gds_has_structure(path, name):
    """Whether a STRNAME record names the structure; the file is searched for the record's bytes."""
    text = name.encode('ascii')
    if len(text) % 2:
        text += b'\0'
    record = struct.pack('>HH', len(text) + 4, GDS_STRNAME) + text
    with open(path, 'rb') as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return data.find(record) >= 0


def spef_design(path):
    with open(path, errors='replace') as handle:
        for number, line in enumerate(handle):
            if number >= TAG_HEADER_LINES:
                break
            match = re.match(r'\s*\*DESIGN\s+"?([^"\s]*)"?', line)
            if match:
                return match.group(1)
    return None


# Checks

def check_ports(misses, lef, libraries, netlist_directions):
    views = {'netlist': {port: direction.lower() for port, direction in netlist_directions.items()},
             'lef': {port: pin['direction'].lower() for port, pin in lef.signal_ports().items()}}
    for view, library in libraries.items():
        views[view] = {port: library.direction(port).lower() for port in library.ports}
    every = set().union(*views.values())
    for view, ports in views.items():
        for port in sorted(every - set(ports)):
            misses.add('port-missing', view, port, 'other views have this port')
    reference = views['netlist']
    for view, ports in views.items():
        for port in sorted(set(ports) & set(reference)):
            if ports[port] != reference[port]:
                misses.add('direction', view, port, f'{ports[port]}, the netlist has {reference[port]}')
    return set(reference)


def check_lef(misses, lef, libraries, supply_layer):
    for port, pin in sorted(lef.signal_ports().items()):
        if not pin['shapes']:
            misses.add('lef-pin-shape', 'lef', port, 'no layer or shape')
        elif not any(lef.edge(box) for _, box in pin['shapes']):
            misses.add('lef-pin-edge', 'lef', port, 'no shape on the outline')
    supplies = {name: pin for name, pin in lef.pins.items() if pin['use'] in ('POWER', 'GROUND')}
    for view, library in libraries.items():
        kinds = {'primary_power': 'POWER', 'primary_ground': 'GROUND'}
        expected = {name: kinds.get(kind, kind) for name, kind in library.power.items()}
        found = {name: pin['use'] for name, pin in supplies.items()}
        if expected != found:
            misses.add('supply-pins', view, 'pg_pin', f'{sorted(expected.items())}, the LEF has {sorted(found.items())}')
    if not supplies:
        misses.add('lef-supply', 'lef', 'supply', 'no power or ground pin')
    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, _ in pin['shapes']}
        if layers != {supply_layer}:
            misses.add('lef-supply', 'lef', name, f'shapes on {sorted(layers)}, expected {supply_layer} only')
    if not lef.obstructions:
        misses.add('lef-obstruction', 'lef', 'OBS', 'no obstruction')
    else:
        pin_layers = {layer for pin in lef.signal_ports().values() for layer, _ in pin['shapes']}
        for layer in sorted(pin_layers - set(lef.obstructions)):
            misses.add('lef-obstruction', 'lef', layer, 'pins on this layer but no obstruction')


def check_east_pins(misses, lef, order, pins):
    if order is None:
        misses.add('east-pins', 'east', 'header', 'states no order (south to north or north to south)')
        return
    expected = []
    for name, pin in lef.signal_ports().items():
        for layer, box in pin['shapes']:
            if lef.edge(box) == 'east':
                expected.append((name, layer, (box[1] + box[3]) / 2))
                break
    expected.sort(key=lambda pin: pin[2], reverse=(order == 'north to south'))
    if not expected:
        misses.add('east-pins', 'lef', 'east', 'no pin on the east edge')
    if [pin[0] for pin in pins] != [pin[0] for pin in expected]:
        misses.add('east-pins', 'east', 'order', f'differs from the LEF ({len(pins)} pins, LEF {len(expected)})')
        return
    for (name, layer, y), (_, lef_layer, lef_y) in zip(pins, expected):
        if layer != lef_layer or abs(y - lef_y) > 0.0005:
            misses.add('east-pins', 'east', name, f'{layer} at {y:.3f}, the LEF has {lef_layer} at {lef_y:.3f}')


def check_clocks(misses, libraries, clocks):
    if not clocks:
        misses.add('clock-pin', 'sdc', 'create_clock', 'no clock port')
    for view, library in libraries.items():
        for port in sorted(library.ports):
            if port in clocks and not library.is_clock(port):
                misses.add('clock-pin', view, port, 'a clock of the constraints, not marked as a clock')
            elif port not in clocks and library.is_clock(port):
                misses.add('clock-extra', view, port, 'marked as a clock, but no clock of the constraints')


def check_input_arcs(misses, libraries, loaded, clocks, constant, no_setup, no_hold):
    for view, library in libraries.items():
        for port in sorted(library.ports):
            if library.direction(port) != 'input' or port in clocks or port in constant or port not in loaded:
                continue
            types = {key[1] for key in library.timings(port) if key[0] in clocks}
            if port not in no_setup and not types & set(SETUP):
                misses.add('input-arcs', view, port, 'no setup arc to a clock')
            if port not in no_hold and not types & set(HOLD):
                misses.add('input-arcs', view, port, 'no hold arc to a clock')


def check_output_arcs(misses, libraries, held, tied):
    for view, library in libraries.items():
        for port in sorted(library.ports):
            if library.direction(port) != 'output' or port in held or port in tied:
                continue
            if not any(key[1] in CLOCK_TO_OUTPUT for key in library.timings(port)):
                misses.add('output-arcs', view, port, 'no clock-to-output arc')


def compare_corners(misses, slow, fast, labels):
    """Same arcs in both views, and every clock delay and minimum period of the fast view well below
    the slow one."""
    compared = []
    for port in sorted(set(slow.ports) & set(fast.ports)):
        slow_timings, fast_timings = slow.timings(port), fast.timings(port)
        for key in sorted(set(slow_timings) ^ set(fast_timings)):
            view = labels[1] if key in slow_timings else labels[0]
            misses.add('arc-sets', view, port, f'lacks the {key[1]} arc from {key[0] or "no pin"}')
        for key in sorted(set(slow_timings) & set(fast_timings)):
            if key[1] in CLOCK_TO_OUTPUT + CLOCK_TREE:
                tables = ('cell_rise', 'cell_fall')
            elif key[1] in MINIMUM_PERIOD:
                tables = ('rise_constraint', 'fall_constraint')
            else:
                continue
            for slow_timing, fast_timing in zip(slow_timings[key], fast_timings[key]):
                for table in tables:
                    slow_tables, fast_tables = slow_timing.children(table), fast_timing.children(table)
                    if not slow_tables or not fast_tables:
                        continue
                    slow_delay = slow.table_value(slow_tables[0])
                    fast_delay = fast.table_value(fast_tables[0])
                    compared.append((port, key, table, slow_delay, fast_delay))
                    if not fast_delay < FAST_SHARE * slow_delay:
                        misses.add('fast-not-faster', labels[1], port,
                                   f'{key[1]} {table} from {key[0]}{" (" + key[2] + ")" if key[2] else ""}: '
                                   f'{fast_delay:.1f} ps, slow {slow_delay:.1f} ps')
    if not any(key[1] in CLOCK_TO_OUTPUT for _, key, _, _, _ in compared):
        misses.add('fast-not-faster', labels[1], 'outputs', 'no clock-to-output arc to compare')
    return compared


def mode_settings(text):
    """'func:scan_en=0,scan_mode=0' as ('func', {'scan_en': '0', 'scan_mode': '0'})."""
    mode, _, settings = text.partition(':')
    cases = {}
    for setting in filter(None, settings.split(',')):
        port, _, value = setting.partition('=')
        if not value:
            raise argparse.ArgumentTypeError(f'{setting!r} is not PORT=VALUE')
        cases[port] = value
    return mode, cases


def clock_period(text):
    """'func:clk=0.909' as ('func', 'clk', 0.909)."""
    mode, _, setting = text.partition(':')
    clock, _, value = setting.partition('=')
    try:
        period = float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f'{text!r} is not MODE:CLOCK=NS') from None
    if not mode or not clock or period <= 0:
        raise argparse.ArgumentTypeError(f'{text!r} is not MODE:CLOCK=NS')
    return mode, clock, period


def main():
    parser = argparse.ArgumentParser(description='Check the hand-off views of a revision against each other.')
    parser.add_argument('folder')
    parser.add_argument('--top', default='bcr_engine')
    parser.add_argument('--revision', required=True)
    parser.add_argument('--release', required=True)
    parser.add_argument('--supply-layer', default='M9')
    parser.add_argument('--clocks', default='clk', help='clock names of every mode, separated by commas')
    parser.add_argument('--mode', type=mode_settings, action='append', default=[],
                        help="a mode and the values of its case analysis, such as 'func:scan_en=0'")
    parser.add_argument('--held-output', action='append', default=[],
                        help="MODE:PATTERN, outputs that the mode's constraints hold constant, which carry no arcs")
    parser.add_argument('--period', type=clock_period, action='append', default=[],
                        help="MODE:CLOCK=NS, a clock period that the mode's constraints must give")
    options = parser.parse_args()
    if not options.mode:
        parser.error('name at least one --mode')
    periods = {}
    for mode, clock, period in options.period:
        if mode not in dict(options.mode):
            parser.error(f'--period {mode}:{clock} names no mode of --mode')
        periods.setdefault(mode, {})[clock] = period
    for text in options.held_output:
        if text.partition(':')[0] not in dict(options.mode):
            parser.error(f'--held-output {text!r} names no mode of --mode')

    # Exit 1 on any miss, a missing or unreadable view included, and 2 where the check itself breaks
    misses = Misses()
    top = options.top
    name = f'{top}_{options.revision}_{options.release}'
    tag = f'{top} {options.revision} release {options.release}'
    modes = dict(options.mode)
    clock_names = set(filter(None, options.clocks.split(',')))

    def path(view):
        return os.path.join(options.folder, files[view])

    # Every view, named for the revision and release
    files = {'gds': f'{name}.gds', 'lef': f'{name}.lef', 'netlist': f'{name}.v', 'spef': f'{name}.spef',
             'east': f'{name}_east_pins.txt'}
    libraries = {}
    for mode in modes:
        files[f'sdc-{mode}'] = f'{name}_{mode}.sdc'
        files[f'model-sdc-{mode}'] = f'{name}_{mode}_model.sdc'
        libraries[mode] = {}
        for corner in CORNERS:
            files[f'{mode}-{corner}'] = f'{name}_{mode}_{corner}.lib'
    present = set()
    for view, file_name in files.items():
        if not os.path.isfile(path(view)):
            misses.add('view-missing', view, file_name, 'no such file')
        elif os.path.getsize(path(view)) == 0:
            misses.add('view-empty', view, file_name, 'the file is empty')
        else:
            present.add(view)
    if os.path.isdir(options.folder):
        for entry in sorted(os.listdir(options.folder)):
            if entry.startswith(top + '_') and entry not in files.values() and not entry.endswith(('.new', '.raw')):
                misses.add('view-name', 'folder', entry, f'not a view of {name}')

    # Tags, and the cell name in the GDS and SPEF
    for view in sorted(present):
        try:
            found = read_tag(path(view))
        except (ViewError, OSError) as error:
            misses.add('view-unreadable', view, files[view], str(error))
            present.discard(view)
            continue
        if found != tag:
            misses.add('tag', view, files[view], f'{found!r}, expected {tag!r}' if found else f'no tag, expected {tag!r}')
    if 'gds' in present and not gds_has_structure(path('gds'), top):
        misses.add('gds-cell', 'gds', files['gds'], f'no structure named {top}')
    design = spef_design(path('spef')) if 'spef' in present else top
    if design != top:
        misses.add('spef-design', 'spef', files['spef'], f'*DESIGN is {design!r}, not {top!r}')

    views = {}
    readers = [('lef', lambda file: LefView(file, top)), ('netlist', lambda file: read_netlist(file, top)),
               ('east', read_east_pins)]
    readers += [(f'{mode}-{corner}', lambda file: LibertyView(file, top)) for mode in modes for corner in CORNERS]
    for view, reader in readers:
        if view not in present:
            continue
        try:
            views[view] = reader(path(view))
        except (ViewError, ValueError, KeyError) as error:
            misses.add('view-unreadable', view, files[view], str(error))
    for mode in modes:
        for corner in CORNERS:
            if f'{mode}-{corner}' in views:
                libraries[mode][f'{mode}-{corner}'] = views[f'{mode}-{corner}']
    every_library = {view: library for mode in modes for view, library in libraries[mode].items()}

    lef = views.get('lef')
    ports = set()
    directions, loaded, tied = views.get('netlist', ({}, set(), set()))
    if lef and 'netlist' in views:
        ports = check_ports(misses, lef, every_library, directions)
    if lef:
        check_lef(misses, lef, every_library, options.supply_layer)
        if 'east' in views:
            check_east_pins(misses, lef, *views['east'])

    # Each mode's constraints, the model constraints made from them, and its models
    summaries = []
    period_lines = []
    for mode, cases in modes.items():
        sdc = f'sdc-{mode}'
        if sdc not in present:
            continue
        clocks, names, constant, no_setup, no_hold = read_constraints(path(sdc), ports)
        for clock in sorted(clock_names - names):
            misses.add('sdc-clocks', sdc, clock, 'no such clock')
        for clock in sorted(names - clock_names):
            misses.add('sdc-clocks', sdc, clock, f'a clock other than {sorted(clock_names)}')
        for port, value in sorted(cases.items()):
            if constant.get(port) != value:
                misses.add('sdc-case', sdc, port, f'case value {constant.get(port)}, expected {value}')
        if mode in periods:
            period_lines.append(f'{mode}: periods ' + ', '.join(
                check_periods(misses, sdc, path(sdc), periods[mode], libraries[mode])))
        model = f'model-sdc-{mode}'
        if model in present:
            expected, found = model_constraints(path(sdc)), list(sdc_commands(path(model)))
            if expected != found:
                first = next((number for number, (one, other) in enumerate(zip(expected, found)) if one != other),
                             min(len(expected), len(found)))
                misses.add('model-sdc', model, files[model],
                           f'differs from {files[sdc]} without its driving cells, from command {first + 1}')

        if not ports or len(libraries[mode]) != len(CORNERS):
            continue
        held = set()
        for text in options.held_output:
            held_mode, _, pattern = text.partition(':')
            if held_mode == mode:
                held |= port_matches(pattern, ports)
        check_clocks(misses, libraries[mode], clocks)
        check_input_arcs(misses, libraries[mode], loaded, clocks, set(constant), no_setup, no_hold)
        check_output_arcs(misses, libraries[mode], held, tied)
        slow, fast = (f'{mode}-{corner}' for corner in CORNERS)
        try:
            compared = compare_corners(misses, libraries[mode][slow], libraries[mode][fast], (slow, fast))
        except (ViewError, ValueError, KeyError, IndexError) as error:
            misses.add('view-unreadable', mode, 'table', str(error))
            compared = []
        summaries.append((mode, clocks, constant, no_hold, held, compared))

    # Summary
    if ports and lef:
        inputs = sum(1 for port in ports if directions[port] == 'input')
        print(f'ports: {len(ports)} ({inputs} inputs, {len(ports) - inputs} outputs), supplies '
              f'{sorted(name for name, pin in lef.pins.items() if pin["use"] in ("POWER", "GROUND"))}')
        print(f'{len(set(ports) - loaded - {p for p in ports if directions[p] == "output"})} unloaded inputs, '
              f'tied outputs {sorted(tied)}')
    for mode, clocks, constant, no_hold, held, compared in summaries:
        print(f'{mode}: clocks {sorted(clocks)}; no arcs expected on constant inputs '
              f'{sorted(f"{port}={value}" for port, value in constant.items())}, held outputs {len(held)}; '
              f'hold not timed from {sorted(no_hold)}')
        arcs = [entry for entry in compared if entry[1][1] in CLOCK_TO_OUTPUT]
        if arcs:
            ratios = [fast / slow for _, _, _, slow, fast in arcs if slow > 0]
            print(f'  clock-to-output at {COMPARE_LOAD_FF:g} fF: {len(arcs)} tables compared, fast/slow from '
                  f'{min(ratios):.2f} to {max(ratios):.2f}')
        for port, key, table, slow_delay, fast_delay in compared:
            if key[1] in CLOCK_TREE + MINIMUM_PERIOD:
                print(f'  {port} {key[1]} {table}: slow {slow_delay:.1f} ps, fast {fast_delay:.1f} ps')
    for line in period_lines:
        print(line)
    print(f'views of {tag}: ' + ('FAIL' if misses.lines else 'PASS') + f', {len(misses.lines)} misses')
    return 1 if misses.lines else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print('views: the check broke')
        sys.exit(2)
