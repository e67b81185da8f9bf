#!/usr/bin/env python3
"""Deliberate test bug: move the first placed standard cell of a DEF one site to the east."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"(\+ PLACED \( )(-?\d+)( -?\d+ \))", text)
if not match:
    sys.exit("layout_cell_moved: no placed cell")
text = text[:match.start()] + match.group(1) + str(int(match.group(2)) + 480) + match.group(3) + text[match.end():]
open(target, "w").write(text)
