#!/usr/bin/env python3
"""Hold TopMetal2 empty in a block's GDS and measure the kit's TM2.bR spacing on what it holds."""

import argparse
import collections
import os
import sys

LAYER = "TopMetal2"
# TM2.bR: lines at least this far apart where one is wider than WIDE_UM and they run side by side
# for more than RUN_UM.
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} top metal: {text}")
    sys.exit(0 if passed else 1)


def read_map(path):
    """Return {(layer, datatype): purposes} of TopMetal2 in the kit's layer map."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        verdict(False, f"cannot read the layer map: {error}")
    entries = {}
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            verdict(False, f"{path}:{number}: can't read '{line}'")
        name, purposes, layer, datatype = fields
        if name == LAYER or (name == "NAME" and purposes.startswith(LAYER + "/")):
            entries[(int(layer), int(datatype))] = purposes
    if not any("NET" in purposes.split(",") for purposes in entries.values()):
        verdict(False, f"{path} gives no drawn {LAYER} layer")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", default="build/lce/final.gds")
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map"))
    arguments = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError as error:
        verdict(False, f"the check needs the klayout module: {error}")

    entries = read_map(arguments.layer_map)
    layer_numbers = {layer for layer, _ in entries}
    drawn = {key for key, purposes in entries.items() if "NET" in purposes.split(",")}

    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        verdict(False, f"cannot read {arguments.gds}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        verdict(False, f"{arguments.gds} has {len(tops)} top cells, expected one")
    top = tops[0]

    # SHAPES
    # Every datatype of the TopMetal2 layer number counts, listed in the map or not, and shapes of
    # every cell below the top, the macros included.
    counts = collections.Counter()
    region = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in layer_numbers:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            counts[f"{info.layer}/{info.datatype}"] += 1
            iterator.next()
        if (info.layer, info.datatype) in drawn:
            region.insert(top.begin_shapes_rec(index))

    # TM2.bR
    # Wide parts are what survives shrinking by half the width and growing back. A separation check
    # between all drawn shapes and those parts, with the parallel run as the projection bound, gives
    # the pairs that the rule limits.
    region.merge()
    half_wide = round(WIDE_UM / 2 / layout.dbu)
    wide = region.sized(-half_wide).sized(half_wide)
    # Shielding is off, because a wide part lies on the edge of its own shape and would hide it.
    pairs = region.separation_check(wide, round(SPACE_UM / layout.dbu), False, kdb.Metrics.Euclidian,
                                    None, round(RUN_UM / layout.dbu) + 1, None, False)
    distances = [pair.distance() * layout.dbu for pair in pairs.each()]

    total = sum(counts.values())
    listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(entries))
    found = ", ".join(f"{count} on {key}" for key, count in sorted(counts.items()))
    rule = (f"TM2.bR on {region.count()} drawn polygons, {wide.count()} wider than {WIDE_UM:g} um: "
            f"pairs under {SPACE_UM:g} um with a parallel run over {RUN_UM:g} um: {len(distances)}")
    if distances:
        rule += f", closest {min(distances):.3f} um"
    shapes = f"{total} shapes on {LAYER} ({found})" if total else f"no shape on {LAYER} ({listed} in the kit's map)"
    verdict(total == 0 and not distances, f"{arguments.gds}: {shapes}; {rule}")


if __name__ == "__main__":
    main()
