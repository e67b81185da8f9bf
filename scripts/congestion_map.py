#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_grid(path):
    die = None
    gcell = None
    layers = {}
    macros = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "die" and len(words) == 5:
                die = tuple(int(value) for value in words[1:])
            elif words[0] == "gcell" and len(words) == 3:
                gcell = (int(words[1]), int(words[2]))
            elif words[0] == "layer" and len(words) == 5 and words[2] in ("HORIZONTAL", "VERTICAL"):
                layers[words[1]] = (words[2], int(words[3]), float(words[4]))
            elif words[0] == "macro" and len(words) == 5:
                macros.append(tuple(int(value) for value in words[1:]))
            else:
                fail(f"unread line in {path}: {line.strip()}")
    if die is None or gcell is None or not layers:
        fail(f"{path} gives no die, gcell size or layer")
    return die, gcell, layers, macros


def read_guides(path, layers):
    # {layer: [(x0, y0, x1, y1), ...]} of every guide box on a routing layer
    boxes = {name: [] for name in layers}
    count = 0
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if len(words) != 5:
                if words and words[0] not in ("(", ")") and len(words) != 1:
                    fail(f"unread line in {path}: {line.strip()}")
                continue
            if words[4] in boxes:
                boxes[words[4]].append(tuple(int(value) for value in words[:4]))
                count += 1
    if not count:
        fail(f"no guide on {', '.join(layers)} in {path}")
    return boxes


def edge_usage(boxes, layers, gcell, columns, rows):
    # Ratio of guides crossing each gcell edge to the tracks that the reserve leaves there. A box
    # along its layer's direction crosses the edges between the gcells that it spans.
    worst = [[0.0] * columns for _ in range(rows)]
    for name, (direction, pitch, adjustment) in layers.items():
        usage = [[0] * columns for _ in range(rows)]
        width = gcell[1] if direction == "HORIZONTAL" else gcell[0]
        capacity = max(1e-9, (width / pitch) * (1.0 - adjustment))
        for x0, y0, x1, y1 in boxes[name]:
            i0, i1 = x0 // gcell[0], min(columns, max(x0 // gcell[0] + 1, -(-x1 // gcell[0])))
            j0, j1 = y0 // gcell[1], min(rows, max(y0 // gcell[1] + 1, -(-y1 // gcell[1])))
            if direction == "HORIZONTAL":
                for j in range(j0, j1):
                    row = usage[j]
                    for i in range(i0, i1 - 1):
                        row[i] += 1
            else:
                for j in range(j0, j1 - 1):
                    row = usage[j]
                    for i in range(i0, i1):
                        row[i] += 1
        for j in range(rows):
            for i in range(columns):
                ratio = usage[j][i] / capacity
                if ratio > worst[j][i]:
                    worst[j][i] = ratio
    return worst


def colour(ratio):
    # Dark blue when free, through green and yellow to red at the adjusted capacity, white above.
    if ratio >= 1.0:
        return (255, 255, 255)
    stops = [(0.0, (10, 10, 50)), (0.4, (20, 90, 200)), (0.6, (30, 180, 60)), (0.8, (240, 220, 30)), (1.0, (220, 20, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as channel:
        channel.write(b"\x89PNG\r\n\x1a\n")
        channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        channel.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the global routes' use of each gcell edge as a picture.")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--grid", required=True, help="die, gcells, layers and macros as the global route stage writes them")
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="also give the figures of this window, in um")
    parser.add_argument("--dbu", type=int, default=1000, help="database units a um")
    args = parser.parse_args()

    die, gcell, layers, macros = read_grid(args.grid)
    boxes = read_guides(args.guides, layers)
    columns = -(-(die[2] - die[0]) // gcell[0])
    rows = -(-(die[3] - die[1]) // gcell[1])
    worst = edge_usage(boxes, layers, gcell, columns, rows)

    # PICTURE
    # North up. Macro outlines are drawn in grey. Their obstructions are not taken off the capacity.
    scale = args.scale
    pixels = [[colour(worst[rows - 1 - (y // scale)][x // scale]) for x in range(columns * scale)]
              for y in range(rows * scale)]
    for x0, y0, x1, y1 in macros:
        left, right = x0 * scale // gcell[0], min(columns * scale - 1, x1 * scale // gcell[0])
        bottom, top = y0 * scale // gcell[1], min(rows * scale - 1, y1 * scale // gcell[1])
        for px in range(left, right + 1):
            for py in (bottom, top):
                pixels[rows * scale - 1 - py][px] = (160, 160, 160)
        for py in range(bottom, top + 1):
            for px in (left, right):
                pixels[rows * scale - 1 - py][px] = (160, 160, 160)
    write_png(args.out, pixels)

    flat = sorted(value for row in worst for value in row)
    over = sum(1 for value in flat if value > 1.0)
    print(f"{columns} x {rows} gcells, {len(macros)} macros; worst edge {flat[-1]:.2f} of the adjusted capacity, "
          f"{over} gcells over it, 99th percentile {flat[int(0.99 * (len(flat) - 1))]:.2f}")
    if args.window:
        x0, y0, x1, y1 = (round(value * args.dbu) for value in args.window)
        inside = sorted(worst[j][i] for j in range(rows) for i in range(columns)
                        if x0 <= (i + 0.5) * gcell[0] < x1 and y0 <= (j + 0.5) * gcell[1] < y1)
        if not inside:
            fail("the window holds no gcell")
        print(f"window {' '.join(f'{value:g}' for value in args.window)} um: {len(inside)} gcells, worst edge "
              f"{inside[-1]:.2f}, {sum(1 for value in inside if value > 1.0)} over the adjusted capacity, "
              f"99th percentile {inside[int(0.99 * (len(inside) - 1))]:.2f}, mean {sum(inside) / len(inside):.2f}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
