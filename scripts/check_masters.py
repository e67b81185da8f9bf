#!/usr/bin/env python3
"""Hold every master of Verilog netlists and GDS files to the approved cell list."""

import argparse
import collections
import os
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
LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")


def stop(message):
    print(f"FAIL masters: {message}")
    sys.exit(1)


def read_list(path):
    try:
        with open(path) as handle:
            names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except OSError as error:
        stop(f"cannot read the approved list: {error}")
    if not names:
        stop(f"{path} names no cell")
    return names


def netlist_masters(path):
    """Return {master: count} for cells that the file instantiates but does not define."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")

    # Escaped names end at white space, so strip comments and attributes outside them only.
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    defined = set(MODULE.findall(text))
    if not defined:
        stop(f"{path} holds no module")
    counts = collections.Counter()
    for statement in re.split(r";|\bendmodule\b", text):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        counts[match.group(1).lstrip("\\")] += 1
    for name in defined:
        counts.pop(name.lstrip("\\"), None)
    if not counts:
        stop(f"{path} instantiates no cell")
    return counts


def routing_layers(path):
    """Return the (layer, datatype) pairs of the kit's layer map, which covers Metal1 and up."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        stop(f"cannot read the layer map: {error}")
    pairs = set()
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            stop(f"{path}:{number}: can't read '{line}'")
        pairs.add((int(fields[2]), int(fields[3])))
    return pairs


def gds_masters(path, macros, layer_map):
    """Return {master: count} of the cells placed in the layout, down to library cells and macros."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        stop(f"a GDS check needs the klayout module: {error}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells, expected one")

    # Cells that the flow writes itself (vias, fill, blocks) are opened up. They may draw on the
    # routing layers only, so that a device under a name outside the library can't pass unseen.
    allowed_layers = routing_layers(layer_map)
    layers = {index: layout.get_info(index) for index in layout.layer_indexes()}
    off_map = {}

    def off_map_label(cell):
        for layer, info in layers.items():
            if (info.layer, info.datatype) not in allowed_layers and not cell.shapes(layer).is_empty():
                return f"{KLAYOUT_SUFFIX.sub('', cell.name)} (no library cell, draws on {info.layer}/{info.datatype})"
        return None

    counts = collections.Counter()
    pending = [(tops[0].cell_index(), 1)]
    while pending:
        index, multiplicity = pending.pop()
        if index not in off_map:
            off_map[index] = off_map_label(layout.cell(index))
        if off_map[index]:
            counts[off_map[index]] += multiplicity
        for instance in layout.cell(index).each_inst():
            child = layout.cell(instance.cell_index)
            name = KLAYOUT_SUFFIX.sub("", child.name)
            placed = multiplicity * instance.size()
            if name.startswith("sg13g2_") or name in macros or name.startswith("RM_IHPSG13"):
                counts[name] += placed
            else:
                pending.append((instance.cell_index, placed))
    if not counts:
        stop(f"{path} places no library cell")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", help="gate-level Verilog")
    parser.add_argument("--gds", action="append", default=[], help="a layout to check as well")
    parser.add_argument("--approved", default="build/kit/approved.txt")
    parser.add_argument("--macro", action="append", default=["RM_IHPSG13_1P_512x64_c2_bm_bist"])
    parser.add_argument("--layer-map", default=LAYER_MAP, help="the kit's KLayout layer map, for a GDS")
    arguments = parser.parse_args()
    if not arguments.netlists and not arguments.gds:
        parser.error("name a netlist or a GDS file")

    allowed = read_list(arguments.approved) | set(arguments.macro)
    failed = False
    sources = [(path, netlist_masters) for path in arguments.netlists]
    sources += [(path, lambda path: gds_masters(path, set(arguments.macro), arguments.layer_map))
                for path in arguments.gds]
    figures = []
    for path, reader in sources:
        counts = reader(path)
        offending = {name: count for name, count in counts.items() if name not in allowed}
        total = sum(counts.values())
        if offending:
            failed = True
            print(f"{path}: {len(offending)} masters not on the approved list:")
            for name in sorted(offending):
                print(f"  {name}: {offending[name]} placed")
            figures.append(f"{path} {sum(offending.values())} of {total} instances not approved")
        else:
            print(f"{path}: {total} instances of {len(counts)} masters, all approved")
            figures.append(f"{path} {total} instances of {len(counts)} masters")
    print(f"{'FAIL' if failed else 'PASS'} masters: {', '.join(figures)}, against {arguments.approved}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
