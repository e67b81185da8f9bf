#!/usr/bin/env python3
"""Deliberate test bug: the largest current on a Metal1 supply rail of an IR current file set to
1 mA, over the 0.44 mA that a 0.44 um rail may carry. Usage: layout_current_raised.py SOURCE.csv
TARGET.csv [MILLIAMPS]"""

import os
import sys

source, target = sys.argv[1:3]
milliamps = float(sys.argv[3]) if len(sys.argv) > 3 else 1.0
with open(source) as handle:
    lines = handle.readlines()

# Rails run east-west, so a rail piece has both ends at the same y.
best = None
for index, line in enumerate(lines[1:], 1):
    fields = line.strip().split(",")
    if fields[0] == fields[3] == "Metal1" and fields[2] == fields[5]:
        if best is None or abs(float(fields[6])) > abs(float(lines[best].split(",")[6])):
            best = index
if best is None:
    sys.exit(f"layout_current_raised: no Metal1 rail piece in {source}")

fields = lines[best].strip().split(",")
fields[6] = f"{milliamps / 1000:.3e}"
lines[best] = ",".join(fields) + "\n"
with open(target + ".fault", "w") as handle:
    handle.writelines(lines)
os.replace(target + ".fault", target)
print(f"layout_current_raised: line {best + 1} of {target} set to {milliamps:g} mA")
