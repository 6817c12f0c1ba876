#!/usr/bin/env python3
"""Writes the design description of an ECO's source copy: design.json with its
RTL, bench and model paths moved into the copy."""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py DESIGN_JSON SOURCE_DIR", file=sys.stderr)
        return 2
    design_path, source = sys.argv[1], sys.argv[2]
    design = json.load(open(design_path))

    def moved(path):
        target = os.path.join(source, path)
        if not os.path.exists(target):
            raise FileNotFoundError(f"{target} is not in the copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    json.dump(design, sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
