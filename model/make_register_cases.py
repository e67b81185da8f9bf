#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lce_model as model
import make_cases
from lce_model import (FAILED, INDEX_APB_ERROR, INDEX_CTRL, INDEX_GEOMETRY, READ_ONLY_INDEXES, REGISTER_NAMES,
                       REVISION, Config, Encoder, InputBeat, register_count)

GENERATOR = "python3 model/make_register_cases.py"
FILE_NAMES = {2: "register_transfers.hex", 3: "register_transfers_rev3.hex"}
FILE_NAME = FILE_NAMES[REVISION]
SEED = 13
TRANSFERS = 480
RESET_START = 200                       # transfers before pix_rst_n is asserted
RESET_TRANSFERS = 60

KIND_TRANSFER = 0
KIND_PIXEL_RESET = 1
KIND_PIXEL_RELEASE = 2
FLAG_WRITE = 1
FLAG_ERROR = 2
GAPS = (0, 0, 0, 1, 1, 2, 3)            # idle apb_clk cycles before a transfer
APB_ERROR_SHARE = 0.15                  # of random transfers in revision 3


# STARTING POINT
# The testbench codes the mixed case after a pixel reset, writes ENABLE low and sends one beat with
# in_sof, which is discarded. Counters hold the case's values and STATUS reads CONFIGURED alone. In
# revision 3 the testbench then clears FAILED.
def starting_interface(revision=REVISION):
    config, beats = make_cases.mixed()
    registers = model.RegisterInterface(Encoder(Config()), revision)
    registers.write(INDEX_GEOMETRY << 2, config.geometry)
    registers.write(INDEX_CTRL << 2, config.ctrl)
    registers.pixel.run(beats)
    registers.write(INDEX_CTRL << 2, 0)
    registers.pixel.accept(InputBeat([0] * model.BEAT_PIXELS, True, False))
    if revision >= 3:
        registers.write(INDEX_APB_ERROR << 2, FAILED)
    return registers


def unmapped_edges(revision):
    return list(range(register_count(revision), 12)) + [model.ADDRESS_WORDS - 1]


# TRANSFERS
# Writes go to CTRL or GEOMETRY often enough that about half of all transfers are good. In revision 3
# APB_ERROR takes a share of its own, so that FAILED is read and cleared often.
def random_index(rng, write, revision=REVISION):
    pick = rng.random()
    if revision >= 3 and pick < APB_ERROR_SHARE:
        return INDEX_APB_ERROR
    if write and pick < 0.35:
        return rng.choice((INDEX_CTRL, INDEX_GEOMETRY))
    if pick < 0.6:
        return rng.choice(READ_ONLY_INDEXES) if write else rng.randrange(register_count(revision))
    if pick < 0.7:
        return rng.choice(unmapped_edges(revision))
    return rng.randrange(12, model.ADDRESS_WORDS - 1)


def random_data(rng):
    pick = rng.random()
    if pick < 0.1:
        return 0
    if pick < 0.2:
        return 0xFFFFFFFF
    return rng.getrandbits(32)


def describe(write, address, response, revision=REVISION):
    index = model.word_index(address)
    name = REGISTER_NAMES[index] if index < register_count(revision) else f"word {index}"
    verb = "write" if write else "read"
    return f"{verb} {name}" + (", apb_pslverr" if response.error else "")


def line(kind, gap=0, flags=0, address=0, data=0, text=""):
    return f"{kind:x}{gap:x}{flags:x}{address:03x}{data:08x} // {text}"


def transfer_lines(seed=SEED, count=TRANSFERS, revision=REVISION):
    rng = random.Random(seed)
    registers = starting_interface(revision)
    lines = []

    def transfer(write, address, data, gap):
        response = registers.transfer(write, address, data)
        flags = (FLAG_WRITE if write else 0) | (FLAG_ERROR if response.error else 0)
        lines.append(line(KIND_TRANSFER, gap, flags, address, data if write else response.data,
                          describe(write, address, response, revision)))

    # every register first, so that a start that differs from the model shows at once
    for index in range(register_count(revision)):
        transfer(False, index << 2 | rng.randrange(4), 0, 1)

    # each direction at each register and the edge indexes with each byte offset, among random ones
    edges = list(range(register_count(revision))) + unmapped_edges(revision)
    plan = [(write, index << 2 | byte) for write in (False, True) for index in edges for byte in range(4)]
    while len(plan) < count:
        write = rng.random() < 0.5
        plan.append((write, random_index(rng, write, revision) << 2 | rng.randrange(4)))
    rng.shuffle(plan)

    # in revision 3 a read of APB_ERROR follows each write of it, so that a clear is seen before the next failure
    if revision >= 3:
        followed = []
        for write, address in plan:
            followed.append((write, address))
            if write and model.word_index(address) == INDEX_APB_ERROR:
                followed.append((False, INDEX_APB_ERROR << 2 | rng.randrange(4)))
        plan = followed

    for number, (write, address) in enumerate(plan):
        if number == RESET_START:
            registers.pixel_reset(True)
            lines.append(line(KIND_PIXEL_RESET, text="pix_rst_n asserted"))
        if number == RESET_START + RESET_TRANSFERS:
            registers.pixel_reset(False)
            lines.append(line(KIND_PIXEL_RELEASE, text="pix_rst_n released"))
        transfer(write, address, random_data(rng) if write else 0, rng.choice(GAPS))
    return lines


# FILE TEXT
def file_text(lines):
    head = [f"// generated by {GENERATOR}",
            "// kind (0 transfer, 1 pix_rst_n asserted, 2 released), idle apb_clk cycles, flags (bit 0 write,",
            "// bit 1 apb_pslverr), apb_paddr, then write data or the read data expected"]
    return "\n".join(head + lines) + "\n"


def all_files():
    return {FILE_NAMES[revision]: file_text(transfer_lines(revision=revision)) for revision in sorted(FILE_NAMES)}


def main():
    parser = argparse.ArgumentParser(description="write the register transfers for the testbenches of "
                                                 "revisions 2 and 3")
    parser.add_argument("--check", action="store_true",
                        help="compare the files with freshly generated ones instead of writing")
    parser.add_argument("--dir", type=Path, default=Path("eco/cases"),
                        help="case directory, from the project root")
    args = parser.parse_args()

    files = all_files()
    if args.check:
        stale = make_cases.stale_files(files, args.dir)
        for name in stale:
            print(f"stale or missing: {args.dir / name}")
        if stale:
            return 1
        for name in files:
            print(f"{args.dir / name} matches")
        return 0

    make_cases.write_files(files, args.dir)
    for name, text in files.items():
        print(f"wrote {args.dir / name}, {len(text)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
