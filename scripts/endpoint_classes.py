#!/usr/bin/env python3
# ============================================================================
# endpoint_classes.py
# Failing endpoints by class, read path per bank, fix estimates
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

COLUMNS = ('kind', 'group', 'check', 'mode', 'corner', 'slack', 'start_pin', 'end_pin',
           'launch_clock', 'capture_clock', 'launch_edge', 'capture_edge', 'launch_latency',
           'capture_latency', 'launch_stage', 'capture_slew', 'crpr', 'uncertainty', 'margin', 'input_delay',
           'output_delay', 'cell', 'wire', 'arrival', 'required', 'points')
NUMBERS = ('slack', 'launch_edge', 'capture_edge', 'launch_latency', 'capture_latency', 'launch_stage', 'crpr',
           'uncertainty', 'margin', 'input_delay', 'output_delay', 'cell', 'wire', 'arrival', 'required')

# Agreement with the sign-off's own figures, in ns
SIGNOFF_TOLERANCE = 0.0005

# The constraints' on-chip variation and the read path's corner and mode
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
READ_MODE = 'func'
READ_CORNER = 'slow_1p08V_125C'
HOLD_CORNER = 'fast_1p32V_m40C'
FREQUENCY_HZ = 1 / 8.33e-9
SUPPLY_V = 1.2

# Release 4.0 read budget at the slow corner: SRAM clock to A_DOUT with the
# late derate, a sharp clock and one flip-flop of load
BUDGET_PERIOD = 8.33
BUDGET_UNCERTAINTY = 0.30
BUDGET_SRAM = 7.70

# Assumptions of the estimates
WIRE_AT_PIN_PF = 0.002
SHARP_CLOCK_SLEW = 0.0288
PLANNED_OFFSETS = (0.25, 0.30, 0.35)
PLANNED_OFFSET = 0.30
TARGET_SKEW = 0.20

CLOCK_GATE_CELL = re.compile(r'^sg13g2_slgcp_')
FREEZE = re.compile(r'^u_seq\.freeze(_copy\d+)?$')
READ_CAPTURE = re.compile(r'^gen_bank\[(\d+)\]\.u_bank\.read_data\[\d+\]$')
SRAM_MACRO = re.compile(r'^gen_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$')
LANE_REGISTER = re.compile(r'^gen_lane\[(\d+)\]\.u_lane\.(.+?)(\[\d+\])?$')
STEERING = re.compile(r'^u_steer\.')

# Lane registers by the edge that writes them, as in rtl/dbf_lane.sv and
# rtl/dbf_cmul.sv. The issue registers form the request taken at edge 0.
LANE_STAGES = (
    ('issue', ('issue_valid', 'issue_count', 'issue_gate')),
    ('edge 0', ('fetch_valid', 'fetch_first', 'fetch_address', 'fetch_slot',
                'fetch_correction_re', 'fetch_correction_im')),
    ('edge 1', ('gate_diff_re', 'gate_diff_im', 'gate_leave_re', 'gate_leave_im', 'scale_valid',
                'scale_address', 'scale_slot', 'scale_term_re', 'scale_term_im')),
    ('edge 2', ('input_valid', 'input_address', 'input_slot', 'input_word', 'input_diff_re',
                'input_diff_im')),
    ('edge 3', ('sum_valid', 'sum_address', 'sum_slot', 'sum_re', 'sum_im', 'sum_twiddle_re',
                'sum_twiddle_im', 'error_single', 'error_double', 'error_word', 'error_bank')),
    ('edge 4', ('product_valid', 'product_address', 'product_slot', 'u_cmul.product_rr',
                'u_cmul.product_ii', 'u_cmul.product_ri', 'u_cmul.product_ir')),
    ('edge 5', ('update_valid', 'update_address', 'update_slot', 'u_cmul.result_re',
                'u_cmul.result_im')),
    ('edge 6', ('write_valid', 'write_clear', 'write_address', 'write_slot', 'write_word',
                'inject_now', 'flip_bit_a', 'flip_bit_b', 'flip_both')),
)
STAGE_OF = {name: stage for stage, names in LANE_STAGES for name in names}
STAGE_ORDER = [stage for stage, _ in LANE_STAGES]

PARTS = {'update loop': STAGE_ORDER, 'bank transport': ('read capture', 'bank select', 'to the bank')}

