#!/usr/bin/env python3
"""Holds a placed DEF, the finished layout's DEF and the flow's settings to the floorplan targets."""

import argparse
import math
import os
import re
import sys
import tomllib

from check_chains import check_chains

SIDE_OF_PORT = [
    (re.compile(r"^req\d_"), "west"),
    (re.compile(r"^rsp\d_"), "east"),
    (re.compile(r"^(ahb_|clk$|hclk$|rst_n$|hresetn$|test_mode$|scan_)"), "south"),
]
NORTH_ORIENTS = {"S", "FS"}
SOUTH_ORIENTS = {"N", "FN"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M7"
SUPPLY_NETS = {"VDD", "VSS"}
# The 63% target holds for the finished layout, with its clock tree, hold
# buffers and spares, so the placed figure is only reported.
UTILIZATION_TOLERANCE = 0.01
# The kit's spacer cells, which fill the rows and are left out of utilization
SPACERS = ("FILLER", "DECAP")
ASPECT_TOLERANCE = 0.02
# A soft blockage must cover most of every channel between two macros of a row.
CHANNEL_COVER = 0.5
SOURCE_TOLERANCE_UM = 0.01
SLVT_SHARE = 0.25


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "blockages": [], "special_layers": {}, "net_layers": set()}
    section = None
    net = None
    pin = None
    # END lines carry no semicolon of their own.
    text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", open(path).read(), flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "UNITS":
            design["dbu"] = float(words[3])
        elif head == "DIEAREA":
            numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            design["die"] = numbers[:4]
        elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = head
        elif head == "END":
            section = None
        elif section == "COMPONENTS" and head == "-":
            status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            if status:
                at = words.index(status)
                design["components"].append(
                    (words[1].replace("\\", ""), words[2], float(words[at + 2]), float(words[at + 3]), words[at + 5]))
            else:
                design["components"].append((words[1].replace("\\", ""), words[2], None, None, None))
        elif section == "PINS" and head == "-":
            pin = {"layers": [], "at": None}
            design["pins"][words[1].replace("\\", "")] = pin
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "FIRM"):
                    pin["at"] = (float(words[index + 2]), float(words[index + 3]))
        elif section == "BLOCKAGES" and head == "-":
            if "PLACEMENT" in words and "RECT" in words:
                at = words.index("RECT")
                box = [float(words[at + offset]) for offset in (2, 3, 6, 7)]
                design["blockages"].append(("SOFT" in words, box))
        elif section in ("SPECIALNETS", "NETS"):
            if head == "-":
                net = words[1].replace("\\", "")
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layer = words[index + 1]
                    if layer in LAYER_ORDER:
                        if section == "SPECIALNETS":
                            design["special_layers"].setdefault(layer, set()).add(net)
                        else:
                            design["net_layers"].add(layer)
    return design


def read_components(path):
    """Units, die and (instance, master) of each component, line by line, for a DEF too large to read whole."""
    dbu = die = None
    components = []
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(word) for word in words if re.match(r"^-?\d+$", word)][:4]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                components.append((words[1].replace("\\", ""), words[2]))
    if dbu is None or die is None or len(die) != 4 or not components:
        raise ValueError(f"{path}: no units, die area or components")
    return dbu, die, components


