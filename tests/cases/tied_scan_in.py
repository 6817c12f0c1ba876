#!/usr/bin/env python3
"""Writes a copy of a netlist in which the first flop of chain 13 takes its scan
input from a tie low instead of scan_in[13]. Its flops then never toggle in the
shift, and the shift simulation must fail on their toggle rate."""

import csv
import re
import sys

chain_map, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
chain = 13
name = None
with open(chain_map, newline="") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if int(row["chain"]) == chain and row["position"] == "1" and row["cell"] != "port" and row["lockup"] == "no":
            name = row["instance"].replace("\\", "")
if name is None:
    sys.exit(f"tied_scan_in: chain {chain} has no first flop in {chain_map}")

text = open(source).read()
escaped = re.escape(name if re.fullmatch(r"\w+", name) else "\\" + name + " ")
match = re.search(escaped + r"\s*\((?:[^;]*?)\.SI\(([^)]*)\)", text)
if not match:
    sys.exit(f"tied_scan_in: no scan input of {name} in {source}")
text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
open(target, "w").write(text)
print(f"tied_scan_in: chain {chain} position 1 ({name}) takes 1'b0 instead of {match.group(1)}")