CLASSES = ('update loop', 'bank transport', 'freeze fan-out', 'steering', 'clock-gate enables',
           'ports', 'crossings')


class Failure(Exception):
    pass


# ============================================================================
# RTL names
# ============================================================================

def registers(path):
    """Names assigned with <= at the start of a line of an RTL file"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f'cannot read {path}: {error}')
    text = re.sub(r'//[^\n]*', '', text)
    return set(re.findall(r'^\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=', text, re.M))


def check_rtl(rtl):
    lane = registers(os.path.join(rtl, 'dbf_lane.sv'))
    multiplier = {'u_cmul.' + name for name in registers(os.path.join(rtl, 'dbf_cmul.sv'))}
    mapped = set(STAGE_OF)
    if lane | multiplier != mapped:
        missing = sorted((lane | multiplier) - mapped)
        extra = sorted(mapped - (lane | multiplier))
        raise Failure(f'lane stages do not match the RTL: unmapped {missing}, not in the RTL {extra}')
    for file, name in (('dbf_bank.sv', 'read_data'), ('dbf_seq.sv', 'freeze')):
        if name not in registers(os.path.join(rtl, file)):
            raise Failure(f'no register {name} in {file}')
    top = open(os.path.join(rtl, 'dbf.sv')).read()
    for module, instance in (('dbf_seq', 'u_seq'), ('dbf_steer', 'u_steer'), ('dbf_lane', 'u_lane'),
                             ('dbf_bank', 'u_bank')):
        if not re.search(rf'{module}\s*(#\s*\([^;]*?\))?\s*{instance}\s*\(', top, re.S):
            raise Failure(f'no instance {instance} of {module} in dbf.sv')


# ============================================================================
# Paths
# ============================================================================

class Point:
    def __init__(self, text):
        fields = text.split(',')
        if len(fields) != 7:
            raise Failure(f'point {text!r} does not have 7 fields')
        self.pin, self.cell, self.edge = fields[0], fields[1], fields[2]
        self.cap = float(fields[4]) if fields[4] else None
        self.slew = float(fields[5]) if fields[5] else None
        self.incr = float(fields[6])

    @property
    def instance(self):
        return self.pin.rsplit('/', 1)[0] if '/' in self.pin else ''


def instance_of(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else pin


def read_paths(names):
    rows = []
    for name in names:
        try:
            handle = open(name, newline='')
        except OSError as error:
            raise Failure(f'cannot read {name}: {error}')
        with handle:
            reader = csv.DictReader(handle, delimiter='\t')
            if tuple(reader.fieldnames or ()) != COLUMNS:
                raise Failure(f'{name} does not have the columns of failing_paths.tcl')
            for number, row in enumerate(reader, 2):
                try:
                    for column in NUMBERS:
                        row[column] = float(row[column])
                    row['capture_slew'] = float(row['capture_slew']) if row['capture_slew'] else None
                    row['points'] = [Point(text) for text in row['points'].split(';')]
                except (ValueError, Failure) as error:
                    raise Failure(f'{name}:{number}: {error}')
                row['source'] = name
                rows.append(row)
    if not rows:
        raise Failure('no paths in the inputs')
    return rows


def clock_point(row):
    """The launch register's clock pin, where the report expands the clock"""
    first = row['points'][0]
    return first if first.pin != row['start_pin'] else None


def data_points(row):
    points = row['points']
    return points[1:] if clock_point(row) else points


def nominal_offset(row):
    """Capture clock minus launch clock without the derates"""
    return row['capture_latency'] / EARLY_DERATE - row['launch_latency'] / LATE_DERATE


def clock_difference(row):
    return row['capture_latency'] - row['launch_latency'] + row['crpr']


def derate_loss(row):
    return nominal_offset(row) - clock_difference(row)


def common_nominal(row):
    return row['crpr'] / (LATE_DERATE - EARLY_DERATE)


# ============================================================================
# Classes
# ============================================================================

