#!/usr/bin/env python3
"""Writes a views folder whose one Liberty model has lost its ground pin, with
every other view linked from the real folder and the manifest carrying the
altered model's own hash, so that only the supply check of
scripts/check_views.tcl can refuse it."""

import hashlib
import os
import re
import shutil
import sys

source, target, model = sys.argv[1], sys.argv[2], sys.argv[3]
shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
for name in os.listdir(source):
    if name not in ("work", model, "MANIFEST.tsv"):
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

text = open(os.path.join(source, model)).read()
text, removed = re.subn(r"\n\s*pg_pin \(VSS\) \{[^}]*\}", "", text)
if removed != 1:
    sys.exit(f"model_without_ground: {model} has {removed} pg_pin groups of VSS, not one")
open(os.path.join(target, model), "w").write(text)

digest = hashlib.sha256(text.encode()).hexdigest()
lines = []
for line in open(os.path.join(source, "MANIFEST.tsv")):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == model:
        fields[2:4] = [str(len(text.encode())), digest]
    lines.append("\t".join(fields))
open(os.path.join(target, "MANIFEST.tsv"), "w").write("\n".join(lines) + "\n")
print(f"model_without_ground: {target} with {model} lacking pg_pin VSS")