def rotate(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--layout-def", required=True, help="DEF of the finished layout, spares included")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sources", required=True, help="feed points written by the grid stage")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--chains", help="chain and phase map, once the chains are stitched")
    arguments = parser.parse_args()

    failures = []

    def verdict(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_path)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    margin = float(settings["core_margin"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # Placed instances
    target = float(settings["target_utilization"])
    macros = []
    cells = []
    area = 0.0
    unplaced = 0
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            verdict("views", False, f"{master} of {name} is in no LEF")
            continue
        if x is None:
            unplaced += 1
            continue
        if master.startswith(SPACERS):
            continue
        width, height = rotate(*sizes[master], orient)
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        area += width * height
        (macros if master.startswith("fakeram") else cells).append((name, master, box, orient))
    verdict("placed", unplaced == 0, f"{unplaced} instances unplaced")
    print(f"INFO placed_utilization: {100 * area / (core_width * core_height):.1f}% of the core on the placed DEF, "
          f"before the clock tree, hold repair and spares, not judged")

    # Utilization counted as sign-off counts it: every instance but the spacers
    # over the core, so logic, tie and tap cells, spares and macros all count.
    try:
        layout_dbu, layout_die, layout_components = read_components(arguments.layout_def)
    except (OSError, ValueError) as error:
        verdict("utilization", False, f"finished layout unreadable: {error}")
    else:
        layout_die = [value / layout_dbu for value in layout_die]
        layout_core = (layout_die[2] - layout_die[0] - 2 * margin) * (layout_die[3] - layout_die[1] - 2 * margin)
        layout_area = 0.0
        spares = 0
        missing = set()
        for name, master in layout_components:
            if master not in sizes:
                missing.add(master)
                continue
            if master.startswith(SPACERS):
                continue
            layout_area += sizes[master][0] * sizes[master][1]
            spares += name.startswith("spare_")
        if missing:
            verdict("views", False, f"{len(missing)} masters of the finished layout in no LEF, first {sorted(missing)[0]}")
        utilization = layout_area / layout_core
        verdict("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"{100 * utilization:.1f}% of the core on the finished layout, {spares} spares included, "
                f"target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} point")

    # Aspect ratio
    aspect = core_height / core_width
    wanted_aspect = float(settings["aspect_ratio"])
    verdict("aspect", abs(aspect - wanted_aspect) <= ASPECT_TOLERANCE,
            f"core {core_width:.2f} x {core_height:.2f} um, height over width {aspect:.3f}, target {wanted_aspect}")

    # Threshold mix
    logic = [master for name, master, box, orient in cells if not master.startswith("TAPCELL")]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    verdict("slvt_share", logic and slvt <= SLVT_SHARE * len(logic),
            f"{slvt} of {len(logic)} cells SLVT ({100 * slvt / max(len(logic), 1):.1f}%), at most {100 * SLVT_SHARE:.0f}%")

    # Macro orientations: every clock pin faces the middle band
    middle = (die[1] + die[3]) / 2
    wrong = []
    for name, master, box, orient in macros:
        allowed = NORTH_ORIENTS if (box[1] + box[3]) / 2 > middle else SOUTH_ORIENTS
        if orient not in allowed:
            wrong.append(f"{name} {orient}")
    verdict("macro_orientation", not wrong and len(macros) > 0,
            f"{len(macros)} macros, north half S or FS, south half N or FN" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    # Keep-outs: halos free of cells, soft blockages over the channels
    halo = float(settings["macro_halo"])
    intruders = []
    for name, master, box, orient in macros:
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for cell_name, cell_master, cell, _ in cells:
            if cell[0] < keepout[2] - 1e-3 and cell[2] > keepout[0] + 1e-3 and cell[1] < keepout[3] - 1e-3 and cell[3] > keepout[1] + 1e-3:
                intruders.append(f"{cell_name} at {name}")
    verdict("halos", not intruders, f"{halo} um around each macro" + (f"; {len(intruders)} cells inside, first {intruders[0]}" if intruders else " free of cells"))

    soft = [[value / dbu for value in box] for is_soft, box in design["blockages"] if is_soft]
    rows = {}
    for name, master, box, orient in macros:
        if master == "fakeram_256x128":
            rows.setdefault(round(box[1], 1), []).append(box)
    channels = []
    for row in rows.values():
        row.sort()
        for left, right in zip(row, row[1:]):
            if right[0] - left[2] > 4 * halo:
                channels.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
    uncovered = []
    for channel in channels:
        channel_area = (channel[2] - channel[0]) * (channel[3] - channel[1])
        covered = 0.0
        for box in soft:
            dx = min(channel[2], box[2]) - max(channel[0], box[0])
            dy = min(channel[3], box[3]) - max(channel[1], box[1])
            if dx > 0 and dy > 0:
                covered += dx * dy
        if covered < CHANNEL_COVER * channel_area:
            uncovered.append(f"({channel[0]:.1f}, {channel[1]:.1f})")
    verdict("channel_blockages", channels and not uncovered,
            f"{len(channels)} macro channels, {len(soft)} soft blockages" + (f"; uncovered: {', '.join(uncovered)}" if uncovered else ""))

    # Pin sides
    misplaced = []
    unmatched = []
    for port, pin in sorted(design["pins"].items()):
        if port in SUPPLY_NETS:
            continue
        side = next((side for pattern, side in SIDE_OF_PORT if pattern.search(port)), None)
        if side is None:
            unmatched.append(port)
            continue
        if pin["at"] is None:
            misplaced.append(f"{port} unplaced")
            continue
        x, y = (value / dbu for value in pin["at"])
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        nearest = min(distance, key=distance.get)
        if nearest != side or distance[side] > 1.0:
            misplaced.append(f"{port} on the {nearest} edge")
    verdict("pin_sides", not misplaced and not unmatched,
            f"{len(design['pins'])} pins: requests west, replies east, AHB, clocks, resets and test south"
            + (f"; {len(misplaced)} wrong, first {misplaced[0]}" if misplaced else "")
            + (f"; no side for {', '.join(unmatched[:5])}" if unmatched else ""))

    # Routing layers
    top = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    problems = []
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        if LAYER_ORDER.index(highest) > top:
            problems.append(f"{key} reaches {highest}")
    for port, pin in design["pins"].items():
        for layer in pin["layers"]:
            if port not in SUPPLY_NETS and LAYER_ORDER.index(layer) > top:
                problems.append(f"pin {port} on {layer}")
    for layer in design["net_layers"]:
        if LAYER_ORDER.index(layer) > top:
            problems.append(f"signal wiring on {layer}")
    for layer, nets in design["special_layers"].items():
        if LAYER_ORDER.index(layer) > top and not nets <= SUPPLY_NETS:
            problems.append(f"{layer} carries {', '.join(sorted(nets - SUPPLY_NETS))}")
    upper = sorted(layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > top)
    verdict("layers", not problems and upper == ["M8", "M9"],
            f"signals M1 to {TOP_SIGNAL_LAYER}, supplies alone on {' and '.join(upper) or 'nothing'} above"
            + (f"; {'; '.join(problems[:5])}" if problems else ""))

    # Feed points: the configuration's must be the grid's own
    built = []
    for line in open(arguments.sources):
        net, x, y = line.split()
        built.append((net, float(x), float(y)))
    config = tomllib.load(open(arguments.config, "rb"))
    given = [(net, point[1], point[2]) for net, points in config.get("power", {}).get("sources", {}).items() for point in points]
    missing = [point for point in built if not any(
        net == point[0] and math.hypot(x - point[1], y - point[2]) <= SOURCE_TOLERANCE_UM for net, x, y in given)]
    verdict("feed_points", built and not missing and len(given) == len(built),
            f"{len(built)} points under the bumps, {len(given)} in {arguments.config}"
            + (f"; first missing {missing[0][0]} at ({missing[0][1]:.3f}, {missing[0][2]:.3f})" if missing else ""))

    # Scan chains, from their map and the same DEF
    if arguments.chains:
        for name, passed, detail in check_chains(arguments.chains, arguments.def_path):
            verdict(f"chains_{name}", passed, detail)
    else:
        print("SKIP chains: no chain map given")

    print(f"{len(failures)} failed" if failures else "floorplan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
