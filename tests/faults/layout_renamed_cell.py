#!/usr/bin/env python3
"""Deliberate test bug: every sg13g2_buf_4 of a GDS renamed, by default to the removed delay cell
sg13g2_dlygate4sd3_1. Usage: layout_renamed_cell.py SOURCE.gds TARGET.gds [NEW_NAME]"""

import os
import sys

import klayout.db as kdb

OLD_NAME = "sg13g2_buf_4"

source, target = sys.argv[1:3]
new_name = sys.argv[3] if len(sys.argv) > 3 else "sg13g2_dlygate4sd3_1"
layout = kdb.Layout()
layout.read(source)
cell = layout.cell(OLD_NAME)
if cell is None:
    sys.exit(f"layout_renamed_cell: {source} has no {OLD_NAME}")
layout.rename_cell(cell.cell_index(), new_name)
layout.write(target + ".fault.gds")
os.replace(target + ".fault.gds", target)
print(f"layout_renamed_cell: {OLD_NAME} renamed {new_name} in {target}")
