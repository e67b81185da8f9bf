#!/usr/bin/env python3

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
# Net properties that SPECIALNETS also takes. A non-default rule only sets widths and spacing,
# which go into the held wires themselves.
KEPT_PROPERTIES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY")
DROPPED_PROPERTIES = ("NONDEFAULTRULE",)
BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING")


def stop(text):
    sys.exit(f"hold_wires: {text}")


# TECHNOLOGY
class Technology:
    def __init__(self, path):
        self.widths = {}                      # routing layers
        self.spacings = {}                    # least spacing of each routing layer
        self.layers = []                      # routing and cut layers, bottom up
        self.via_layers = {}
        block = None
        layer_type = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                keyword = words[0].upper()
                if block is None:
                    if keyword in BLOCKS:
                        block = (keyword, words[1] if len(words) > 1 and keyword != "UNITS" else keyword)
                        layer_type = None
                        if keyword == "VIA":
                            self.via_layers[block[1]] = []
                    continue
                kind, name = block
                if keyword == "END" and len(words) > 1 and words[1] == name:
                    block = None
                elif kind == "LAYER" and keyword == "TYPE":
                    layer_type = words[1].upper()
                    if layer_type in ("ROUTING", "CUT"):
                        self.layers.append(name)
                elif kind == "LAYER" and keyword == "WIDTH" and layer_type == "ROUTING" and len(words) == 3:
                    self.widths.setdefault(name, round(float(words[1]) * 1000))
                elif kind == "LAYER" and keyword in ("SPACING", "WIDTH") and layer_type == "ROUTING":
                    # SPACING s, or a row of the spacing table: WIDTH w s1 s2 ...
                    values = [round(float(word) * 1000) for word in words[1:] if re.match(r"^[\d.]+$", word)]
                    spacing = values[0] if keyword == "SPACING" else (values[1] if len(values) > 1 else None)
                    if spacing is not None:
                        self.spacings[name] = min(spacing, self.spacings.get(name, spacing))
                elif kind == "VIA" and keyword == "LAYER":
                    self.via_layers[name].append(words[1])
        if not self.widths or not self.via_layers or set(self.spacings) != set(self.widths):
            stop(f"no widths, spacings or vias of every routing layer in {path}")

    def add_vias(self, design):
        for name, lines in design.records("VIAS"):
            text = " ".join(lines)
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            self.via_layers[name] = list(match.groups()) if match else re.findall(r"\+ RECT (\S+)", text)

    def other_layer(self, via, layer):
        routing = [name for name in self.via_layers[via] if name in self.widths]
        if layer not in routing or len(routing) != 2:
            stop(f"via {via} does not join {layer} to one other layer")
        return routing[1] if routing[0] == layer else routing[0]

    def level(self, layer):
        return self.layers.index(layer)


# DEF FILE
class Design:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.lines = handle.read().split("\n")
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        self.sections = {}
        title = None
        for number, line in enumerate(self.lines):
            if not line or line[0].isspace():
                continue
            words = line.split()
            if title is None and len(words) == 3 and words[2] == ";" and words[1].isdigit():
                title = words[0]
                start = number
            elif title is not None and words == ["END", title]:
                self.sections[title] = (start, number)
                title = None
        if title is not None:
            stop(f"{path}: no END {title}")
        for needed in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if needed not in self.sections:
                stop(f"{path}: no {needed} section")

    def records(self, title):
        """Each record of a section as its name and lines."""
        if title not in self.sections:
            return []
        start, end = self.sections[title]
        found = []
        number = start + 1
        while number < end:
            first = number
            while not self.lines[number].rstrip().endswith(";"):
                number += 1
                if number >= end:
                    stop(f"{self.path}: record at line {first + 1} runs past END {title}")
            words = self.lines[first].split()
            if words[0] != "-":
                stop(f"{self.path}: line {first + 1} starts no record")
            found.append((words[1], self.lines[first:number + 1]))
            number += 1
        return found

    def section_lines(self, title):
        start, end = self.sections[title]
        return self.lines[start + 1:end]

    def lines_outside(self, *titles):
        spans = [self.sections[title] for title in titles if title in self.sections]
        return [line for number, line in enumerate(self.lines) if not any(start <= number <= end for start, end in spans)]

    def rules(self):
        """Width and spacing on each layer of each non-default rule."""
        rules = {}
        for name, lines in self.records("NONDEFAULTRULES"):
            text = " ".join(lines)
            if "WIREEXT" in text:
                stop(f"non-default rule {name} has wire extensions of its own")
            rules[name] = {layer: (int(width), int(spacing)) for layer, width, spacing
                           in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)}
        return rules


