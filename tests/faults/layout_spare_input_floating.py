#!/usr/bin/env python3
"""Deliberate test bug: one input of a spare gate is taken off its tie net in a DEF."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

match = re.search(r"\( (spare_\d+_a22oi_1_0) (A1) \)", text)
if not match:
    sys.exit(f"layout_spare_input_floating: no spare a22oi input on a net in {source}")
text = text[:match.start()] + text[match.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"layout_spare_input_floating: {match.group(1)}/{match.group(2)} left floating")
