#!/usr/bin/env python3
"""List the register inputs at which eqcheck found the two netlists to differ."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit('usage: eqcheck_differences.py REPORT.json OUT.txt')
report = json.load(open(sys.argv[1]))
comparison = report.get('comparison') or {}
if report.get('verdict') != 'NOT-EQUIVALENT':
    sys.exit(f'eqcheck_differences: verdict {report.get("verdict")}, so there is no difference to patch')
# The checker's list of differing points is a diagnosis and may leave points undecided. It only
# proposes the patch: the proof of the patched netlist against the patched synthesis decides.
undecided = (report.get('diagnosis') or {}).get('undecided')
if undecided:
    print(f'{undecided} points were left undecided by the diagnosis and rest on the proof of the patch')
pins = {'data': 'D'}
lines = []
for difference in comparison.get('differences', []):
    if difference['golden'] != difference['candidate']:
        sys.exit(f'eqcheck_differences: {difference["golden"]} pairs with {difference["candidate"]}')
    register, _, kind = difference['golden'].rpartition(':')
    if kind not in pins:
        sys.exit(f'eqcheck_differences: a difference at {difference["golden"]} is not on a data input')
    lines.append(f'{register}/{pins[kind]}')
if not lines:
    sys.exit('eqcheck_differences: the report lists no difference')
with open(sys.argv[2], 'w') as out:
    out.write(''.join(line + '\n' for line in lines))
print(f'{len(lines)} register inputs differ')
