#!/usr/bin/env python3
"""Writes a views folder whose spare map calls one free, tied-off spare used,
with the netlist linked from the real folder, for the spare check of
scripts/check_spare_map.tcl to refuse."""

import os
import shutil
import sys

source, target, top, cell = sys.argv[1:5]
shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
os.symlink(os.path.abspath(os.path.join(source, f"{top}.v")), os.path.join(target, f"{top}.v"))

lines = open(os.path.join(source, f"{top}_spares.tsv")).read().splitlines()
marked = 0
for index, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0] == cell:
        if fields[-1] != "free":
            sys.exit(f"spare_marked_used: {cell} is {fields[-1]} in {top}_spares.tsv, not free")
        fields[-1] = "used"
        lines[index] = "\t".join(fields)
        marked += 1
if marked != 1:
    sys.exit(f"spare_marked_used: {cell} is on {marked} rows of {top}_spares.tsv, not one")
open(os.path.join(target, f"{top}_spares.tsv"), "w").write("\n".join(lines) + "\n")
print(f"spare_marked_used: {target} with {cell} marked used")
