#!/usr/bin/env python3
# ============================================================================
# check_change_points.py
# Judges a comparison against the listed change points
# ============================================================================

import argparse
import fnmatch
import json
import sys


def glob_pattern(pattern):
    # Brackets are part of the names, so only * is a wildcard
    return ''.join('[[]' if char == '[' else '[]]' if char == ']' else char for char in pattern)


def read_expected(path, level):
    # A kind such as new:dbf holds at that level only. A moved register gives
    # the edge of the loop at which it now loads.
    expected = {'differs': set(), 'new': set(), 'moved': {}}
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        kind, _, only = fields[0].partition(':')
        if kind == 'rename':
            continue
        if kind not in expected or len(fields) < 2:
            sys.exit(f'check_change_points: {path}: cannot read "{line}"')
        if kind == 'moved' and (len(fields) < 3 or not fields[2].isdigit()):
            sys.exit(f'check_change_points: {path}: moved {fields[1]} gives no edge at which it loads')
        if only and only != level:
            continue
        if kind == 'moved':
            expected['moved'][fields[1]] = int(fields[2])
        else:
            expected[kind].add(fields[1])
    return expected


def main():
    parser = argparse.ArgumentParser(description='Compare the differing points of a comparison with a list.')
    parser.add_argument('report')
    parser.add_argument('--expect', required=True)
    parser.add_argument('--level', default='', help='the level whose entries hold')
    parser.add_argument('--points', help='every differing point, one a line, where the report lists only some')
    arguments = parser.parse_args()

    expected = read_expected(arguments.expect, arguments.level)
    listed_any = expected['differs'] or expected['new'] or expected['moved']
    try:
        report = json.load(open(arguments.report))
        # An equal verdict comes without a diagnosis
        if report['verdict'] == 'EQUIVALENT' and 'diagnosis' not in report:
            report['diagnosis'] = {'failing': [], 'failing_found': 0, 'unmatched': [], 'undecided': 0, 'open': []}
        if 'diagnosis' not in report:
            sys.exit(f'check_change_points: FAIL, {report["verdict"]}: {report.get("why", "")}')
        diagnosis = report['diagnosis']
        failing = diagnosis['failing']
        failing_found = diagnosis['failing_found']
        unmatched = diagnosis['unmatched']
        undecided = diagnosis['undecided']
        still_open = diagnosis['open']
        compared = report['comparison']['compare_points_compared']
        comparable = report['comparison']['compare_points_comparable']
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f'check_change_points: FAIL, cannot read {arguments.report}: {error}')

    found_differs = {point['candidate'].rsplit(':', 1)[0] for point in failing}
    listed_count = len(failing)
    if arguments.points:
        try:
            names = [line.strip() for line in open(arguments.points) if line.strip()]
        except OSError as error:
            sys.exit(f'check_change_points: FAIL, cannot read {arguments.points}: {error}')
        if not found_differs <= {name.rsplit(':', 1)[0] for name in names}:
            sys.exit(f'check_change_points: FAIL, {arguments.points} lacks points that the report lists')
        found_differs = {name.rsplit(':', 1)[0] for name in names}
        listed_count = len(names)
    found_new = {entry['register'] for entry in unmatched if entry.get('design') == 'candidate'}
    found_gone = {entry['register'] for entry in unmatched if entry.get('design') != 'candidate'}
    # Read as enables, a clock gate that both netlists hold is left without
    # a partner on both sides once any point differs
    gates = [{entry['register'] for entry in unmatched
              if entry.get('design') == side and str(entry.get('cause', '')).startswith('gate')}
             for side in ('candidate', 'golden')]
    found_new -= gates[0] & gates[1]
    found_gone -= gates[0] & gates[1]

    problems = []
    if report.get('verdict') == 'EQUIVALENT' and listed_any:
        problems.append('the netlists are equal, so the change is missing')
    if compared != comparable:
        problems.append(f'{comparable - compared} comparable points were not compared')
    if failing_found != listed_count:
        problems.append(f'{listed_count} of {failing_found} differing points are listed')
    if undecided or still_open:
        problems.append(f'{undecided} undecided and {len(still_open)} open points')
    # A listed name may be a pattern, such as one register of every bank, and
    # must then match at least one point
    matched = {}
    # A moved register differs from the release as well
    differing = {('differs', pattern) for pattern in expected['differs']}
    differing |= {('moved', pattern) for pattern in expected['moved']}
    for label, found, listed in (('differs', found_differs, differing),
                                 ('new', found_new, {('new', pattern) for pattern in expected['new']})):
        for name in sorted(found):
            keys = [key for key in listed if fnmatch.fnmatchcase(name, glob_pattern(key[1]))]
            if not keys:
                problems.append(f'{label} but not listed: {name}')
            for key in keys:
                matched[key] = matched.get(key, 0) + 1
        for key in sorted(listed):
            if not matched.get(key):
                problems.append(f'listed as {key[0]} but not found: {key[1]}')
    for name in sorted(found_gone):
        problems.append(f'register of the release missing: {name}')

    print(f'change points: {len(found_differs)} differ, {len(found_new)} new, '
          f'{compared} of {comparable} points compared')
    for (label, pattern), count in sorted(matched.items()):
        edge = f', loads at edge {expected["moved"][pattern]}' if label == 'moved' else ''
        print(f'  {label:8s} {pattern}  {count} points{edge}')
    if problems:
        for problem in problems:
            print(f'  FAIL {problem}')
        print('change points: FAIL')
        sys.exit(1)
    print('change points: PASS')


if __name__ == '__main__':
    main()
