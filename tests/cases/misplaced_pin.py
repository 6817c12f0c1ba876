#!/usr/bin/env python3
"""Writes a copy of a placed DEF with req0_valid moved to the east edge, which
scripts/check_floorplan.py must refuse (pin_sides)."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die_right = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (\d+) \d+ \)", text).group(1))
pattern = re.compile(r"(- req0_valid \+ NET req0_valid .*?\+ PLACED \( )(\d+)( \d+ \) )(\w+)", re.S)
moved, count = pattern.subn(lambda match: f"{match.group(1)}{die_right}{match.group(3)}W", text, count=1)
if count != 1:
    sys.exit("misplaced_pin: req0_valid not found")
open(target, "w").write(moved)
