#!/usr/bin/env python3
"""Writes a copy of a chain map in which phase 0's first chain and phase 3's
first chain without a lockup trade their second halves, each through a lockup
on the launching phase: a 0 to 3 and a 3 to 0 crossing, which
scripts/check_chains.py must refuse (crossings)."""

import csv
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source, newline="") as handle:
    reader = csv.reader(handle, delimiter="\t")
    header = next(reader)
    rows = list(reader)

chains = {}
for row in rows:
    chains.setdefault(int(row[0]), []).append(row)
first = chains[0]
other = next(chain for chain in range(24, 32) if all(row[6] == "no" for row in chains[chain]))
second = chains[other]
cut = min(len(first), len(second)) // 2


def spliced(chain, head, tail):
    """Head's rows up to the cut, a lockup on the head's phase, then tail's rows
    past the cut, with polarities carried on from the head."""
    rows = [list(row) for row in head[:cut + 1]]
    polarity = "inverted" if rows[-1][5] == "true" else "true"
    rows.append([str(chain), rows[-1][1], str(cut), f"scan_lockup{chain}_cross", "DLLx1_ASAP7_75t_R", polarity, "yes"])
    for row in tail[cut + 1:-1]:
        rows.append([str(chain)] + row[1:5] + [polarity, "no"])
        polarity = "inverted" if polarity == "true" else "true"
    end = head[-1]
    rows.append([str(chain), end[1], str(len(rows) - 1), end[3], "port", polarity, "no"])
    return rows


chains[0] = spliced(0, first, second)
chains[other] = spliced(other, second, first)
with open(target, "w", newline="") as handle:
    writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
    writer.writerow(header)
    for chain in sorted(chains):
        writer.writerows(chains[chain])
print(f"chain_crossing_0_3: chains 0 and {other} trade their flops past position {cut}")
