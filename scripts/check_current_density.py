#!/usr/bin/env python3
"""Hold the supply currents of sign-off's static IR run to the DC current limits of the technology LEF."""

import argparse
import csv
import math
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} current density: {text}")
    sys.exit(0 if passed else 1)


def read_tech(path):
    """Return the routing and cut layers in stack order, each with its type, minimum width and limit."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        verdict(False, f"cannot read the technology LEF: {error}")
    layers = []
    current = None
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0].strip()
        if match := re.match(r"LAYER\s+(\S+)$", code):
            current = {"name": match.group(1), "type": None, "width": None, "limit": None}
        elif current is None:
            continue
        elif code == f"END {current['name']}":
            if current["type"] in ("ROUTING", "CUT"):
                layers.append(current)
            current = None
        elif match := re.match(r"TYPE\s+(\w+)\s*;$", code):
            current["type"] = match.group(1)
        elif match := re.match(r"WIDTH\s+([\d.]+)\s*;$", code):
            current["width"] = float(match.group(1))
        elif code.startswith("DCCURRENTDENSITY"):
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;$", code)
            if not match:
                verdict(False, f"{path}:{number}: can't read '{line.strip()}'")
            current["limit"] = float(match.group(1))
    if not layers:
        verdict(False, f"{path} has no routing layer")
    return layers


def special_wires(def_path, nets):
    """Return {layer: [(x1, y1, x2, y2)]} in um, the special wires of the nets as rectangles."""
    try:
        handle = open(def_path)
    except OSError as error:
        verdict(False, f"cannot read {def_path}: {error}")
    units = None
    text = []
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                for line in handle:
                    if line.startswith("END SPECIALNETS"):
                        break
                    text.append(line)
                break
    if units is None or not text:
        verdict(False, f"{def_path} has no units or no SPECIALNETS")

    wires = {}
    for statement in " ".join(text).split(";"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-" or fields[1] not in nets:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            # A wire ends at the next keyword that is not one of its own (RECT, POLYGON, USE).
            part = re.split(r"\+ (?!SHAPE|STYLE|MASK)", part)[0]
            match = re.match(r"\s*(\S+)\s+(\d+)", part)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
            if not match or not points:
                verdict(False, f"{def_path}: can't read the special wire '{part.strip()[:80]}'")
            layer, width = match.group(1), int(match.group(2)) / units
            if width == 0:
                continue
            x, y = None, None
            corners = []
            for point_x, point_y in points:
                x = x if point_x == "*" else float(point_x) / units
                y = y if point_y == "*" else float(point_y) / units
                corners.append((x, y))
            half = width / 2
            for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
                wires.setdefault(layer, []).append(
                    (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return wires


def note(worst, layer, share, milliamps, where, width):
    if share > worst.get(layer, (-1,))[0]:
        worst[layer] = (share, milliamps, where, width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", default="build/signoff/lce/ir", help="the ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", default="build/lce/final.def", help="the layout that was judged")
    parser.add_argument("--tech-lef", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    parser.add_argument("nets", nargs="*", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    stack = read_tech(arguments.tech_lef)
    layers = {layer["name"]: layer for layer in stack}
    routing = [layer["name"] for layer in stack if layer["type"] == "ROUTING"]
    cut_between = {}
    for lower, cut, upper in zip(stack, stack[1:], stack[2:]):
        if (lower["type"], cut["type"], upper["type"]) == ("ROUTING", "CUT", "ROUTING"):
            cut_between[(lower["name"], upper["name"])] = cut_between[(upper["name"], lower["name"])] = cut["name"]

    # SEGMENTS
    # A wire piece is first held against its layer's limit at the LEF's minimum width, which no shape
    # can be narrower than. Only the pieces over that bound are looked up in the DEF's special wires,
    # and then the widest wire under both of its ends sets the width.
    # The kit gives its cut limits in mA a via (process specification, Maximum Current Densities),
    # although LEF reads a cut layer's value as mA/um2. Each via piece of the IR model is taken
    # as a single cut, which a via array can only improve on.
    worst = {}
    rows = 0
    suspects = []
    for net in arguments.nets:
        path = os.path.join(arguments.ir_dir, f"{net}.current.csv")
        try:
            handle = open(path, newline="")
        except OSError as error:
            verdict(False, f"cannot read {path}: {error}")
        with handle:
            reader = csv.reader(handle)
            if next(reader, None) != HEADER:
                verdict(False, f"{path}: unexpected header")
            count = 0
            for row in reader:
                try:
                    if len(row) != 7:
                        raise ValueError
                    first, second = row[0], row[3]
                    x1, y1, x2, y2 = (float(row[index]) for index in (1, 2, 4, 5))
                    amperes = abs(float(row[6]))
                    if not all(math.isfinite(value) for value in (x1, y1, x2, y2, amperes)):
                        raise ValueError
                except ValueError:
                    verdict(False, f"{path}:{reader.line_num}: can't read '{','.join(row)}'")
                if first == second and first in routing:
                    layer = first
                elif (first, second) in cut_between:
                    layer = cut_between[(first, second)]
                else:
                    verdict(False, f"{path}:{reader.line_num}: no layer of the technology LEF "
                                   f"joins {first} and {second}")
                limit, width = layers[layer]["limit"], layers[layer]["width"]
                if limit is None or (layer in routing and width is None):
                    verdict(False, f"the technology LEF gives {layer} no DC current limit or width")
                milliamps = amperes * 1000
                allowed = limit * width if layer in routing else limit
                if layer in routing and milliamps > allowed:
                    suspects.append((net, layer, x1, y1, x2, y2, milliamps, path, reader.line_num))
                else:
                    note(worst, layer, milliamps / allowed, milliamps, f"{net} {x1:.2f},{y1:.2f}", width)
                count += 1
            if not count:
                verdict(False, f"{path} holds no segment")
            rows += count

    # WIDER SHAPES
    over = []
    if suspects:
        wires = special_wires(arguments.def_path, set(arguments.nets))
        for net, layer, x1, y1, x2, y2, milliamps, path, line in suspects:
            widths = [min(right - left, top - bottom) for left, bottom, right, top in wires.get(layer, [])
                      if left <= min(x1, x2) and right >= max(x1, x2) and bottom <= min(y1, y2) and top >= max(y1, y2)]
            if not widths:
                over.append(f"{layer} {milliamps:.3f} mA at {x1:.2f},{y1:.2f} on no special wire of the DEF "
                            f"({net}, {path}:{line})")
                continue
            allowed = layers[layer]["limit"] * max(widths)
            note(worst, layer, milliamps / allowed, milliamps, f"{net} {x1:.2f},{y1:.2f}", max(widths))
            if milliamps > allowed:
                over.append(f"{layer} {milliamps:.3f} mA at {x1:.2f},{y1:.2f} on {max(widths):.2f} um "
                            f"({net}, {path}:{line})")

    for layer in [layer["name"] for layer in stack if layer["name"] in worst]:
        share, milliamps, where, width = worst[layer]
        unit = f"{layers[layer]['limit']:g} mA/um at {width:g} um" if layer in routing \
            else f"{layers[layer]['limit']:g} mA a cut"
        print(f"  {layer:10s} worst {milliamps:.3g} mA at {where}, {100 * share:.1f}% of {unit}")

    summary = f"{rows} segments of {', '.join(arguments.nets)}"
    if worst:
        layer, (share, *_) = max(worst.items(), key=lambda item: item[1][0])
        summary += f", worst {layer} at {100 * share:.1f}% of its limit"
    if suspects:
        summary += f", pieces looked up on their wires: {len(suspects)}"
    if over:
        verdict(False, f"{summary}; over the limit: {len(over)}: {'; '.join(over[:5])}")
    verdict(True, summary)


if __name__ == "__main__":
    main()
