#!/usr/bin/env python3
"""Compare the ECO layout with its start: cells, rerouted nets with their causes, and the layers that changed."""

import argparse
import collections
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def stop(text):
    print(f"FAIL compare: {text}")
    sys.exit(1)


def lef_vias(path):
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and words and words[0].upper() == "LAYER":
                vias[name].add(words[1])
            elif name and words and words[0].upper() == "END" and len(words) > 1 and words[1] == name:
                name = None
    return vias


def section(text, title):
    match = re.search(rf"^{title} \d+ ;\n(.*?)^END {title}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path, vias):
    with open(path) as handle:
        text = handle.read()
    for title in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if section(text, title) is None:
            stop(f"no {title} in {path}")
    via_text = section(text, "VIAS") or ""
    for entry in via_text.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        layers = set(re.findall(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))[0]) \
            if "+ LAYERS" in match.group(2) else set(re.findall(r"\+ RECT\s+(\S+)", match.group(2)))
        vias[match.group(1)] = layers
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    nets = {}
    for title in ("NETS", "SPECIALNETS"):
        for entry in section(text, title).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                nets[(title, match.group(1))] = match.group(2)
    return components, nets


def members(body):
    head = re.split(r"\+ (ROUTED|FIXED|COVER|USE|SHIELD)", body)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def shapes(body, vias):
    """Each routed shape of a net by layer: wires as their layer and points, vias on each layer they have."""
    found = collections.Counter()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NEW)|\bNEW\b", body):
        words = part.split()
        if not words or words[0] not in LAYER_ORDER:
            continue
        layer = words[0]
        text = " ".join(words[1:])
        via = re.search(r"\)\s+(\S+)\s*$", text)
        points = re.findall(r"\([^)]*\)", text)
        if via and via.group(1) in vias:
            for via_layer in vias[via.group(1)]:
                found[(via_layer, via.group(1), points[-1])] += 1
            text = text[:via.start() + 1]
        if len(re.findall(r"\([^)]*\)", text)) > 1 or "RECT" in text:
            found[(layer, text)] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True, help="the nets whose pins the ECO changed")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    vias = lef_vias(TECH_LEF)
    start_components, start_nets = read_def(args.start, vias)
    final_components, final_nets = read_def(args.final, vias)
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    lines = []
    faults = []

    # CELLS
    added = sorted(set(final_components) - set(start_components))
    removed = sorted(set(start_components) - set(final_components))
    moved = sorted(name for name in set(start_components) & set(final_components)
                   if start_components[name] != final_components[name])
    lines.append(f"cells added {len(added)}, removed {len(removed)}, moved or resized {len(moved)}")
    for kind, names in (("added", added), ("removed", removed), ("moved", moved)):
        for name in names:
            lines.append(f"  {kind} {name}")
            faults.append(f"cell {name} {kind}")

    # NETS
    rerouted = []
    for key in sorted(set(start_nets) | set(final_nets)):
        if start_nets.get(key) != final_nets.get(key):
            rerouted.append(key)
    plain = lambda name: name.replace("\\", "")
    beyond = [key for key in rerouted if plain(key[1]) not in {plain(name) for name in touched}]
    lines.append(f"nets changed {len(rerouted)}, of them beyond the patch's own {len(beyond)}")
    for title, name in rerouted:
        start_body, final_body = start_nets.get((title, name), ""), final_nets.get((title, name), "")
        if not start_body:
            cause = "new net of the patch"
        elif members(start_body) != members(final_body):
            cause = "its pins changed"
        else:
            cause = "rewired, pins unchanged"
        lines.append(f"  {title.lower()} {name}: {cause}")
    for title, name in beyond:
        faults.append(f"{title.lower()} {name} changed beyond the patch")

    # LAYERS
    before = collections.defaultdict(collections.Counter)
    after = collections.defaultdict(collections.Counter)
    for key in rerouted:
        for (layer, *rest), count in shapes(start_nets.get(key, ""), vias).items():
            before[layer][(key, *rest)] += count
        for (layer, *rest), count in shapes(final_nets.get(key, ""), vias).items():
            after[layer][(key, *rest)] += count
    changed_layers = [layer for layer in LAYER_ORDER if before[layer] != after[layer]]
    lines.append("layers changed: " + (" ".join(changed_layers) or "none"))
    lines.append("layers unchanged: " + " ".join(layer for layer in LAYER_ORDER if layer not in changed_layers))
    for layer in args.held:
        if layer not in LAYER_ORDER:
            faults.append(f"unknown layer {layer}")
        elif layer in changed_layers:
            faults.append(f"held layer {layer} changed")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + lines[-2:]))
    if faults:
        stop("; ".join(faults[:5]))
    print("PASS compare: no cell changed, no net beyond the patch, held layers unchanged")


if __name__ == "__main__":
    main()
