#!/usr/bin/env python3
"""Copy the new fan-in cones of the changed registers out of the patched synthesis, for the layout and as a netlist."""
import argparse
import hashlib
import re
import sys
import threading
from collections import defaultdict


# LIBERTY
def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find('{', position)
                close = text.find('}', position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus.group(2))
                if direction:
                    pins[bus.group(1)] = direction.group(1)
            holds_state = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body or 'memory' in body
            cells[name] = {'pins': pins, 'state': holds_state}
    return cells


def pin_direction(cells, master, pin):
    entry = cells.get(master)
    if entry is None:
        sys.exit(f'find_patch: no Liberty cell {master}')
    if pin in entry['pins']:
        return entry['pins'][pin]
    bus = re.sub(r'\[\d+\]$', '', pin)
    if bus in entry['pins']:
        return entry['pins'][bus]
    sys.exit(f'find_patch: no pin {pin} on {master}')


# NETLIST
IDENTIFIER = r'(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'


ESCAPED = set()


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        ESCAPED.add(name[1:])
        return name[1:]
    return name


def verilog_name(name):
    return '\\' + name + ' ' if name in ESCAPED else name


class Netlist:
    def __init__(self, path, cells):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}          # name -> (master, {pin: net})
        self.driver = {}             # net -> (instance or None for a port, pin)
        self.text = {}               # instance -> its statement in the source
        text = open(path).read()
        module = re.search(r'\bmodule\b.*?;(.*)\bendmodule\b', text, re.S)
        if module is None:
            sys.exit(f'find_patch: no module in {path}')
        body = module.group(1)
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r'(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
            if declaration:
                kind = declaration.group(1)
                names = [clean(n) for n in declaration.group(5).split(',')]
                if kind in ('input', 'output'):
                    for name in names:
                        if declaration.group(2):
                            high, low = int(declaration.group(3)), int(declaration.group(4))
                            bits = [f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1)]
                        else:
                            bits = [name]
                        (self.inputs if kind == 'input' else self.outputs).update(bits)
                continue
            if statement.startswith('assign'):
                sys.exit(f'find_patch: assign statements are not handled ({statement[:60]})')
            instance = re.match(r'([\w$]+)\s+' + IDENTIFIER + r'\s*\((.*)\)$', statement, re.S)
            if instance is None:
                sys.exit(f'find_patch: unparsed statement in {path}: {statement[:80]}')
            master, name, ports = instance.group(1), clean(instance.group(2)), instance.group(3)
            connections = {}
            for connection in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|' + IDENTIFIER + r')?\s*\)', ports):
                pin, net = connection.group(1), connection.group(2)
                if net is None:
                    continue
                if net.startswith('{'):
                    bits = [clean(bit) for bit in net.strip('{}').split(',')]
                    for index, bit in enumerate(bits):
                        connections[f'{pin}[{len(bits) - 1 - index}]'] = bit
                else:
                    connections[pin] = clean(net)
            self.instances[name] = (master, connections)
            self.text[name] = statement
        for port in self.inputs:
            self.driver[port] = (None, port)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin_direction(cells, master, pin) == 'output':
                    self.driver[net] = (name, pin)


# CONES
def is_stop(netlist, cells, instance):
    return cells[netlist.instances[instance][0]]['state']


def cone(netlist, cells, net):
    """Combinational cells behind a net, and the leaf nets where it stops at ports and state-holding cells."""
    gates, leaves = [], set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            sys.exit(f'find_patch: net {current} in a changed cone has no driver')
        if driver[0] is None or is_stop(netlist, cells, driver[0]):
            leaves.add(current)
            continue
        gates.append(driver[0])
        master, connections = netlist.instances[driver[0]]
        for pin, input_net in connections.items():
            if pin_direction(cells, master, pin) == 'input':
                stack.append(input_net)
    return gates, leaves