# NETS
class Net:
    def __init__(self, name, lines):
        self.name = name
        self.lines = lines
        words = " ".join(lines).split()
        index = 2
        self.connections = []
        while words[index] == "(":
            close = words.index(")", index)
            self.connections.append(tuple(words[index + 1:close]))
            index = close + 1
        self.properties = []
        self.wiring = []
        self.rule = None
        while words[index] != ";":
            if words[index] != "+":
                stop(f"net {name}: '{words[index]}' where a property was due")
            end = index + 2
            while words[end] not in ("+", ";"):
                end += 1
            keyword = words[index + 1]
            if keyword in WIRING:
                self.wiring.append(words[index + 2:end])
            else:
                if keyword == "NONDEFAULTRULE":
                    self.rule = words[index + 2]
                self.properties.append(words[index + 1:end])
            index = end

    def header_lines(self):
        """The lines before the wiring, with the record's closing semicolon taken off."""
        for number, line in enumerate(self.lines):
            if line.split()[:2] in (["+", keyword] for keyword in WIRING):
                return self.lines[:number]
        last = self.lines[-1].rstrip()
        return self.lines[:-1] + [last[:-1].rstrip()]

    def wiring_lines(self):
        for number, line in enumerate(self.lines):
            if line.split()[:2] in (["+", keyword] for keyword in WIRING):
                return self.lines[number:]
        return []

    def pin_count(self):
        return len(self.connections)


def statements(wiring):
    for words in wiring:
        current = []
        for word in words:
            if word == "NEW":
                yield current
                current = []
            else:
                current.append(word)
        yield current


def shapes(net, technology, rules):
    """Segments, vias and patches of a net's regular wiring, in database units. Each segment under a
    non-default rule carries the spacing that the rule asks beyond the layer's least spacing."""
    segments, vias, patches = [], [], []
    for words in statements(net.wiring):
        layer = words[0]
        rule = net.rule
        index = 1
        if words[index] == "TAPER":
            rule = None
            index += 1
        elif words[index] == "TAPERRULE":
            rule = words[index + 1]
            index += 2
        if words[index] in ("STYLE", "MASK"):
            stop(f"net {net.name}: {words[index]} is not handled")
        point = None
        virtual = False
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                if point is not None and not virtual:
                    if rule and layer not in rules.get(rule, {}):
                        stop(f"net {net.name}: rule {rule} has no {layer}")
                    width, spacing = rules[rule][layer] if rule else (technology.widths[layer], 0)
                    if (x, y) == point[:2]:
                        stop(f"net {net.name}: wire of no length at ( {x} {y} )")
                    if x != point[0] and y != point[1]:
                        stop(f"net {net.name}: diagonal wire to ( {x} {y} )")
                    half = width // 2
                    start = half if point[2] is None else point[2]
                    finish = half if extension is None else extension
                    margin = max(0, spacing - technology.spacings[layer])
                    segments.append((layer, width, (point[0], point[1], start), (x, y, finish), margin))
                point = (x, y, extension)
                virtual = False
                index = close + 1
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                patches.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 7
            elif word == "MASK":
                stop(f"net {net.name}: MASK is not handled")
            elif word in technology.via_layers:
                orientation = ""
                if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                    orientation = words[index + 1]
                    index += 1
                vias.append((layer, word, point[0], point[1], orientation))
                layer = technology.other_layer(word, layer)
                point = (point[0], point[1], None)
                index += 1
            else:
                stop(f"net {net.name}: '{word}' in its wiring is not handled")
    return segments, vias, patches


