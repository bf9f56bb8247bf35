#!/usr/bin/env python3
"""Routed nets that differ between two DEF files"""
import sys


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"routed_nets_diff: FAIL no NETS section in {path}")
    nets = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        nets[entry.split()[0]] = entry
    if not nets:
        sys.exit(f"routed_nets_diff: FAIL no nets parsed in {path}")
    return nets


if len(sys.argv) != 3:
    sys.exit("usage: routed_nets_diff.py BEFORE.def AFTER.def")

# Compare each net's whole statement, routing included
print(f"routed_nets_diff: reading {sys.argv[1]} and {sys.argv[2]}")
before = read_nets(sys.argv[1])
after = read_nets(sys.argv[2])
new = sorted(name for name in after if name not in before)
removed = sorted(name for name in before if name not in after)
changed = sorted(name for name in after if name in before and after[name] != before[name])
clock = [name for name in changed if "+ USE CLOCK" in after[name]]
ruled = [name for name in changed if "NONDEFAULTRULE" in after[name]]

# Report
for name in new:
    print(f"routed_nets_diff: new {name}")
for name in removed:
    print(f"routed_nets_diff: removed {name}")
for name in changed:
    print(f"routed_nets_diff: changed {name}{' clock' if name in clock else ''}{' ruled' if name in ruled else ''}")
print(f"routed_nets_diff: {len(new)} new, {len(removed)} removed, {len(changed)} changed of {len(before)} nets; "
      f"{len(clock)} changed clock nets, {len(ruled)} with a non-default rule")
