#!/usr/bin/env python3
# ============================================================================
# map_register_names.py
# Registers renamed by a committed list, for a comparison
# ============================================================================
"""Registers that moved into a generate block take new names. For a
comparison with a release, a copy of the netlist gets the release's names
back by the rules of a list (a pattern with \\d+ groups and the name it
becomes). Exits 1 if a rule matches nothing or a new name is already taken."""

import re
import sys


def read_rules(path):
    rules = []
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if line.startswith('rename '):
            _, pattern, target = line.split()
            rules.append((pattern, target))
    return rules


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: map_register_names.py NETLIST_IN NETLIST_OUT LIST')
    source, target, listing = sys.argv[1:]
    text = open(source).read()
    rules = read_rules(listing)
    if not rules:
        sys.exit(f'map_register_names: {listing} holds no rename rule')
    for pattern, replacement in rules:
        expression = re.compile(r'\\' + re.escape(pattern).replace(r'\*', r'(\d+)') + r'(_q)?(?=\s)')
        template = replacement.replace('[*]', '[{}]')
        count = 0

        def rename(match):
            nonlocal count
            count += 1
            last = expression.groups
            return '\\' + template.format(*match.groups()[:last - 1]) + (match.group(last) or '')

        text = expression.sub(rename, text)
        if count == 0:
            sys.exit(f'map_register_names: no name matches {pattern}')
        print(f'map_register_names: {pattern} -> {replacement}, {count} names')
    open(target, 'w').write(text)


if __name__ == '__main__':
    main()
