#!/usr/bin/env python3
"""Fails on what the routing stage left that signoff/pending does not list."""
import argparse
import csv
import os
import re
import sys
from collections import Counter

from check_slack import listed, read_pending, scene_of, slack_findings, worst

LIMIT_SECTIONS = {"max slew": "slew", "max capacitance": "capacitance", "max fanout": "fanout"}


def drc_kinds(path):
    """Violations of a router DRC report by sign-off item (shorts, else rules) and kind."""
    items = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^violation type:\s*(.+?)\s*$", line)
            if match:
                item = "shorts" if match.group(1) == "Short" else "rules"
                items.setdefault(item, Counter())[match.group(1)] += 1
    return items


def wiring_faults(path):
    found = re.findall(r"^wiring faults (\d+)\s*$", open(path).read(), re.MULTILINE)
    if not found:
        raise ValueError(f"no 'wiring faults' line in {path}")
    return int(found[-1])


def limit_violators(path):
    """Violating pins of report_check_types as {item: [(pin, slack)]}; the report names no mode or corner."""
    violators = {}
    section = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text in LIMIT_SECTIONS:
                section = LIMIT_SECTIONS[text]
            elif text.endswith("(VIOLATED)") and section:
                words = text.split()
                violators.setdefault(f"{section}/*/*", []).append((words[0], words[-2]))
    return violators


def failing_paths(path):
    """Rows of the failing-path table with negative slack, the worst first."""
    with open(path, newline="") as table:
        rows = [row for row in csv.DictReader(table, delimiter="\t") if float(row["slack"]) < 0]
    return sorted(rows, key=lambda row: float(row["slack"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="viola_hpr")
    parser.add_argument("--log", default="route.log", help="the stage's log, with its last slack report")
    parser.add_argument("route_dir")
    parser.add_argument("pending")
    args = parser.parse_args()

    def path(name):
        return os.path.join(args.route_dir, name)

    # Each finding is named by the sign-off check and item that would report it
    # (routing:shorts, electrical:slew/*/*), so that one pending row covers both.
    findings = []
    try:
        rows = read_pending(args.pending)

        # Router and final DRC
        for report in ("drc.rpt", "final_drc.rpt"):
            items = drc_kinds(path(report))
            for item, kinds in sorted(items.items()):
                detail = ", ".join(f"{count} {kind}" for kind, count in kinds.most_common())
                findings.append(("routing", item, f"{detail} in {report}"))
            if not items:
                print(f"PASS: no violation in {report}")

        # Unrouted and open nets
        faults = wiring_faults(path("routed_checks.log"))
        if faults:
            findings.append(("routing", "opens", f"{faults} wiring faults (opens, dead ends) in routed_checks.log"))
        else:
            print("PASS: every net wired")

        # Slew, capacitance and fanout
        violators = limit_violators(path("limits.rpt"))
        for item, pins in sorted(violators.items()):
            examples = ", ".join(f"{pin} {slack}" for pin, slack in pins[:3])
            findings.append(("electrical", item, f"{len(pins)} pins over the limit in limits.rpt, such as {examples}"))
        if not violators:
            print("PASS: no slew, capacitance or fanout violator in limits.rpt")

        # Setup and hold
        log = open(path(args.log)).read()
        misses = slack_findings(log, hold=True)
        for item, slack, endpoint in misses:
            findings.append(("slack", item, f"{slack} ps at {endpoint}"))
        if not misses:
            print(f"PASS: worst setup slack {worst(log, 'max')} ps, hold {worst(log, 'min')} ps")
        paths = failing_paths(path("failing_paths.tsv"))
        for row in paths[:5]:
            print(f"failing path: {row['slack']} ps {row['scene']} {row['start']} -> {row['end']}")
        if paths and not misses:
            for scene in sorted({row["scene"] for row in paths}):
                findings.append(("slack", f"setup/{scene_of(scene)}", f"{len(paths)} failing paths in failing_paths.tsv"))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot judge {args.route_dir}: {error}")
        return 1

    failed = 0
    for check, item, text in findings:
        key = listed(rows, args.top, check, item)
        if key:
            print(f"PASS (listed as {key}): {check}:{item} {text}")
        else:
            print(f"FAIL: {check}:{item} {text}, not in {args.pending}")
            failed += 1
    print(f"check_route: {'FAIL' if failed else 'PASS'}, {len(findings)} findings, {failed} not listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