def classify(row):
    start, end = instance_of(row['start_pin']), instance_of(row['end_pin'])
    last = row['points'][-1]

    if row['end_pin'].endswith('/GATE') and CLOCK_GATE_CELL.match(last.cell):
        return 'clock-gate enables', end
    if row['launch_clock'] and row['capture_clock'] and row['launch_clock'] != row['capture_clock']:
        return 'crossings', f"{row['launch_clock']} to {row['capture_clock']}"
    if '/' not in row['start_pin'] or '/' not in row['end_pin']:
        return 'ports', 'input' if '/' not in row['start_pin'] else 'output'
    if FREEZE.match(start) or FREEZE.match(end):
        return 'freeze fan-out', ''
    if READ_CAPTURE.match(end):
        return 'bank transport', 'read capture'
    if READ_CAPTURE.match(start):
        return 'bank transport', 'bank select'
    lane = LANE_REGISTER.match(end)
    if lane and lane.group(2) == 'input_word':
        return 'bank transport', 'bank select'
    if SRAM_MACRO.match(end):
        return 'bank transport', 'to the bank'
    if STEERING.match(start) or STEERING.match(end):
        return 'steering', ''
    if lane:
        if lane.group(2) not in STAGE_OF:
            raise Failure(f"no stage for the lane register {lane.group(2)} of {row['end_pin']}")
        return 'update loop', STAGE_OF[lane.group(2)]
    return None


def classify_all(rows):
    failing = []
    for row in rows:
        if row['kind'] != 'fail':
            continue
        if row['slack'] >= 0:
            continue
        found = classify(row)
        if found is None:
            raise Failure(f"cannot classify {row['end_pin']} (from {row['start_pin']}, "
                          f"{row['mode']} {row['corner']} {row['check']}, slack {row['slack']:+.3f})")
        row['class'], row['detail'] = found
        failing.append(row)
    return failing


def check_signoff(rows, signoff):
    """Worst slack of every corner, mode and check against the sign-off's figures"""
    name = os.path.join(signoff, 'report.json')
    try:
        figures = json.load(open(name))['figures']
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f'cannot read the sign-off figures in {name}: {error}')
    worst = {}
    for row in rows:
        if row['kind'] == 'worst':
            key = (row['check'], row['mode'], row['corner'])
            worst[key] = min(worst.get(key, row['slack']), row['slack'])
    if not worst:
        raise Failure('no worst paths in the inputs')
    lines = []
    for (check, mode, corner), slack in sorted(worst.items()):
        figure = figures.get(f'{check}_slack_{mode}_{corner}_ns')
        if figure is None:
            raise Failure(f'the sign-off gives no {check} slack for {mode} {corner}')
        if abs(figure - slack) > SIGNOFF_TOLERANCE:
            raise Failure(f'{check} {mode} {corner}: {slack:+.5f} ns here, {figure:+.5f} ns in the sign-off')
        lines.append((check, mode, corner, slack, figure))
    return lines


# ============================================================================
# Liberty
# ============================================================================

class Liberty:
    def __init__(self, names):
        self.text = ''
        for name in names:
            try:
                self.text += open(name).read()
            except OSError as error:
                raise Failure(f'cannot read {name}: {error}')
        self.templates = {}
        for match in re.finditer(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', self.text):
            variables = dict(re.findall(r'variable_(\d)\s*:\s*(\w+)', match.group(2)))
            self.templates[match.group(1)] = variables

    @staticmethod
    def block(text, kind, name=None, start=0):
        if name:
            pattern = rf'\b{kind}\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{'
        else:
            pattern = rf'\b{kind}\s*\(\s*\)\s*\{{'
        match = re.compile(pattern).search(text, start)
        if not match:
            return None, -1
        depth, position = 1, match.end()
        while depth:
            opening = text.find('{', position)
            closing = text.find('}', position)
            if closing < 0:
                raise Failure(f'unbalanced {kind} {name} in the Liberty')
            if 0 <= opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        return text[match.end():position - 1], position

    def cell(self, name):
        body, _ = self.block(self.text, 'cell', name)
        if body is None:
            raise Failure(f'no cell {name} in the Liberty')
        return body

    def area(self, cell):
        return float(re.search(r'^\s*area\s*:\s*([0-9.]+)', self.cell(cell), re.M).group(1))

    def pin(self, cell, pin, kind='pin'):
        body, _ = self.block(self.cell(cell), kind, pin)
        if body is None:
            raise Failure(f'no {kind} {pin} of {cell} in the Liberty')
        return body

    def capacitance(self, cell, pin):
        return float(re.search(r'^\s*capacitance\s*:\s*([0-9.]+)', self.pin(cell, pin), re.M).group(1))

    def timing(self, body, related, timing_type):
        start = 0
        while True:
            group, start = self.block(body, 'timing', None, start)
            if group is None:
                raise Failure(f'no {timing_type} arc from {related} in the Liberty')
            if re.search(rf'related_pin\s*:\s*"?{related}"?', group) and \
               re.search(rf'timing_type\s*:\s*{timing_type}\b', group):
                return group

    def table(self, group, name):
        match = re.search(rf'\b{name}\s*\(\s*(\w+)\s*\)\s*\{{(.*?)\}}', group, re.S)
        if not match:
            raise Failure(f'no table {name} in the Liberty')
        template, body = match.group(1), match.group(2)
        indices = [[float(x) for x in re.sub(r'[\s"]', '', text).split(',')]
                   for text in re.findall(r'index_\d\s*\(\s*"([^)]*)"\s*\)', body)]
        rows = re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1)
        values = [[float(x) for x in row.split(',')] for row in re.findall(r'"([^"]*)"', rows)]
        variables = self.templates.get(template)
        if variables is None:
            raise Failure(f'no template {template} in the Liberty')
        return Table([variables[str(i + 1)] for i in range(len(indices))], indices, values)


