#!/usr/bin/env python3
"""Writes a copy of a spare map without the row of its first spare flop. The
flop stays in the layout, so scripts/check_chains.py must refuse it (spares and
coverage) and so must scripts/check_cells.py."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).readlines()
flop = next((index for index, line in enumerate(lines)
             if len(line.split()) == 5 and re.match(r"^DFF", line.split()[1])), None)
if flop is None:
    sys.exit(f"spare_map_without_flop: no spare flop in {source}")
open(target, "w").writelines(lines[:flop] + lines[flop + 1:])
print(f"spare_map_without_flop: {lines[flop].split()[0]} dropped from the map")
