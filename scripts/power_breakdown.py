#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power by class, unit, register group and SRAM
# ============================================================================

import argparse
import bisect
import os
import re
import statistics
import sys
from collections import Counter, OrderedDict, defaultdict

STDCELL_LIB = '/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib'

FLOP_CELL = re.compile(r'^sg13g2_sdf')
GATE_CELL = 'sg13g2_slgcp_1'
SRAM_CELL = re.compile(r'^RM_')
CLOCK_PASS = re.compile(r'^sg13g2_(buf|inv)_')
PHYSICAL_CELL = re.compile(r'^sg13g2_(fill|decap|antenna|tie)')
CLOCK_PORTS = ('core_clk', 'apb_clk')

SRAM_INPUTS = ('A_ADDR', 'A_DIN', 'A_BM', 'A_WEN', 'A_REN', 'A_MEN')

# Bank clock gate used in the estimates: input slew and gated load
GATE_SLEW_NS = 0.1
GATE_LOAD_PF = 0.02


# ============================================================================
# Liberty
# ============================================================================

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


LIB_TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path, cells=None):
    """Parse a Liberty file into groups; with cells given, keep only those cells' bodies."""
    tokens = [token for token in LIB_TOKEN.findall(open(path).read())
              if not token.startswith('/*') and token != '\\\n']
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            if token == '}':
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ':':
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
                group.attrs[name] = value.strip('"')
                continue
            if tokens[position] != '(':
                continue
            position += 1
            args = []
            while tokens[position] != ')':
                if tokens[position] != ',':
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == '{':
                position += 1
                child = parse_group(name, args)
                if name != 'cell' or cells is None or (args and args[0] in cells):
                    group.groups.append(child)
            else:
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
                group.attrs.setdefault(name, args)
        return group

    top = parse_group('file', [])
    return top.groups[0]


def numbers(values):
    if isinstance(values, str):
        values = [values]
    return [[float(item) for item in row.replace('\\', '').split(',') if item.strip()] for row in values]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index - 1, index, (value - low) / (high - low)


def table_value(library, table, slew, load):
    """Value of a power table at an input slew (ns) and output load (pF)."""
    rows = numbers(table.attrs.get('values', ['0']))
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    template = {group.args[0]: group for group in library.groups
                if group.kind in ('power_lut_template', 'lu_table_template')}.get(table.args[0])
    variables = [template.attrs.get('variable_1'), template.attrs.get('variable_2')] if template else []
    axes = [numbers(table.attrs.get(name, template.attrs.get(name) if template else None))[0]
            for name in ('index_1', 'index_2') if name in table.attrs or (template and name in template.attrs)]
    points = [slew if 'transition' in (variable or '') else load for variable in variables[:len(axes)]]
    if len(axes) == 1:
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, weight = interpolate(axes[0], points[0])
        return row[low] + (row[high] - row[low]) * weight
    low1, high1, weight1 = interpolate(axes[0], points[0])
    low2, high2, weight2 = interpolate(axes[1], points[1])
    top = rows[low1][low2] + (rows[low1][high2] - rows[low1][low2]) * weight2
    bottom = rows[high1][low2] + (rows[high1][high2] - rows[high1][low2]) * weight2
    return top + (bottom - top) * weight1


def pin_groups(cell):
    """Pins of a cell by name, with bus pins under their bus name as well."""
    result = {}
    for pin in cell.find('pin'):
        for name in pin.args:
            result[name] = (pin, pin.attrs.get('direction', ''))
    for bus in cell.find('bus'):
        direction = bus.attrs.get('direction', '')
        result[bus.args[0]] = (bus, direction)
        for pin in bus.find('pin'):
            for name in pin.args:
                result[name] = (pin, pin.attrs.get('direction', direction))
    return result


def power_pin(pins, port):
    """The pin group of a port that holds its internal power, inside a bus if need be."""
    group, _ = pins[port]
    if group.kind == 'bus':
        for pin in group.find('pin'):
            if pin.find('internal_power'):
                return pin
    return group


def directions(libraries):
    result = {}
    for library in libraries:
        for cell in library.find('cell'):
            result[cell.args[0]] = {name: direction for name, (_, direction) in pin_groups(cell).items()}
    return result


def pin_energies(pin, library, slew=0.1, load=0.0):
    """(when, energy per transition in pJ) of a pin's internal_power groups, rise and fall averaged."""
    result = []
    for power in pin.find('internal_power'):
        energies = [table_value(library, table, slew, load)
                    for kind in ('rise_power', 'fall_power') for table in power.find(kind)]
        energy = sum(energies) / len(energies) if energies else 0.0
        result.append((power.attrs.get('when'), power.attrs.get('related_pin'), energy))
    return result


