#!/usr/bin/env python3

import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;")
MODULE = re.compile(r"^\s*module\s+(\w+)")
CHAIN = re.compile(r"^chain (\d+) (\S+) (\w+)\[(\d+)\] (\w+)\[(\d+)\] (\d+)$")
FLOP = re.compile(r"^  (\S+) (rise|fall)$")

# Shift cycle in quarters of the period: rising edge at 0, scan_in driven at 1,
# falling edge at 2, scan_out sampled at 3.
QUARTER_DRIVE = 1
QUARTER_SAMPLE = 3
QUARTER_EDGE = {"rise": 0, "fall": 2}

COMPARED_BITS = 64


def fail(message):
    sys.exit(f"scan_shift_data: {message}")


def read_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# KIT CELLS
# A cell holds state if its model uses one of the kit's flop or latch
# primitives. Clock gates hold a latch too but are no scan element.
def state_cells(model_path):
    cells = set()
    module = None
    gate = False
    for line in read_lines(model_path):
        found = MODULE.match(line)
        if found:
            module = found.group(1)
            gate = False
            continue
        if module is None:
            continue
        if re.search(r"\boutput\b.*\bGCLK\b", line):
            gate = True
        if re.match(r"^\s*ihp_(dff|latch)\w*\s", line) and not gate:
            cells.add(module)
        if re.match(r"^\s*endmodule\b", line):
            if gate:
                cells.discard(module)
            module = None
    if not cells:
        fail(f"{model_path} defines no flop or latch")
    return cells


# NETLIST
def netlist_state(netlist_path, cells):
    flops = {}
    widths = {}
    for line in read_lines(netlist_path):
        found = PORT.match(line)
        if found:
            direction, msb, lsb, name = found.groups()
            if msb is not None:
                widths[plain(name)] = (direction, int(msb), int(lsb))
            continue
        found = INSTANCE.match(line)
        if found and found.group(1) in cells:
            flops[plain(found.group(2))] = found.group(1)
    if not flops:
        fail(f"{netlist_path} holds no flop")
    return flops, widths


# CHAIN FILE
def read_chains(chains_path):
    chains = []
    for number, line in enumerate(read_lines(chains_path), 1):
        if not line.strip():
            continue
        found = CHAIN.match(line)
        if found:
            index, clock, in_port, in_bit, out_port, out_bit, length = found.groups()
            chains.append({
                "index": int(index), "clock": clock, "in_port": in_port, "in_bit": int(in_bit),
                "out_port": out_port, "out_bit": int(out_bit), "length": int(length), "flops": [],
            })
            continue
        found = FLOP.match(line)
        if found and chains:
            chains[-1]["flops"].append(found.groups())
            continue
        fail(f"{chains_path}:{number}: unparsed line: {line!r}")
    if not chains:
        fail(f"{chains_path} holds no chain")
    return chains


# Quarter at which a bit driven on scan_in in cycle 0 reaches scan_out, each
# flop capturing at its first edge after the bit reaches its scan input.
def latency(flops):
    time = QUARTER_DRIVE
    for _, edge in flops:
        time += 1
        while time % 4 != QUARTER_EDGE[edge]:
            time += 1
    cycles = 0
    while 4 * cycles + QUARTER_SAMPLE < time:
        cycles += 1
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Per-chain data of the scan shift bench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, help="the kit's Verilog model of the standard cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = state_cells(arguments.cells)
    netlist_flops, widths = netlist_state(arguments.netlist, cells)
    chains = read_chains(arguments.chains)

    # CHAIN FILE AGAINST ITSELF
    errors = []
    seen = {}
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            errors.append(f"chain {chain['index']}: {len(chain['flops'])} flops listed, header says {chain['length']}")
        if not chain["flops"]:
            errors.append(f"chain {chain['index']}: no flop")
        for name, _ in chain["flops"]:
            if name in seen:
                errors.append(f"{name}: in chain {seen[name]} and chain {chain['index']}")
            seen[name] = chain["index"]

    # SCAN PORTS
    for role, port_key, bit_key, direction in (("scan input", "in_port", "in_bit", "input"),
                                                ("scan output", "out_port", "out_bit", "output")):
        names = {chain[port_key] for chain in chains}
        if len(names) != 1:
            errors.append(f"{role}s on several ports: {sorted(names)}")
            continue
        port = names.pop()
        if port not in widths or widths[port][0] != direction:
            errors.append(f"the netlist has no {direction} bus {port}")
            continue
        _, msb, lsb = widths[port]
        bits = sorted(chain[bit_key] for chain in chains)
        expected = list(range(min(msb, lsb), max(msb, lsb) + 1))
        if bits != expected:
            errors.append(f"{role} bits {bits} do not cover {port}[{msb}:{lsb}] once each")

    # COVERAGE
    # Spare flip-flops stay out of the chains with every input tied, which the spare check holds.
    missing = sorted(name for name in set(netlist_flops) - set(seen) if not name.startswith("spare_"))
    unknown = sorted(set(seen) - set(netlist_flops))
    for name in missing[:20]:
        errors.append(f"{name} ({netlist_flops[name]}): in the netlist, on no chain")
    for name in unknown[:20]:
        errors.append(f"{name}: on chain {seen[name]}, not a flop of the netlist")
    if len(missing) > 20 or len(unknown) > 20:
        errors.append(f"{len(missing)} flops on no chain and {len(unknown)} chain entries not in the netlist in all")

    if errors:
        for error in errors:
            print(f"scan_shift_data: {error}", file=sys.stderr)
        fail(f"{len(errors)} errors in {arguments.chains} against {arguments.netlist}")

    # BENCH DATA
    latencies = [latency(chain["flops"]) for chain in chains]
    shift_cycles = max(latencies) + COMPARED_BITS
    with open(arguments.out, "w") as handle:
        handle.write(f"// written by scripts/scan_shift_data.py from {arguments.chains}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int SHIFT_CYCLES = {shift_cycles};\n")
        for key, values in (("CHAIN_NUMBER", [chain["index"] for chain in chains]),
                            ("CHAIN_IN", [chain["in_bit"] for chain in chains]),
                            ("CHAIN_OUT", [chain["out_bit"] for chain in chains]),
                            ("CHAIN_LENGTH", [chain["length"] for chain in chains]),
                            ("CHAIN_LATENCY", latencies)):
            handle.write(f"localparam int {key} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};\n")

    for chain, cycles in zip(chains, latencies):
        falling = sum(edge == "fall" for _, edge in chain["flops"])
        print(f"chain {chain['index']:2d} {chain['clock']:8s} {chain['length']:4d} flops, "
              f"{falling:3d} falling, scan_out after {cycles} cycles")
    print(f"{len(netlist_flops)} flops in the netlist, all on {len(chains)} chains; "
          f"{shift_cycles} shift cycles")


if __name__ == "__main__":
    main()
