#!/usr/bin/env python3
# ============================================================================
# eco_nets.py
# Finds netlist nets by the logic function they carry
# ============================================================================

import argparse
import random
import re
import sys

WIDTH = 1 << 13
MASK = (1 << WIDTH) - 1

# ============================================================================
# Liberty
# ============================================================================


def read_liberty(path):
    """Output functions of combinational cells, and the sequential cells."""
    text = open(path).read()
    functions = {}
    sequential = set()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            position += 1
        body = text[start:position]
        if re.search(r'\b(ff|latch|statetable)\s*\(', body):
            sequential.add(name)
            continue
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*(\{[^{}]*\}[^{}]*)*)', body):
            pin_body = pin.group(2)
            if re.search(r'direction\s*:\s*"?output', pin_body):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                if function:
                    outputs[pin.group(1)] = function.group(1)
        if outputs:
            functions[name] = outputs
    return functions, sequential


def compile_function(expression):
    """Liberty boolean expression to Python over a pin dictionary."""
    python = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    python = re.sub(r'\b([A-Za-z_]\w*)\b', r'pins["\1"]', python)
    python = re.sub(r"pins\[\"1\"\]|\b1\b", 'MASK', python)
    python = re.sub(r'\b0\b', '0', python)
    return eval('lambda pins: (' + python + ') & MASK', {'MASK': MASK})

# ============================================================================
# Netlist
# ============================================================================


NAME = r'(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) of the flat top module."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    instances = []
    ports = set()
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r'(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.*)$', statement, re.S)
        if head:
            bus = head.group(2)
            for port in head.group(3).split(','):
                port = clean(port)
                if bus:
                    high, low = map(int, re.findall(r'\d+', bus))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f'{port}[{bit}]')
                else:
                    ports.add(port)
            continue
        match = re.match(r'(\w+)\s+' + NAME + r'\s*\((.*)\)$', statement, re.S)
        if not match or match.group(1) in ('module', 'wire', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', match.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances.append((match.group(1), clean(match.group(2)), pins))
    return instances, ports

# ============================================================================
# Simulation
# ============================================================================


def signatures(instances, ports, functions, sequential, bias):
    """Random words on every free net, and the words of every driven net."""
    generator = random.Random(1)
    value = {}
    free_word = {}

    def word(probability):
        bits = 0
        for chunk in range(0, WIDTH, 64):
            for bit in range(64):
                if generator.random() < probability:
                    bits |= 1 << (chunk + bit)
        return bits

    def free(net):
        if net not in value:
            probability = 0.5
            for pattern, weight in bias:
                if re.fullmatch(pattern, net):
                    probability = weight
                    break
            value[net] = word(probability)
            free_word[net] = value[net]
        return value[net]

    value['1\'b0'] = 0
    value['1\'b1'] = MASK
    for port in sorted(ports):
        free(port)

    gates = []
    register_output = {}
    for cell, name, pins in instances:
        if cell in functions:
            gates.append((cell, name, pins))
        else:
            for pin, net in pins.items():
                if pin in ('Q', 'Q_N', 'GCLK') or pin.startswith('A_DOUT') or pin.startswith('B_DOUT'):
                    register_output[(name, pin)] = net
                    free(net)

    compiled = {}
    driver = {}
    for cell, name, pins in gates:
        for output in functions[cell]:
            if output in pins:
                driver[pins[output]] = (cell, name, pins)

    # Topological order by depth-first search from each driven net
    order = []
    state = {}
    for net in driver:
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current) or current not in driver:
                continue
            state[current] = 1
            stack.append((current, True))
            cell, name, pins = driver[current]
            for pin, input_net in pins.items():
                if pin not in functions[cell] and input_net in driver and not state.get(input_net):
                    stack.append((input_net, False))

    for net in order:
        cell, name, pins = driver[net]
        output = next(pin for pin in functions[cell] if pins.get(pin) == net)
        key = (cell, output)
        if key not in compiled:
            compiled[key] = compile_function(functions[cell][output])
        inputs = {}
        for pin, input_net in pins.items():
            if pin in functions[cell]:
                continue
            inputs[pin] = value[input_net] if input_net in value else free(input_net)
        for name_in_function in re.findall(r'[A-Za-z_]\w*', functions[cell][output]):
            if name_in_function not in inputs:
                inputs[name_in_function] = 0
        value[net] = compiled[key](inputs)
    return value, register_output, driver

# ============================================================================
# Targets
# ============================================================================


def read_targets(path):
    targets = []
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if line:
            name, expression = line.split(None, 1)
            targets.append((name, expression))
    return targets


def main():
    parser = argparse.ArgumentParser(description='Find the nets that carry given functions.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--targets', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--limit', type=int, default=12)
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    instances, ports = read_netlist(arguments.netlist)
    if not instances:
        sys.exit(f'eco_nets: no instances in {arguments.netlist}')

    # APB transfers mostly address the map's low words, so the decode of one
    # word is seen often enough to tell it apart
    bias = [(r'apb_paddr\[(1[01]|[4-9])\]', 0.06), (r'apb_(psel|penable|pwrite)', 0.8)]
    value, register_output, driver = signatures(instances, ports, functions, sequential, bias)
    by_instance = {(name, pin): net for (name, pin), net in register_output.items()}

    def register(name):
        if (name, 'Q') not in by_instance:
            sys.exit(f'eco_nets: no register {name} in {arguments.netlist}')
        return value[by_instance[(name, 'Q')]]

    def port(name):
        if name not in value:
            sys.exit(f'eco_nets: no port {name} in {arguments.netlist}')
        return value[name]

    def word(index):
        result = MASK
        for bit in range(2, 12):
            level = port(f'apb_paddr[{bit}]')
            result &= level if (index >> (bit - 2)) & 1 else ~level & MASK
        return result

    environment = {'Q': register, 'P': port, 'word': word, 'MASK': MASK}
    index = {}
    for net, bits in value.items():
        if net in driver:
            index.setdefault(bits, []).append(net)

    failed = 0
    with open(arguments.out, 'w') as out:
        out.write('# Written by scripts/eco_nets.py from ' + arguments.netlist + '\n')
        for name, expression in read_targets(arguments.targets):
            target = eval(expression, environment) & MASK
            ones = bin(target).count('1')
            if ones in (0, WIDTH):
                sys.exit(f'eco_nets: {name} is constant over {WIDTH} patterns; bias the inputs')
            found = [(net, '+') for net in index.get(target, [])]
            found += [(net, '-') for net in index.get(MASK ^ target, [])]
            found = found[:arguments.limit]
            print(f'{name:<20} {len(found):3d} nets, {ones} of {WIDTH} patterns high'
                  + ''.join(f'\n    {polarity} {net}' for net, polarity in found))
            if not found:
                failed += 1
            entries = ' '.join('{' + net + ' ' + polarity + '}' for net, polarity in found)
            out.write(f'dict set ::eco_functions {name} [list {entries}]\n')
    if failed:
        sys.exit(f'eco_nets: {failed} functions have no net')


if __name__ == '__main__':
    main()
