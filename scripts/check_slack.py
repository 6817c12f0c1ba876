#!/usr/bin/env python3
"""Fails when the flow's last stage reports negative setup slack that signoff/pending does not list.

Usage: check_slack.py STAGE_LOG PENDING
The stage log must hold a line 'worst slack max VALUE' (ps); a log without one fails.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    log_path, pending_path = sys.argv[1:]
    try:
        text = open(log_path).read()
    except OSError as error:
        print(f"FAIL: cannot read {log_path}: {error}")
        return 1
    found = re.findall(r"^worst slack max (\S+)", text, re.MULTILINE)
    if not found:
        print(f"FAIL: no 'worst slack max' line in {log_path}")
        return 1
    try:
        slack = float(found[-1])
    except ValueError:
        print(f"FAIL: unreadable slack '{found[-1]}' in {log_path}")
        return 1
    listed = False
    with open(pending_path) as pending:
        for line in pending:
            key = line.split(maxsplit=1)[0] if line.strip() else ""
            if key in ("viola_hpr:slack", "viola_hpr:slack:*") or key.startswith("viola_hpr:slack:setup"):
                listed = True
    if slack >= 0:
        print(f"PASS: worst setup slack {slack} ps")
        return 0
    if listed:
        print(f"PASS (listed in pending): worst setup slack {slack} ps")
        return 0
    print(f"FAIL: worst setup slack {slack} ps and no slack row in {pending_path}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
