#!/usr/bin/env python3

import argparse
import gzip
import json
import math
import os
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict

import numpy as np

# GROUPS
# Rows are tried in order, and the first match takes an instance. Only * is a wildcard.
# Unit rows name registers and macros, and the logic in front of them follows by cone.
GROUPS = [
    # section, group, instances, cells, output ports
    ('macro', 'register files', [], ['fakeregfile_*'], []),
    ('clock', 'trunk buffers', ['clk_trunk_*'], [], []),
    ('clock', 'port clock buffers', ['clk_port_*'], [], []),
    ('clock', 'leaf buffers', ['clkbuf_leaf_*'], [], []),
    ('clock', 'branch buffers', ['clkbuf_*'], [], []),
    ('clock', 'macro clock buffers', ['clk_macro_*'], [], []),
    ('clock', 'clock gates', [], ['ICG*'], []),
    ('clock', 'clock mux cells', ['u_clock_mux.u_gate_*.u_cell', 'u_clock_mux.u_combine.u_cell',
                                  'u_clock_mux.u_enable_*.u_clock_inverter', 'u_cfg_clock_mux.u_*'], [], []),
    ('fixed', 'spare cells', ['spare_*'], [], []),
    ('fixed', 'tie, filler and tap cells', [], ['TIE*', 'FILLER*', 'TAPCELL*', 'DECAP*'], []),
    ('scan', 'scan lockup latches and scan buffers',
     ['scan_lockup_*', 'scan_en_buffer_*', 'scan_out_gate_*', 'port_buffer_scan_*'], [], ['scan_out*']),
    ('unit', 'lag products', ['u_corr.u_quad_*.u_cell.product_q*'], [], []),
    ('unit', 'short accumulators', ['u_corr.u_quad_*.u_cell.accumulator_q*'], [], []),
    ('unit', 'dump shadows', ['u_corr.u_quad_*.u_cell.shadow_q*'], [], []),
    ('unit', 'broadcast and wide line', ['u_corr.u_quad_*.valid_q*', 'u_corr.u_quad_*.restart_q*',
                                         'u_corr.u_quad_*.negate_q*', 'u_corr.u_quad_*.triple_q*',
                                         'u_corr.u_quad_*.count_q*', 'u_corr.u_quad_*.wide_q*',
                                         'u_corr.u_quad_*.wide_triple_q*', 'u_corr.u_quad_*.product_*_q*'], [], []),
    ('unit', 'line heads', ['u_corr.u_head_*'], [], []),
    ('unit', 'decimators', ['u_corr.u_dec_*'], [], []),
    ('unit', 'sample input and narrow delay', ['u_corr.sample_*', 'u_corr.narrow_*'], [], []),
    ('unit', 'history packing and read', ['u_corr.u_hist_*'], [], []),
    ('unit', 'bank read-modify-write', ['u_bank_*.add_*', 'u_bank_*.write_*', 'u_bank_*.u_memory.u_macro'], [], []),
    ('unit', 'dump count and drain strobes', ['u_corr.dump_*', 'u_corr.shadow_ready*', 'chain_shift*',
                                              'drain_valid_*'], [], []),
    ('unit', 'readout', ['u_readout.*'], [], ['lag_data*', 'lag_valid']),
    ('unit', 'register file and crossings', ['u_reg_file.*', 'u_cfg_cross.*'], [], ['reg_rdata*', 'reg_ack']),
    ('unit', 'integration control', ['u_int.*'], [], []),
    ('unit', 'clock mux and resets', ['u_clock_mux.*', 'u_cfg_clock_mux.*', 'u_rst_*'], [], []),
]
OTHER = 'other'
VT_SUFFIXES = [('_SL', 'SLVT'), ('_L', 'LVT'), ('_R', 'RVT')]
COLUMNS = ('instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w')
SUM_LIMIT_MW = 0.01
OTHER_LIMIT = 0.01


class InputError(Exception):
    pass


def row_matcher(column, sections):
    # One alternation holds every row, so that the first row to match names its group.
    # Only * is special in a pattern, so brackets in instance names stay literal.
    parts = []
    for number, row in enumerate(GROUPS):
        if row[column] and row[0] in sections:
            texts = ['.*'.join(re.escape(part) for part in pattern.split('*')) for pattern in row[column]]
            parts.append(f'(?P<row{number}>{"|".join(texts)})')
    return re.compile('|'.join(parts)) if parts else None


SECTIONS = ('macro', 'clock', 'fixed', 'scan', 'unit')
INSTANCE_ROWS = row_matcher(2, SECTIONS)
CELL_ROWS = row_matcher(3, SECTIONS)
UNIT_ROWS = row_matcher(2, ('scan', 'unit'))
PORT_ROWS = row_matcher(4, ('scan', 'unit'))
UNIT_ORDER = [group for section, group, *_ in GROUPS if section in ('scan', 'unit')] + [OTHER]


def first_row(matcher, text):
    match = matcher.fullmatch(text) if matcher else None
    return int(match.lastgroup[3:]) if match else len(GROUPS)


def match_row(name, cell):
    number = min(first_row(INSTANCE_ROWS, name), first_row(CELL_ROWS, cell))
    return GROUPS[number] if number < len(GROUPS) else None


def unit_of(name):
    number = first_row(UNIT_ROWS, name)
    return GROUPS[number][1] if number < len(GROUPS) else OTHER


def port_unit(port):
    number = first_row(PORT_ROWS, port)
    return GROUPS[number][1] if number < len(GROUPS) else OTHER


def open_text(path):
    try:
        if path.endswith('.gz'):
            return gzip.open(path, 'rt')
        return open(path)
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')


