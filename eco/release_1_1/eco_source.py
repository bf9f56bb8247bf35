#!/usr/bin/env python3
"""Patched source copy of an ECO"""
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

# The copy holds these folders and design.json, patched, and the sign-off reads it from the project's
# root, so every path in the copy's design.json gets the copy's folder in front.
COPIED = ["rtl", "tb", "tests", "models", "design.json"]

if len(sys.argv) < 3:
    sys.exit("usage: eco_source.py OUTPUT_FOLDER PATCH...")
output = sys.argv[1].rstrip("/")
patches = sys.argv[2:]

# Copy and patch in a scratch folder
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
scratch = tempfile.mkdtemp(prefix="eco_source_", dir=os.path.dirname(os.path.abspath(output)))
try:
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(scratch, name))
        else:
            shutil.copy2(name, os.path.join(scratch, name))
    for patch in patches:
        print(f"eco_source: applying {patch}")
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", scratch],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco_source: {patch} does not apply cleanly:\n{result.stdout}{result.stderr}")

    # Point the copy's design.json at the copy
    design_path = os.path.join(scratch, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)

    def moved(path):
        if not os.path.exists(os.path.join(scratch, path)):
            sys.exit(f"eco_source: design.json names {path}, which the copy lacks")
        return f"{output}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    if design.get("model"):
        design["model"] = moved(design["model"])
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # Replace only the files whose content changed, so that unchanged ones keep their dates
    for root, _, files in os.walk(scratch):
        for name in files:
            source = os.path.join(root, name)
            target = os.path.join(output, os.path.relpath(source, scratch))
            if os.path.exists(target) and filecmp.cmp(source, target, shallow=False):
                continue
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)
    for root, _, files in os.walk(output):
        for name in files:
            target = os.path.join(root, name)
            if not os.path.exists(os.path.join(scratch, os.path.relpath(target, output))):
                os.remove(target)
finally:
    shutil.rmtree(scratch)
print(f"eco_source: {output} holds the patched copy")
