#!/usr/bin/env python3
"""Writes a copy of a spare map that gives its first DFFHQNx1 spare the cell
DFFHQNx2, which scripts/check_cells.py must refuse."""

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).readlines()
for index, line in enumerate(lines):
    words = line.split()
    if len(words) == 5 and words[1].startswith("DFFHQNx1_"):
        words[1] = words[1].replace("DFFHQNx1_", "DFFHQNx2_", 1)
        lines[index] = " ".join(words) + "\n"
        break
else:
    sys.exit(f"spare_map_recast: no DFFHQNx1 spare in {source}")
open(target, "w").writelines(lines)
print(f"spare_map_recast: {words[0]} mapped as {words[1]}")
