#!/usr/bin/env python3
"""Writes a copy of a netlist in which two flops of phase 0 chains trade their
scan inputs, so that each chain runs on into the other's tail. The shift
simulation must fail on it in both chains."""

import csv
import re
import sys

chain_map, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
picks = {(1, 300), (6, 700)}
names = {}
with open(chain_map, newline="") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        key = (int(row["chain"]), int(row["position"]))
        if key in picks and row["lockup"] == "no" and row["cell"] != "port":
            names[key] = row["instance"].replace("\\", "")
if len(names) != 2:
    sys.exit(f"swapped_links: positions {sorted(picks)} not found as flops in {chain_map}")

text = open(source).read()
inputs = []
for key in sorted(names):
    name = names[key]
    escaped = re.escape(name if re.fullmatch(r"\w+", name) else "\\" + name + " ")
    match = re.search(escaped + r"\s*\((?:[^;]*?)\.SI\(([^)]*)\)", text)
    if not match:
        sys.exit(f"swapped_links: no scan input of {name} in {source}")
    inputs.append((match.start(1), match.end(1), match.group(1)))
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(inputs)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
open(target, "w").write(text)
print(f"swapped_links: {' and '.join(f'chain {chain} position {position}' for chain, position in sorted(names))} trade scan inputs")