class Table:
    def __init__(self, variables, indices, values):
        self.variables, self.indices, self.values = variables, indices, values

    @staticmethod
    def segment(axis, x):
        i = 0
        while i < len(axis) - 2 and x > axis[i + 1]:
            i += 1
        return i, (x - axis[i]) / (axis[i + 1] - axis[i])

    def __call__(self, **coordinates):
        if set(coordinates) != set(self.variables):
            raise Failure(f'table of {self.variables} looked up by {sorted(coordinates)}')
        if len(self.variables) == 1:
            i, t = self.segment(self.indices[0], coordinates[self.variables[0]])
            row = self.values[0]
            return row[i] + t * (row[i + 1] - row[i])
        i, t = self.segment(self.indices[0], coordinates[self.variables[0]])
        j, u = self.segment(self.indices[1], coordinates[self.variables[1]])
        v = self.values
        low = v[i][j] + u * (v[i][j + 1] - v[i][j])
        high = v[i + 1][j] + u * (v[i + 1][j + 1] - v[i + 1][j])
        return low + t * (high - low)


# ============================================================================
# Read path
# ============================================================================

def read_path(row):
    """Split a read capture's path at the SRAM output"""
    points = data_points(row)
    sram = points[0]
    if not sram.pin.split('/')[-1].startswith('A_DOUT'):
        raise Failure(f"read capture {row['end_pin']} does not start at A_DOUT")
    after = points[1:]
    if clock_point(row) is None:
        raise Failure(f"no SRAM clock pin in the path to {row['end_pin']}")
    return {
        'clock_slew': clock_point(row).slew,
        'edge': sram.edge,
        'load': sram.cap,
        'clock_to_output': sram.incr,
        'buffers': [p for p in after if p.cap is not None],
        'transport': sum(p.incr for p in after),
        'buffer_delay': sum(p.incr for p in after if p.cap is not None),
        'wire_delay': sum(p.incr for p in after if p.cap is None),
        'd_slew': after[-1].slew if after else sram.slew,
    }


def bank_of(row):
    return int(READ_CAPTURE.match(instance_of(row['end_pin'])).group(1))


class ReadModel:
    """Liberty look-ups behind the estimates of the read capture fixes"""

    def __init__(self, liberty, sram_cell, flop_cell):
        self.sram = {}
        arc = liberty.timing(liberty.pin(sram_cell, 'A_DOUT', 'bus'), 'A_CLK', 'rising_edge')
        for edge in ('rise', 'fall'):
            self.sram[edge] = (liberty.table(arc, f'cell_{edge}'), liberty.table(arc, f'{edge}_transition'))
        setup = liberty.timing(liberty.pin(flop_cell, 'D'), 'CLK', 'setup_rising')
        self.setup = {edge: liberty.table(setup, f'{edge}_constraint') for edge in ('rise', 'fall')}
        self.d_load = liberty.capacitance(flop_cell, 'D')

    def clock_to_output(self, edge, slew, load):
        return self.sram[edge][0](input_net_transition=slew, total_output_net_capacitance=load)

    def output_slew(self, edge, load):
        return self.sram[edge][1](total_output_net_capacitance=load)

    def setup_time(self, edge, d_slew, clock_slew):
        return self.setup[edge](constrained_pin_transition=d_slew, related_pin_transition=clock_slew)