def even_boxes(x1, y1, x2, y2):
    """The reader takes a special rectangle as a path on its centre line, so a patch whose sides
    are both odd is given as two overlapping boxes one unit narrower."""
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [(x1, y1, x2, y2)]
    if x2 - x1 > 1:
        return [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
    if y2 - y1 > 1:
        return [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
    stop(f"patch ( {x1} {y1} ) ( {x2} {y2} ) is too small to hold")


def special_record(net, technology, rules):
    lines = []
    kept = []
    for words in net.properties:
        if words[0] in KEPT_PROPERTIES:
            kept.append("+ " + " ".join(words))
        elif words[0] not in DROPPED_PROPERTIES:
            stop(f"net {net.name}: property {words[0]} is not handled")
    connections = " ".join(f"( {' '.join(connection)} )" for connection in net.connections)
    lines.append(f"    - {net.name} {connections} {' '.join(kept)}".rstrip())
    segments, vias, patches = shapes(net, technology, rules)
    wires = []
    # The router keeps only the layer's spacing from special wires, so a wire under a non-default
    # rule is held wider by the rule's extra spacing, which keeps new wires at the rule's distance.
    # Tapered wire near pins has no rule and keeps its width.
    for layer, width, (x1, y1, e1), (x2, y2, e2), margin in segments:
        wires.append(f"{layer} {width + 2 * margin} ( {x1} {y1} {e1 + margin} ) ( {x2} {y2} {e2 + margin} )")
    for layer, via, x, y, orientation in vias:
        wires.append(f"{layer} 0 ( {x} {y} ) {via} {orientation}".rstrip())
    for number, wire in enumerate(wires):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {wire}")
    for layer, x1, y1, x2, y2 in patches:
        for box in even_boxes(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)):
            lines.append(f"      + ROUTED + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    lines.append("      ;")
    return lines


def read_names(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not names:
        stop(f"no net names in {path}")
    return names


def net_records(design, names):
    nets = {name: Net(name, lines) for name, lines in design.records("NETS")}
    missing = [name for name in names if name not in nets]
    if missing:
        stop(f"{len(missing)} listed nets are not in {design.path}, the first {missing[0]}")
    return nets


# HOLD
def hold(arguments):
    technology = Technology(arguments.tech_lef)
    patched = Design(arguments.patched)
    technology.add_vias(patched)
    rules = patched.rules()
    names = read_names(arguments.nets)
    listed = set(names)
    nets = net_records(patched, names)
    for name in names:
        if nets[name].wiring:
            stop(f"listed net {name} still has wiring in {arguments.patched}")

    special_nets = patched.records("SPECIALNETS")
    for name, _ in special_nets:
        if name in nets:
            stop(f"net {name} is in both SPECIALNETS and NETS of {arguments.patched}")
    special = [line for _, lines in special_nets for line in lines]
    regular = []
    held = 0
    for name, net in nets.items():
        if name in listed:
            regular.extend(net.lines)
        else:
            special.extend(special_record(net, technology, rules))
            held += 1

    start, end = patched.sections["SPECIALNETS"]
    nets_start, nets_end = patched.sections["NETS"]
    special_count = len(special_nets) + held
    lines = (patched.lines[:start] + [f"SPECIALNETS {special_count} ;"] + special + patched.lines[end:nets_start]
             + [f"NETS {len(listed)} ;"] + regular + patched.lines[nets_end:])
    with open(arguments.scratch, "w") as handle:
        handle.write("\n".join(lines))
    print(f"hold_wires: {held} nets held as special wiring, {len(listed)} nets left to route")


# SPLICE
def splice(arguments):
    technology = Technology(arguments.tech_lef)
    patched = Design(arguments.patched)
    routed = Design(arguments.routed)
    technology.add_vias(routed)
    rules = routed.rules()
    names = read_names(arguments.nets)
    patched_nets = net_records(patched, names)
    routed_nets = net_records(routed, names)

    # The router must not have added, moved or resized a cell, nor touched a pin. The pins of held
    # nets are written as special.
    for title in ("COMPONENTS", "PINS"):
        before, after = (sorted(line.replace(" + SPECIAL", "") for line in design.section_lines(title))
                         for design in (patched, routed))
        if before != after:
            stop(f"{title} of {arguments.routed} differ from {arguments.patched}")

    replacement = {}
    used_vias = set()
    for name in names:
        before, after = patched_nets[name], routed_nets[name]
        if sorted(before.connections) != sorted(after.connections):
            stop(f"net {name} has other pins in {arguments.routed}")
        if not after.wiring and before.pin_count() > 1:
            stop(f"net {name} was not routed")
        if after.properties != before.properties:
            stop(f"net {name} has other properties in {arguments.routed}")
        tail = " ".join(after.wiring_lines()).split()
        keywords = [tail[index + 1] for index, word in enumerate(tail) if word == "+"]
        if bool(after.wiring) != bool(tail) or any(keyword not in WIRING for keyword in keywords):
            stop(f"the wiring of net {name} in {arguments.routed} is not on lines of its own")
        # A net left with one pin, such as a tie net whose loads all moved, has no wiring to splice.
        replacement[name] = before.header_lines() + after.wiring_lines() if after.wiring else before.lines
        used_vias.update(via for _, via, _, _, _ in shapes(after, technology, rules)[1])

    # Vias of the library need no definition. One that the router made is added to VIAS, and one
    # that the patched design defines must be defined alike.
    patched_vias = dict(patched.records("VIAS"))
    routed_vias = dict(routed.records("VIAS"))
    new_vias = []
    for name in sorted(used_vias & set(routed_vias)):
        if name not in patched_vias:
            new_vias.append(name)
        elif patched_vias[name] != routed_vias[name]:
            stop(f"via {name} has another definition in {arguments.routed}")

    output = []
    vias = patched.sections.get("VIAS")
    start, end = patched.sections["NETS"]
    number = 0
    while number < len(patched.lines):
        line = patched.lines[number]
        if vias and number == vias[0] and new_vias:
            output.append(f"VIAS {len(patched_vias) + len(new_vias)} ;")
        elif vias and number == vias[1] and new_vias:
            for name in new_vias:
                output.extend(routed_vias[name])
            output.append(line)
        elif start < number < end and line.split()[:1] == ["-"] and line.split()[1] in replacement:
            name = line.split()[1]
            output.extend(replacement[name])
            number += len(patched_nets[name].lines)
            continue
        else:
            output.append(line)
        number += 1
    if new_vias and not vias:
        stop(f"the router made vias {' '.join(new_vias)} and {arguments.patched} has no VIAS section")
    with open(arguments.final, "w") as handle:
        handle.write("\n".join(output))
    print(f"hold_wires: {len(names)} nets spliced, {len(new_vias)} vias added")


# CHECK
def check(arguments):
    technology = Technology(arguments.tech_lef)
    patched = Design(arguments.patched)
    final = Design(arguments.final)
    names = read_names(arguments.nets)
    listed = set(names)
    faults = []

    # Every line outside NETS and VIAS is the patched one.
    before, after = (design.lines_outside("NETS", "VIAS") for design in (patched, final))
    if before != after:
        changed = [old for old, new in zip(before, after) if old != new]
        faults.append(f"lines outside NETS and VIAS differ, {len(changed)} of the first {min(len(before), len(after))}"
                      + (f", the first: {changed[0].strip()}" if changed else ""))

    patched_vias = dict(patched.records("VIAS"))
    final_vias = dict(final.records("VIAS"))
    for name, lines in patched_vias.items():
        if final_vias.get(name) != lines:
            faults.append(f"via {name} changed or lost")
    added_vias = sorted(set(final_vias) - set(patched_vias))

    before = patched.records("NETS")
    after = final.records("NETS")
    if [name for name, _ in before] != [name for name, _ in after]:
        faults.append("the nets or their order differ")
    technology.add_vias(final)
    rules = final.rules()
    top = technology.level(arguments.top_layer)
    identical = routed = 0
    over_top = []
    for (name, old), (_, new) in zip(before, after):
        if name not in listed:
            if old == new:
                identical += 1
            else:
                faults.append(f"held net {name} changed")
            continue
        old_net, new_net = Net(name, old), Net(name, new)
        if new_net.header_lines() != old_net.header_lines():
            faults.append(f"routed net {name} has another header")
        if not new_net.wiring:
            if new_net.pin_count() > 1:
                faults.append(f"routed net {name} has no wiring")
            continue
        routed += 1
        segments, vias, patches = shapes(new_net, technology, rules)
        layers = {shape[0] for shape in segments + patches}
        layers.update(layer for _, via, _, _, _ in vias for layer in technology.via_layers[via])
        if max(technology.level(layer) for layer in layers) > top:
            over_top.append(name)

    print(f"held nets: {identical} identical to {arguments.patched}")
    print(f"routed nets: {routed} of {len(names)}")
    print(f"added vias: {len(added_vias)} {' '.join(added_vias)}".rstrip())
    print(f"nets above {arguments.top_layer}: {len(over_top)} {' '.join(over_top)}".rstrip())
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if faults or over_top:
        print(f"FAIL held wires: {len(faults)} faults, {len(over_top)} nets above {arguments.top_layer}")
        sys.exit(1)
    print("PASS held wires")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", default=TECH_LEF)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("patched")
    command.add_argument("nets")
    command.add_argument("scratch")
    command = commands.add_parser("splice")
    command.add_argument("patched")
    command.add_argument("nets")
    command.add_argument("routed")
    command.add_argument("final")
    command = commands.add_parser("check")
    command.add_argument("patched")
    command.add_argument("nets")
    command.add_argument("final")
    command.add_argument("--top-layer", default=os.environ.get("ECO_TOP_LAYER") or "Metal4")
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