# ============================================================================
# Boolean conditions as the power analysis weighs them
# ============================================================================

def condition_probability(expression, duty):
    """Probability of a when-condition with every pin independent, as the analysis takes it."""
    tokens = re.findall(r'[A-Za-z_]\w*(?:\[\d+\])?|[!&|()^*+]', expression)
    position = 0

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            return 1.0 - factor()
        if token == '(':
            value = disjunction()
            position += 1
            return value
        return duty[token]

    def conjunction():
        nonlocal position
        value = factor()
        while position < len(tokens) and tokens[position] in ('&', '*'):
            position += 1
            value *= factor()
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] in ('|', '+'):
            position += 1
            other = conjunction()
            value = value + other - value * other
        return value

    return disjunction()


def condition_true(expression, state):
    text = expression.replace('!', ' not ').replace('&', ' and ').replace('|', ' or ')
    return eval(re.sub(r'[A-Za-z_]\w*', lambda match: match.group(0) if match.group(0) in ('not', 'and', 'or')
                       else str(bool(state[match.group(0)])), text))


# ============================================================================
# Sign-off inputs
# ============================================================================

def read_instances(path):
    result = OrderedDict()
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            result[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:6])
    return result


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    result = {}
    for line in open(path):
        match = pattern.match(line)
        if match:
            result[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    return result


NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[.(){},;]")


def read_netlist(path, cells):
    """Instances of the netlist as {name: (cell, {pin: [nets]})}, and the port names."""
    text = open(path).read()
    instances = {}
    ports = set()
    for statement in text.split(';'):
        statement = statement.strip()
        head = re.match(r'(?:module\s+\S+.*?\)\s*)?(input|output|inout)\s', statement, re.S)
        if head:
            for name in re.findall(r'(\\\S+|[A-Za-z_]\w*)\s*(?:,|$)', statement[head.end():]):
                ports.add(name.lstrip('\\'))
            continue
        match = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\(', statement)
        if not match or match.group(1) not in cells:
            continue
        tokens = NET_TOKEN.findall(statement[match.end():])
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == '.' and position + 2 < len(tokens):
                pin = tokens[position + 1]
                depth = 0
                nets = []
                position += 2
                while position < len(tokens):
                    token = tokens[position]
                    if token == '(':
                        depth += 1
                    elif token == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ('{', '}', ','):
                        nets.append(re.sub(r'\s+', '', token.lstrip('\\')))
                    position += 1
                pins[pin] = nets
            position += 1
        instances[match.group(2).lstrip('\\')] = (match.group(1), pins)
    return instances, ports


# ============================================================================
# Names
# ============================================================================

def unit_of(name):
    parts = name.split('.')
    if len(parts) == 1:
        return None
    if parts[0].startswith('gen_') and len(parts) > 2:
        return parts[0] + '.' + parts[1]
    return parts[0]


def choose_unit(weights):
    """Unit with the largest share; a tie between banks goes to the banks together."""
    if not weights:
        return 'unloaded'
    best = max(weights.values())
    leaders = sorted(unit for unit, weight in weights.items() if weight > best - 1e-9)
    if len(leaders) > 1 and all(unit.startswith('gen_bank') for unit in leaders):
        return 'gen_bank[*].u_bank, shared'
    return leaders[0]


def group_of(name):
    path, _, leaf = name.rpartition('.')
    base = re.sub(r'(\[\d+\])+$', '', leaf)
    dims = len(re.findall(r'\[\d+\]', leaf[len(base):]))
    return (path + '.' if path else '') + base + '[]' * dims


def is_physical(name, cell):
    return bool(PHYSICAL_CELL.match(cell)) or name.startswith(('FILLER', 'TAP', 'ANTENNA', 'PHY'))


def is_spare(name):
    return name.startswith('spare_')


# ============================================================================
# One sign-off run
# ============================================================================

class Run:
    def __init__(self, label, folder, netlist, loads, libraries):
        self.label = label
        self.folder = folder
        self.instances = read_instances(os.path.join(folder, 'power', 'instances.tsv'))
        self.activity = read_activity(os.path.join(folder, 'activity', 'activity.tcl'))
        self.macro_lib = read_liberty(os.path.join(folder, 'power', 'macro0.lib'))
        self.stdcell_lib = libraries
        self.directions = directions([libraries, self.macro_lib])
        self.netlist, self.ports = read_netlist(netlist, self.directions)
        self.loads = read_loads(loads) if loads else {}
        self.core_rate = self.activity['core_clk'][0] / 2
        self.connect()
        self.find_clock_network()
        self.classify()
        self.attribute()

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def connect(self):
        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, (cell, pins) in self.netlist.items():
            pin_directions = self.directions.get(cell, {})
            for pin, nets in pins.items():
                direction = pin_directions.get(pin, 'input')
                for net in nets:
                    if direction == 'output':
                        self.drivers[net] = name
                    else:
                        self.sinks[net].append((name, pin))

    def outputs(self, name):
        cell, pins = self.netlist[name]
        pin_directions = self.directions.get(cell, {})
        return [net for pin, nets in pins.items() if pin_directions.get(pin) == 'output' for net in nets]

    # ------------------------------------------------------------------------
    # Clock network: buffers, inverters and gates from the clock ports to the
    # clock pins
    # ------------------------------------------------------------------------

    def find_clock_network(self):
        self.clock_cells = set()
        self.clock_sinks = defaultdict(list)
        pending = [port for port in CLOCK_PORTS if port in self.sinks]
        seen = set(pending)
        while pending:
            net = pending.pop()
            driver = self.drivers.get(net)
            for sink, pin in self.sinks.get(net, []):
                cell = self.netlist[sink][0]
                if FLOP_CELL.match(cell) or SRAM_CELL.match(cell):
                    if driver:
                        self.clock_sinks[driver].append(sink)
                    continue
                if not (CLOCK_PASS.match(cell) or (cell == GATE_CELL and pin == 'CLK')):
                    continue
                self.clock_cells.add(sink)
                for out in self.outputs(sink):
                    if out not in seen:
                        seen.add(out)
                        pending.append(out)

    # ------------------------------------------------------------------------
    # Classes
    # ------------------------------------------------------------------------

    def classify(self):
        self.kind = {}
        for name, (cell, *_rest) in self.instances.items():
            if SRAM_CELL.match(cell):
                kind = 'sram'
            elif name in self.clock_cells or cell == GATE_CELL:
                kind = 'clock'
            elif is_spare(name):
                kind = 'spare'
            elif is_physical(name, cell):
                kind = 'physical'
            elif FLOP_CELL.match(cell):
                kind = 'flop'
            else:
                kind = 'logic'
            self.kind[name] = kind

    # ------------------------------------------------------------------------
    # Units of the combinational cells: the registers and SRAM pins that the
    # output reaches first, each fan-out branch weighted equally
    # ------------------------------------------------------------------------

    def attribute(self):
        share = {}
        visiting = set()

        def reach(name):
            if name in share:
                return share[name]
            if name in visiting:
                return {}
            visiting.add(name)
            direct = Counter()
            further = []
            ports = 0
            for net in self.outputs(name):
                if net in self.ports or net.split('[')[0] in self.ports:
                    ports += 1
                for sink, _pin in self.sinks.get(net, []):
                    cell = self.netlist[sink][0]
                    if FLOP_CELL.match(cell) or SRAM_CELL.match(cell):
                        direct['spares' if is_spare(sink) else unit_of(sink) or sink] += 1
                    elif sink not in self.clock_cells:
                        further.append(sink)
            if direct:
                total = sum(direct.values())
                result = {unit: count / total for unit, count in direct.items()}
            else:
                result = Counter()
                branches = [reach(sink) for sink in further] + [{'ports': 1.0}] * ports
                branches = [branch for branch in branches if branch]
                for branch in branches:
                    for unit, weight in branch.items():
                        result[unit] += weight / len(branches)
                result = dict(result)
            visiting.discard(name)
            share[name] = result
            return result

        sys.setrecursionlimit(100000)
        self.unit = {}
        for name, kind in self.kind.items():
            if kind == 'clock':
                self.unit[name] = 'clock'
            elif kind in ('physical', 'spare'):
                self.unit[name] = 'fill, antenna, spares, ties'
            elif kind in ('flop', 'sram'):
                self.unit[name] = unit_of(name) or name
            elif unit_of(name):
                self.unit[name] = unit_of(name)
            elif name in self.netlist:
                self.unit[name] = choose_unit(reach(name))
            else:
                self.unit[name] = 'not in netlist'

    # ------------------------------------------------------------------------
    # Sums
    # ------------------------------------------------------------------------

    def total(self, names=None, column=4):
        names = self.instances if names is None else names
        return sum(self.instances[name][column] for name in names)

    def by_class(self):
        rows = OrderedDict()
        gate_names = [name for name, kind in self.kind.items() if kind == 'clock']
        rows['Clock network'] = gate_names
        flops = [name for name, kind in self.kind.items() if kind == 'flop']
        rows['Flip-flops'] = flops
        rows['Combinational cells'] = [name for name, kind in self.kind.items() if kind == 'logic']
        rows['SRAMs'] = [name for name, kind in self.kind.items() if kind == 'sram']
        rows['Spare cells'] = [name for name, kind in self.kind.items() if kind == 'spare']
        rows['Fill, antenna, ties'] = [name for name, kind in self.kind.items() if kind == 'physical']
        return rows

    def groups(self):
        result = defaultdict(list)
        for name, kind in self.kind.items():
            if kind == 'flop':
                result[group_of(name)].append(name)
        return result

    def units(self, kind=None):
        result = defaultdict(list)
        for name, unit in self.unit.items():
            if kind is None or self.kind[name] == kind:
                result[unit].append(name)
        return result

    # ------------------------------------------------------------------------
    # Clock energy of a flip-flop, from the flip-flops whose data never moves
    # ------------------------------------------------------------------------

    def flop_clock_energy(self):
        samples = defaultdict(list)
        for name, kind in self.kind.items():
            if kind != 'flop':
                continue
            cell = self.instances[name][0]
            clock = self.activity.get(name + '.CLK', (0, 0))[0] / 2
            data = self.activity.get(name + '.D', (0, 0))[0]
            out = self.activity.get(name + '.Q', (0, 0))[0]
            if clock > 0 and data == 0 and out == 0:
                samples[cell].append(self.instances[name][1] / clock)
        self.idle_flops = {cell: len(values) for cell, values in samples.items()}
        return {cell: statistics.median(values) for cell, values in samples.items()}

    def clock_pin_power(self, names, energy):
        fallback = statistics.mean(energy.values())
        return sum(energy.get(self.instances[name][0], fallback)
                   * self.activity.get(name + '.CLK', (0, 0))[0] / 2 for name in names)

    def leaf_buffers(self, names):
        """Clock cells whose clock sinks all lie in the given instances."""
        members = set(names)
        return [driver for driver, sinks in self.clock_sinks.items()
                if sinks and all(sink in members for sink in sinks)
                and all(sink in members for sink, _ in
                        ((sink, pin) for net in self.outputs(driver) for sink, pin in self.sinks.get(net, [])))]

    # ------------------------------------------------------------------------
    # SRAM banks
    # ------------------------------------------------------------------------

    def sram_banks(self):
        return [name for name, kind in self.kind.items() if kind == 'sram']

    def sram_pins(self):
        cell = self.macro_lib.find('cell')[0]
        return pin_groups(cell)

    def bank_split(self, name):
        pins = self.sram_pins()
        activity = self.activity

        def pin(port):
            return activity.get(f'{name}.{port}', (0.0, 0.0))

        own = {key[len(name) + 1:]: value for key, value in activity.items() if key.startswith(name + '.')}
        men, wen, ren = pin('A_MEN')[1], pin('A_WEN')[1], pin('A_REN')[1]
        clock = pin('A_CLK')[0] / 2
        writes = wen * self.core_rate
        reads = (men - wen) * self.core_rate
        if abs(ren - (1 - wen)) < abs(ren - (men - wen)):
            encoding, idle_state = 'A_REN = ~write', {'A_MEN': 0, 'A_WEN': 0, 'A_REN': 1}
        else:
            encoding, idle_state = 'A_REN = read', {'A_MEN': 0, 'A_WEN': 0, 'A_REN': 0}
        duty = {'A_MEN': men, 'A_WEN': wen, 'A_REN': ren}

        # Input pins as the analysis weighs them
        inputs = OrderedDict()
        for port in SRAM_INPUTS:
            group = power_pin(pins, port)
            toggles = sum(value[0] for key, value in own.items()
                          if key == port or key.startswith(port + '['))
            energies = pin_energies(group, self.macro_lib)
            energy = 0.0
            for when, related, value in energies:
                if related:
                    continue
                weight = condition_probability(when, duty) if when else 1.0
                energy += value * weight
            inputs[port] = (toggles, energy * toggles * 1e-12)

        # A_CLK: the analysis' weighting, and accesses times the Liberty's energy
        clock_energies = [(when, value) for when, related, value in pin_energies(power_pin(pins, 'A_CLK'), self.macro_lib)
                          if not related]
        analysis = sum(value * 2 * condition_probability(when, duty) for when, value in clock_energies) * clock
        state_energy = {}
        for label, state in (('read', {'A_MEN': 1, 'A_WEN': 0, 'A_REN': 1}),
                             ('write', {'A_MEN': 1, 'A_WEN': 1, 'A_REN': 0}),
                             ('idle', idle_state),
                             ('gated idle', {'A_MEN': 0, 'A_WEN': 0, 'A_REN': 0})):
            state_energy[label] = sum(2 * value for when, value in clock_energies if condition_true(when, state))
        idle = clock - reads - writes
        per_access = (reads * state_energy['read'] + writes * state_energy['write']
                      + idle * state_energy['idle']) * 1e-12
        cell, internal, switching, leakage, total = self.instances[name]
        modelled = analysis * 1e-12 + sum(power for _, power in inputs.values()) + leakage + switching
        return {
            'encoding': encoding, 'duty': duty, 'clock': clock, 'reads': reads, 'writes': writes, 'idle': idle,
            'inputs': inputs, 'analysis': analysis * 1e-12, 'per_access': per_access,
            'state_energy': state_energy, 'energies': clock_energies, 'leakage': leakage,
            'switching': switching, 'internal': internal, 'total': total,
            'residue': (modelled - total) / total,
        }

    def clock_analysis(self, split, duty=None, clock=None):
        """A_CLK power as the analysis would weigh it with other duties or another edge rate."""
        duty = duty or split['duty']
        clock = split['clock'] if clock is None else clock
        return sum(value * 2 * condition_probability(when, duty) for when, value in split['energies']) * clock * 1e-12


def read_loads(path):
    result = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 7 and fields[:2] == ['LOAD', 'group']:
            result[fields[2]] = (int(fields[3]), fields[4], int(fields[5]), int(fields[6]))
    return result


# ============================================================================
# Tables
# ============================================================================

def table(header, rows, align=None):
    """reStructuredText simple table."""
    cells = [[str(item) for item in header]] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    align = align or ['<'] + ['>'] * (len(header) - 1)
    rule = '  '.join('=' * width for width in widths)

    def line(row):
        return '  '.join(f'{item:{side}{width}}' for item, side, width in zip(row, align, widths)).rstrip()

    return '\n'.join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def title(text, mark='='):
    return f'{text}\n{mark * len(text)}'


def mw(value):
    return f'{value * 1e3:.3f}'


def uw(value):
    return f'{value * 1e6:.1f}'


def mega(value):
    return f'{value / 1e6:.2f}'


def slgcp_power(library, rate, enabled):
    """Power of one sg13g2_slgcp_1 from the Liberty: clock pin, gated output and leakage."""
    cell = library.find('cell', GATE_CELL)[0]
    pins = pin_groups(cell)
    clock = sum(energy for when, related, energy in pin_energies(pins['CLK'][0], library, GATE_SLEW_NS))
    gated = sum(energy for when, related, energy in
                pin_energies(pins['GCLK'][0], library, GATE_SLEW_NS, GATE_LOAD_PF) if related == 'CLK')
    unit = re.match(r'([\d.]+)\s*([munpf]?)W', library.attrs.get('leakage_power_unit', '1nW'))
    scale = float(unit.group(1)) * {'': 1, 'm': 1e-3, 'u': 1e-6, 'n': 1e-9, 'p': 1e-12, 'f': 1e-15}[unit.group(2)]
    leakage = float(cell.attrs.get('cell_leakage_power', 0)) * scale
    return (clock * 2 * rate + gated * 2 * rate * enabled) * 1e-12, leakage


def and_gate_energy(library):
    """Energy of an sg13g2_and2_1 per output transition and per input transition that stops at it."""
    cell = library.find('cell', 'sg13g2_and2_1')[0]
    pins = pin_groups(cell)
    output = [energy for when, related, energy in pin_energies(pins['X'][0], library, 0.1, 0.005)]
    inputs = [energy for when, related, energy in pin_energies(pins['A'][0], library, 0.1)]
    return (sum(output) / len(output) if output else 0.0), (sum(inputs) / len(inputs) if inputs else 0.0)


# ============================================================================
# Report
# ============================================================================

def report(runs, library, heading='Power breakdown', source=''):
    out = []
    put = out.append
    labels = [run.label for run in runs]

    put(title(heading))
    put('')
    if source:
        put(source)
        put('')
    put('Power is the sign-off\'s per-instance power on the workload at the typical corner, in mW.')
    put('Combinational cells with flat names are given the unit of the registers and SRAM pins')
    put('that their output reaches first through other combinational cells, each fan-out branch')
    put('weighted equally, and the unit with the largest share takes the cell. Cells on the')
    put('paths from the clock ports to clock pins count as the clock network.')
    put('')

    # Classes
    put(title('Total and classes', '-'))
    put('')
    rows = []
    classes = OrderedDict()
    for run in runs:
        for key, names in run.by_class().items():
            classes.setdefault(key, {})[run.label] = names
    for key, per_run in classes.items():
        rows.append([key] + [f'{len(per_run.get(label, []))}' for label in labels]
                    + [mw(run.total(per_run.get(run.label, []))) for run in runs])
    rows.append(['Total'] + [str(len(run.instances)) for run in runs] + [mw(run.total()) for run in runs])
    rows.append(['of which leakage'] + [''] * len(runs) + [mw(run.total(column=3)) for run in runs])
    put(table(['Class'] + [f'Cells {label}' for label in labels] + [f'mW {label}' for label in labels], rows))
    put('')

    # Units
    put(title('Units', '-'))
    put('')
    unit_rows = OrderedDict()
    for run in runs:
        for unit, names in run.units().items():
            unit_rows.setdefault(unit, {})[run.label] = names
    ordered = sorted(unit_rows, key=lambda unit: -max(run.total(unit_rows[unit].get(run.label, []))
                                                       for run in runs))
    rows = []
    for unit in ordered:
        row = [unit]
        for run in runs:
            names = unit_rows[unit].get(run.label, [])
            kinds = Counter(run.kind[name] for name in names)
            row += [mw(run.total([name for name in names if run.kind[name] == 'flop'])),
                    mw(run.total([name for name in names if run.kind[name] == 'logic'])),
                    mw(run.total(names))] if names else ['', '', '']
        rows.append(row)
    header = ['Unit']
    for label in labels:
        header += [f'Flops {label}', f'Logic {label}', f'All {label}']
    put(table(header, rows))
    put('')
    put('Units of the combinational cells traced through the netlist:')
    put('')
    rows = []
    for run in runs:
        traced = [name for name, kind in run.kind.items() if kind == 'logic' and not unit_of(name)]
        unresolved = [name for name in traced if run.unit[name] in ('unloaded', 'not in netlist')]
        rows.append([run.label, len(traced), mw(run.total(traced)), len(unresolved), mw(run.total(unresolved))])
    put(table(['Run', 'Traced cells', 'mW', 'Unresolved cells', 'mW'], rows))
    put('')

    # Register groups
    put(title('Register groups', '-'))
    put('')
    energies = {run.label: run.flop_clock_energy() for run in runs}
    group_rows = OrderedDict()
    for run in runs:
        for group, names in run.groups().items():
            group_rows.setdefault(group, {})[run.label] = names
    ordered = sorted(group_rows, key=lambda group: -max(run.total(group_rows[group].get(run.label, []))
                                                         for run in runs))
    rows = []
    for group in ordered:
        row = [group]
        for run in runs:
            names = group_rows[group].get(run.label, [])
            load = run.loads.get(group)
            if names:
                clock_part = run.clock_pin_power(names, energies[run.label])
                row += [len(names), mw(run.total(names)), mw(clock_part)]
                row += [f'{load[2]}/{load[3]}', f'{100 * load[2] / load[3]:.1f}'] if load else ['', '']
            else:
                row += ['', '', '', '', '']
        rows.append(row)
    header = ['Group']
    for label in labels:
        header += [f'Flops {label}', f'mW {label}', f'Clock pin {label}', f'Loads {label}', f'% {label}']
    put(table(header, rows))
    put('')
    put('The clock-pin part is the flop count times the median internal energy per clock edge of the')
    put('flip-flops whose D and Q never toggle, times the clock edge rate of each flip-flop.')
    put('')
    rows = []
    for run in runs:
        for cell, energy in sorted(energies[run.label].items()):
            rows.append([run.label, cell, run.idle_flops[cell], f'{energy * 1e15:.1f}'])
    put(table(['Run', 'Cell', 'Idle flip-flops', 'fJ per edge'], rows))
    put('')

    # SRAMs
    put(title('SRAM banks', '-'))
    put('')
    put('Writes per second are duty(A_WEN) x f and reads (duty(A_MEN) - duty(A_WEN)) x f, with f the')
    put('core clock. This holds while A_WEN is high only in write cycles and every enabled cycle is a')
    put('read or a write, whether A_REN is ~write or read. Rates are in millions per second.')
    put('')
    splits = {run.label: {bank: run.bank_split(bank) for bank in run.sram_banks()} for run in runs}
    for run in runs:
        rows = []
        for bank, split in splits[run.label].items():
            rows.append([unit_of(bank), mega(split['clock']), mega(split['reads']), mega(split['writes']),
                         mega(split['idle']), f"{split['duty']['A_MEN']:.4f}", f"{split['duty']['A_WEN']:.4f}",
                         f"{split['duty']['A_REN']:.4f}"])
        put(f'Accesses of {run.label}, A_CLK rising edges against the core clock\'s '
            f'{mega(run.core_rate)} million, encoding {split["encoding"]}:')
        put('')
        put(table(['Bank', 'A_CLK', 'Reads', 'Writes', 'Idle', 'duty MEN', 'duty WEN', 'duty REN'], rows))
        put('')
        rows = []
        for bank, split in splits[run.label].items():
            row = [unit_of(bank)]
            for port in SRAM_INPUTS:
                toggles, power = split['inputs'][port]
                row.append(f'{mega(toggles)} / {mw(power)}')
            rows.append(row)
        put(f'Input toggles of {run.label} (millions per second, all bits) and their power (mW):')
        put('')
        put(table(['Bank'] + list(SRAM_INPUTS), rows))
        put('')
        rows = []
        for bank, split in splits[run.label].items():
            inputs = sum(power for _, power in split['inputs'].values())
            rows.append([unit_of(bank), mw(split['analysis']), mw(split['per_access']), mw(inputs),
                         uw(split['leakage']), uw(split['switching']), mw(split['total']),
                         f"{100 * split['residue']:+.3f}"])
        first = next(iter(splits[run.label].values()))
        energies_text = ', '.join(f'{label} {value:.4f} pJ' for label, value in first['state_energy'].items())
        put(f'A_CLK power of {run.label}, as the analysis weighs it and as accesses times the Liberty\'s '
            f'energy per edge ({energies_text}); the residue is the analysis A_CLK, inputs, leakage and A_DOUT '
            f'switching against the instance total:')
        put('')
        put(table(['Bank', 'A_CLK analysis', 'A_CLK accesses', 'Inputs', 'Leakage uW', 'A_DOUT uW',
                   'Instance', 'Residue %'], rows))
        put('')

    # Measures
    put(title('Candidate measures', '-'))
    put('')
    gate_power, gate_leakage = slgcp_power(library, runs[0].core_rate, 1.0)
    put(f'One sg13g2_slgcp_1 at {mega(runs[0].core_rate)} MHz, from the typical Liberty at '
        f'{GATE_SLEW_NS} ns clock slew and {GATE_LOAD_PF * 1e3:.0f} fF gated load, always enabled: '
        f'{uw(gate_power + gate_leakage)} uW.')
    put('')
    and_output, and_input = and_gate_energy(library)
    rows = []
    for run in runs:
        measures = estimate_measures(run, splits[run.label], energies[run.label], gate_power + gate_leakage,
                                     and_output, and_input)
        for label, physical, analysis, note in measures:
            rows.append([run.label, label, mw(physical) if physical is not None else '',
                         mw(analysis) if analysis is not None else '', note])
    put(table(['Run', 'Measure', 'Saving mW', 'Analysis mW', 'How'], rows, ['<', '<', '>', '>', '<']))
    put('')
    for run in runs:
        ranked = sorted(run.gated_groups, key=lambda item: -item[-1])
        rows = [[group, flops, f'{100 * share:.1f}', mw(clock_part), mw(buffers), mw(saving)]
                for group, flops, share, clock_part, buffers, saving in ranked if saving >= 1e-5]
        rest = [item for item in ranked if item[-1] < 1e-5]
        if rest:
            rows.append([f'{len(rest)} smaller groups', sum(item[1] for item in rest), '',
                         mw(sum(item[3] for item in rest)), mw(sum(item[4] for item in rest)),
                         mw(sum(item[5] for item in rest))])
        put(f'Register groups of {run.label} outside the lanes that a clock gate would pay for, with the')
        put('clock-pin power (at most the group\'s internal power), its own leaf buffers and the saving, in mW:')
        put('')
        put(table(['Group', 'Flops', 'Load %', 'Clock pin', 'Leaf buffers', 'Saving'], rows))
        put('')
    return '\n'.join(out)


def estimate_measures(run, splits, energies, gate_cost, and_output, and_input):
    result = []

    # (a) clock gate per bank
    physical = analysis = 0.0
    for bank, split in splits.items():
        buffers = run.leaf_buffers([bank])
        physical += split['idle'] * (split['state_energy']['idle'] - split['state_energy']['gated idle']) * 1e-12
        physical += run.total(buffers) * split['idle'] / split['clock'] - gate_cost
        accesses = split['reads'] + split['writes']
        analysis += split['analysis'] - run.clock_analysis(split, clock=accesses) - gate_cost
    result.append(('(a) clock gate per SRAM bank', physical, analysis,
                   'idle edges x idle A_CLK energy, less one gate per bank; analysis with A_CLK at the access rate'))

    # (a2) A_DIN held at zero outside writes
    physical = 0.0
    for bank, split in splits.items():
        toggles, power = split['inputs']['A_DIN']
        bits = 64
        after = split['writes'] * bits
        physical += power * (1 - after / toggles) if toggles else 0.0
        physical -= (after * and_output + toggles * and_input) * 1e-12
    result.append(('(a2) A_DIN forced to zero outside writes', physical, physical,
                   'A_DIN toggles down to one per bit and write, less 64 AND2 per bank'))

    # (a3) A_REN = read
    physical = analysis = 0.0
    for bank, split in splits.items():
        if split['encoding'] != 'A_REN = ~write':
            continue
        physical += split['idle'] * split['state_energy']['idle'] * 1e-12
        read_duty = split['reads'] / run.core_rate
        duty = dict(split['duty'], A_REN=read_duty)
        analysis += split['analysis'] - run.clock_analysis(split, duty=duty)
    result.append(('(a3) A_REN = read', physical, analysis,
                   'idle edges no longer in the REN state; analysis with duty(A_REN) = reads'))

    # (b) clock gates on the register groups outside the lanes
    groups = run.groups()
    physical_total = 0.0
    run.gated_groups = []
    for group, names in sorted(groups.items()):
        if group.startswith(('gen_lane', 'gen_bank')) or group not in run.loads:
            continue
        _, _, changed, cycles = run.loads[group]
        share = changed / cycles
        clock_part = min(run.clock_pin_power(names, energies), run.total(names, column=1))
        buffers = run.total(run.leaf_buffers(names))
        saving = (clock_part + buffers) * (1 - share) - gate_cost
        if saving > 0:
            physical_total += saving
            run.gated_groups.append((group, len(names), share, clock_part, buffers, saving))
    result.append(('(b) clock gate per register group outside the lanes', physical_total, physical_total,
                   'clock-pin power and own leaf buffers x (1 - load share), less one gate, groups that gain'))

    # (b2) read capture gated by a registered read
    physical = 0.0
    for bank, split in splits.items():
        prefix = unit_of(bank) + '.read_data'
        names = [name for group, members in groups.items() if group.startswith(prefix) for name in members]
        if not names:
            continue
        read_share = split['reads'] / split['clock']
        physical += (min(run.clock_pin_power(names, energies), run.total(names, column=1)) + run.total(run.leaf_buffers(names))) * (1 - read_share)
        physical -= gate_cost + gate_cost / 2
    result.append(('(b2) read_data capture gated by a registered read', physical, physical,
                   'clock-pin power x (1 - reads per edge), less a gate and an enable flip-flop per bank'))

    # (d) downsizing: the pool only
    pool = [name for name, kind in run.kind.items() if kind == 'logic'
            and re.search(r'_(2|4|8|16)$', run.instances[name][0])]
    result.append(('(d) pool for downsizing: logic cells of drive 2 or more', None, None,
                   f'{len(pool)} cells, {mw(run.total(pool))} mW; no saving computed without slack per cell'))
    return result


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Power breakdown of sign-off runs, side by side.')
    parser.add_argument('--run', nargs=3, action='append', required=True, metavar=('LABEL', 'SIGNOFF', 'NETLIST'),
                        help='label, sign-off output folder and final netlist of one run')
    parser.add_argument('--loads', nargs=2, action='append', default=[], metavar=('LABEL', 'LOG'),
                        help='load-count log of the run with that label')
    parser.add_argument('--liberty', default=STDCELL_LIB, help='typical standard-cell Liberty')
    parser.add_argument('-o', '--output', help='reStructuredText file to write')
    parser.add_argument('--title', default='Power breakdown', help='title of the written file')
    parser.add_argument('--source', default='', help='paragraph that names the runs read')
    args = parser.parse_args()

    loads = dict(args.loads)
    library = read_liberty(args.liberty)
    runs = [Run(label, folder, netlist, loads.get(label), library) for label, folder, netlist in args.run]
    text = report(runs, library, args.title, args.source)
    print(text)
    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(text + '\n')

    worst = max(abs(split['residue']) for run in runs for split in
                (run.bank_split(bank) for bank in run.sram_banks()))
    if worst > 0.01:
        sys.exit(f'power_breakdown: SRAM residue {100 * worst:.2f}% above 1%')


if __name__ == '__main__':
    main()
