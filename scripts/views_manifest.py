#!/usr/bin/env python3
"""Writes the manifest of the hand-off views: each file with its size and sha256, and the commit."""

import argparse
import hashlib
import os
import subprocess
import sys

KINDS = [
    ("_chains.tsv", "chain and phase map"),
    ("_chains.txt", "chain summary and shift protocol"),
    ("_spares.tsv", "spare cell map"),
    (".gds", "layout"),
    (".lef", "abstract"),
    (".lib", "timing model"),
    (".spef", "parasitics"),
    (".sdc", "constraints"),
    (".v", "netlist"),
]


def kind_of(name):
    for suffix, kind in KINDS:
        if name.endswith(suffix):
            return kind
    sys.exit(f"views_manifest: no view kind for {name}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    # No optional locks, so that reading the status leaves the index alone.
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True, env=environment).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="views folder; the files are named relative to it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="viola_hpr")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line.strip() for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = f"with uncommitted changes in {len(changed)} files" if changed else "from a clean work tree"

    folder = os.path.abspath(arguments.dir)
    rows = []
    for path in sorted(set(arguments.files)):
        name = os.path.relpath(os.path.abspath(path), folder)
        if name.startswith(".."):
            sys.exit(f"views_manifest: {path} is outside {arguments.dir}")
        rows.append((name, kind_of(name), os.path.getsize(path), sha256(path)))

    with open(arguments.out, "w") as handle:
        handle.write(f"# {arguments.top} hand-off views, built at commit {commit} {state}\n")
        for line in changed:
            handle.write(f"# changed: {line}\n")
        handle.write("file\tview\tbytes\tsha256\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    print(f"views_manifest: {arguments.out}, {len(rows)} files, commit {commit[:12]} {state}")


if __name__ == "__main__":
    main()
