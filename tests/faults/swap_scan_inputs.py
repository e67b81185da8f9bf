#!/usr/bin/env python3

import argparse
import re
import sys


def fail(message):
    sys.exit(f"swap_scan_inputs: {message}")


def chain_flops(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
                chains[current] = []
            elif line.startswith("  ") and current is not None:
                chains[current].append(line.split()[0])
    return chains


# Span of the net on the SCD pin of one instance.
def scan_input(text, instance):
    header = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\(", re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        fail(f"{instance}: {len(found)} instances in the netlist")
    end = text.index(");", found[0].end())
    pin = re.compile(r"\.SCD\(\s*(\\\S+ |[^\s()]+)\s*\)").search(text, found[0].end(), end)
    if not pin:
        fail(f"{instance}: no SCD pin")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description="Swap the scan inputs of two flops in a copy of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, nargs=2, default=[3, 4])
    parser.add_argument("--position", type=int, default=400)
    arguments = parser.parse_args()

    chains = chain_flops(arguments.chains)
    flops = []
    for chain in arguments.chain:
        if chain not in chains or arguments.position >= len(chains[chain]):
            fail(f"chain {chain} has no flop at position {arguments.position}")
        flops.append(chains[chain][arguments.position])

    with open(arguments.netlist) as handle:
        text = handle.read()
    first, second = sorted((scan_input(text, flop) for flop in flops))
    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"scan inputs of {flops[0]} and {flops[1]} swapped ({first_net.strip()}, {second_net.strip()})")


if __name__ == "__main__":
    main()
