#!/usr/bin/env python3
"""List the register inputs at which eqcheck found the two netlists to differ, and the new registers."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit('usage: eqcheck_differences.py REPORT.json OUT.txt')
report = json.load(open(sys.argv[1]))
if report.get('verdict') != 'NOT-EQUIVALENT':
    sys.exit(f'eqcheck_differences: verdict {report.get("verdict")}, so there is no difference to patch')

# The diagnosis is unchecked and may leave points undecided. It only proposes the patch: the
# proofs of the ECO netlist against the patched synthesis and RTL decide.
diagnosis = report.get('diagnosis')
if not diagnosis:
    sys.exit('eqcheck_differences: the report has no diagnosis')
if diagnosis.get('undecided'):
    sys.exit(f'eqcheck_differences: {diagnosis["undecided"]} points were left undecided')
if diagnosis.get('open'):
    sys.exit(f'eqcheck_differences: open points {diagnosis["open"]}')

pins = {'data': 'D'}
lines = []
for point in diagnosis.get('failing', []):
    if point['golden'] != point['candidate']:
        sys.exit(f'eqcheck_differences: {point["golden"]} pairs with {point["candidate"]}')
    register, _, kind = point['golden'].rpartition(':')
    if kind not in pins:
        sys.exit(f'eqcheck_differences: a difference at {point["golden"]} is not on a data input')
    lines.append(f'changed {register}/{pins[kind]}')
for register in diagnosis.get('unmatched', []):
    if register.get('design') != 'candidate':
        sys.exit(f'eqcheck_differences: {register.get("register")} of the {register.get("design")} has no partner')
    lines.append(f'new {register["register"]}')
if len(lines) != diagnosis.get('failing_found', 0) + len(diagnosis.get('unmatched', [])) or not lines:
    sys.exit('eqcheck_differences: the diagnosis lists no usable difference')
with open(sys.argv[2], 'w') as out:
    out.write(''.join(line + '\n' for line in lines))
print(''.join(line + '\n' for line in lines), end='')
