#!/usr/bin/env python3
"""Bind the spare-mapped logic of the ECO to spare cells and nets of the routed base layout."""

import argparse
import collections
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
SPARE = re.compile(r"^spare_(\d+)_")
TIE_LOW = re.compile(r"^spare_\d+_tielo_\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
FAN_OUT = 8                                   # Liberty's max_fanout on every cell
HELD_LAYERS = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def stop(text):
    sys.exit(f"plan_patch: {text}")


# LEF
def read_lef(paths):
    """Pin directions and cell sizes in um."""
    pins = collections.defaultdict(dict)
    sizes = {}
    for path in paths:
        macro = pin = None
        direction = None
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
                    pin, direction = words[1], None
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    pins[macro][pin] = direction
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins, sizes


# DEF
def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, lef_pins, sizes):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            stop(f"no COMPONENTS in {path}")
        self.cells = {}
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1)):
            name, master, x, y = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            self.cells[plain(name)] = (master, int(x) / self.units + width / 2, int(y) / self.units + height / 2)
        section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
        if not section:
            stop(f"no NETS in {path}")
        self.members = {}
        self.layers = {}
        self.driver = {}
        self.net_of = {}
        self.ports = set()
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, body = plain(match.group(1)), match.group(2)
            head, _, routing = body.partition("+ ROUTED")
            members = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+ USE")[0])]
            self.members[name] = members
            self.layers[name] = set(re.findall(r"\b(Metal\d|TopMetal\d|Via\d|TopVia\d)", routing))
            for inst, pin in members:
                self.net_of[(inst, pin)] = name
                if inst == "PIN":
                    self.ports.add(name)
                    continue
                master = self.cells.get(inst, ("",))[0]
                if lef_pins.get(master, {}).get(pin) == "OUTPUT":
                    self.driver[name] = (inst, pin)

    def loads(self, net):
        return [member for member in self.members.get(net, []) if self.driver.get(net) != member]

    def where(self, inst):
        if inst not in self.cells:
            stop(f"no instance {inst} in the layout")
        return self.cells[inst][1:]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# SPARE-MAPPED LOGIC
