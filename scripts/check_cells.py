#!/usr/bin/env python3
"""SLVT share of the cells and hold-buffer share of the cell area in a placed or routed DEF.

Cells are standard cells without fillers, decaps and taps. Hold buffers are the
instances that the layout stages listed as added by their hold repair (one name
and master a line, a before-and-after comparison of the database) and that are
still in the DEF. Exit 0 passes; a missing or unreadable input fails.
"""
import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLVT = re.compile(r"_SL$")


def lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def def_components(path):
    components = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes, repeated")
    parser.add_argument("--hold-list", action="append", default=[], help="cells added by a hold repair, repeated")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--max-hold-area-pct", type=float, default=7.0)
    args = parser.parse_args()

    try:
        sizes, blocks = lef_sizes(args.lef)
        components = def_components(args.layout)
        hold_names = set()
        for path in args.hold_list:
            with open(path) as listing:
                hold_names.update(line.split()[0].replace("\\", "") for line in listing if line.strip())
    except OSError as error:
        print(f"check_cells: FAIL, {error}")
        return 2
    if not components:
        print(f"check_cells: FAIL, no components in {args.layout}")
        return 2

    cells = 0
    slvt = 0
    cell_area = 0.0
    hold_cells = 0
    hold_area = 0.0
    unknown = set()
    for name, master in components.items():
        if master in blocks or PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cells += 1
        cell_area += sizes[master]
        if SLVT.search(master):
            slvt += 1
        if name in hold_names:
            hold_cells += 1
            hold_area += sizes[master]
    if unknown:
        print(f"check_cells: FAIL, no LEF size for {len(unknown)} masters, such as {sorted(unknown)[0]}")
        return 2

    slvt_pct = 100.0 * slvt / cells
    hold_pct = 100.0 * hold_area / cell_area
    print(f"check_cells: {cells} cells, {cell_area:.1f} um2")
    print(f"check_cells: SLVT {slvt} cells, {slvt_pct:.2f}% (limit {args.max_slvt_pct}%)")
    print(f"check_cells: hold buffers {hold_cells} cells of {len(hold_names)} listed, "
          f"{hold_area:.1f} um2, {hold_pct:.2f}% of cell area (limit {args.max_hold_area_pct}%)")
    failed = False
    if slvt_pct > args.max_slvt_pct:
        print("check_cells: FAIL, SLVT share over its limit")
        failed = True
    if hold_pct >= args.max_hold_area_pct:
        print("check_cells: FAIL, hold buffer area over its limit")
        failed = True
    if not failed:
        print("check_cells: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
