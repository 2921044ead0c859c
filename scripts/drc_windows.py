# DRC windows covered by sign-off draws

import glob
import os
import statistics
import sys

import klayout.db as db

# The sign-off command cuts this die into 384 windows, a grid of 24 by 16
COLUMNS = 24
ROWS = 16

if len(sys.argv) < 2:
    sys.exit("usage: drc_windows.py OUT_FOLDER...")

# Place each clip in the grid by the median centre of its layers, because shapes that cross the window's edge
# are kept whole and stretch some layers' boxes far beyond it
covered = set()
for folder in sys.argv[1:]:
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {folder}/drc")
    windows = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        die = top.dbbox()
        centres = [top.dbbox_per_layer(index).center() for index in layout.layer_indexes()
                   if not top.dbbox_per_layer(index).empty()]
        if die.empty() or not centres:
            sys.exit(f"drc_windows: {clip} is empty")
        x = statistics.median(point.x for point in centres)
        y = statistics.median(point.y for point in centres)
        windows.add((int(x / (die.width() / COLUMNS)), int(y / (die.height() / ROWS))))
    new = len(windows - covered)
    covered |= windows
    print(f"drc_windows: {folder}: {len(windows)} windows, {new} not seen before, {len(covered)} of "
          f"{COLUMNS * ROWS} in all")

# Draw the grid, north row first: '#' for a window that some draw covered, '.' for one that none did
print("drc_windows: covered windows, north row first")
for row in reversed(range(ROWS)):
    print("drc_windows: " + "".join("#" if (column, row) in covered else "." for column in range(COLUMNS)))
