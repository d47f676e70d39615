#!/usr/bin/env python3
# ============================================================================
# change_report.py
# Change report of a metal-only change
# ============================================================================

import argparse
import re
import sys


def sections(path):
    result = {}
    current = None
    for line in open(path):
        line = line.rstrip('\n')
        if not line.startswith(' '):
            match = re.match(r'Nets changed: (\d+)', line)
            current = 'Nets changed' if match else line.strip()
            result[current] = []
            if match:
                result['count'] = int(match.group(1))
            continue
        if current is None:
            sys.exit(f'change_report: {path}: a line before any section')
        result[current].append(line.strip())
    for name in ('Flip-flops', 'Gates', 'Scan', 'Revision', 'Spares left', 'Nets changed'):
        if name not in result:
            sys.exit(f'change_report: FAIL, {path} has no section {name}')
    return result


def timing(path):
    rows = {}
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith('net\t'):
        sys.exit(f'change_report: FAIL, {path} has no header')
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != 4:
            sys.exit(f'change_report: FAIL, {path}: cannot read {line!r}')
        rows[fields[0]] = (float(fields[1]), fields[2], fields[3])
    if not rows:
        sys.exit(f'change_report: FAIL, {path} lists no net')
    return rows


def sizes(path):
    result = {}
    macro = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ['MACRO']:
            macro = fields[1]
        elif macro and fields[:1] == ['SIZE']:
            result[macro] = (float(fields[1]), float(fields[3]))
    return result


# The place is the cell's centre, as the change's own report gives it
def places(path, names, lef):
    found = {}
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if match and match.group(1) in names:
                name, cell, x, y = match.groups()
                width, height = lef[cell]
                found[name] = ((int(x) + round(width * units) // 2) / units,
                               (int(y) + round(height * units) // 2) / units)
    missing = sorted(set(names) - set(found))
    if missing:
        sys.exit(f'change_report: FAIL, {path} does not place {", ".join(missing)}')
    return {name: f'({x:.1f}, {y:.1f})' for name, (x, y) in found.items()}


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Write the change report of a metal-only change.')
    parser.add_argument('--change', required=True)
    parser.add_argument('--setup', required=True)
    parser.add_argument('--hold', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--level', required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    change = sections(arguments.change)
    setup = timing(arguments.setup)
    hold = timing(arguments.hold)

    used = []
    for kind, lines in (('register', change['Flip-flops']), ('gate', change['Gates'])):
        for line in lines:
            match = re.match(r'(\S+)\s+(spare_(\d+)_(\S+?)_\d+)\s+cluster \d+ (\([^)]*\)), (.*)$', line)
            if not match:
                sys.exit(f'change_report: FAIL, cannot read {line!r}')
            name, spare, cluster, cell, place, text = match.groups()
            if kind == 'register':
                what = f'register {name}'
            elif ', drives ' in text:
                what = f'{name}, into {text.split(", drives ")[-1]}'
            else:
                what = name
            used.append((spare, cluster, cell, place, what))
            tie = re.search(r'tie-high (spare_(\d+)_(tiehi)_\d+)', text)
            if tie:
                used.append((tie.group(1), tie.group(2), tie.group(3), None, f'reset of register {name}'))

    # The change's own report leaves out where the tie-highs are
    ties = places(arguments.layout, [row[0] for row in used if row[3] is None], sizes(arguments.lef))
    used = [row if row[3] is not None else row[:3] + (ties[row[0]],) + row[4:] for row in used]

    nets = []
    for net in sorted(set(setup) | set(hold)):
        length = setup.get(net, hold.get(net))[0]
        nets.append((net, f'{length:.1f}', setup[net][2] if net in setup else '-',
                     hold[net][2] if net in hold else '-'))
    longest = max(nets, key=lambda row: float(row[1]))

    out = [f'.. Generated by scripts/change_report.py (make change-report) from the change of '
           f'{arguments.level}. Do not edit.', '']
    out.append(f'Change report, {arguments.level}')
    out.append('=' * len(out[-1]))
    out.append('')
    out.append(f'The change uses {len(used)} spare cells and changes the wiring of '
               f'{change["count"]} nets. The longest new net is {longest[0]}, '
               f'{longest[1]} um, with {longest[2]} ns of setup slack at the slow corner and '
               f'{longest[3]} ns of hold slack at the fast one.')
    out.append('')
    out.append('The following table gives each spare that the change uses.')
    out.append('')
    out.append(table(('Spare', 'Cluster', 'Cell', 'Place (um)', 'Implements'), used))
    out.append('')
    out.append('The following table gives each net that the change made, with its routed length and '
               'its worst slack through its driver, setup at the slow corner and hold at the fast one '
               '(the flow\'s own timer and extraction).')
    out.append('')
    out.append(table(('Net', 'Length (um)', 'Setup (ns)', 'Hold (ns)'), nets))
    out.append('')
    out.append('The new registers join the scan chains as follows.')
    out.append('')
    out.append('::')
    out.append('')
    out.extend('  ' + line for line in change['Scan'])
    out.append('')
    out.append('The revision field moves as follows.')
    out.append('')
    out.append('::')
    out.append('')
    out.extend('  ' + line for line in change['Revision'])
    out.append('')
    out.append('The spares left are given by cluster and cell in the following listing.')
    out.append('')
    out.append('::')
    out.append('')
    out.extend('  ' + line for line in change['Spares left'])
    out.append('')
    out.append(f'The {change["count"]} nets whose wiring changed are the following.')
    out.append('')
    out.append('::')
    out.append('')
    out.extend('  ' + line for line in change['Nets changed'])
    out.append('')
    open(arguments.output, 'w').write('\n'.join(out))
    print('\n'.join(out[2:5]))
    print(f'change-report: {arguments.output}')


if __name__ == '__main__':
    main()
