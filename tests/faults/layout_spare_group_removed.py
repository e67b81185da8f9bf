#!/usr/bin/env python3
"""Deliberate test bug: every cell of one spare group is taken out of a DEF."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

groups = sorted({int(group) for group in re.findall(r"^\s*- spare_(\d+)_\S+ ", text, re.M)})
if not groups:
    sys.exit(f"layout_spare_group_removed: no spare group in {source}")
victim = groups[len(groups) // 2]
pattern = rf"spare_{victim}_\S+"

section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
entries = re.split(r"(?m)^(?=\s*- )", section.group(2))
kept = [entry for entry in entries if not re.match(rf"\s*- {pattern} ", entry)]
removed = len(entries) - len(kept)
components = f"COMPONENTS {int(section.group(1)) - removed} ;\n" + "".join(kept) + "END COMPONENTS"
text = text[:section.start()] + components + text[section.end():]
text = re.sub(rf"\( {pattern} \S+ \)", "", text)
with open(target, "w") as handle:
    handle.write(text)
print(f"layout_spare_group_removed: group {victim}, {removed} cells removed")
