#!/usr/bin/env python3
"""DRC windows reached by sign-off draws"""
import glob
import statistics
import sys

import klayout.db as db

# The die is cut into 34 x 7 windows of about 10 um, and each draw of the sign-off's drc check writes
# the windows it ran as clipped GDS files. A window is placed by the median centre of its layers'
# extents, since the die's outline layers span the whole die.
DIE_WIDTH = 334.8
DIE_HEIGHT = 66.96
COLUMNS = 34
ROWS = 7

if len(sys.argv) < 2:
    sys.exit("usage: drc_windows.py SIGNOFF_OUT_FOLDER... [--region X0 Y0 X1 Y1]")
arguments = sys.argv[1:]
region = None
if "--region" in arguments:
    at = arguments.index("--region")
    region = [float(value) for value in arguments[at + 1:at + 5]]
    arguments = arguments[:at] + arguments[at + 5:]

reached = set()
for folder in arguments:
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: FAIL no window files in {folder}/drc")
    windows = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for index in layout.layer_indexes():
            box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if box.empty() or box.width() > 30:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            sys.exit(f"drc_windows: FAIL {path} has no window-sized layer")
        windows.add((int(statistics.median(xs) // (DIE_WIDTH / COLUMNS)),
                     int(statistics.median(ys) // (DIE_HEIGHT / ROWS))))
    print(f"drc_windows: {folder}: {len(files)} files, {len(windows)} windows")
    reached |= windows

print(f"drc_windows: {len(reached)} of {COLUMNS * ROWS} windows reached")
if region:
    columns = range(int(region[0] // (DIE_WIDTH / COLUMNS)), int(region[2] // (DIE_WIDTH / COLUMNS)) + 1)
    rows = range(int(region[1] // (DIE_HEIGHT / ROWS)), int(region[3] // (DIE_HEIGHT / ROWS)) + 1)
    cells = [(column, row) for column in columns for row in rows]
    missing = [cell for cell in cells if cell not in reached]
    print(f"drc_windows: {len(cells) - len(missing)} of {len(cells)} windows over the region reached; missing {missing}")
