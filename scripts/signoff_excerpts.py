#!/usr/bin/env python3
"""Writes the short excerpts of a make signoff run that runs/excerpts/RUN/ keeps.

Every file it writes starts with a line that names this script, the run and
the commit, and holds only lines copied from the run's logs and report.json
files, or figures of report.json set out in a table. It fails on a missing
log, report or check rather than write a file without it.

    scripts/signoff_excerpts.py --run spares-2 --commit 34fe326 \
        --make-log MAKE.log --signoff build/signoff --out runs/excerpts/release-1.1 \
        [--frozen frozen_eco] [--release]

With --release it writes the release run's verdict file only, with the
frozen check's line.
"""
import argparse
import json
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
VARIANTS = ("func", "shift")


def fail(message):
    sys.exit(f"signoff_excerpts: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        return stream.read()


def report(signoff, name):
    return json.loads(read(os.path.join(signoff, name, "report.json")))


def check(rep, name):
    if name not in rep["checks"]:
        fail(f"report {rep['name']} has no check {name}")
    return rep["checks"][name]


def status_lines(log):
    lines = [line for line in log.splitlines() if re.match(r"^(PASS|FAIL|N/A|ERROR) ", line)]
    verdicts = [line for line in log.splitlines() if line.startswith("SIGNOFF ")]
    if not lines or len(verdicts) != 1:
        fail("a variant's log has no check lines or not one verdict")
    return lines, verdicts[0]


def figures_line(log):
    lines = [line for line in log.splitlines() if line.startswith("figures: ")]
    return lines[-1] if lines else None


def block(log, start, end):
    """The lines of the make log from the first that matches start up to the first after it that matches end."""
    out = []
    inside = False
    for line in log.splitlines():
        if not inside and re.search(start, line):
            inside = True
        if inside:
            out.append(line)
            if re.search(end, line) and len(out) > 1:
                return out
    fail(f"no block from /{start}/ to /{end}/ in the make log")


def write(out, name, header, lines):
    path = os.path.join(out, name)
    with open(path, "w") as stream:
        stream.write(header + "\n")
        stream.write("\n".join(lines) + "\n")
    print(f"signoff_excerpts: {path}, {len(lines)} lines")


def items(rep, name, pattern=None):
    ck = check(rep, name)
    return [f"{item['status']} {name}/{item['name']}: {item['text']}" for item in ck["items"]
            if pattern is None or re.search(pattern, item["name"])]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--make-log", required=True)
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", action="store_true")
    parser.add_argument("--frozen", default="frozen", help="the frozen check's folder and log in --signoff")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    make_log = read(args.make_log)
    kind = "make signoff SIGNOFF_FLAGS=--release" if args.release else "make signoff"
    source = f"{kind} at commit {args.commit} (run {args.run})"

    def header(what):
        return f"# written by scripts/signoff_excerpts.py from {source}: {what}"

    tail = [line for line in make_log.splitlines() if line.startswith("signoff func: ") or line.startswith("signoff shift: ")]
    if len(tail) != 2:
        fail("the make log has not the two closing verdict lines")

    if args.release:
        lines = []
        for variant in VARIANTS:
            log = read(os.path.join(args.signoff, f"full_{variant}.log"))
            checks, verdict = status_lines(log)
            lines += [f"{variant} variant:"] + [line for line in checks if " record " in line]
            figures = figures_line(log)
            if figures:
                lines.append(figures)
            lines.append(verdict)
        frozen = read(os.path.join(args.signoff, f"{args.frozen}.log")).splitlines()[1:2]
        lines += [f"frozen check, run by make {args.frozen} after the variants:"] + frozen
        lines += ["make signoff's last lines:"] + tail
        write(args.out, "signoff-release-verdict.txt", header("both variants' record checks and verdicts, and the frozen check"), lines)
        return

    reps = {variant: report(args.signoff, f"full_{variant}") for variant in VARIANTS}
    for variant in VARIANTS:
        log = read(os.path.join(args.signoff, f"full_{variant}.log"))
        checks, verdict = status_lines(log)
        lines = checks + [verdict]
        rep = reps[variant]
        lines += items(rep, "mutants") + items(rep, "coverage", "lines|branches") + items(rep, "goals")
        write(args.out, f"signoff-{variant}-verdict.txt", header(f"{variant} variant, its check lines and verdict"), lines)

    rep = reps["func"]
    figs = rep["figures"]
    lines = ["mode     corner  setup (ns)  hold (ns)"]
    for mode in MODES:
        for corner in CORNERS:
            lines.append(f"{mode:<8} {corner:<7} {figs[f'setup_slack_{mode}_{corner}_ns']:+.4f}     {figs[f'hold_slack_{mode}_{corner}_ns']:+.4f}")
    ck = check(rep, "slack")
    lines.append(f"slack: {ck['status']}, {len(ck['items'])} items")
    write(args.out, "signoff-func-timing.txt", header("worst slack of each mode and corner (report.json figures)"), lines)

    write(args.out, "signoff-func-clocks.txt", header("clock items at SS and the shift clocks at FF"),
          items(rep, "clocks", r"^tree/|/SS/clk$|^slew/func/|/FF/scan_clk"))

    lines = [f"{name} {figs[name]:.6g}" for name in ("cell_area_um2", "utilisation_pct", "wire_length_um")]
    for name in ("placement", "routing", "drc", "lvs", "grid"):
        lines += items(rep, name)
    write(args.out, "signoff-func-layout.txt", header("layout figures and items"), lines)

    for variant in VARIANTS:
        rep = reps[variant]
        lines = [f"power_mw {rep['figures']['power_mw']:.1f}"] + items(rep, "power") + items(rep, "ir")
        lines += [f"note: {note}" for note in check(rep, "ir").get("notes", [])]
        write(args.out, f"signoff-{variant}-ir.txt", header(f"{variant} variant's power and static drop"), lines)

    rep = report(args.signoff, args.frozen)
    ck = check(rep, "frozen")
    lines = items(rep, "frozen") + [" ".join(f"{name}={value['value']}" for name, value in ck["figures"].items())]
    lines += read(os.path.join(args.signoff, f"{args.frozen}.log")).splitlines()[1:]
    write(args.out, "signoff-frozen.txt", header(f"the frozen check, run by make {args.frozen} after the variants"), lines)

    own = {
        "check-clock.txt": (r"^clk func SS, extracted", r"^PASS \(shift FF\)"),
        "check-cells.txt": (r"^check_cells: ", r"^check_cells: (PASS|FAIL)"),
        "check-floorplan.txt": (r"^PASS placed:", r"^floorplan targets"),
        "check-views.txt": (r"^check_views: netlist", r"^check_views: PASS$"),
        "check-sdc.txt": (r"^check_sdc: func SS setup ", r"^check_sdc: (PASS|FAIL)$"),
        "scan-final.txt": (r"^PASS count: ", r"^SCAN (PASS|FAIL)"),
    }
    for name, (start, end) in own.items():
        # Commands of the make log are left out: the excerpts keep what the checks printed.
        lines = [line for line in block(make_log, start, end)
                 if not re.match(r"^chain +\d+ phase|^python3 |^\S+=\S+ ", line) and "/opt/" not in line]
        write(args.out, name, header(f"the own check's lines in the make log ({name[:-4]})"), lines)
    write(args.out, "make-signoff.txt", header("make signoff's last lines"), tail)


if __name__ == "__main__":
    main()
