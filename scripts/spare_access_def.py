#!/usr/bin/env python3

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
SPARE = re.compile(r"^spare_\d+_")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# Net properties that SPECIALNETS takes as well. The width of a non-default rule goes into the wires.
SPECIAL_PROPERTIES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY"}


def stop(text):
    print(f"FAIL spare access: {text}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# TECHNOLOGY
def read_technology(path):
    """Default width and least spacing of each routing layer, and the layers of each via."""
    widths, spacings, vias = {}, {}, {}
    block = name = kind = None
    for line in read_lines(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block, name, kind = keyword, words[1], None
                if block == "VIA":
                    vias[name] = []
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = name = keyword
            continue
        if keyword == "END" and words[1:2] == [name]:
            block = None
        elif block == "LAYER" and keyword == "TYPE":
            kind = words[1].upper()
        elif block == "LAYER" and kind == "ROUTING" and keyword in ("WIDTH", "SPACING"):
            values = [round(float(word) * 1000) for word in words[1:] if re.fullmatch(r"[\d.]+", word)]
            if keyword == "WIDTH" and len(values) == 1:
                widths.setdefault(name, values[0])
            # SPACING s, or a row of the spacing table (WIDTH w s1 s2 ...)
            spacing = values[0] if keyword == "SPACING" and values else values[1] if len(values) > 1 else None
            if spacing is not None:
                spacings[name] = min(spacing, spacings.get(name, spacing))
        elif block == "VIA" and keyword == "LAYER":
            vias[name].append(words[1])
    if not widths or not vias or set(spacings) != set(widths):
        stop(f"no widths, spacings or vias of every routing layer in {path}")
    return widths, spacings, vias


# DEF SECTIONS
def sections(lines, path):
    found = {}
    title = None
    for number, line in enumerate(lines):
        if not line or line[0].isspace():
            continue
        words = line.split()
        if title is None and len(words) == 3 and words[1].isdigit() and words[2] == ";":
            title, start = words[0], number
        elif title is not None and words == ["END", title]:
            found[title] = (start, number)
            title = None
    if title is not None:
        stop(f"{path}: no END {title}")
    for needed in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if needed not in found:
            stop(f"{path}: no {needed} section")
    return found


def records(lines, span, path):
    """Each record of a section as a list of words, from its dash to its semicolon."""
    start, end = span
    words = []
    for number in range(start + 1, end):
        words.extend(lines[number].split())
        if words and words[-1] == ";":
            if words[0] != "-":
                stop(f"{path}: record before line {number + 1} starts with '{words[0]}'")
            yield words
            words = []
    if words:
        stop(f"{path}: record at the end of a section has no semicolon")


def via_layers(lines, span):
    found = {}
    for words in records(lines, span, "VIAS"):
        text = " ".join(words)
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        found[words[1]] = list(match.groups()) if match else re.findall(r"\+ RECT (\S+)", text)
    return found


def rules(lines, span):
    """Width and spacing by layer of each non-default rule."""
    found = {}
    for words in records(lines, span, "NONDEFAULTRULES"):
        text = " ".join(words)
        if "WIREEXT" in text:
            stop(f"non-default rule {words[1]} sets its own wire extension")
        found[words[1]] = {layer: (int(width), int(spacing)) for layer, width, spacing
                           in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)}
    return found


# NETS
def split_net(words):
    """Connections, properties and wiring statements of a NETS record."""
    name = words[1]
    index = 2
    connections = []
    while words[index] == "(":
        close = words.index(")", index)
        connections.append(words[index + 1:close])
        index = close + 1
    properties, statements = [], []
    while words[index] != ";":
        if words[index] != "+":
            stop(f"net {name}: '{words[index]}' where a property was due")
        end = index + 2
        while words[end] not in ("+", ";"):
            end += 1
        if words[index + 1] in WIRING:
            statement = []
            for word in words[index + 2:end]:
                if word == "NEW":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(word)
            statements.append(statement)
        else:
            properties.append(words[index + 1:end])
        index = end
    return name, connections, properties, statements


class Holder:
    def __init__(self, widths, spacings, vias, rules, widen):
        self.widths = widths
        self.spacings = spacings
        self.vias = vias
        self.rules = rules
        self.widen = widen

    def next_layer(self, net, via, layer):
        routing = [name for name in self.vias[via] if name in self.widths]
        if layer not in routing or len(routing) != 2:
            stop(f"net {net}: via {via} does not join {layer} to one other layer")
        return routing[1] if routing[0] == layer else routing[0]

    def wire_width(self, net, rule, layer):
        """Width of a wire and the margin that widens it on each side."""
        if rule is None:
            return self.widths[layer], 0
        if layer not in self.rules.get(rule, {}):
            stop(f"net {net}: rule {rule} has no {layer}")
        width, spacing = self.rules[rule][layer]
        return width, max(0, spacing - self.spacings[layer]) if self.widen else 0

    def special_wiring(self, net, rule, statements):
        paths, boxes = [], []
        for words in statements:
            layer = words[0]
            if layer not in self.widths:
                stop(f"net {net}: no routing layer {layer}")
            taper = rule
            index = 1
            if words[index] == "TAPER":
                taper, index = None, index + 1
            elif words[index] == "TAPERRULE":
                taper, index = words[index + 1], index + 2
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
                        if (x, y) == point[:2] or (x != point[0] and y != point[1]):
                            stop(f"net {net}: no straight wire from ( {point[0]} {point[1]} ) to ( {x} {y} )")
                        width, margin = self.wire_width(net, taper, layer)
                        start = (width // 2 if point[2] is None else point[2]) + margin
                        end = (width // 2 if extension is None else extension) + margin
                        paths.append(f"{layer} {width + 2 * margin} ( {point[0]} {point[1]} {start} ) ( {x} {y} {end} )")
                    point = (x, y, extension)
                    virtual = False
                    index = close + 1
                elif word == "VIRTUAL":
                    virtual = True
                    index += 1
                elif word == "RECT":
                    x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                    boxes.append((layer, point[0] + min(x1, x2), point[1] + min(y1, y2),
                                  point[0] + max(x1, x2), point[1] + max(y1, y2)))
                    index += 7
                elif word in self.vias:
                    orientation = ""
                    if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                        orientation = " " + words[index + 1]
                        index += 1
                    paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {word}{orientation}")
                    layer = self.next_layer(net, word, layer)
                    point = (point[0], point[1], None)
                    index += 1
                else:
                    stop(f"net {net}: '{word}' in its wiring is not handled")
        lines = [f"      {'+ ROUTED' if number == 0 else 'NEW'} {path}" for number, path in enumerate(paths)]
        for layer, x1, y1, x2, y2 in boxes:
            # The reader takes a special rectangle as a path along its middle, which a box with two odd
            # sides would lose half a unit of, so such a box is given as two boxes a unit narrower.
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                halves = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
            else:
                halves = [(x1, y1, x2, y2)]
            for box in halves:
                lines.append(f"      + ROUTED + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
        return lines


def read_spares(path):
    names = set()
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 6:
            stop(f"unread line in {path}: {line.strip()}")
        names.add(words[1])
    if not names:
        stop(f"{path} lists no spare")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed DEF")
    parser.add_argument("held", help="copy to write, with the base wires held")
    parser.add_argument("--spares", required=True, help="the spare stage's list")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--widen-rules", action="store_true",
                        help="widen each wire under a non-default rule by the rule's extra spacing")
    arguments = parser.parse_args()

    widths, spacings, vias = read_technology(arguments.tech_lef)
    spares = read_spares(arguments.spares)
    lines = read_lines(arguments.routed)
    spans = sections(lines, arguments.routed)
    if "VIAS" in spans:
        vias.update(via_layers(lines, spans["VIAS"]))
    holder = Holder(widths, spacings, vias, rules(lines, spans["NONDEFAULTRULES"]) if "NONDEFAULTRULES" in spans
                    else {}, arguments.widen_rules)

    # HOLD
    # A net on a spare pin loses its wires, as in an ECO that routes it anew. Every other net keeps its
    # pins and wires as special wiring, which the router leaves in place.
    special_names = set()
    special = []
    for words in records(lines, spans["SPECIALNETS"], arguments.routed):
        special_names.add(words[1])
    start, end = spans["SPECIALNETS"]
    special.extend(lines[start + 1:end])
    regular = []
    held = freed = 0
    for words in records(lines, spans["NETS"], arguments.routed):
        name, connections, properties, statements = split_net(words)
        if name in special_names:
            stop(f"net {name} is in both SPECIALNETS and NETS of {arguments.routed}")
        pins = " ".join(f"( {' '.join(connection)} )" for connection in connections)
        instances = [connection[0].replace("\\", "") for connection in connections]
        if any(instance in spares or SPARE.match(instance) for instance in instances):
            kept = " ".join("+ " + " ".join(words) for words in properties)
            regular.append(f"    - {name} {pins} {kept} ;")
            freed += 1
            continue
        rule = None
        kept = []
        for words in properties:
            if words[0] == "NONDEFAULTRULE":
                rule = words[1]
            elif words[0] in SPECIAL_PROPERTIES:
                kept.append("+ " + " ".join(words))
            else:
                stop(f"net {name}: property {words[0]} is not handled")
        special.append(f"    - {name} {pins} {' '.join(kept)}".rstrip())
        special.extend(holder.special_wiring(name, rule, statements))
        special.append("      ;")
        held += 1
    if not freed:
        stop(f"no net of {arguments.routed} reaches a spare")

    # OUTPUT
    nets_start, nets_end = spans["NETS"]
    if nets_start < end:
        stop(f"{arguments.routed}: NETS comes before SPECIALNETS")
    output = (lines[:start] + [f"SPECIALNETS {len(special_names) + held} ;"] + special + lines[end:nets_start]
              + [f"NETS {freed} ;"] + regular + lines[nets_end:])
    os.makedirs(os.path.dirname(os.path.abspath(arguments.held)), exist_ok=True)
    with open(arguments.held + ".part", "w") as handle:
        handle.write("\n".join(output))
    os.replace(arguments.held + ".part", arguments.held)
    print(f"spare_access_def: {held} nets held as special wiring, {freed} nets on spare pins left without wires")


if __name__ == "__main__":
    main()