def sweep(netlist, cells, protected):
    """Remove combinational cells whose outputs reach nothing, until none is left."""
    loads = defaultdict(int)
    for name, (master, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if pin_direction(cells, master, pin) == 'input':
                loads[net] += 1
    removed = []
    candidates = list(netlist.instances)
    while candidates:
        next_candidates = []
        for name in candidates:
            if name not in netlist.instances or name in protected or is_stop(netlist, cells, name):
                continue
            master, connections = netlist.instances[name]
            outputs = [net for pin, net in connections.items() if pin_direction(cells, master, pin) == 'output']
            if not outputs or any(loads[net] or net in netlist.outputs for net in outputs):
                continue
            del netlist.instances[name]
            removed.append(name)
            for pin, net in connections.items():
                if pin_direction(cells, master, pin) == 'input':
                    loads[net] -= 1
                    driver = netlist.driver.get(net)
                    if loads[net] == 0 and driver and driver[0]:
                        next_candidates.append(driver[0])
            for net in outputs:
                netlist.driver.pop(net, None)
        candidates = next_candidates
    return removed


def write_netlist(path, source, netlist, new_nets, rewritten):
    """The source netlist's header and declarations, the new wires, then every remaining instance."""
    text = open(source).read()
    first_instance = re.search(r'^\s*[\w$]+\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(', text[text.index(');') + 2:], re.M)
    split = text.index(');') + 2 + first_instance.start()
    with open(path, 'w') as out:
        out.write(text[:split].rstrip() + '\n')
        for net in new_nets:
            out.write(f'  wire {verilog_name(net)};\n')
        for name, (master, connections) in netlist.instances.items():
            if name in netlist.text and name not in rewritten:
                out.write('  ' + netlist.text[name] + ';\n')
                continue
            pins = ',\n'.join(f'    .{pin}({verilog_name(net)})' for pin, net in connections.items())
            out.write(f'  {master} {verilog_name(name)} (\n{pins}\n  );\n')
        out.write('endmodule\n')


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the frozen release')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--changed', required=True, help='changed register inputs, one INSTANCE/PIN a line')
    parser.add_argument('--tcl', required=True, help='patch for the layout stage')
    parser.add_argument('--netlist', required=True, help='the old netlist with the patch applied')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)

    # CHANGED ENDPOINTS
    changed = []
    for line in open(arguments.changed):
        line = line.strip()
        if not line:
            continue
        instance, pin = line.rsplit('/', 1)
        for netlist, role in ((old, 'old'), (new, 'new')):
            if instance not in netlist.instances or pin not in netlist.instances[instance][1]:
                sys.exit(f'find_patch: {instance}/{pin} is not in the {role} netlist')
            if not is_stop(netlist, cells, instance):
                sys.exit(f'find_patch: {instance} holds no state')
        if pin != 'D':
            sys.exit(f'find_patch: pin {pin} of {instance} changed; only D inputs are patched')
        changed.append((instance, pin))
    if not changed:
        sys.exit('find_patch: no changed endpoint was given')

    # NEW CONES
    gates, leaves = [], set()
    for instance, pin in changed:
        cone_gates, cone_leaves = cone(new, cells, new.instances[instance][1][pin])
        gates += [gate for gate in cone_gates if gate not in gates]
        leaves |= cone_leaves
    # A buffer inside a cone only drove the fan-out of the whole design, so each one is bypassed.
    bypass = {}
    for gate in gates:
        master, connections = new.instances[gate]
        if re.match(r'sg13g2_buf_\d+$', master):
            bypass[connections['X']] = connections['A']
    def through(net):
        while net in bypass:
            net = bypass[net]
        return net
    buffers = [gate for gate in gates if new.instances[gate][1].get('X') in bypass]
    gates = [gate for gate in gates if gate not in buffers]
    leaves = {through(net) for net in leaves}
    for gate in gates:
        master, connections = new.instances[gate]
        new.instances[gate] = (master, {pin: through(net) for pin, net in connections.items()})
    for instance, pin in changed:
        new.instances[instance][1][pin] = through(new.instances[instance][1][pin])

    for net in leaves:
        instance, pin = new.driver[net]
        if instance is not None and (instance not in old.instances or old.instances[instance][0] != new.instances[instance][0]):
            sys.exit(f'find_patch: cone input {instance}/{pin} has no twin in the old netlist')
    internal = sorted({net for gate in gates for pin, net in new.instances[gate][1].items()
                       if pin_direction(cells, new.instances[gate][0], pin) == 'output'})
    net_names = {net: f'eco_net_{index}' for index, net in enumerate(internal)}
    gate_names = {gate: f'eco_cell_{index}' for index, gate in enumerate(sorted(gates))}

    with open(arguments.tcl, 'w') as out:
        out.write('# Written by eco/find_patch.py from the two synthesized netlists.\n')
        out.write('set patch_leaves {\n')
        for net in sorted(leaves):
            instance, pin = new.driver[net]
            if instance is None:
                out.write(f'  {{{tcl_word(net)} port {tcl_word(pin)} {{}}}}\n')
            else:
                out.write(f'  {{{tcl_word(net)} state {tcl_word(instance)} {pin}}}\n')
        out.write('}\n')
        out.write('set patch_nets {\n')
        for net in internal:
            out.write(f'  {{{tcl_word(net)} {net_names[net]}}}\n')
        out.write('}\n')
        out.write('set patch_cells {\n')
        for gate in sorted(gates):
            master, connections = new.instances[gate]
            pins = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in sorted(connections.items()))
            out.write(f'  {{{gate_names[gate]} {master} {tcl_word(gate)} {{{pins}}}}}\n')
        out.write('}\n')
        out.write('set patch_endpoints {\n')
        for instance, pin in changed:
            out.write(f'  {{{tcl_word(instance)} {pin} {tcl_word(new.instances[instance][1][pin])}}}\n')
        out.write('}\n')

    # PATCHED NETLIST
    # Leaves keep their nets, which are the same registers' outputs and ports in the old netlist.
    leaf_nets = {}
    for net in leaves:
        instance, pin = new.driver[net]
        leaf_nets[net] = pin if instance is None else old.instances[instance][1][pin]
    for gate in sorted(gates):
        master, connections = new.instances[gate]
        renamed = {pin: net_names.get(net) or leaf_nets[net] for pin, net in connections.items()}
        old.instances[gate_names[gate]] = (master, renamed)
        for pin, net in renamed.items():
            if pin_direction(cells, master, pin) == 'output':
                old.driver[net] = (gate_names[gate], pin)
    for instance, pin in changed:
        target = new.instances[instance][1][pin]
        old.instances[instance][1][pin] = net_names.get(target) or leaf_nets[target]
    removed = sweep(old, cells, set(gate_names.values()))
    write_netlist(arguments.netlist, arguments.old, old, [net_names[net] for net in internal],
                  {instance for instance, pin in changed})

    masters = defaultdict(int)
    for gate in gates:
        masters[new.instances[gate][0]] += 1
    with open(arguments.report, 'w') as out:
        out.write(f'endpoints changed {len(changed)}\n')
        for instance, pin in changed:
            out.write(f'  {instance}/{pin}\n')
        out.write(f'cone cells {len(gates)}, buffers bypassed {len(buffers)}\n')
        for master in sorted(masters):
            out.write(f'  {master} {masters[master]}\n')
        out.write(f'cone inputs {len(leaves)}\n')
        for net in sorted(leaves):
            instance, pin = new.driver[net]
            out.write(f'  {net} from {"port " + pin if instance is None else instance + "/" + pin}\n')
        out.write(f'old cells left dead {len(removed)}\n')
    print(open(arguments.report).read(), end='')


def run(status):
    try:
        main()
        status.append(0)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, file=sys.stderr)
            status.append(1)
        else:
            status.append(stop.code or 0)


# Cones of wide adders are deep, so the signatures recurse in a thread with a large stack.
if __name__ == '__main__':
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    status = []
    worker = threading.Thread(target=run, args=(status,))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
