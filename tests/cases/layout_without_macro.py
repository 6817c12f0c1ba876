#!/usr/bin/env python3
"""Writes a copy of a layout DEF without its first fakeram_256x128 bank and
without the bank's net connections. That takes 1,404 um2, close to two points
of utilization, off the layout, which scripts/check_floorplan.py must refuse
(utilization)."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
macro = None
dropped = connections = 0
section = None
with open(source) as layout, open(target, "w") as copy:
    for line in layout:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            if section == "COMPONENTS":
                line = f"COMPONENTS {int(words[1]) - 1} ;\n"
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"] and words[2:3] == ["fakeram_256x128"] and macro is None:
            macro = words[1]
            pin = re.compile(rf"\(\s*{re.escape(macro)}\s+\S+\s*\)\s*")
            dropped += 1
            continue
        elif section == "NETS" and macro and macro in line:
            line, count = pin.subn("", line)
            connections += count
        copy.write(line)
if dropped != 1 or connections == 0:
    sys.exit(f"layout_without_macro: no fakeram_256x128 with connections in {source}")
print(f"layout_without_macro: {macro} and its {connections} connections dropped")
