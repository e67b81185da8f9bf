#!/usr/bin/env python3
"""Deliberate test bug: every hold buffer of a DEF drawn as sg13g2_buf_16, and copied until there are
at least 1,000 of them, which takes their area past 2% of the standard cells (a layout with few hold
buffers stays under it when they are only drawn larger)."""

import math
import os
import re
import sys

WANTED = 1000

source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()

hold = re.compile(r"^( *- )(hold\d+)( )sg13g2_buf_\d+( .*)$", re.S)
header = None
found = []
for index, line in enumerate(lines):
    if re.match(r"^COMPONENTS \d+ ;", line):
        header = index
    match = hold.match(line)
    if match:
        lines[index] = f"{match.group(1)}{match.group(2)}{match.group(3)}sg13g2_buf_16{match.group(4)}"
        found.append(index)
if header is None or not found:
    sys.exit(f"layout_hold_upsize: {len(found)} hold buffers and no COMPONENTS line in {source}")

# A component statement may run over several lines up to its semicolon.
copies = math.ceil(WANTED / len(found)) - 1
extra = []
for index in found:
    statement = []
    for line in lines[index:]:
        statement.append(line)
        if line.rstrip().endswith(";"):
            break
    text = "".join(statement)
    name = hold.match(lines[index]).group(2)
    for copy in range(copies):
        extra.append(text.replace(f"- {name} ", f"- hold{9000000 + len(extra)} ", 1))

count = int(lines[header].split()[1]) + len(extra)
lines[header] = f"COMPONENTS {count} ;\n"
end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
lines[end:end] = extra

with open(target + ".fault", "w") as handle:
    handle.writelines(lines)
os.replace(target + ".fault", target)
print(f"layout_hold_upsize: {len(found)} hold buffers drawn as sg13g2_buf_16 and {len(extra)} copies added in {target}")
