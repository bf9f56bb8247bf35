#!/usr/bin/env python3
"""Fields of design.json for make"""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: design_files.py DESIGN_JSON top|files|inc|defines")

with open(sys.argv[1]) as handle:
    design = json.load(handle)

field = sys.argv[2]
value = design.get(field)
if field == "top":
    if not value:
        sys.exit(f"{sys.argv[1]}: no top")
    print(value)
elif field == "files":
    if not value:
        sys.exit(f"{sys.argv[1]}: no files")
    print(" ".join(value))
elif field == "inc":
    print(" ".join(value or []))
elif field == "defines":
    defines = value or []
    if isinstance(defines, dict):
        defines = [f"{name}={setting}" for name, setting in defines.items()]
    print(" ".join(defines))
else:
    sys.exit(f"unknown field {field}")