def read_logic(path, lef_pins):
    """Module ports by direction, and its gates as (name, master, {pin: net})."""
    text = open(path).read()
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not module:
        stop(f"no module in {path}")
    inputs, outputs, gates = [], [], []
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        declaration = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            names = [name.strip() for name in declaration.group(5).split(",")]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (inputs if declaration.group(1) == "input" else outputs).extend(bits)
            continue
        if statement.startswith("assign"):
            stop(f"an assign in {path} ({statement[:60]}); the logic must be gates alone")
        gate = re.match(r"(\w+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if not gate:
            stop(f"unread statement in {path}: {statement[:60]}")
        master, name, ports = gate.groups()
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", ports))
        if master not in lef_pins:
            stop(f"{master} of {name} has no LEF")
        if set(connections) != set(lef_pins[master]) - {"VDD", "VSS"}:
            stop(f"{name} ({master}) leaves a pin open")
        gates.append((name, master, connections))
    return inputs, outputs, gates


# BINDINGS
def read_bindings(path):
    """Each port of the logic and what it joins in the layout: port NAME, pin INST/PIN, old INST/PIN,
    flop PIN (the spare flip-flop)."""
    bindings = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3 or words[1] not in ("port", "pin", "old", "flop", "endpoint"):
            stop(f"unread line in {path}: {line.strip()}")
        bindings[words[0]] = (words[1], words[2])
    return bindings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--bindings", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--clock", default="apb_clk")
    parser.add_argument("--chain", type=int, default=15)
    parser.add_argument("--reset-tree", default="reset_u_reset_sync_apb_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--barred", help="spares that the router can't reach, one a line with its reason")
    args = parser.parse_args()

    lef_pins, sizes = read_lef(KIT_LEFS)
    layout = Layout(args.def_path, lef_pins, sizes)
    inputs, outputs, gates = read_logic(args.logic, lef_pins)
    bindings = read_bindings(args.bindings)
    for port in inputs + outputs:
        if port not in bindings:
            stop(f"port {port} of the logic has no binding")
    report = []

    # CHANGED REGISTERS
    # The bindings must name exactly the register inputs that the equivalence checker found changed,
    # and the new register.
    changed, new = set(), set()
    for line in open(args.changed):
        words = line.split()
        if len(words) != 2 or words[0] not in ("changed", "new"):
            stop(f"unread line in {args.changed}: {line.strip()}")
        (changed if words[0] == "changed" else new).add(words[1])
    endpoints = {target for kind, target in bindings.values() if kind == "endpoint"}
    if endpoints != changed:
        stop(f"the bindings drive {sorted(endpoints)}, the checker lists {sorted(changed)}")
    if len(new) != 1:
        stop(f"one new register was expected, the checker lists {sorted(new)}")
    register_block = centre(layout.where(target.rsplit("/", 1)[0]) for target in changed)
    report.append("register block at (%.1f, %.1f) um" % register_block)

    # SPARE GROUPS
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for line in open(args.spares):
        words = line.split()
        if len(words) != 6:
            stop(f"unread line in {args.spares}: {line.strip()}")
        groups[int(words[0])][words[2]].append(words[1])
    group_centre = {group: centre(layout.where(name) for names in masters.values() for name in names)
                    for group, masters in groups.items()}
    by_distance = sorted(groups, key=lambda group: distance(group_centre[group], register_block))

    barred = set()
    if args.barred:
        for line in open(args.barred):
            words = line.split("#")[0].split()
            if words:
                barred.add(words[0])
    for group in groups:
        for master in groups[group]:
            groups[group][master] = [name for name in groups[group][master] if name not in barred]

    connections = []                          # (instance, pin, net)
    new_nets = set()
    used = []

    # THE FLIP-FLOP
    # Every group near the register block is tried with the nearest clock leaf, reset leaf and scan
    # enable net that have room for one more load, and the cheapest chain position between two
    # neighbours of the chain; the group with the least wire over all four wins.
    def leaves(match, pin):
        found = []
        for net, members in layout.members.items():
            if not match(net):
                continue
            loads = layout.loads(net)
            if not loads or len(loads) > FAN_OUT - 1 or any(p != pin for _, p in loads):
                continue
            if any(TIE_LOW.match(inst) or inst == "PIN" for inst, _ in members):
                continue
            found.append((net, centre(layout.where(inst) for inst, _ in loads), len(loads)))
        return found

    clock_leaves = leaves(lambda net: re.match(rf"^clknet_leaf_\d+_{args.clock}$", net), "CLK")
    reset_leaves = leaves(lambda net: net.startswith(args.reset_tree) and net.endswith("_net"), "RESET_B")
    enable_nets = leaves(lambda net: True, "SCE")
    if not clock_leaves or not reset_leaves or not enable_nets:
        stop(f"leaves with room: {len(clock_leaves)} clock, {len(reset_leaves)} reset, {len(enable_nets)} scan enable")

    chains = []
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("chain"):
                chains.append([line.rstrip("\n"), []])
            elif line.startswith("  "):
                chains[-1][1].append(line.split())
    header, members = chains[args.chain]
    if header.split()[2] != args.clock:
        stop(f"chain {args.chain} is not on {args.clock}: {header}")

    best = None
    for group in by_distance[:12]:
        flops = groups[group].get("sg13g2_sdfrbpq_2", [])
        if not flops:
            continue
        place = layout.where(flops[0])
        clock = min(clock_leaves, key=lambda leaf: distance(leaf[1], place))
        reset = min(reset_leaves, key=lambda leaf: distance(leaf[1], place))
        enable = min(enable_nets, key=lambda leaf: distance(leaf[1], place))
        position = None
        for index in range(1, len(members)):
            before, after = layout.where(members[index - 1][0]), layout.where(members[index][0])
            cost = distance(before, place) + distance(place, after) - distance(before, after)
            if position is None or cost < position[0]:
                position = (cost, index)
        cost = sum(distance(leaf[1], place) for leaf in (clock, reset, enable)) + position[0]
        if best is None or cost < best[0]:
            best = (cost, group, flops[0], clock, reset, enable, position[1])
    if best is None:
        stop("no spare flip-flop near the register block")
    _, flop_group, flop, clock, reset, enable, index = best
    place = layout.where(flop)
    report.append(f"flip-flop {flop} of group {flop_group}")
    for role, leaf in (("clock", clock), ("reset", reset), ("scan enable", enable)):
        report.append("  %s: %s, %d loads, %.1f um away" % (role, leaf[0], leaf[2], distance(leaf[1], place)))
    used.append((flop_group, flop, "sg13g2_sdfrbpq_2"))

    # Scan: the flop takes the scan input of the register after it, which takes the flop's output.
    before, after = members[index - 1][0], members[index][0]
    after_scan = layout.net_of.get((after, "SCD"))
    if after_scan is None:
        stop(f"{after}/SCD has no net")
    flop_output = "eco_failed"
    new_nets.add(flop_output)
    connections += [(flop, "CLK", clock[0]), (flop, "RESET_B", reset[0]), (flop, "SCE", enable[0]),
                    (flop, "SCD", after_scan), (after, "SCD", flop_output), (flop, "Q", flop_output)]
    report.append(f"  chain {args.chain}: between {before} and {after}, scan input {after_scan}")
    members.insert(index, [flop, "rise"])
    with open(args.chains_out, "w") as out:
        for chain_header, chain_members in chains:
            words = chain_header.split()
            words[-1] = str(len(chain_members))
            out.write(" ".join(words) + "\n")
            for member in chain_members:
                out.write("  " + " ".join(member) + "\n")

    # GATES
    # Each gate takes a spare of its master in the nearest group that still has one.
    taken = {flop}
    instance_of = {}
    for name, master, pins in sorted(gates, key=lambda gate: gate[0]):
        for group in by_distance:
            free = [spare for spare in groups[group].get(master, []) if spare not in taken]
            if free:
                instance_of[name] = free[0]
                taken.add(free[0])
                used.append((group, free[0], master))
                break
        else:
            stop(f"no free {master} for {name}")

    # NETS
    # The logic's own nets are new. A port of the logic joins its binding, and a layout signal goes
    # on whichever of its buffered copies has room and lies nearest, held layers last.
    def copies(net):
        found, front = [], [net]
        while front:
            current = front.pop()
            found.append(current)
            for inst, pin in layout.loads(current):
                if inst != "PIN" and BUFFER.match(layout.cells[inst][0]):
                    output = layout.net_of.get((inst, "X"))
                    if output:
                        front.append(output)
        return found

    extra_loads = collections.Counter()

    def tap(signal, inst):
        candidates = []
        for net in copies(signal):
            if net in layout.ports:
                continue
            if len(layout.loads(net)) + extra_loads[net] + 1 > FAN_OUT:
                continue
            nearest = min(distance(layout.where(member[0]), layout.where(inst))
                          for member in layout.members[net] if member[0] != "PIN")
            candidates.append((bool(layout.layers[net] & set(HELD_LAYERS)), nearest, net))
        if not candidates:
            stop(f"no copy of {signal} has room for a load of {inst}")
        held, nearest, net = min(candidates)
        extra_loads[net] += 1
        return net, held, nearest

    def layout_signal(port):
        kind, target = bindings[port]
        if kind == "port":
            if target not in layout.members:
                stop(f"no port net {target}")
            return target
        if kind in ("pin", "old", "endpoint"):
            inst, pin = target.rsplit("/", 1)
            net = layout.net_of.get((inst, pin))
            if net is None:
                stop(f"{target} has no net")
            return net
        return None

    logic_net = {}
    for port in inputs:
        kind, target = bindings[port]
        if kind == "flop":
            logic_net[port] = ("new", flop_output)
        elif kind == "old":
            logic_net[port] = ("exact", layout_signal(port))
        else:
            logic_net[port] = ("tap", layout_signal(port))
    for port in outputs:
        kind, target = bindings[port]
        name = "eco_" + re.sub(r"\W", "_", port)
        new_nets.add(name)
        logic_net[port] = ("new", name)
        if kind == "endpoint":
            inst, pin = target.rsplit("/", 1)
            connections.append((inst, pin, name))
        elif kind == "flop":
            connections.append((flop, target, name))
        else:
            stop(f"output {port} must go to an endpoint or the flop")
    for name, master, pins in gates:
        for pin, net in pins.items():
            if net not in logic_net:
                logic_net[net] = ("new", "eco_net_" + net.strip("_"))
                new_nets.add("eco_net_" + net.strip("_"))

    report.append("taps")
    for name, master, pins in sorted(gates, key=lambda gate: gate[0]):
        inst = instance_of[name]
        for pin, net in sorted(pins.items()):
            kind, layout_net = logic_net[net]
            if kind == "tap":
                layout_net, held, nearest = tap(layout_net, inst)
                report.append("  %s/%s on %s (%s), %.1f um%s" % (inst, pin, layout_net, net, nearest,
                                                                 ", held layers" if held else ""))
            connections.append((inst, pin, layout_net))

    # LOADS
    # Every net that gains a load stays within the fan-out limit.
    gained = collections.Counter()
    lost = collections.Counter()
    for inst, pin, net in connections:
        old = layout.net_of.get((inst, pin))
        if old == net:
            stop(f"{inst}/{pin} is already on {net}")
        if lef_pins[layout.cells[inst][0]].get(pin) == "INPUT":
            gained[net] += 1
            if old:
                lost[old] += 1
    for net, count in gained.items():
        loads = (0 if net in new_nets else len(layout.loads(net))) + count - lost[net]
        if loads > FAN_OUT:
            stop(f"{net} would have {loads} loads")

    # Inputs of used spares must come off their tie nets, and no tiehi is used.
    for group, inst, master in used:
        if master == "sg13g2_tiehi":
            stop(f"{inst} is a tiehi")
        for pin, direction in lef_pins[master].items():
            if direction == "INPUT" and not any(c[0] == inst and c[1] == pin for c in connections):
                stop(f"{inst}/{pin} would stay on its tie net")

    # OUTPUTS
    with open(args.tcl, "w") as out:
        out.write("# Written by eco/plan_patch.py from the base layout and the spare-mapped logic.\n")
        out.write("set patch_new_nets {%s}\n" % " ".join(sorted(new_nets)))
        out.write("set patch_connections {\n")
        for inst, pin, net in connections:
            out.write("  {{%s} %s {%s}}\n" % (inst, pin, net))
        out.write("}\n")
        out.write("set patch_flop {%s}\n" % flop)
        out.write("set patch_chain_link {{%s} {%s}}\n" % (before, after))
    with open(args.used, "w") as out:
        for group, inst, master in sorted(used):
            out.write(f"{group} {inst} {master}\n")
    group_count = collections.Counter(group for group, _, _ in used)
    report.insert(1, "spares used: %d in %d groups (%s)" % (len(used), len(group_count),
                  ", ".join(f"group {group}: {count}" for group, count in sorted(group_count.items()))))
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
