#!/usr/bin/env python3
"""Deliberate test bug: the input of one buffer of a DEF moved onto a tie cell's net."""

import os
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
ties = set(re.findall(r"^\s*- (\S+) sg13g2_tie(?:hi|lo) ", components, re.M))
buffers = re.findall(r"^\s*- (\S+) sg13g2_buf_\d+ ", components, re.M)
# A spare buffer has an open output, so a buffer that drives something is taken.
buffers = [name for name in buffers if not name.startswith("spare_")]
if not ties or not buffers:
    sys.exit(f"layout_tie_buffered: {len(ties)} tie cells and {len(buffers)} buffers in {source}")
victim = buffers[len(buffers) // 2]

nets_match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
nets = re.split(r"(?m)^(?=\s*- )", nets_match.group(1))
victim_pin = f"( {victim} A )"
tie_net = None
removed = 0
for index, net in enumerate(nets):
    if victim_pin in net:
        nets[index] = net.replace(victim_pin, "", 1)
        removed += 1
    names = re.findall(r"\( (\S+) L_(?:HI|LO) \)", net)
    if tie_net is None and any(name in ties for name in names):
        tie_net = index
if removed != 1 or tie_net is None:
    sys.exit(f"layout_tie_buffered: {victim} A on {removed} nets, tie net found: {tie_net is not None}")
nets[tie_net] = re.sub(r"(\( \S+ L_(?:HI|LO) \))", rf"\1 {victim_pin}", nets[tie_net], count=1)

damaged = text[: nets_match.start(1)] + "".join(nets) + text[nets_match.end(1):]
with open(target + ".fault", "w") as handle:
    handle.write(damaged)
os.replace(target + ".fault", target)
print(f"layout_tie_buffered: {victim} now takes its input from a tie cell in {target}")
