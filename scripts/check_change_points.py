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
    # A kind such as new:dbf holds at that level only
    expected = {'differs': set(), 'new': set()}
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        kind, name = line.split()[:2]
        kind, _, only = kind.partition(':')
        if kind == 'rename':
            continue
        if kind not in expected:
            sys.exit(f'check_change_points: {path}: unknown kind {kind}')
        if only and only != level:
            continue
        expected[kind].add(name)
    return expected


def main():
    parser = argparse.ArgumentParser(description='Compare the differing points of a comparison with a list.')
    parser.add_argument('report')
    parser.add_argument('--expect', required=True)
    parser.add_argument('--level', default='', help='the level whose entries hold')
    parser.add_argument('--points', help='every differing point, one a line, where the report lists only some')
    arguments = parser.parse_args()

    expected = read_expected(arguments.expect, arguments.level)
    try:
        report = json.load(open(arguments.report))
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

    problems = []
    if report.get('verdict') == 'EQUIVALENT':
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
    for label, found, listed in (('differs', found_differs, expected['differs']),
                                 ('new', found_new, expected['new'])):
        for name in sorted(found):
            patterns = [pattern for pattern in listed if fnmatch.fnmatchcase(name, glob_pattern(pattern))]
            if not patterns:
                problems.append(f'{label} but not listed: {name}')
            for pattern in patterns:
                matched[(label, pattern)] = matched.get((label, pattern), 0) + 1
        for pattern in sorted(listed):
            if not matched.get((label, pattern)):
                problems.append(f'listed as {label} but not found: {pattern}')
    for name in sorted(found_gone):
        problems.append(f'register of the release missing: {name}')

    print(f'change points: {len(found_differs)} differ, {len(found_new)} new, '
          f'{compared} of {comparable} points compared')
    for (label, pattern), count in sorted(matched.items()):
        print(f'  {label:8s} {pattern}  {count} points')
    if problems:
        for problem in problems:
            print(f'  FAIL {problem}')
        print('change points: FAIL')
        sys.exit(1)
    print('change points: PASS')


if __name__ == '__main__':
    main()