def read_all(path):
    with open_text(path) as handle:
        try:
            return handle.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise InputError(f'cannot read {path}: {error}')


# INSTANCE POWERS
def read_instances(path):
    text = read_all(path)
    lines = text.split('\n')
    if lines and lines[-1] == '':
        lines.pop()
    if not lines:
        raise InputError(f'{path} is empty')
    header = lines[0].split('\t')
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise InputError(f'{path} has no column {", ".join(missing)}')
    index = [header.index(column) for column in COLUMNS]
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(header):
            raise InputError(f'{path} line {number}: {len(fields)} fields where the header has {len(header)}')
        name, cell = fields[index[0]], fields[index[1]]
        try:
            values = [float(fields[column]) for column in index[2:]]
        except ValueError:
            raise InputError(f'{path} line {number}: a power that is not a number')
        if not name or not cell or not all(math.isfinite(value) for value in values):
            raise InputError(f'{path} line {number}: no instance, no cell or a power that is not finite')
        rows.append((name, cell, *values))
    if not rows:
        raise InputError(f'{path} holds no instance')
    return rows


# ACTIVITY
ACTIVITY_START = 'set "::so::activity('
ACTIVITY_MIDDLE = ')" {'


def read_activity(path):
    activity = {}
    applied = False
    for number, line in enumerate(read_all(path).split('\n'), 1):
        if applied or not line:
            continue
        if line.startswith('foreach '):
            # The loop that applies the table comes last, so a file cut short has none.
            applied = True
            continue
        middle = line.rfind(ACTIVITY_MIDDLE)
        values = line[middle + len(ACTIVITY_MIDDLE):-1].split(' ')
        if not line.startswith(ACTIVITY_START) or middle < 0 or not line.endswith('}') or len(values) != 2:
            raise InputError(f'{path} line {number}: not an activity line')
        try:
            density, duty = float(values[0]), float(values[1])
        except ValueError:
            raise InputError(f'{path} line {number}: an activity that is not a number')
        name = line[len(ACTIVITY_START):middle]
        activity[re.sub(r'\\(.)', r'\1', name) if '\\' in name else name] = (density, duty)
    if not applied:
        raise InputError(f'{path} ends before the loop that applies it, so it is cut short')
    return activity


# LIBERTY
LIBERTY_KEYS = ('cell', 'pin', 'bus', 'direction', 'ff', 'latch', 'statetable', 'memory', 'clock')
LIBERTY_LINE = re.compile(r'(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)|direction\s*:\s*"?(\w+)'
                          r'|(ff|latch|statetable|memory)\s*\(|(clock_gating_integrated_cell)\s*:|clock\s*:\s*(true)')
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\\|[^\s(){}:;,"\\]+')
UNIT_SCALE = {'f': 1e-15, 'p': 1e-12, 'n': 1e-9, 'u': 1e-6, 'm': 1e-3, '': 1.0}


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.kind = 'logic'
        self.pins = {}
        self.buses = set()
        self.clock_pins = []
        self.lines = None

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ('output', 'inout')]


class Library:
    def __init__(self, path):
        self.path = path
        self.templates = {}
        self.time_scale = None
        self.energy_scale = None


def parse_liberty_groups(text, path):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != '\\']
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def items():
        nonlocal position
        found = []
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == '}':
                return found
            if name == ';':
                continue
            if position >= len(tokens):
                break
            if tokens[position] == ':':
                found.append(('attribute', name, value(tokens[position + 1]), None))
                position += 2
            elif tokens[position] == '(':
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ')':
                    if tokens[position] != ',':
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    found.append(('group', name, arguments, items()))
                else:
                    found.append(('complex', name, arguments, None))
            else:
                raise InputError(f'{path}: cannot read the Liberty statement at "{name} {tokens[position]}"')
        return found

    return items()


def liberty_units(library, header):
    def scale(text, unit):
        match = re.fullmatch(r'\s*([0-9.]+)\s*([fpnum]?)' + unit + r'\s*', text, re.I)
        if not match:
            raise InputError(f'{library.path}: cannot read the unit "{text}"')
        return float(match.group(1)) * UNIT_SCALE[match.group(2).lower()]

    attributes = {name: value for kind, name, value, _ in header if kind == 'attribute'}
    complexes = {name: value for kind, name, value, _ in header if kind == 'complex'}
    if 'time_unit' not in attributes or 'capacitive_load_unit' not in complexes:
        raise InputError(f'{library.path}: no time_unit or capacitive_load_unit')
    library.time_scale = scale(attributes['time_unit'], 's')
    amount, unit = complexes['capacitive_load_unit'][:2]
    capacitance = scale(amount + unit, 'f')
    voltage = scale(attributes.get('voltage_unit', '1V'), 'v')
    library.energy_scale = capacitance * voltage * voltage
    for kind, name, arguments, children in header:
        if kind == 'group' and name in ('power_lut_template', 'lu_table_template'):
            library.templates[arguments[0]] = {child[1]: child[2] for child in children}


