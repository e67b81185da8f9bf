#!/usr/bin/env python3
"""Deliberate test bug: two TopMetal2 lines added to the top cell of a GDS, one 10 um wide and one
2 um wide, 3 um apart over 100 um, which also breaks TM2.bR."""

import os
import sys

import klayout.db as kdb

TOP_METAL_2 = (134, 0)  # TopMetal2 drawing in the kit's layer map

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
shapes = top.shapes(layout.layer(*TOP_METAL_2))
shapes.insert(kdb.DBox(100.0, 100.0, 110.0, 200.0))
shapes.insert(kdb.DBox(113.0, 100.0, 115.0, 200.0))
layout.write(target + ".fault.gds")
os.replace(target + ".fault.gds", target)
print(f"layout_top_metal_lines: two TopMetal2 lines added to {top.name} in {target}")
