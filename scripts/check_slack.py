#!/usr/bin/env python3
"""Fails when a flow stage reports negative slack that signoff/pending does not list."""
import argparse
import re
import sys
from fnmatch import fnmatchcase

UNKNOWN_SCENE = "*/*"
# Scenes without a mode prefix are the corners of func mode.
MAIN_MODE = "func"

ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")


def read_pending(path):
    """Rows of the pending list as (name, check, item); item is None for a whole check."""
    rows = []
    with open(path) as pending:
        for line in pending:
            words = line.split(maxsplit=1)
            if not words or words[0].startswith("#") or ":" not in words[0]:
                continue
            parts = words[0].split(":", 2)
            rows.append((parts[0], parts[1], parts[2] if len(parts) > 2 else None))
    return rows


# A row covers a miss when its name is the top or one of its variants
# (viola_hpr-func) and its item, if it has one, matches. A mode or corner that
# a log does not give is written as *, so only a row with a wildcard there
# covers it.
def listed(rows, top, check, item):
    """The first pending key that covers ITEM of CHECK, or None."""
    for name, row_check, row_item in rows:
        if not (fnmatchcase(top, name) or name.startswith(top + "-")):
            continue
        if row_check != check:
            continue
        if row_item is None or fnmatchcase(item, row_item):
            return ":".join(part for part in (name, row_check, row_item) if part is not None)
    return None


def scene_of(name):
    """Mode and corner of a timing scene: SS is func/SS, shift_FF is shift/FF."""
    if "_" in name:
        mode, corner = name.rsplit("_", 1)
        return f"{mode}/{corner}"
    return f"{MAIN_MODE}/{name}"


def worst(text, kind):
    found = re.findall(rf"^worst slack {kind} (\S+)", text, re.MULTILINE)
    if not found:
        return None
    return float(found[-1])


def scene_misses(text):
    """Violated endpoints of the per-scene reports as (check, scene, slack, endpoint)."""
    misses = []
    scene = None
    group = None
    for line in text.splitlines():
        match = re.match(r"^\w+: scene (\S+)\s*$", line)
        if match:
            scene = scene_of(match.group(1))
            continue
        match = re.match(r"^(max|min)_delay/\w+ group (.+?)\s*$", line)
        if match:
            group = match.group(1, 2)
            continue
        match = ENDPOINT.match(line)
        if match and scene and group and match.group(3) == "VIOLATED":
            late, clock_group = group[0] == "max", group[1]
            if clock_group == "asynchronous":
                check = "recovery" if late else "removal"
            else:
                check = "setup" if late else "hold"
            misses.append((check, scene, float(match.group(2)), match.group(1)))
    return misses


def slack_findings(text, hold, default_scene=UNKNOWN_SCENE):
    """Misses as (item, slack, endpoint), named as sign-off names them (setup/func/SS).

    The log must hold 'worst slack max VALUE' (ps) and, for hold, 'worst slack
    min VALUE'; without them it raises ValueError.
    """
    kinds = [("max", ("setup", "recovery"))]
    if hold:
        kinds.append(("min", ("hold", "removal")))
    by_scene = scene_misses(text)
    findings = []
    for kind, checks in kinds:
        slack = worst(text, kind)
        if slack is None:
            raise ValueError(f"no 'worst slack {kind}' line")
        named = [miss for miss in by_scene if miss[0] in checks]
        for check, scene, value, endpoint in named:
            findings.append((f"{check}/{scene}", value, endpoint))
        if slack < 0 and not named:
            findings.append((f"{checks[0]}/{default_scene}", slack, "worst path"))
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold", action="store_true", help="also judge the worst hold slack")
    parser.add_argument("--scene", default=UNKNOWN_SCENE, help="MODE/CORNER of a log without per-scene reports")
    parser.add_argument("--top", default="viola_hpr")
    parser.add_argument("log")
    parser.add_argument("pending")
    args = parser.parse_args()

    try:
        text = open(args.log).read()
        rows = read_pending(args.pending)
        findings = slack_findings(text, args.hold, args.scene)
    except (OSError, ValueError) as error:
        print(f"FAIL: {args.log}: {error}")
        return 1

    failed = 0
    for item, slack, endpoint in findings:
        key = listed(rows, args.top, "slack", item)
        if key:
            print(f"PASS (listed as {key}): {item} slack {slack} ps at {endpoint}")
        else:
            print(f"FAIL: {item} slack {slack} ps at {endpoint}, not in {args.pending}")
            failed += 1
    if not findings:
        figures = [f"setup {worst(text, 'max')} ps"]
        if args.hold:
            figures.append(f"hold {worst(text, 'min')} ps")
        print(f"PASS: worst {' and '.join(figures)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