def read_liberty(paths):
    cells = {}
    for path in paths:
        library = Library(path)
        lines = read_all(path).split('\n')
        starts = []
        cell = None
        for number, line in enumerate(lines):
            stripped = line.lstrip()
            if not stripped.startswith(LIBERTY_KEYS):
                continue
            match = LIBERTY_LINE.match(stripped)
            if not match:
                continue
            if match.group(1) == 'cell':
                cell = Cell(match.group(2), library)
                cells.setdefault(cell.name, cell)
                starts.append((number, cell))
            elif cell is None:
                continue
            elif match.group(1) in ('pin', 'bus'):
                pin = match.group(2)
                if '[' in pin and pin.split('[')[0] in cell.buses:
                    continue
                current = pin
                cell.pins[current] = None
                if match.group(1) == 'bus':
                    cell.buses.add(current)
            elif match.group(3):
                cell.pins[current] = match.group(3)
            elif match.group(4) in ('ff', 'latch', 'statetable'):
                if cell.kind == 'logic':
                    cell.kind = 'sequential'
            elif match.group(4) == 'memory':
                cell.kind = 'memory'
            elif match.group(5):
                cell.kind = 'gate'
            elif match.group(6):
                cell.clock_pins.append(current)
        if not starts:
            raise InputError(f'{path} holds no cell')
        header = '\n'.join(lines[:starts[0][0]])
        library_start = header.find('{')
        liberty_units(library, parse_liberty_groups(header[library_start + 1:], path))
        ends = [number for number, _ in starts[1:]] + [len(lines)]
        for (start, cell), end in zip(starts, ends):
            if cell.kind != 'logic' and cells[cell.name] is cell:
                cell.lines = lines[start:end]
    return cells


