#!/usr/bin/env python3
# ============================================================================
# power_load_count.py
# Writes the register-group load counter of the bench
# ============================================================================

import argparse
import re
import sys
from collections import OrderedDict

FLOP = re.compile(r'^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\(')
BIT = re.compile(r'\[(\d+)\]')

# Registers that only the layout has, and spare flip-flops
SKIP = re.compile(r'(^spare_|_copy\d+$)')


def group_of(name):
    """Register group of a flip-flop: its name without the bit indices."""
    path, _, leaf = name.rpartition('.')
    base = re.sub(r'(\[\d+\])+$', '', leaf)
    dims = len(re.findall(r'\[\d+\]', leaf[len(base):]))
    group = (path + '.' if path else '') + base
    return group, group + '[]' * dims


def apb_clocked(activity, apb_rate):
    """Flip-flops whose clock pin toggles at the APB rate, from the sign-off's activity."""
    result = set()
    pattern = re.compile(r'^set "::so::activity\((.*)\.CLK\)" \{(\S+) ')
    for line in open(activity):
        match = pattern.match(line)
        if match and abs(float(match.group(2)) / apb_rate - 1) < 0.05:
            result.add(match.group(1).replace('\\', ''))
    return result


def read_flops(netlist):
    flops = []
    for line in open(netlist):
        match = FLOP.match(line)
        if match:
            flops.append(match.group(2).lstrip('\\'))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='final netlist of the two-lane level')
    parser.add_argument('activity', help='activity.tcl of the same sign-off')
    parser.add_argument('--apb-period', type=float, default=20.0)
    parser.add_argument('-o', '--output', default='tb/power/dbf_load_count.sv')
    args = parser.parse_args()

    apb = apb_clocked(args.activity, 2e9 / args.apb_period)

    groups = OrderedDict()
    for flop in sorted(read_flops(args.netlist)):
        if SKIP.search(flop.split('.')[-1]) or SKIP.search(flop):
            continue
        group, label = group_of(flop)
        entry = groups.setdefault(group, {'label': label, 'bits': [], 'apb': False})
        entry['bits'].append(flop)
        entry['apb'] = entry['apb'] or flop in apb
    if not groups:
        sys.exit(f'power_load_count: no flip-flops in {args.netlist}')

    def lane_of(group):
        match = re.match(r'gen_lane\[(\d+)\]', group)
        return int(match.group(1)) if match else 0

    lines = []
    put = lines.append
    put('// ============================================================================')
    put('// dbf_load_count.sv')
    put('// Register-group load counts, written by power_load_count.py')
    put('// ============================================================================')
    put('')
    put('module dbf_load_count #(')
    put('  parameter int LANES = `DBF_LANES')
    put(');')
    put('')
    put('  // ==========================================================================')
    put('  // Window')
    put('  // ==========================================================================')
    put('')
    put('  // Both domains count from the first release of the core reset, and stop')
    put('  // while either reset is held again.')
    put('  logic   started = 0;')
    put('  longint core_cycles = 0;')
    put('  longint apb_cycles = 0;')
    put('  logic   core_armed = 0;')
    put('  logic   apb_armed = 0;')
    put('  wire    window = started && dbf_tb.core_rst_n && dbf_tb.apb_rst_n;')
    put('')
    put('  always @(posedge dbf_tb.core_rst_n) started <= 1;')
    put('')
    put('  // Sampled on the falling edge, so that every register of the rising edge')
    put('  // before, gated lane clocks included, has settled.')
    put('  always @(negedge dbf_tb.core_clk) begin')
    put('    if (window) core_cycles <= core_cycles + (core_armed ? 1 : 0);')
    put('    core_armed <= window;')
    put('  end')
    put('')
    put('  always @(negedge dbf_tb.apb_clk) begin')
    put('    if (window) apb_cycles <= apb_cycles + (apb_armed ? 1 : 0);')
    put('    apb_armed <= window;')
    put('  end')
    put('')
    put('  // ==========================================================================')
    put('  // Groups')
    put('  // ==========================================================================')
    put('')
    put(f'  longint changes [{len(groups)}];')
    put('')
    put('  initial foreach (changes[i]) changes[i] = 0;')
    put('')
    for index, (group, entry) in enumerate(groups.items()):
        lane = lane_of(group)
        bits = entry['bits']
        clock, armed = ('apb_clk', 'apb_armed') if entry['apb'] else ('core_clk', 'core_armed')
        width = len(bits)
        refs = ',\n      '.join(f'dbf_tb.dut.{bit}' for bit in bits)
        indent = '    ' if lane else '  '
        put(f'  // {entry["label"]}, {width} bits')
        if lane:
            put(f'  if (LANES > {lane}) begin : gen_group_{index}')
        put(f'{indent}wire  [{width - 1}:0] value_{index} = {{')
        put(f'{indent}    ' + refs.replace('\n      ', '\n' + indent + '    ') + '};')
        put(f'{indent}logic [{width - 1}:0] last_{index};')
        put('')
        put(f'{indent}always @(negedge dbf_tb.{clock}) begin')
        put(f'{indent}  if (window && {armed} && value_{index} !== last_{index}) changes[{index}] <= changes[{index}] + 1;')
        put(f'{indent}  last_{index} <= value_{index};')
        put(f'{indent}end')
        if lane:
            put('  end')
        put('')
    put('  // ==========================================================================')
    put('  // Report')
    put('  // ==========================================================================')
    put('')
    put('  final begin')
    put('    $display("LOAD cycles core_clk %0d apb_clk %0d", core_cycles, apb_cycles);')
    for index, (group, entry) in enumerate(groups.items()):
        lane = lane_of(group)
        cycles = 'apb_cycles' if entry['apb'] else 'core_cycles'
        domain = 'apb_clk' if entry['apb'] else 'core_clk'
        text = (f'$display("LOAD group {entry["label"]} {len(entry["bits"])} {domain} %0d %0d", '
                f'changes[{index}], {cycles});')
        if lane:
            put(f'    if (LANES > {lane}) {text}')
        else:
            put(f'    {text}')
    put('  end')
    put('')
    put('endmodule')
    put('')
    put('bind dbf_tb dbf_load_count u_load_count ();')

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'power_load_count: {len(groups)} groups, '
          f'{sum(len(entry["bits"]) for entry in groups.values())} flip-flops, {args.output}')


if __name__ == '__main__':
    main()
