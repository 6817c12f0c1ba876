#!/usr/bin/env python3
"""Adds the block's supply pins to a Liberty timing model that was written without them."""

import argparse
import re
import sys

GROUP = re.compile(r"^(\s*)(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
NOMINAL_VOLTAGE = re.compile(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;")


def closed_groups(line):
    return re.sub(r'"[^"]*"', "", line).count("}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model as written by the timer")
    parser.add_argument("output", help="model with supply pins")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    lines = open(arguments.model).read().splitlines()
    if any(re.match(r"^\s*(pg_pin|voltage_map)\b", line) for line in lines):
        sys.exit(f"liberty_supplies: {arguments.model} has supply pins already")
    voltages = [NOMINAL_VOLTAGE.match(line).group(1) for line in lines if NOMINAL_VOLTAGE.match(line)]
    if len(voltages) != 1:
        sys.exit(f"liberty_supplies: {arguments.model} has {len(voltages)} nom_voltage lines, not one")
    voltage = voltages[0]

    output = []
    groups = []
    cells = []
    pins = 0
    voltage_maps_added = False
    for line in lines:
        group = GROUP.match(line)
        output.append(line)

        # Supply voltages after the library's nominal voltage
        if groups == ["library"] and NOMINAL_VOLTAGE.match(line):
            indent = re.match(r"^\s*", line).group(0)
            output.append(f"{indent}voltage_map ({arguments.power}, {voltage});")
            output.append(f"{indent}voltage_map ({arguments.ground}, 0.0);")
            voltage_maps_added = True

        if group:
            indent = group.group(1) + "  "
            kind = group.group(2)

            # Supply pins at the head of the cell
            if kind == "cell" and groups == ["library"]:
                cells.append(group.group(3))
                for name, pg_type in ((arguments.power, "primary_power"), (arguments.ground, "primary_ground")):
                    output += [
                        f"{indent}pg_pin ({name}) {{",
                        f"{indent}  voltage_name : {name};",
                        f"{indent}  pg_type : {pg_type};",
                        f"{indent}}}",
                    ]

            # Supplies of every signal pin, bus bits included
            if kind == "pin" and groups[1:2] == ["cell"] and groups[-1] in ("cell", "bus"):
                output.append(f"{indent}related_power_pin : {arguments.power};")
                output.append(f"{indent}related_ground_pin : {arguments.ground};")
                pins += 1
            groups.append(kind)

        for _ in range(closed_groups(line)):
            if not groups:
                sys.exit(f"liberty_supplies: {arguments.model} closes more groups than it opens")
            groups.pop()

    if groups or len(cells) != 1 or pins == 0 or not voltage_maps_added:
        sys.exit(f"liberty_supplies: {arguments.model} has {len(groups)} groups open at its end, cells {cells} and {pins} pins")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"liberty_supplies: {arguments.output}, cell {cells[0]}, {arguments.power} at {voltage} V and "
          f"{arguments.ground}, {pins} signal pins related to them")


if __name__ == "__main__":
    main()
