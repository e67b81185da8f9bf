#!/usr/bin/env python3
"""Hold every master of Verilog netlists and GDS files to the approved cell list."""

import argparse
import collections
import re
import sys

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar", "generate",
    "endgenerate", "specify", "endspecify", "function", "endfunction", "task", "endtask", "always",
    "initial", "integer", "real", "time", "signed", "unsigned",
}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    r"^\s*(" + IDENTIFIER + r")\s*(?:#\s*\(.*\)\s*)?(" + IDENTIFIER + r")\s*(?:\[[^\]]*\]\s*)?\(",
    re.S,
)
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")")
KLAYOUT_SUFFIX = re.compile(r"\$\d+$")


def read_list(path):
    try:
        with open(path) as handle:
            names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except OSError as error:
        sys.exit(f"check_masters: cannot read the approved list: {error}")
    if not names:
        sys.exit(f"check_masters: {path} names no cell")
    return names


def netlist_masters(path):
    """Return {master: count} for cells that the file instantiates but does not define."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"check_masters: cannot read {path}: {error}")

    # Escaped names end at white space, so strip comments and attributes outside them only.
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    defined = set(MODULE.findall(text))
    if not defined:
        sys.exit(f"check_masters: {path} holds no module")
    counts = collections.Counter()
    for statement in re.split(r";|\bendmodule\b", text):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        counts[match.group(1).lstrip("\\")] += 1
    for name in defined:
        counts.pop(name.lstrip("\\"), None)
    if not counts:
        sys.exit(f"check_masters: {path} instantiates no cell")
    return counts


def gds_masters(path, macros):
    """Return {master: count} of the cells placed in the layout, down to library cells and macros."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        sys.exit(f"check_masters: a GDS check needs the klayout module: {error}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"check_masters: cannot read {path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"check_masters: {path} has {len(tops)} top cells, expected one")

    counts = collections.Counter()
    pending = [(tops[0].cell_index(), 1)]
    while pending:
        index, multiplicity = pending.pop()
        for instance in layout.cell(index).each_inst():
            child = layout.cell(instance.cell_index)
            name = KLAYOUT_SUFFIX.sub("", child.name)
            placed = multiplicity * instance.size()
            if name.startswith("sg13g2_") or name in macros or name.startswith("RM_IHPSG13"):
                counts[name] += placed
            else:
                # Cells that the flow writes itself (vias, fill, blocks) are opened up.
                pending.append((instance.cell_index, placed))
    if not counts:
        sys.exit(f"check_masters: {path} places no library cell")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", help="gate-level Verilog")
    parser.add_argument("--gds", action="append", default=[], help="a layout to check as well")
    parser.add_argument("--approved", default="build/kit/approved.txt")
    parser.add_argument("--macro", action="append", default=["RM_IHPSG13_1P_512x64_c2_bm_bist"])
    arguments = parser.parse_args()
    if not arguments.netlists and not arguments.gds:
        parser.error("name a netlist or a GDS file")

    allowed = read_list(arguments.approved) | set(arguments.macro)
    failed = False
    sources = [(path, netlist_masters) for path in arguments.netlists]
    sources += [(path, lambda path: gds_masters(path, set(arguments.macro))) for path in arguments.gds]
    for path, reader in sources:
        counts = reader(path)
        offending = {name: count for name, count in counts.items() if name not in allowed}
        total = sum(counts.values())
        if offending:
            failed = True
            print(f"{path}: {len(offending)} masters not on the approved list:")
            for name in sorted(offending):
                print(f"  {name}: {offending[name]} placed")
        else:
            print(f"{path}: {total} instances of {len(counts)} masters, all approved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
