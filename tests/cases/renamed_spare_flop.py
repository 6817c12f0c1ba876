#!/usr/bin/env python3
"""Writes a copy of a layout DEF in which the first DFFHQNx1 spare of the spare
map goes by the name eco_hold_q, in its component and in its net connections.
It is then a plain flop on no chain that no map lists, and the map names a
spare the layout lacks: scripts/check_chains.py must refuse it (coverage and
spares) and so must scripts/check_cells.py."""

import re
import sys

source, spare_map, target = sys.argv[1], sys.argv[2], sys.argv[3]
new_name = "eco_hold_q"
old_name = next((line.split()[0] for line in open(spare_map)
                 if len(line.split()) == 5 and line.split()[1].startswith("DFFHQNx1_")), None)
if old_name is None:
    sys.exit(f"renamed_spare_flop: no DFFHQNx1 spare in {spare_map}")

pattern = re.compile(rf"(?<=[\s(]){re.escape(old_name)}(?=\s)")
components = connections = 0
section = None
with open(source) as layout, open(target, "w") as copy:
    for line in layout:
        words = line.split(maxsplit=1)
        if words and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words and words[0] == "END":
            section = None
        if section and old_name in line:
            line, count = pattern.subn(new_name, line)
            if section == "COMPONENTS":
                components += count
            else:
                connections += count
        copy.write(line)
if components != 1 or connections == 0:
    sys.exit(f"renamed_spare_flop: {old_name} found {components} times in COMPONENTS and {connections} in NETS")
print(f"renamed_spare_flop: {old_name} is {new_name}, with {connections} connections")
