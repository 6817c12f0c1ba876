#!/usr/bin/env python3
"""Writes a views folder whose spare map has one cell a site east of its place,
with the netlist linked from the real folder, for the spare check of
scripts/check_spare_map.tcl to refuse."""

import os
import shutil
import sys

SITE_WIDTH = 0.054

source, target, top, cell = sys.argv[1:5]
shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
os.symlink(os.path.abspath(os.path.join(source, f"{top}.v")), os.path.join(target, f"{top}.v"))

lines = open(os.path.join(source, f"{top}_spares.tsv")).read().splitlines()
moved = 0
for index, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0] == cell:
        fields[3] = f"{float(fields[3]) + SITE_WIDTH:.3f}"
        lines[index] = "\t".join(fields)
        moved += 1
if moved != 1:
    sys.exit(f"spare_moved: {cell} is on {moved} rows of {top}_spares.tsv, not one")
open(os.path.join(target, f"{top}_spares.tsv"), "w").write("\n".join(lines) + "\n")
print(f"spare_moved: {target} with {cell} moved by {SITE_WIDTH} um")
