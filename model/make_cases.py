#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lce_model as model
from lce_model import MODE_PALETTE, MODE_RAW, MODE_RICE, Config, Encoder, InputBeat, join_pixel

GENERATOR = "python3 model/make_cases.py"
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def line_beats(lines, first_sof=True):
    beats = []
    for line_index, line in enumerate(lines):
        count = len(line) // model.BEAT_PIXELS
        for index in range(count):
            pixels = line[model.BEAT_PIXELS * index:model.BEAT_PIXELS * (index + 1)]
            sof = first_sof and line_index == 0 and index == 0
            beats.append(InputBeat(pixels, sof, index == count - 1))
    return beats


def distinct_colours(rng, count, avoid=()):
    colours = []
    while len(colours) < count:
        colour = rng.getrandbits(24)
        if colour not in colours and colour not in avoid:
            colours.append(colour)
    return colours


def interleave(lane0_groups, lane1_groups):
    line = []
    for even, odd in zip(lane0_groups, lane1_groups):
        line += even + odd
    return line


# EDGES AND GRADIENTS
def edges():
    width = 48
    dark = join_pixel(20, 40, 60)
    light = join_pixel(220, 200, 180)
    black = 0x000000
    white = 0xFFFFFF
    lines = []

    # vertical edges on group and beat boundaries
    stripes = [dark, light, dark, black, white, light]
    lines.append([stripes[(x // 4) % len(stripes)] for x in range(width)])
    lines.append(list(lines[0]))

    # edges just off the boundaries
    cuts = [0, 3, 5, 7, 9, 15, 17, 23, 24, 31, 33, 40, 47, width]
    line = []
    for index in range(len(cuts) - 1):
        line += [stripes[index % len(stripes)]] * (cuts[index + 1] - cuts[index])
    lines.append(line)

    # gradients that wrap inside and across beats
    lines.append([join_pixel((8 * x) & 0xFF, (255 - 6 * x) & 0xFF, (x * x) & 0xFF)
                  for x in range(width)])
    lines.append([join_pixel((5 * x + 128) & 0xFF, (3 * x + 7) & 0xFF, (200 - 4 * x) & 0xFF)
                  for x in range(width)])

    # full-scale steps at every beat boundary with a ramp inside each beat
    line = []
    for x in range(width):
        ramp = 36 * (x % 8)
        line.append(join_pixel(ramp, 255 - ramp, ramp) if (x // 8) % 2 else white - join_pixel(ramp, 0, 0))
    lines.append(line)

    return Config(True, width // 8 - 1, len(lines) - 1), line_beats(lines)


# PALETTE HISTORY CHURN
def churn():
    rng = random.Random(9)
    new = distinct_colours(rng, 48)
    lane0_colours = new[:21]
    lane1_colours = new[21:41]
    kept = new[41:]

    # lane 0 fills, evicts and reuses, then hits the slot that its own miss overwrites
    c = lane0_colours
    lane0 = [c[4 * index:4 * index + 4] for index in range(5)]
    lane0 += [
        [c[0]] * 4,
        [c[9]] * 4,
        [c[20], c[5], c[20], c[5]],
        [c[5]] * 4,
        [c[10], c[11], c[10], c[11]],
        [c[0], c[16], c[0], c[16]],
        [kept[0], c[12], kept[1], c[13]],
    ]

    # lane 1 starts with the colour that four groups of new colours evict
    d = lane1_colours
    lane1 = [[kept[2]] * 4]
    lane1 += [d[4 * index:4 * index + 4] for index in range(4)]
    lane1 += [
        [kept[2]] * 4,
        [d[0], d[1], d[1], d[0]],
        [d[0], d[2], d[3], d[4]],
        [d[7]] * 4,
        [d[8], d[9], kept[3], d[8]],
        [d[15], d[14], d[13], d[12]],
        [kept[2], d[2], kept[2], d[2]],
    ]

    first = interleave(lane0, lane1)
    second = first[4:] + first[:4]
    return Config(True, len(first) // 8 - 1, 1), line_beats([first, second])


# ALL MODES IN ONE FRAME
def mixed():
    rng = random.Random(21)
    width = 64
    lines = []
    for row in range(4):
        pair = distinct_colours(rng, 2)
        line = []
        for group in range(width // 4):
            kind = (group // 2 + row) % 3
            if kind == 0:
                line += [pair[0], pair[0], pair[1], pair[0]]
            elif kind == 1:
                for x in range(4 * group, 4 * group + 4):
                    line.append(join_pixel((2 * x + 9 * row + rng.randint(0, 1)) & 0xFF,
                                           (100 + x) & 0xFF, (50 + 3 * row) & 0xFF))
            else:
                line += [rng.getrandbits(24) for _ in range(4)]
        lines.append(line)
    return Config(True, width // 8 - 1, len(lines) - 1), line_beats(lines)


# FULL WIDTH NOISE
def noise():
    rng = random.Random(4096)
    lines = [[rng.getrandbits(24) for _ in range(4096)] for _ in range(2)]
    return Config(True, 511, 1), line_beats(lines)


# MARKER ERRORS AND DISCARDED BEATS
def markers():
    def beat(index, sof=False, eol=False):
        pixels = [join_pixel((16 * index + 2 * x) & 0xFF, (7 * index) & 0xFF, (255 - x) & 0xFF)
                  for x in range(8)]
        return InputBeat(pixels, sof, eol)

    beats = [
        beat(0), beat(1, eol=True),
        beat(2, sof=True), beat(3, eol=True),
        beat(4), beat(5, eol=True),
        beat(6), beat(7, eol=True),
        beat(8, sof=True, eol=True),
        beat(9), beat(10),
        beat(11, sof=True), beat(12, sof=True, eol=True),
        beat(13), beat(14, sof=True),
        beat(15, sof=True), beat(16, eol=True),
    ]
    return Config(True, 1, 1), beats


CASES = {
    "edges": edges,
    "churn": churn,
    "mixed": mixed,
    "noise": noise,
    "markers": markers,
}


# FILE TEXT
def hex_file(description, words, digits):
    lines = [f"// generated by {GENERATOR}", f"// {description}"]
    lines += [format(word, f"0{digits}x") for word in words]
    return "\n".join(lines) + "\n"


def stats_word(packet):
    word = 0
    for lane in range(2):
        counts = packet.mode_counts(lane)
        for position, mode in enumerate((MODE_PALETTE, MODE_RICE, MODE_RAW)):
            word |= counts[mode] << (16 * (3 * lane + position))
    return word


def case_files(name, config, beats):
    encoder = Encoder(config)
    packets = encoder.run(beats)
    output = [beat for packet in packets for beat in packet.beats]

    decoded = model.decode_stream(output)
    if [line.pixels for line in decoded] != [packet.pixels for packet in packets]:
        raise RuntimeError(f"case {name} does not decode to its own pixels")
    if name == "mixed":
        for packet in packets:
            for lane in range(2):
                if 0 in packet.mode_counts(lane):
                    raise RuntimeError(f"case mixed line {packet.line} lane {lane} misses a mode")

    counters = encoder.counters
    head = [
        (config.ctrl, "CTRL"),
        (config.geometry, "GEOMETRY"),
        (len(beats), "input beats"),
        (len(output), "output beats"),
        (len(packets), "packets"),
        (counters.frame_count, "FRAME_COUNT"),
        (counters.line_count, "LINE_COUNT"),
        (counters.error_count, "ERROR_COUNT"),
        (counters.palette_groups, "PALETTE_GROUPS"),
        (counters.rice_groups, "RICE_GROUPS"),
        (counters.raw_groups, "RAW_GROUPS"),
    ]
    head_text = [f"// generated by {GENERATOR}", "// one 32-bit value a line, named after it"]
    head_text += [f"{value:08x} // {label}" for value, label in head]

    return {
        f"{name}_head.hex": "\n".join(head_text) + "\n",
        f"{name}_in.hex": hex_file("{6'b0, in_eol, in_sof, in_data[191:0]}, one beat a line",
                                   [model.input_word(beat) for beat in beats],
                                   model.IN_WORD_DIGITS),
        f"{name}_out.hex": hex_file("{6'b0, out_eop, out_sop, out_data[255:0]}, one beat a line",
                                    [model.output_word(beat) for beat in output],
                                    model.OUT_WORD_DIGITS),
        f"{name}_stats.hex": hex_file("one packet a line, 16-bit group counts from bit 0: lane 0 "
                                      "palette, Rice, raw, then lane 1 palette, Rice, raw",
                                      [stats_word(packet) for packet in packets], 24),
    }


def all_files():
    files = {}
    for name, case in CASES.items():
        config, beats = case()
        files.update(case_files(name, config, beats))
    return files


def write_files(files, directory):
    directory.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (directory / name).write_text(text)


def stale_files(files, directory):
    stale = []
    for name, text in files.items():
        path = directory / name
        if not path.exists() or path.read_text() != text:
            stale.append(name)
    return stale


def main():
    parser = argparse.ArgumentParser(description="write the directed cases for the testbench")
    parser.add_argument("--check", action="store_true",
                        help="compare the files with freshly generated ones instead of writing")
    parser.add_argument("--dir", type=Path, default=CASES_DIR, help="case directory")
    args = parser.parse_args()

    files = all_files()
    if args.check:
        stale = stale_files(files, args.dir)
        for name in stale:
            print(f"stale or missing: {args.dir / name}")
        if stale:
            return 1
        print(f"{len(files)} case files match")
        return 0

    write_files(files, args.dir)
    size = sum(len(text) for text in files.values())
    print(f"wrote {len(files)} files, {size} bytes, to {args.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
