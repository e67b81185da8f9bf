#!/usr/bin/env python3
"""Hold the spare groups of a layout to the spare cell targets of the plan."""

import argparse
import collections
import os
import re
import sys

import numpy

KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                       "sg13g2_stdcell.lef")
SPARE = re.compile(r"^spare_(\d+)_")
TIE = re.compile(r"^spare_\d+_tielo_\d+$")


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} spares: {text}")
    sys.exit(0 if passed else 1)


def read_lef(path):
    """Width and height in um, and the signal pins by direction, of every cell."""
    sizes = {}
    pins = collections.defaultdict(dict)
    macro = pin = None
    direction = use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                if use == "SIGNAL" and direction in ("INPUT", "OUTPUT"):
                    pins[macro][pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        verdict(False, f"no COMPONENTS in {path}")
    components = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units, orient)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        verdict(False, f"no NETS in {path}")
    nets = {}
    pin_net = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        body = body.split("+ ROUTED")[0].split("+ FIXED")[0]
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[name] = members
        for member in members:
            pin_net[member] = name
    return units, rows, components, nets, pin_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the spare stage's list")
    parser.add_argument("--approved", required=True)
    parser.add_argument("--chains", required=True, help="the stitching stage's chain list")
    parser.add_argument("--lef", default=KIT_LEF)
    parser.add_argument("--reach", type=float, default=200.0, help="um, Manhattan")
    parser.add_argument("--area", type=float, nargs=2, default=(1.0, 3.0), help="percent of standard-cell area")
    parser.add_argument("--used", help="an ECO's list of the spares that it uses")
    args = parser.parse_args()

    for path in (args.def_path, args.spares, args.approved, args.chains, args.lef):
        if not os.path.isfile(path):
            verdict(False, f"missing {path}")
    sizes, lef_pins = read_lef(args.lef)
    units, rows, components, nets, pin_net = read_def(args.def_path)
    with open(args.approved) as handle:
        approved = {line.split()[0] for line in handle if line.strip()}
    with open(args.chains) as handle:
        chained = {line.split()[0] for line in handle if line.startswith("  ")}

    listed = {}
    with open(args.spares) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6:
                verdict(False, f"unread line in {args.spares}: {line.strip()}")
            group, name, master, x, y, orient = words
            listed[name] = (int(group), master, float(x), float(y), orient)
    if not listed:
        verdict(False, f"{args.spares} lists no spare")

    # An ECO's spares: group, instance and master a line, each a spare of the base.
    used = {}
    if args.used:
        if not os.path.isfile(args.used):
            verdict(False, f"missing {args.used}")
        with open(args.used) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 3:
                    verdict(False, f"unread line in {args.used}: {line.strip()}")
                used[words[1]] = (int(words[0]), words[2])
        if not used:
            verdict(False, f"{args.used} lists no spare")

    faults = []
    for name, (group, master) in used.items():
        if name not in listed:
            faults.append(f"{name} is used but is no spare of the base")
        elif listed[name][:2] != (group, master):
            faults.append(f"{name} is listed as used in group {group} as {master}, the base has "
                          f"group {listed[name][0]} {listed[name][1]}")
        elif master == "sg13g2_tiehi" or TIE.match(name):
            faults.append(f"{name} is a tie cell and can't be used")

    # PLACES AND MASTERS
    # Every listed spare stands where the spare stage left it, with its master, and nothing else in
    # the layout takes a spare's name.
    for name, (group, master, x, y, orient) in listed.items():
        if name not in components:
            faults.append(f"{name} of group {group} is not in the layout")
            continue
        layout_master, status, layout_x, layout_y, layout_orient = components[name]
        if layout_master != master:
            faults.append(f"{name} is {layout_master}, the spare stage made it {master}")
        if abs(layout_x - x) > 0.001 or abs(layout_y - y) > 0.001 or layout_orient != orient:
            faults.append(f"{name} moved from ({x:.3f}, {y:.3f}) {orient} to ({layout_x:.3f}, {layout_y:.3f}) {layout_orient}")
        if status != "FIXED":
            faults.append(f"{name} is {status}, not locked")
        if layout_master not in approved:
            faults.append(f"{name}: {layout_master} is not on the approved list")
        if name in chained and name not in used:
            faults.append(f"{name} is in a scan chain")
        if name in used and master == "sg13g2_sdfrbpq_2" and name not in chained:
            faults.append(f"{name} is a used flip-flop on no scan chain")
    for name in components:
        if SPARE.match(name) and name not in listed:
            faults.append(f"{name} is not in the spare stage's list")

    # TIES AND OUTPUTS
    # Each input of a spare is on a net of one tie cell of its own group, with nothing else on that
    # net, and each output is open.
    for name, (group, master, *_) in listed.items():
        if name not in components or TIE.match(name):
            continue
        if master not in lef_pins:
            faults.append(f"{name}: no pins of {master} in {args.lef}")
            continue
        if name in used:
            # A used spare has every input off its tie nets and its output loaded.
            for pin, direction in lef_pins[master].items():
                net = pin_net.get((name, pin))
                members = nets.get(net, [])
                if net is None:
                    faults.append(f"{name}/{pin} of a used spare is floating")
                elif direction == "INPUT" and any(TIE.match(inst) for inst, _ in members):
                    faults.append(f"{name}/{pin} of a used spare is still on its tie net {net}")
                elif direction == "OUTPUT" and len(members) < 2:
                    faults.append(f"{name}/{pin} of a used spare drives nothing")
            continue
        for pin, direction in lef_pins[master].items():
            net = pin_net.get((name, pin))
            members = nets.get(net, [])
            if direction == "OUTPUT":
                others = [member for member in members if member != (name, pin)]
                if others:
                    faults.append(f"{name}/{pin} drives {len(others)} pins on {net}, and {name} is not listed as used")
                continue
            if net is None:
                faults.append(f"{name}/{pin} is floating")
                continue
            ties = [inst for inst, _ in members if TIE.match(inst)]
            if len(ties) != 1 or SPARE.match(ties[0]).group(1) != str(group):
                faults.append(f"{name}/{pin} is on {net}, not tied by one tie cell of group {group}, "
                              f"and {name} is not listed as used")
            strangers = [inst for inst, _ in members if inst == "PIN" or not SPARE.match(inst)
                         or SPARE.match(inst).group(1) != str(group)]
            if strangers:
                faults.append(f"{name}/{pin}: {net} also reaches {strangers[0]}")

    # AREA
    spare_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in listed.values() if master in sizes)
    cell_area = 0.0
    for master, *_ in components.values():
        if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += sizes[master][0] * sizes[master][1]
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    if not args.area[0] <= share <= args.area[1]:
        faults.append(f"spare area {spare_area:.1f} um2 is {share:.2f}% of {cell_area:.1f} um2 of standard cells, "
                      f"outside {args.area[0]:g} to {args.area[1]:g}%")

    # REACH
    # Manhattan distance from the centre of every row site to the nearest cell of any group.
    boxes = collections.defaultdict(lambda: [float("inf"), float("inf"), -float("inf"), -float("inf")])
    for name, (group, master, *_) in listed.items():
        if name not in components or master not in sizes:
            continue
        _, _, x, y, _ = components[name]
        width, height = sizes[master]
        box = boxes[group]
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    if not rows:
        faults.append(f"no rows in {args.def_path}")
    if not boxes:
        verdict(False, "no spare group in the layout; " + "; ".join(faults[:5]))
    box_array = numpy.array(list(boxes.values()))
    site_height = sizes.get("sg13g2_inv_2", (0, 3.78))[1]
    worst = (0.0, None)
    sites = 0
    for x, y, count, step in rows:
        xs = (x + (numpy.arange(count) + 0.5) * step) / units
        ys = numpy.full(count, y / units + site_height / 2)
        dx = numpy.maximum(numpy.maximum(box_array[:, 0][None, :] - xs[:, None], xs[:, None] - box_array[:, 2][None, :]), 0)
        dy = numpy.maximum(numpy.maximum(box_array[:, 1][None, :] - ys[:, None], ys[:, None] - box_array[:, 3][None, :]), 0)
        nearest = (dx + dy).min(axis=1)
        sites += count
        index = int(nearest.argmax())
        if nearest[index] > worst[0]:
            worst = (float(nearest[index]), (float(xs[index]), float(ys[index])))
    if worst[0] > args.reach:
        faults.append(f"the row site at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) is {worst[0]:.1f} um from the nearest "
                      f"spare group, over {args.reach:g}")

    if used:
        by_group = collections.defaultdict(collections.Counter)
        for name, (group, master) in used.items():
            by_group[group][master] += 1
        for group in sorted(by_group):
            print(f"  group {group} uses " + ", ".join(f"{count} {master}" for master, count in sorted(by_group[group].items())))
    summary = (f"{len(boxes)} groups, {len(listed)} cells, {len(used)} used, {share:.2f}% of standard-cell area, "
               f"farthest of {sites} row sites {worst[0]:.1f} um")
    if faults:
        for fault in faults[:10]:
            print(f"  {fault}")
        verdict(False, f"{len(faults)} faults; {summary}")
    verdict(True, summary)


if __name__ == "__main__":
    main()
