#!/usr/bin/env python3
"""Prints the compare points at which eqcheck found two netlists to differ,
one a line, from the report.json of a run with 'search: points'. Fails
unless that sweep listed the points left, each of them as differing, with
none undecided."""
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError, IndexError) as error:
    sys.exit(f'eqcheck_points: {error}')

reasons = [reason for reason in report.get('reasons', []) if reason.get('code') == 'points-left']
if report.get('verdict') != 'INCONCLUSIVE' or len(reasons) != 1:
    sys.exit(f'eqcheck_points: verdict {report.get("verdict")} without one list of points left')
objects = reasons[0].get('objects', [])
if len(objects) != reasons[0].get('objects_count') or not objects:
    sys.exit('eqcheck_points: the list of points left is empty or cut short')
for entry in objects:
    state, _, point = entry.partition(' ')
    if state != 'differs':
        sys.exit(f'eqcheck_points: point {point} is {state}')
    print(point)