# WHEN CONDITIONS
def parse_condition(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!~()*&|+^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == '^':
            take()
            node = ('xor', node, product())
        return node

    def product():
        node = factor()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, factor())
        return node

    def factor():
        token = take() if peek() is not None else None
        if token in ('!', '~'):
            node = ('not', factor())
        elif token == '(':
            node = either()
            if take() != ')':
                raise ValueError(text)
        elif token in ('0', '1'):
            node = ('const', token == '1')
        elif token is not None and re.match(r'[A-Za-z_]', token):
            node = ('pin', token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def condition_pins(tree, found):
    if tree[0] == 'pin':
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != 'const':
        for branch in tree[1:]:
            condition_pins(branch, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return left and right if kind == 'and' else left or right if kind == 'or' else left != right


# CLOCK PIN ENERGY
def table_value(table, library, transition_ps, path):
    template, index, values = table
    if template == 'scalar' or (index is None and len(values) == 1):
        return values[0]
    if index is None:
        details = library.templates.get(template)
        if details is None or 'index_1' not in details:
            raise InputError(f'{path}: no index for the table template {template}')
        index = [float(x) for x in details['index_1'][0].split(',')]
    variable = library.templates.get(template, {}).get('variable_1', 'input_transition_time')
    if variable not in ('input_transition_time', 'input_net_transition'):
        raise InputError(f'{path}: a clock pin table indexed by {variable}')
    if len(index) != len(values):
        raise InputError(f'{path}: a clock pin table with {len(values)} values for {len(index)} transitions')
    # Beyond the ends the table is extrapolated from its last two points, as a timer does.
    transition = transition_ps * 1e-12 / library.time_scale
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < transition:
        upper += 1
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (transition - low) / (high - low)


def clock_pin_groups(cell):
    tree = parse_liberty_groups('\n'.join(cell.lines), cell.library.path)
    body = next((children for kind, name, _, children in tree if kind == 'group' and name == 'cell'), None)
    if body is None:
        raise InputError(f'{cell.library.path}: cannot read cell {cell.name}')
    groups = {}
    for kind, name, arguments, children in body:
        if kind != 'group' or name not in ('pin', 'bus') or arguments[0] not in cell.clock_pins:
            continue
        found = []
        for power in (child for child in children if child[0] == 'group' and child[1] == 'internal_power'):
            attributes = {c[1]: c[2] for c in power[3] if c[0] == 'attribute'}
            tables = {}
            for table in (c for c in power[3] if c[0] == 'group' and c[1] in ('rise_power', 'fall_power')):
                parts = {c[1]: c[2] for c in table[3] if c[0] == 'complex'}
                if 'values' not in parts:
                    raise InputError(f'{cell.library.path}: cell {cell.name} pin {arguments[0]} has a table '
                                     'with no values')
                values = [float(x) for chunk in parts['values'] for x in chunk.split(',')]
                index = [float(x) for x in parts['index_1'][0].split(',')] if 'index_1' in parts else None
                tables[table[1]] = (table[2][0] if table[2] else 'scalar', index, values)
            when = attributes.get('when')
            try:
                condition = parse_condition(when) if when else None
            except ValueError:
                raise InputError(f'{cell.library.path}: cell {cell.name} has a condition "{when}" that cannot be read')
            found.append((condition, list(tables.values())))
        groups[arguments[0]] = found
    for pin in cell.clock_pins:
        if not groups.get(pin):
            raise InputError(f'{cell.library.path}: cell {cell.name} has no internal power on clock pin {pin}')
    return groups


def clock_pin_power(cell, instances, activity, transitions_ps):
    """Watts per instance and clock pin, a row for each transition."""
    result = {}
    for pin, groups in clock_pin_groups(cell).items():
        power = np.zeros((len(transitions_ps), len(instances)))
        density = np.array([pin_activity(activity, instance, pin)[0] for instance in instances])
        for condition, tables in groups:
            if condition is None:
                weight = np.ones(len(instances))
            else:
                names = condition_pins(condition, [])
                duties = np.array([[pin_activity(activity, instance, name)[1] for name in names]
                                   for instance in instances]).reshape(len(instances), len(names))
                weight = np.zeros(len(instances))
                for code in range(1 << len(names)):
                    values = {name: bool(code >> bit & 1) for bit, name in enumerate(names)}
                    if evaluate(condition, values):
                        chance = np.ones(len(instances))
                        for bit, name in enumerate(names):
                            chance *= duties[:, bit] if values[name] else 1.0 - duties[:, bit]
                        weight += chance
            for row, transition in enumerate(transitions_ps):
                # Rise and fall edges come equally often, so each edge's energy counts half.
                energy = sum(table_value(t, cell.library, transition, cell.library.path) for t in tables)
                energy /= max(len(tables), 1)
                power[row] += weight * energy * cell.library.energy_scale * density
        result[pin] = power
    return result


def pin_activity(activity, instance, pin):
    key = f'{instance}.{pin}'
    if key not in activity:
        raise InputError(f'the activity file has no pin {key}')
    return activity[key]


# NETLIST
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.connections = {}


def read_netlist(path):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', read_all(path), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    modules = 0
    ended = False

    def fail(message):
        start = tokens[position] if position < len(tokens) else ('', 'end of file', '', '')
        shown = start[0] or start[1] or start[2] or start[3]
        raise InputError(f'{path}: {message} near "{shown}"')

    def word(token):
        return token[0] or token[1]

    def symbol():
        return tokens[position][3] if position < len(tokens) else ''

    def expect(wanted):
        nonlocal position
        if symbol() != wanted:
            fail(f'"{wanted}" expected')
        position += 1

    def number():
        nonlocal position
        if position >= len(tokens) or not tokens[position][2].isdigit():
            fail('a number expected')
        position += 1
        return int(tokens[position - 1][2])

    def span():
        nonlocal position
        if symbol() == '[':
            position += 1
            high = number()
            expect(':')
            low = number()
            expect(']')
            return high, low
        return None

    def bits(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def expression():
        nonlocal position
        if position >= len(tokens):
            fail('a net expected')
        token = tokens[position]
        if token[3] == '{':
            position += 1
            found = expression()
            while symbol() == ',':
                position += 1
                found += expression()
            expect('}')
            return found
        if token[2]:
            position += 1
            width = re.match(r"(\d+)'", token[2])
            return [None] * (int(width.group(1)) if width else 1)
        name = word(token)
        if not name:
            fail('a net expected')
        position += 1
        if symbol() == '[':
            position += 1
            high = number()
            if symbol() == ':':
                position += 1
                low = number()
                expect(']')
                return [f'{name}[{bit}]' for bit in bits(high, low)]
            expect(']')
            return [f'{name}[{high}]']
        if name in netlist.vectors:
            return [f'{name}[{bit}]' for bit in bits(*netlist.vectors[name])]
        return [name]

    while position < len(tokens):
        keyword = word(tokens[position])
        if keyword == 'module':
            modules += 1
            if modules > 1:
                fail('a second module; only flat netlists are read')
            while position < len(tokens) and symbol() != ';':
                position += 1
            expect(';')
        elif keyword == 'endmodule':
            ended = True
            position += 1
        elif keyword in ('input', 'output', 'inout', 'wire'):
            position += 1
            vector = span()
            while True:
                name = word(tokens[position]) if position < len(tokens) else ''
                if not name:
                    fail('a name expected')
                position += 1
                if vector:
                    netlist.vectors[name] = vector
                if keyword != 'wire':
                    for bit in (bits(*vector) if vector else [None]):
                        netlist.ports[name if bit is None else f'{name}[{bit}]'] = keyword
                if symbol() == ',':
                    position += 1
                    continue
                expect(';')
                break
        elif keyword in ('assign', 'reg', 'parameter', 'localparam', 'always', 'initial', 'supply0', 'supply1'):
            fail('a statement that is not read (only ports, wires and cell instances are)')
        elif keyword and position + 1 < len(tokens) and word(tokens[position + 1]):
            cell, instance = keyword, word(tokens[position + 1])
            position += 2
            expect('(')
            pins = []
            while symbol() == '.':
                position += 1
                pin = tokens[position][1] if position < len(tokens) else ''
                if not pin:
                    fail('a pin name expected')
                position += 1
                expect('(')
                nets = [] if symbol() == ')' else expression()
                expect(')')
                pins.append((pin, nets))
                if symbol() == ',':
                    position += 1
            expect(')')
            expect(';')
            if instance in netlist.cells:
                fail(f'instance {instance} twice')
            netlist.cells[instance] = cell
            netlist.connections[instance] = pins
        else:
            fail('a statement that is not read (only ports, wires and cell instances are)')
    if modules and not ended:
        raise InputError(f'{path} ends before endmodule, so it is cut short')
    if not netlist.cells:
        raise InputError(f'{path} holds no module with cells')
    return netlist


def pin_bits(cell, pin, nets):
    if pin in cell.buses or len(nets) > 1:
        return [(f'{pin}[{len(nets) - 1 - bit}]', net) for bit, net in enumerate(nets)]
    return [(pin, net) for net in nets]


# MACRO ADDER
def read_macro_adder(path):
    try:
        with open(path, 'rb') as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    except tomllib.TOMLDecodeError as error:
        raise InputError(f'{path}: {error}')
    adder = limits.get('power', {}).get('macro_mw')
    if not isinstance(adder, dict):
        raise InputError(f'{path} has no [power] macro_mw')
    return {cell: float(value) for cell, value in adder.items()}


def read_signoff_total(power_dir):
    path = os.path.join(os.path.dirname(os.path.abspath(power_dir)), 'report.json')
    if not os.path.exists(path):
        return None, path
    try:
        with open(path) as handle:
            report = json.load(handle)
        return float(report['figures']['power_mw']), path
    except (OSError, ValueError, KeyError, TypeError):
        raise InputError(f'{path}: no figures.power_mw')


# CONES
def build_graph(netlist, cells):
    sinks = defaultdict(list)
    outputs = {}
    for instance, pins in netlist.connections.items():
        if not pins:
            continue
        cell = cells[netlist.cells[instance]]
        driven = []
        for pin, nets in pins:
            direction = cell.pins.get(pin)
            for net in nets:
                if net is None:
                    continue
                if direction in ('output', 'inout'):
                    driven.append(net)
                if direction in ('input', 'inout'):
                    sinks[net].append(instance)
        outputs[instance] = driven
    for port, direction in netlist.ports.items():
        if direction in ('output', 'inout'):
            sinks[port].append(('port', port))
    return outputs, sinks


def cone_units(logic, outputs, sinks, endpoint_unit):
    """Unit of each combinational cell from the endpoints that its cone reaches first."""
    order = {unit: rank for rank, unit in enumerate(UNIT_ORDER)}
    result = {}
    for start in logic:
        frontier = [start]
        seen = {start}
        unit = OTHER
        while frontier:
            reached = set()
            following = []
            for instance in frontier:
                for net in outputs.get(instance, ()):
                    for sink in sinks.get(net, ()):
                        if isinstance(sink, tuple):
                            reached.add(sink)
                        elif sink in logic:
                            if sink not in seen:
                                seen.add(sink)
                                following.append(sink)
                        else:
                            reached.add(sink)
            if reached:
                # Endpoints in no unit count only where nothing else is reached.
                counts = Counter(endpoint_unit(sink) for sink in reached)
                if len(counts) > 1:
                    counts.pop(OTHER, None)
                unit = min(counts, key=lambda name: (-counts[name], order[name]))
                break
            frontier = following
        result[start] = unit
    return result


# TABLES
class Line:
    def __init__(self, section, group, kind='line'):
        self.section = section
        self.group = group
        self.kind = kind
        self.cells = 0
        self.power = np.zeros(3)
        self.fixed = 0.0

    def add(self, internal, switching, leakage, count=1):
        self.power += (internal, switching, leakage)
        self.cells += count

    @property
    def total(self):
        return float(self.power.sum()) + self.fixed


HEAD = ('section', 'group', 'cells', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw', 'share_pct', 'kind')


def table_row(line, whole):
    if line.fixed and not line.power.any():
        split = ('', '', '')
    else:
        split = tuple(f'{value * 1e3:.3f}' for value in line.power)
    share = 100.0 * line.total / whole if whole else 0.0
    cells = str(line.cells) if line.cells else ''
    return (line.section, line.group, cells, *split, f'{line.total * 1e3:.3f}', f'{share:.2f}', line.kind)


def view_row(section, group, cells, internal, leakage, total, share):
    def shown(value):
        return '' if value is None else f'{value * 1e3:.3f}'
    return (section, group, str(cells), shown(internal), '', shown(leakage), shown(total), f'{share:.2f}', 'view')


def text_table(rows, head):
    widths = [max(len(row[column]) for row in [head] + rows) for column in range(len(head))]
    out = []
    for row in [head] + rows:
        cells = [value.ljust(width) if column < 2 or column == len(head) - 1 else value.rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        out.append('  '.join(cells).rstrip())
    return out


def rst_table(title, rows, head):
    out = [f'.. list-table:: {title}', '   :header-rows: 1', '']
    for row in [head] + rows:
        out += [f'   {"*" if column == 0 else " "} - {value}'.rstrip() for column, value in enumerate(row)]
    return out + ['']


# INPUTS AGREE
def check_inputs(rows, netlist, cells, activity, instances_path, activity_path):
    listed = {row[0]: row[1] for row in rows}
    absent = [name for name in netlist.cells if name not in listed]
    if absent:
        raise InputError(f'{instances_path} lacks {len(absent)} of the netlist\'s {len(netlist.cells)} instances '
                         f'(first {absent[0]}), so it is cut short or from another layout')
    for name, cell in netlist.cells.items():
        if listed[name] != cell:
            raise InputError(f'instance {name} is {listed[name]} in {instances_path} and {cell} in the netlist')
        if netlist.connections[name] and cell not in cells:
            raise InputError(f'no Liberty file holds cell {cell}')
    for name, cell in listed.items():
        if name not in netlist.cells and cell in cells and cells[cell].pins:
            raise InputError(f'instance {name} of {instances_path} is not in the netlist')
    missing = [port for port in netlist.ports if port not in activity]
    for name, pins in netlist.connections.items():
        if not pins:
            continue
        cell = cells[netlist.cells[name]]
        for pin, nets in pins:
            if cell.pins.get(pin) is None:
                raise InputError(f'cell {cell.name} of instance {name} has no pin {pin} in its Liberty')
            if cell.pins[pin] != 'internal':
                missing += [f'{name}.{bit}' for bit, net in pin_bits(cell, pin, nets)
                            if net is not None and f'{name}.{bit}' not in activity]
    if missing:
        raise InputError(f'{activity_path} has no activity for {len(missing)} pins of the netlist (first {missing[0]})')
    return listed


# GROUPING
def group_instances(rows, cells, netlist, failures):
    for name, count in Counter(row[0] for row in rows).items():
        if count > 1:
            failures.append(f'instance {name} is listed {count} times in instances.tsv, so it falls in more '
                            'than one group')
    placed = {}
    for name, cell_name, *_ in rows:
        row = match_row(name, cell_name)
        cell = cells.get(cell_name)
        if row and row[0] != 'unit':
            placed[name] = (row[0], row[1])
        elif cell is None or not cell.outputs:
            placed[name] = (OTHER, 'cells outside every group')
        elif cell.kind != 'logic':
            placed[name] = ('register', unit_of(name))
        else:
            placed[name] = ('logic', None)

    outputs, sinks = build_graph(netlist, cells)
    logic = {name for name, (section, _) in placed.items() if section == 'logic'}
    cache = {}

    def endpoint_unit(sink):
        if isinstance(sink, tuple):
            return port_unit(sink[1])
        if sink not in cache:
            cache[sink] = unit_of(sink)
        return cache[sink]

    cones = cone_units(logic, outputs, sinks, endpoint_unit)
    for name in logic:
        placed[name] = ('logic', cones[name])

    # A logic cell that drives a clock pin belongs to the tree whatever its name.
    clock_nets = set()
    for name, pins in netlist.connections.items():
        cell = cells.get(netlist.cells[name])
        if cell is not None and cell.clock_pins:
            clock_nets.update(net for pin, nets in pins if pin in cell.clock_pins for net in nets if net is not None)
    for name in logic:
        if any(net in clock_nets for net in outputs.get(name, ())):
            placed[name] = ('clock', 'other clock cells')

    # A clock gate takes the unit in its name, or else the unit of most registers it clocks.
    gate_units = {}
    for name in (name for name, place in placed.items() if place == ('clock', 'clock gates')):
        gate_units[name] = unit_of(name)
        if gate_units[name] == OTHER:
            counts = Counter(endpoint_unit(sink) for sink in clocked(name, outputs, sinks, placed))
            if len(counts) > 1:
                counts.pop(OTHER, None)
            if counts:
                gate_units[name] = min(counts, key=lambda unit: (-counts[unit], UNIT_ORDER.index(unit)))
    unreached = sum(1 for place in placed.values() if place == ('logic', OTHER))
    return placed, unreached, gate_units


def clocked(start, outputs, sinks, placed):
    found = set()
    frontier, seen = [start], {start}
    while frontier:
        following = []
        for instance in frontier:
            for sink in (sink for net in outputs.get(instance, ()) for sink in sinks.get(net, ())):
                if isinstance(sink, tuple) or sink in seen:
                    continue
                seen.add(sink)
                if placed[sink][0] == 'clock':
                    following.append(sink)
                else:
                    found.add(sink)
        frontier = following
    return found


def section_of(placed, name, cell):
    section, group = placed[name]
    if section == 'scan':
        section = 'logic' if cell is None or cell.kind == 'logic' else 'register'
    if section in ('register', 'logic') and group == OTHER:
        return OTHER, 'flops and latches in no unit' if section == 'register' else 'logic that reaches no unit'
    return section, group


# CLOCK PINS
def clock_pins(rows, cells, placed, activity, transitions):
    by_cell = defaultdict(list)
    for name, cell_name, *_ in rows:
        cell = cells.get(cell_name)
        if placed[name][0] in ('macro', 'register', 'scan') and cell is not None and cell.kind != 'logic' \
                and cell.clock_pins:
            by_cell[cell_name].append(name)
    pin_power = defaultdict(dict)
    for cell_name, names in by_cell.items():
        for pin, values in clock_pin_power(cells[cell_name], names, activity, transitions).items():
            for index, name in enumerate(names):
                pin_power[name][pin] = values[:, index]
    return pin_power


def quiet_flops(pin_power, cells, listed, placed, power, activity):
    """Clock pin estimate over internal power on registers whose other pins never toggle."""
    ratios = []
    for name, pins in pin_power.items():
        cell = cells[listed[name]]
        if placed[name][0] == 'macro' or power[name][0] <= 0:
            continue
        others = [pin for pin, direction in cell.pins.items()
                  if direction in ('input', 'output') and pin not in cell.clock_pins]
        if all(activity.get(f'{name}.{pin}', (1.0, 0.0))[0] == 0 for pin in others):
            ratios.append(float(sum(values[0] for values in pins.values())) / power[name][0])
    return ratios


# LINES
TITLES = {'macro': 'macros', 'clock': 'clock network', 'register': 'flops and latches',
          'logic': 'combinational logic', 'fixed': 'fixed cells', OTHER: OTHER}


class Lines(dict):
    def line(self, section, group, kind='line'):
        if (section, group) not in self:
            self[section, group] = Line(TITLES[section], group, kind)
        return self[section, group]


def macro_lines(lines, macros, cells, listed, power, pin_power, adder, limits, failures):
    for name in macros:
        cell = cells[listed[name]]
        internal, switching, leakage = power[name]
        pins = {pin: float(pin_power[name][pin][0]) for pin in cell.clock_pins}
        if sum(pins.values()) > internal:
            failures.append(f'macro {name}: its clock pins take {sum(pins.values()) * 1e3:.3f} mW by the Liberty '
                            f'tables, more than its internal power of {internal * 1e3:.3f} mW')
        for pin, value in pins.items():
            lines.line('macro', f'{name} {pin} pin').add(value, 0.0, 0.0, count=0)
        lines.line('macro', f'{name} rest').add(internal - sum(pins.values()), switching, leakage)
        if cell.name not in adder:
            raise InputError(f'{limits} gives no macro_mw for {cell.name}')
        lines.line('macro', f'{name} specification adder', 'adder').fixed = adder[cell.name] * 1e-3


def group_lines(lines, rows, cells, placed, gate_units, power):
    for group in [group for section, group, *_ in GROUPS if section == 'clock'] + ['other clock cells']:
        lines.line('clock', group)
        if group == 'clock gates':
            for unit in UNIT_ORDER:
                lines.line('clock', f'clock gates in {unit}', 'part')
    for section in ('register', 'logic'):
        for unit in UNIT_ORDER[:-1]:
            lines.line(section, unit)
    for group in [group for section, group, *_ in GROUPS if section == 'fixed']:
        lines.line('fixed', group)
    for group in ('flops and latches in no unit', 'logic that reaches no unit', 'cells outside every group'):
        lines.line(OTHER, group)
    for name, cell_name, *_ in rows:
        section, group = section_of(placed, name, cells.get(cell_name))
        if section == 'macro':
            continue
        lines.line(section, group).add(*power[name])
        if group == 'clock gates':
            lines.line('clock', f'clock gates in {gate_units[name]}', 'part').add(*power[name])


def main_table(lines, rows, macros):
    table = []
    for section in TITLES:
        items = [item for (key, _), item in lines.items()
                 if key == section and (item.cells or item.fixed or item.power.any())]
        if section == OTHER and not items:
            items = [lines[OTHER, 'cells outside every group']]
        if not items:
            continue
        subtotal = Line(TITLES[section], 'subtotal', 'subtotal')
        for item in items:
            if item.kind != 'part':
                subtotal.power += item.power
                subtotal.fixed += item.fixed
                subtotal.cells += item.cells
        table += items + [subtotal]
    layout = Line('whole', 'instances of the layout', 'total')
    layout.power = np.array([sum(row[column] for row in rows) for column in (2, 3, 4)])
    layout.cells = len(rows)
    added = Line('whole', 'specification adder of the macros', 'total')
    added.fixed = sum(item.fixed for item in lines.values())
    added.cells = len(macros)
    workload = Line('whole', 'workload power', 'total')
    workload.power, workload.fixed, workload.cells = layout.power, added.fixed, len(rows)
    return table + [layout, added, workload], workload.total


def vt_table(rows, cells, placed):
    counts = Counter()
    leakages = defaultdict(float)
    for name, cell_name, _internal, _switching, leakage, _total in rows:
        if cell_name not in cells:
            continue
        if placed[name][0] == 'macro':
            label = 'macros'
        else:
            label = next((label for suffix, label in VT_SUFFIXES if cell_name.endswith(suffix)), 'no Vt in the name')
        counts[label] += 1
        leakages[label] += leakage
    whole = sum(leakages.values())
    labels = [label for _, label in VT_SUFFIXES] + ['macros', 'no Vt in the name']
    return [view_row('leakage by Vt', label, counts[label], None, leakages[label], leakages[label],
                     100.0 * leakages[label] / whole if whole else 0.0) for label in labels if counts[label]]


def pin_table(pin_power, placed, power):
    rows = []
    clock_all = 0.0
    internal_all = 0.0
    count = 0
    for unit in UNIT_ORDER:
        names = [name for name in pin_power if placed[name] == ('register', unit) or placed[name] == ('scan', unit)]
        if not names:
            continue
        clock = sum(float(sum(pin_power[name].values())[0]) for name in names)
        internal = sum(power[name][0] for name in names)
        rows.append(view_row('flop internal', f'{unit}, clock pins', len(names), clock, None, clock,
                             100.0 * clock / internal))
        rows.append(view_row('flop internal', f'{unit}, data pins and outputs', len(names), internal - clock, None,
                             internal - clock, 100.0 * (internal - clock) / internal))
        clock_all += clock
        internal_all += internal
        count += len(names)
    rows.append(view_row('flop internal', 'all units, clock pins', count, clock_all, None, clock_all,
                         100.0 * clock_all / internal_all))
    rows.append(view_row('flop internal', 'all units, data pins and outputs', count, internal_all - clock_all, None,
                         internal_all - clock_all, 100.0 * (internal_all - clock_all) / internal_all))
    return rows, clock_all, internal_all


# MAIN
def breakdown(arguments, failures):
    instances_path = os.path.join(arguments.power_dir, 'instances.tsv')
    rows = read_instances(instances_path)
    activity = read_activity(arguments.activity)
    cells = read_liberty(arguments.liberty)
    netlist = read_netlist(arguments.netlist)
    adder = read_macro_adder(arguments.limits)
    signoff_total, report_path = read_signoff_total(arguments.power_dir)
    listed = check_inputs(rows, netlist, cells, activity, instances_path, arguments.activity)
    placed, unreached, gate_units = group_instances(rows, cells, netlist, failures)
    power = {row[0]: row[2:5] for row in rows}
    transitions = [arguments.clock_transition, 10.0, 40.0]
    pin_power = clock_pins(rows, cells, placed, activity, transitions)

    lines = Lines()
    macros = sorted((name for name in placed if placed[name][0] == 'macro'),
                    key=lambda name: (UNIT_ORDER.index(unit_of(name)), name))
    macro_lines(lines, macros, cells, listed, power, pin_power, adder, arguments.limits, failures)
    group_lines(lines, rows, cells, placed, gate_units, power)
    table, whole = main_table(lines, rows, macros)
    vt_rows = vt_table(rows, cells, placed)
    pin_rows, flop_clock, flop_internal = pin_table(pin_power, placed, power)

    # CHECKS
    instance_total = sum(row[5] for row in rows)
    counted = sum(item.power.sum() for item in lines.values() if item.kind != 'part')
    placed_cells = sum(item.cells for item in lines.values() if item.kind == 'line')
    other_total = sum(item.total for (section, _), item in lines.items() if section == OTHER)
    if abs(counted - instance_total) * 1e3 > SUM_LIMIT_MW:
        failures.append(f'the groups add up to {counted * 1e3:.3f} mW and the instances to {instance_total * 1e3:.3f} '
                        f'mW, {abs(counted - instance_total) * 1e3:.3f} mW apart where {SUM_LIMIT_MW} mW is allowed')
    if placed_cells != len(rows):
        failures.append(f'the groups hold {placed_cells} instances and instances.tsv lists {len(rows)}')
    if other_total > OTHER_LIMIT * instance_total:
        failures.append(f'"other" holds {other_total * 1e3:.3f} mW, more than {OTHER_LIMIT:.0%} of the instances\' '
                        f'{instance_total * 1e3:.3f} mW')
    if signoff_total is not None and abs(whole * 1e3 - signoff_total) > SUM_LIMIT_MW:
        failures.append(f'the workload power of {whole * 1e3:.3f} mW differs from the {signoff_total:.3f} mW of '
                        f'{report_path}')

    # NOTES
    clock_network = sum(item.total for (section, _), item in lines.items()
                        if section == 'clock' and item.kind == 'line')
    by_pin = defaultdict(float)
    for name in macros:
        for pin, values in pin_power[name].items():
            by_pin[pin] += float(values[0])
    macro_clock = sum(by_pin.values())
    pin_text = ', '.join(f'{pin} {value * 1e3:.3f} mW' for pin, value in by_pin.items())
    spread = [sum(float(values[row]) for name, pins in pin_power.items() if placed[name][0] != 'macro'
                  for values in pins.values()) for row in range(len(transitions))]
    ratios = quiet_flops(pin_power, cells, listed, placed, power, activity)
    quiet = (f'On the {len(ratios)} registers whose other pins never toggle, the clock pin estimate is '
             f'{min(ratios):.3f} to {max(ratios):.3f} of the internal power that sign-off gives them.'
             if ratios else 'No register has quiet data pins to compare the estimate with.')
    compared = (f'Sign-off gives {signoff_total:.3f} mW in {report_path}.' if signoff_total is not None
                else f'No sign-off figure was compared, since {report_path} does not exist.')
    clock_related = clock_network + flop_clock + macro_clock
    notes = [
        f'Powers are those of {instances_path}, in mW. Shares are of the workload power of {whole * 1e3:.3f} mW, '
        f'which adds the [power] macro_mw of {arguments.limits} to each register file.',
        f'The groups add up to {counted * 1e3:.3f} mW and the instances to {instance_total * 1e3:.3f} mW, '
        f'{abs(counted - instance_total) * 1e3:.4f} mW apart where {SUM_LIMIT_MW} mW is allowed. {compared}',
        'A macro clock pin takes its Liberty internal energy per edge, the mean of the rise and fall tables at a '
        f'nominal {arguments.clock_transition:g} ps transition, times the transition density of the pin in '
        f'{arguments.activity}. The rest of a macro is its remaining internal power (data, address and enables), '
        f'its switching and its leakage. The macro clock pins take {macro_clock * 1e3:.3f} mW or '
        f'{100.0 * macro_clock / whole:.1f} % of the workload power ({pin_text}).',
        'A combinational cell takes the unit of the flops, latches, macros and output ports that its fanout '
        'reaches at the least depth, by the most endpoints and then by the order of the unit table, and '
        f'endpoints in no unit count only where nothing else is reached. {unreached} cells reach no endpoint and '
        'count as other. Clock, spare, tie, filler and tap cells and the scan buffers go by name.',
        f'The clock network takes {clock_network * 1e3:.3f} mW. Clock gates are counted in it, and each is shown '
        'as a part of the unit in its name, or else of most registers it clocks.',
        f'Flop and latch clock pins take {flop_clock * 1e3:.3f} mW of the {flop_internal * 1e3:.3f} mW internal '
        'power of those cells. Each internal_power group of a clock pin is weighted by the chance of its when '
        'condition, from the duties of the pins of the cell taken as independent, and its energy per edge is the '
        f'mean of the rise and fall tables at {arguments.clock_transition:g} ps, times the density of the clock '
        f'pin. At {transitions[1]:g} and {transitions[2]:g} ps the clock pins take {spread[1] * 1e3:.3f} and '
        f'{spread[2] * 1e3:.3f} mW. {quiet}',
        f'Clock network, flop clock pins and macro clock pins take {clock_related * 1e3:.3f} mW together, '
        f'{100.0 * clock_related / whole:.1f} % of the workload power.',
        'Leakage by Vt counts the cells with a Liberty model, so filler and tap cells are left out.',
    ]
    return [('Workload power by group', HEAD, [table_row(item, whole) for item in table]),
            ('Leakage by threshold voltage', HEAD, vt_rows),
            ('Flop and latch internal power by pin', HEAD, pin_rows)], notes


def main():
    parser = argparse.ArgumentParser(description='Workload power of a sign-off power check by group.')
    parser.add_argument('--power-dir', required=True, help='power folder of a sign-off run')
    parser.add_argument('--netlist', required=True, help='routed Verilog netlist')
    parser.add_argument('--activity', required=True, help='activity.tcl of the same power check')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files of the corner, macros included')
    parser.add_argument('--limits', required=True, help='limits TOML with [power] macro_mw')
    parser.add_argument('--clock-transition', type=float, default=20.0,
                        help='nominal clock pin transition in ps (default 20)')
    parser.add_argument('--out', help='TSV file to write')
    parser.add_argument('--rst', help='RST file to write')
    arguments = parser.parse_args()
    started = time.time()
    failures = []
    try:
        tables, notes = breakdown(arguments, failures)
    except InputError as error:
        print(f'power_breakdown: FAIL: {error}')
        return 1
    for title, head, rows in tables:
        print(title)
        print('\n'.join(text_table(rows, head)))
        print()
    for note in notes:
        print(f'note: {note}')
    for failure in failures:
        print(f'FAIL: {failure}')
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write('\t'.join(HEAD) + '\n')
            handle.writelines('\t'.join(row) + '\n' for _, _, rows in tables for row in rows)
    if arguments.rst:
        out = []
        for title, head, rows in tables:
            out += rst_table(title, [row[:-1] for row in rows], head[:-1])
        out += ['Notes:', ''] + [f'- {note}' for note in notes]
        with open(arguments.rst, 'w') as handle:
            handle.write('\n'.join(out) + '\n')
    print(f'power_breakdown: {"FAIL" if failures else "PASS"} in {time.time() - started:.1f} s')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
