#!/usr/bin/env python3
"""Writes a copy of a generated func constraint file in which the request
inputs' setup budget is 10 ps later (276 ps becomes 286 ps after the clock's
reference arrival), which the constraint check must refuse for that group."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
budget = re.compile(r"^(set_input_delay -clock clk -max )(-?[0-9.]+)( \[get_ports \{req\*_valid req\*_data\[\*\]\}\])$")

with open(source) as handle:
    lines = handle.read().split("\n")
found = [index for index, line in enumerate(lines) if budget.match(line)]
if len(found) != 1:
    sys.exit(f"{source}: {len(found)} setup budgets of the request inputs, not one")

index = found[0]
head, value, ports = budget.match(lines[index]).groups()
later = f"{float(value) + 10:.3f}".rstrip("0").rstrip(".")
lines[index] = head + later + ports
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"{target}: request inputs' setup budget {value} -> {later} ps")