def capture_at_pin(model, row, path):
    """Fix a: buffer and wire gone, the pin loaded by the capture alone"""
    edge = path['edge']
    load = model.d_load + WIRE_AT_PIN_PF
    sram = LATE_DERATE * (model.clock_to_output(edge, path['clock_slew'], path['load'])
                          - model.clock_to_output(edge, path['clock_slew'], load))
    new_slew = model.output_slew(edge, load)
    setup = (model.setup_time(edge, path['d_slew'], row['capture_slew'])
             - model.setup_time(edge, new_slew, row['capture_slew']))
    return path['transport'] + sram + setup, path['transport'], sram, setup


def one_branch(model, row, path):
    """Fix c: the tree shared down to the last stage before A_CLK, which drives it sharply"""
    shared = (row['launch_latency'] - row['launch_stage']) / LATE_DERATE - common_nominal(row)
    crpr = (LATE_DERATE - EARLY_DERATE) * shared
    slew = LATE_DERATE * (model.clock_to_output(path['edge'], path['clock_slew'], path['load'])
                          - model.clock_to_output(path['edge'], SHARP_CLOCK_SLEW, path['load']))
    return max(0.0, crpr) + max(0.0, slew), crpr, slew


# ============================================================================
# Tables
# ============================================================================

def table(headers, rows, align=None):
    cells = [list(headers)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def ns(value, sign=True):
    return f'{value:+.3f}' if sign else f'{value:.3f}'


def make_up(row):
    cells = [p for p in data_points(row) if p.cap is not None]
    return [row['class'], row['detail'] or '--', ns(row['slack']),
            f"{len(cells)}, {ns(row['cell'], False)}", ns(row['wire'], False),
            ns(row['launch_latency'], False), ns(row['capture_latency'], False), ns(row['crpr'], False),
            ns(row['capture_latency'] - row['launch_latency']), ns(derate_loss(row), False),
            ns(-row['margin'] if row['check'] == 'setup' else row['margin'], False)]


def summary(failing, heading):
    out = []
    checks = sorted({(row['mode'], row['corner'], row['check']) for row in failing})
    for mode, corner, check in checks:
        rows = [row for row in failing if (row['mode'], row['corner'], row['check']) == (mode, corner, check)]
        out.append(f'{heading} {check}, mode {mode}, corner {corner}: {len(rows)} failing endpoints, '
                   f'worst {ns(min(r["slack"] for r in rows))} ns, total {sum(r["slack"] for r in rows):+.2f} ns.')
        out.append('')
        body = []
        for name in CLASSES:
            members = [row for row in rows if row['class'] == name]
            details = sorted({row['detail'] for row in members} | set(PARTS.get(name, ())),
                             key=lambda d: PARTS.get(name, ()).index(d) if d in PARTS.get(name, ()) else 99)
            for detail in details or ['']:
                group = [row for row in members if row['detail'] == detail]
                if not group:
                    body.append([name, detail or '--', 0, '--', '--', '--'])
                    continue
                worst = min(group, key=lambda r: r['slack'])
                body.append([name, detail or '--', len(group), ns(worst['slack']),
                             f"{sum(r['slack'] for r in group):+.2f}",
                             f"{instance_of(worst['start_pin'])} to {instance_of(worst['end_pin'])}"])
        out.append(table(('Class', 'Part', 'Endpoints', 'Worst (ns)', 'Total (ns)', 'Worst path'), body))
        out.append('')
        worst_rows = []
        for name in CLASSES:
            members = [row for row in rows if row['class'] == name]
            for detail in sorted({row['detail'] for row in members}):
                group = [row for row in members if row['detail'] == detail]
                worst_rows.append(make_up(min(group, key=lambda r: r['slack'])))
        out.append('Make-up of the worst path of each class and part, in ns. Cells are counted with their delay. '
                   'The clock difference is the capture latency minus the launch latency, both derated, and the '
                   'derate column gives what the derate of the unshared clock tree takes after CRPR.')
        out.append('')
        out.append(table(('Class', 'Part', 'Slack', 'Cells', 'Wire', 'Launch clock', 'Capture clock',
                          'CRPR', 'Clock diff.', 'Derate', 'Setup, hold'), worst_rows))
        out.append('')
    return out


def read_tables(rows, model, lanes):
    ends = [r for r in rows if r['kind'] == 'end' and r['mode'] == READ_MODE]
    setup = [r for r in ends if r['corner'] == READ_CORNER and r['check'] == 'setup']
    hold = [r for r in ends if r['corner'] == HOLD_CORNER and r['check'] == 'hold']
    after = [r for r in rows if r['kind'] == 'from' and r['mode'] == READ_MODE and r['corner'] == READ_CORNER]
    if not setup or not hold or not after:
        raise Failure('the read captures were not watched at the slow and fast corners of mode func')

    banks = defaultdict(list)
    for row in setup:
        row['read'] = read_path(row)
        banks[bank_of(row)].append(row)
    hold_of = defaultdict(list)
    for row in hold:
        hold_of[bank_of(row)].append(row)
    next_stage = {}
    for row in after:
        bank = int(re.match(r'gen_bank\[(\d+)\]', row['group']).group(1))
        next_stage[bank] = min(next_stage.get(bank, row['slack']), row['slack'])

    out = []
    path_rows, clock_rows, result = [], [], {}
    for bank in sorted(banks):
        members = banks[bank]
        worst = min(members, key=lambda r: r['slack'])
        path = worst['read']
        fix_a = [capture_at_pin(model, r, r['read']) for r in members]
        fix_c = [one_branch(model, r, r['read']) for r in members]
        buffered = sum(1 for r in members if r['read']['buffers'])
        offset = nominal_offset(worst)
        hold_worst = min(r['slack'] for r in hold_of[bank])
        hold_transport = min(sum(p.incr for p in data_points(r)[1:]) for r in hold_of[bank])
        used = -worst['margin'] + path['transport'] - clock_difference(worst)
        result[bank] = {'rows': members, 'fix_a': fix_a, 'fix_c': fix_c, 'offset': offset,
                        'next': next_stage.get(bank), 'hold': hold_worst, 'hold_transport': hold_transport,
                        'buffered': buffered, 'buffer_cells': [p.cell for r in members for p in r['read']['buffers']]}
        path_rows.append([bank, bank % lanes, f"{sum(r['slack'] < 0 for r in members)} of {len(members)}",
                          ns(worst['slack']), instance_of(worst['end_pin']).split('.')[-1],
                          ns(path['clock_to_output'], False), ns(path['clock_slew'], False),
                          f"{path['load']:.4f}", f"{len(path['buffers'])}, {ns(path['buffer_delay'], False)}",
                          ns(path['wire_delay'], False), ns(-worst['margin'], False),
                          ns(worst['capture_latency'] - worst['launch_latency']), ns(worst['crpr'], False),
                          ns(used)])
        clock_rows.append([bank, ns(worst['launch_latency'], False), ns(worst['capture_latency'], False),
                           ns(offset), ns(common_nominal(worst), False), f'{buffered} of {len(members)}',
                           ns(next_stage[bank]) if bank in next_stage else '--', ns(hold_worst)])

    out.append(f'Read path of the worst capture of each bank, mode {READ_MODE}, corner {READ_CORNER}, in ns '
               f'(slew in ns, load in pF). The budget leaves {BUDGET_PERIOD - BUDGET_UNCERTAINTY - BUDGET_SRAM:.2f} ns '
               f'for setup, A_DOUT transport and clock difference together (last column).')
    out.append('')
    out.append(table(('Bank', 'Lane', 'Failing', 'Slack', 'Capture', 'CLK to A_DOUT', 'A_CLK slew', 'Load',
                      'Buffers', 'Wire', 'Setup', 'Clock diff.', 'CRPR', 'Used'), path_rows))
    out.append('')
    out.append('Clocks of the same captures: SRAM and capture latency (derated), the offset without derates, '
               'the shared tree (CRPR / 0.1), buffered A_DOUT nets, the setup slack of the stage after the '
               f'captures and the captures\' worst hold slack at {HOLD_CORNER}, in ns.')
    out.append('')
    out.append(table(('Bank', 'SRAM clock', 'Capture clock', 'Offset', 'Shared', 'Buffered',
                      'Next stage', 'Hold'), clock_rows))
    out.append('')
    return out, result


# ============================================================================
# Fix estimates
# ============================================================================

def offset_gain(bank, offset=PLANNED_OFFSET):
    """Fix b: the added delay sits on the capture side only and takes the early derate"""
    return EARLY_DERATE * max(0.0, offset - bank['offset'])


def estimates(failing, banks):
    """Worst slack, failing count and total after each fix, and the worst read capture"""
    setup = [r for r in failing if r['mode'] == READ_MODE and r['corner'] == READ_CORNER and r['check'] == 'setup']
    base = {r['end_pin']: r['slack'] for r in setup}
    reads = {r['end_pin']: (bank, i) for bank, data in banks.items() for i, r in enumerate(data['rows'])}
    read_slack = {r['end_pin']: r['slack'] for data in banks.values() for r in data['rows']}
    repaired = [r['end_pin'] for r in setup if r['class'] in ('update loop', 'steering')]

    def apply(read_gain=None, repair=False, other_gain=None):
        slacks = dict(base, **read_slack)
        for pin in read_slack:
            if read_gain:
                slacks[pin] += read_gain(*reads[pin])
        if repair:
            for pin in repaired:
                slacks[pin] = max(slacks[pin], 0.0)
        if other_gain:
            for row in setup:
                if row['end_pin'] not in reads:
                    slacks[row['end_pin']] += other_gain(row)
        values = list(slacks.values())
        return (min(values), sum(v < 0 for v in values), sum(v for v in values if v < 0),
                min(slacks[pin] for pin in read_slack))

    def skew_gain(row):
        skew = row['capture_latency'] / EARLY_DERATE - row['launch_latency'] / LATE_DERATE
        return max(0.0, -TARGET_SKEW - skew)

    def all_reads(bank, i):
        return banks[bank]['fix_a'][i][0] + offset_gain(banks[bank]) + banks[bank]['fix_c'][i][0]

    results = [('none', apply())]
    results.append(('a, capture at A_DOUT', apply(lambda bank, i: banks[bank]['fix_a'][i][0])))
    for offset in PLANNED_OFFSETS:
        results.append((f'b, offset {offset:.2f} ns', apply(lambda bank, i: offset_gain(banks[bank], offset))))
    results.append(('c, one branch, sharp A_CLK', apply(lambda bank, i: banks[bank]['fix_c'][i][0])))
    results.append(('d, repair lane and steering', apply(repair=True)))
    results.append((f'e, skew {TARGET_SKEW:.2f} ns', apply(other_gain=skew_gain)))
    results.append((f'a to d, offset {PLANNED_OFFSET:.2f} ns', apply(all_reads, repair=True)))
    return results, repaired


def fix_details(banks, liberty, lanes, failing, rows, repaired):
    """Per-level figures behind the costs"""
    buffers = [cell for data in banks.values() for cell in data['buffer_cells']]
    area = sum(liberty.area(cell) for cell in buffers)
    capture_loads = [p.cap for data in banks.values() for r in data['rows'] for p in r['read']['buffers']]
    activity = 0.5 / (8 // lanes)
    power_mw = sum(capture_loads) * 1e-12 * SUPPLY_V ** 2 * activity * FREQUENCY_HZ * 1e3
    fix_a = [f for data in banks.values() for f in data['fix_a']]
    fix_c = [f for data in banks.values() for f in data['fix_c']]
    offsets = [data['offset'] for data in banks.values()]
    repair_cells = {p.instance for r in failing if r['end_pin'] in repaired for p in data_points(r) if p.cap is not None}
    hold = [r for r in rows if r['kind'] == 'worst' and r['check'] == 'hold' and r['mode'] == READ_MODE
            and r['corner'] == HOLD_CORNER]
    hold_worst = min(hold, key=lambda r: r['slack'])

    def span(values):
        return f'{min(values):.3f} to {max(values):.3f}'

    return [
        ('A_DOUT buffers and their area (um2)', f'{len(buffers)}, {area:.1f}'),
        ('Switched power of their output nets (mW)', f'{power_mw:.3f}'),
        ('a: buffer and wire removed (ns)', span([f[1] for f in fix_a])),
        ('a: SRAM clock to A_DOUT at one flip-flop (ns)', span([f[2] for f in fix_a])),
        ('a: capture setup at the pin slew (ns)', span([f[3] for f in fix_a])),
        (f'a: capture hold at {HOLD_CORNER}, worst (ns)', ns(min(d['hold'] for d in banks.values()))),
        (f'a: A_DOUT buffer and wire at {HOLD_CORNER}, most (ns)',
         ns(max(d['hold_transport'] for d in banks.values()), False)),
        ('b: offset in release 3.0, without derates (ns)', span(offsets)),
        ('b: setup slack of the stage after the captures (ns)', ns(min(d['next'] for d in banks.values()))),
        (f'b: the same with the offset at {PLANNED_OFFSET:.2f} ns (ns)',
         ns(min(d['next'] - LATE_DERATE * max(0.0, PLANNED_OFFSET - d['offset']) for d in banks.values()))),
        (f'b: capture hold at {HOLD_CORNER} with the offset, at least (ns)',
         ns(min(d['hold'] - max(0.0, PLANNED_OFFSET - d['offset']) for d in banks.values()))),
        ('c: CRPR returned (ns)', span([f[1] for f in fix_c])),
        ('c: SRAM clock to A_DOUT at a sharp clock (ns)', span([f[2] for f in fix_c])),
        ('d: endpoints and cells on their worst paths', f'{len(repaired)}, {len(repair_cells)}'),
        (f'worst hold at {HOLD_CORNER} (ns)', f"{ns(hold_worst['slack'])}, {hold_worst['end_pin']}"),
    ]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--lanes', type=int, required=True)
    parser.add_argument('--signoff', required=True, help='sign-off output folder that was timed')
    parser.add_argument('--rtl', required=True)
    parser.add_argument('--liberty', required=True, help='cell and SRAM Liberty of the slow corner')
    parser.add_argument('--output', required=True)
    parser.add_argument('--endpoints', required=True)
    parser.add_argument('paths', nargs='+')
    args = parser.parse_args()

    try:
        check_rtl(args.rtl)
        rows = read_paths(args.paths)
        agreement = check_signoff(rows, args.signoff)
        failing = classify_all(rows)
        liberty = Liberty(args.liberty.split())

        reads = [r for r in rows if r['kind'] == 'end' and r['check'] == 'setup']
        if not reads:
            raise Failure('no read captures were watched')
        model = ReadModel(liberty, data_points(reads[0])[0].cell, reads[0]['points'][-1].cell)
        read_lines, banks = read_tables(rows, model, args.lanes)
        results, repaired = estimates(failing, banks)
        details = fix_details(banks, liberty, args.lanes, failing, rows, repaired)
    except Failure as error:
        print(f'endpoint_classes: FAIL, {error}')
        return 1

    lines = [f'Level {args.level}, sign-off output {args.signoff}.', '']
    lines.append('Worst slack of each corner, mode and check here and in the sign-off, in ns.')
    lines.append('')
    lines.append(table(('Check', 'Mode', 'Corner', 'Here', 'Sign-off'),
                       [(c, m, k, f'{s:+.5f}', f'{f:+.5f}') for c, m, k, s, f in agreement]))
    lines.append('')
    lines += summary(failing, 'Failing')
    lines += read_lines

    lines.append(f'Estimates at corner {READ_CORNER} in mode {READ_MODE}: worst slack, failing endpoints and '
                 'their total after each fix alone and after a to d together, with the worst read capture.')
    lines.append('')
    lines.append(table(('Fix', 'Worst (ns)', 'Failing', 'Total (ns)', 'Read capture (ns)'),
                       [(name, ns(v[0]), v[1], f'{v[2]:+.2f}', ns(v[3])) for name, v in results]))
    lines.append('')
    lines.append('Figures behind the estimates and costs.')
    lines.append('')
    lines.append(table(('Figure', 'Value'), details))
    lines.append('')

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines))
    with open(args.endpoints, 'w') as handle:
        handle.write('\t'.join(('mode', 'corner', 'check', 'class', 'part', 'slack', 'start_pin', 'end_pin')) + '\n')
        for row in sorted(failing, key=lambda r: (r['mode'], r['corner'], r['check'], r['slack'])):
            handle.write('\t'.join((row['mode'], row['corner'], row['check'], row['class'], row['detail'],
                                    f"{row['slack']:.5f}", row['start_pin'], row['end_pin'])) + '\n')

    print('\n'.join(lines))
    print(f'endpoint_classes: PASS, {len(failing)} failing endpoints of {args.level} in '
          f"{len({r['class'] for r in failing})} classes, every one classified")
    return 0


if __name__ == '__main__':
    sys.exit(main())
