#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some outputs of its top module made internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True, help="output to take off; may be repeated")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()
    ports = set(args.port)

    try:
        source = open(args.netlist)
    except OSError as error:
        print(f"remove_ports: {error}")
        return 1

    # Module header
    header = ""
    for line in source:
        header += line
        if ";" in line:
            break
    match = re.match(r"\s*module\s+(\S+)\s*\((.*)\)\s*;\s*$", header, re.DOTALL)
    if not match:
        print(f"remove_ports: no module header in {args.netlist}")
        return 1
    names = [name.strip() for name in match.group(2).split(",")]
    missing = ports - set(names)
    if missing:
        print(f"remove_ports: {args.netlist} has no port {' '.join(sorted(missing))}")
        return 1
    kept = [name for name in names if name not in ports]

    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?(\S+)\s*;.*)$")
    turned = set()
    with open(args.copy, "w") as copy:
        copy.write(f"module {match.group(1)} (" + ",\n    ".join(kept) + ");\n")
        for line in source:
            found = declaration.match(line)
            if found and found.group(4) in ports:
                line = f"{found.group(1)}wire{found.group(2)}\n"
                turned.add(found.group(4))
            copy.write(line)
    source.close()

    if turned != ports:
        print(f"remove_ports: no output declaration for {' '.join(sorted(ports - turned))}")
        return 1
    print(f"remove_ports: {' '.join(sorted(ports))} made internal in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
