#!/usr/bin/env python3
"""SLVT share of the cells and hold-buffer share of the cell area in a placed or routed DEF.

Cells are standard cells without fillers, decaps and taps. Hold buffers are the
instances that the layout stages listed as added by their hold repair (one name
and master a line, a before-and-after comparison of the database) and that are
still in the DEF. The spare cells of the spare map are reported apart and are
left out of both shares. Exit 0 passes; a missing or unreadable input fails.
"""
import argparse
import re
import sys

from check_chains import SPARE, read_spare_map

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


def shares(components, sizes, hold_names, left_out):
    """Cell count, SLVT count, cell area, hold-buffer count and area, without the left-out instances."""
    cells = slvt = hold_cells = 0
    cell_area = hold_area = 0.0
    for name, master in components.items():
        if name in left_out:
            continue
        cells += 1
        cell_area += sizes[master]
        if SLVT.search(master):
            slvt += 1
        if name in hold_names:
            hold_cells += 1
            hold_area += sizes[master]
    return cells, slvt, cell_area, hold_cells, hold_area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes, repeated")
    parser.add_argument("--hold-list", action="append", default=[], help="cells added by a hold repair, repeated")
    parser.add_argument("--spares", help="spare map of the layout, required once it has spare_* instances")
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
        spares = read_spare_map(args.spares) if args.spares else {}
    except (OSError, ValueError) as error:
        print(f"check_cells: FAIL, {error}")
        return 2
    if not components:
        print(f"check_cells: FAIL, no components in {args.layout}")
        return 2

    cells = {name: master for name, master in components.items()
             if master not in blocks and not PHYSICAL_ONLY.match(master)}
    unknown = {master for master in cells.values() if master not in sizes}
    unknown.update(cell for cell, group in spares.values() if cell not in sizes)
    if unknown:
        print(f"check_cells: FAIL, no LEF size for {len(unknown)} masters, such as {sorted(unknown)[0]}")
        return 2

    # Spares against the map
    named = sorted(name for name in components if SPARE.match(name))
    problems = []
    if named and not args.spares:
        problems.append(f"{len(named)} spare_* instances and no spare map, first {named[0]}")
    unlisted = [name for name in named if name not in spares]
    absent = sorted(name for name in spares if name not in components)
    recast = sorted(f"{name} is {components[name]}, map {cell}" for name, (cell, group) in spares.items()
                    if name in components and components[name] != cell)
    if args.spares and unlisted:
        problems.append(f"{len(unlisted)} spare_* instances not in the map, first {unlisted[0]}")
    if absent:
        problems.append(f"{len(absent)} spares of the map not in the DEF, first {absent[0]}")
    if recast:
        problems.append(f"{len(recast)} spares of another cell than mapped, first {recast[0]}")

    spare_area = sum(sizes[cell] for cell, group in spares.values())
    groups = len({group for cell, group in spares.values()})
    count, slvt, cell_area, hold_cells, hold_area = shares(cells, sizes, hold_names, spares)
    if count == 0:
        print(f"check_cells: FAIL, no cells besides the spares in {args.layout}")
        return 2
    slvt_pct = 100.0 * slvt / count
    hold_pct = 100.0 * hold_area / cell_area
    print(f"check_cells: {count} cells, {cell_area:.1f} um2, without the spares")
    if args.spares:
        print(f"check_cells: spares {len(spares)} cells in {groups} groups, {spare_area:.1f} um2, by the spare map")
    else:
        print("check_cells: no spare map given")
    print(f"check_cells: SLVT {slvt} cells, {slvt_pct:.2f}% (limit {args.max_slvt_pct}%)")
    print(f"check_cells: hold buffers {hold_cells} cells of {len(hold_names)} listed, "
          f"{hold_area:.1f} um2, {hold_pct:.2f}% of cell area (limit {args.max_hold_area_pct}%)")
    count, slvt, cell_area, hold_cells, hold_area = shares(cells, sizes, hold_names, set())
    print(f"check_cells: with the spares, {count} cells and {cell_area:.1f} um2, SLVT {100.0 * slvt / count:.2f}%, "
          f"hold buffers {100.0 * hold_area / cell_area:.2f}% of cell area (not judged)")

    failed = False
    for problem in problems:
        print(f"check_cells: FAIL, {problem}")
        failed = True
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
