#!/usr/bin/env python3
# ============================================================================
# check_change_points.py
# Judges a comparison against the listed change points
# ============================================================================

import argparse
import json
import sys


def read_expected(path):
    expected = {'differs': set(), 'new': set()}
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        kind, name = line.split()[:2]
        if kind not in expected:
            sys.exit(f'check_change_points: {path}: unknown kind {kind}')
        expected[kind].add(name)
    return expected


def main():
    parser = argparse.ArgumentParser(description='Compare the differing points of a comparison with a list.')
    parser.add_argument('report')
    parser.add_argument('--expect', required=True)
    arguments = parser.parse_args()

    expected = read_expected(arguments.expect)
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
    found_new = {entry['register'] for entry in unmatched if entry.get('design') == 'candidate'}
    found_gone = {entry['register'] for entry in unmatched if entry.get('design') != 'candidate'}

    problems = []
    if report.get('verdict') == 'EQUIVALENT':
        problems.append('the netlists are equal, so the change is missing')
    if compared != comparable:
        problems.append(f'{comparable - compared} comparable points were not compared')
    if failing_found != len(failing):
        problems.append(f'the report lists {len(failing)} of {failing_found} differing points')
    if undecided or still_open:
        problems.append(f'{undecided} undecided and {len(still_open)} open points')
    for label, found, listed in (('differs', found_differs, expected['differs']),
                                 ('new', found_new, expected['new'])):
        for name in sorted(found - listed):
            problems.append(f'{label} but not listed: {name}')
        for name in sorted(listed - found):
            problems.append(f'listed as {label} but not found: {name}')
    for name in sorted(found_gone):
        problems.append(f'register of the release missing: {name}')

    print(f'change points: {len(found_differs)} differ, {len(found_new)} new, '
          f'{compared} of {comparable} points compared')
    for name in sorted(found_differs):
        print(f'  differs  {name}')
    for name in sorted(found_new):
        print(f'  new      {name}')
    if problems:
        for problem in problems:
            print(f'  FAIL {problem}')
        print('change points: FAIL')
        sys.exit(1)
    print('change points: PASS')


if __name__ == '__main__':
    main()
