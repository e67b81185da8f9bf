#!/usr/bin/env python3
"""Deliberate test bug: Metal2 wires of a signal net laid over the output pin of one spare in a routed
DEF, on every Metal2 track that crosses the pin, so that no via can reach it."""

import os
import re
import sys

CELL_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                        "sg13g2_stdcell.lef")
OVERHANG = 420  # DEF units past the pin's ends, one Metal1 track


def stop(text):
    sys.exit(f"layout_spare_pin_covered: {text}")


def output_pin(master):
    """Name, Metal1 rectangles in DEF units and cell size of a master's output pin."""
    size = None
    pin = None
    rects = {}
    directions = {}
    inside = False
    with open(CELL_LEF) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == master
            elif not inside:
                continue
            elif words[0] == "SIZE" and pin is None:
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
                rects[pin] = []
            elif words[0] == "DIRECTION" and pin:
                directions[pin] = words[1]
            elif words[0] == "RECT" and pin:
                rects[pin].append(tuple(round(float(value) * 1000) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    outputs = [name for name, value in directions.items() if value == "OUTPUT"]
    if size is None or len(outputs) != 1:
        stop(f"no single output pin of {master} in {CELL_LEF}")
    return outputs[0], rects[outputs[0]], size


def placed(rect, size, x, y, orientation):
    width, height = size
    x1, y1, x2, y2 = rect
    if orientation == "N":
        box = (x1, y1, x2, y2)
    elif orientation == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orientation == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        stop(f"orientation {orientation} is not handled")
    return (x + box[0], y + box[1], x + box[2], y + box[3])


source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

if len(sys.argv) > 3:
    victim = sys.argv[3]
else:
    groups = sorted({int(group) for group in re.findall(r"^\s*- spare_(\d+)_or3_2_0 ", text, re.M)})
    if not groups:
        stop(f"no spare or3_2 in {source}")
    victim = f"spare_{groups[len(groups) // 2]}_or3_2_0"
match = re.search(rf"^\s*- {victim} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
if not match:
    stop(f"no placed {victim} in {source}")
master, x, y, orientation = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
pin, rects, size = output_pin(master)
boxes = [placed(rect, size, x, y, orientation) for rect in rects]
left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)

# TRACKS
tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER Metal2 ;", text, re.M)
if not tracks:
    stop(f"no vertical Metal2 tracks in {source}")
start, step = int(tracks.group(1)), int(tracks.group(3))
first = start + (left - start) // step * step
last = start + -((start - right) // step) * step
columns = range(first, last + 1, step)

# WIRES
# The wires go to the first routed net that reaches no spare, as a piece of its own.
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
if not section:
    stop(f"no NETS in {source}")
for record in re.finditer(r"^    - (\S+) .*?;\n(?=    - |$)", section.group(1), re.S | re.M):
    body = record.group(0)
    if "+ ROUTED" in body and not re.search(r"\( spare_\d+_\S+ \S+ \)", body):
        break
else:
    stop(f"no routed net without a spare in {source}")
net = record.group(1)
wires = "".join(f"\n      NEW Metal2 ( {column} {bottom - OVERHANG} ) ( * {top + OVERHANG} )" for column in columns)
damaged = body.rstrip()[:-1].rstrip() + wires + " ;\n"
offset = section.start(1) + record.start()
text = text[:offset] + damaged + text[offset + len(body):]

with open(target + ".fault", "w") as handle:
    handle.write(text)
os.replace(target + ".fault", target)
print(f"layout_spare_pin_covered: {victim}/{pin} ({master}) under {len(columns)} Metal2 wires of {net} in {target}")
