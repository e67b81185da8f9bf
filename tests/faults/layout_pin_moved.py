#!/usr/bin/env python3
"""Deliberate test bug: one north pin of a DEF moved 20 um east, past its neighbours in the pin order."""

import os
import re
import sys

PIN = "in_data[5]"
SHIFT = 20000  # DEF units, 20 um at 1000 a micron

source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()

in_pin = False
moved = 0
for index, line in enumerate(lines):
    if line.lstrip().startswith("- "):
        in_pin = line.split()[1] == PIN and "+ NET" in line
    if in_pin:
        match = re.match(r"(\s*\+ (?:FIXED|PLACED) \( )(-?\d+)( .*)", line, re.S)
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) + SHIFT}{match.group(3)}"
            moved += 1
            in_pin = False
if moved != 1:
    sys.exit(f"layout_pin_moved: found {moved} placements of {PIN} in {source}")

with open(target + ".fault", "w") as handle:
    handle.writelines(lines)
os.replace(target + ".fault", target)
print(f"layout_pin_moved: {PIN} moved {SHIFT / 1000:g} um east in {target}")
