#!/usr/bin/env python3
"""Power of a sign-off power run by group: clock network, registers, logic and macros."""

import argparse
import csv
import re
import sys

GROUPS = ["clock network", "clock gates", "registers", "logic", "hold buffers", "tie cells", "macros"]


def group_of(instance, cell):
    if cell.startswith("RM_"):
        return "macros"
    if "slgcp" in cell:
        return "clock gates"
    # Tree cells carry clk in their names: the trunk, taps and pads (clk_*), the tree builder's cells
    # (clkbuf_*) and its copies of the falling-edge inverters (clone_N_clk_fall_*).
    if re.match(r"(clk|clone_\d+_clk)", instance) and re.match(r"sg13g2_(buf|inv)_", cell):
        return "clock network"
    if re.match(r"sg13g2_s?df", cell):
        return "registers"
    if instance.startswith("hold") and cell.startswith("sg13g2_buf_"):
        return "hold buffers"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return None
    return "logic"


parser = argparse.ArgumentParser()
parser.add_argument("instances", nargs="+", help="instances.tsv of a sign-off power run, one or more")
args = parser.parse_args()

tables = []
for path in args.instances:
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    rows = 0
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"{path}: no column {field}")
        for row in reader:
            rows += 1
            group = group_of(row["instance"], row["cell"])
            if group is None:
                continue
            entry = totals[group]
            entry[0] += 1
            for index, field in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), start=1):
                try:
                    entry[index] += float(row[field])
                except ValueError:
                    sys.exit(f"{path}: unread {field} '{row[field]}' of {row['instance']}")
    if not rows:
        sys.exit(f"{path}: no instances")
    tables.append((path, totals))

for path, totals in tables:
    total = sum(entry[4] for entry in totals.values())
    print(path)
    print(f"  {'group':<14} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'total mW':>9} {'share':>6}")
    for group in GROUPS:
        count, internal, switching, leakage, power = totals[group]
        print(f"  {group:<14} {count:>7} {internal * 1e3:>12.2f} {switching * 1e3:>13.2f} {power * 1e3:>9.2f} "
              f"{100 * power / total:>5.1f}%")
    print(f"  {'total':<14} {'':>7} {'':>12} {'':>13} {total * 1e3:>9.2f}")
