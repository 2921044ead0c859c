# DRC windows covered by sign-off draws

import glob
import os
import re
import sys

import klayout.db as db
import numpy as np

# The sign-off command cuts the die into windows of about 10 um, a grid of 24 by 16 on this die
COLUMNS = 24
ROWS = 16

# A clip holds every shape that touches its window grown by this margin, kept whole
MARGIN_UM = 0.6

if len(sys.argv) < 2:
    sys.exit("usage: drc_windows.py OUT_FOLDER...")


def die_size(folder):
    """Width and height of the die in um, from the DEF that the check exported."""
    path = os.path.join(folder, "layout", "final.def")
    if not os.path.exists(path):
        sys.exit(f"drc_windows: {path} is missing")
    with open(path) as file:
        text = file.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not area:
        sys.exit(f"drc_windows: no UNITS or DIEAREA in {path}")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in area.groups())
    if x0 != 0 or y0 != 0:
        sys.exit(f"drc_windows: the die of {path} does not start at the origin")
    return x1, y1


def shape_boxes(clip):
    """Boxes of every shape in a clip, one row each: left, bottom, right, top in um."""
    layout = db.Layout()
    layout.read(clip)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        sys.exit(f"drc_windows: {clip} is empty")
    return np.array(boxes)


# Place each clip in the grid square whose grown window the most shapes touch. Every shape of the clip touches
# its own window, but long wires and straps reach far beyond it, so their centres say little.
covered = set()
for folder in sys.argv[1:]:
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {folder}/drc")
    width, height = die_size(folder)
    xs = np.linspace(0, width, COLUMNS + 1)
    ys = np.linspace(0, height, ROWS + 1)
    windows = set()
    weakest = 1.0
    for clip in clips:
        boxes = shape_boxes(clip)
        first_column = np.searchsorted(xs[1:] + MARGIN_UM, boxes[:, 0], "left")
        last_column = np.searchsorted(xs[:-1] - MARGIN_UM, boxes[:, 2], "right") - 1
        first_row = np.searchsorted(ys[1:] + MARGIN_UM, boxes[:, 1], "left")
        last_row = np.searchsorted(ys[:-1] - MARGIN_UM, boxes[:, 3], "right") - 1
        first_column, last_column = np.clip(first_column, 0, COLUMNS - 1), np.clip(last_column, 0, COLUMNS - 1)
        first_row, last_row = np.clip(first_row, 0, ROWS - 1), np.clip(last_row, 0, ROWS - 1)
        inside = (first_column <= last_column) & (first_row <= last_row)
        first_column, last_column = first_column[inside], last_column[inside]
        first_row, last_row = first_row[inside], last_row[inside]

        # Count the shapes that touch each grown window, by adding each shape's span of squares to a difference table
        steps = np.zeros((COLUMNS + 1, ROWS + 1), dtype=np.int64)
        np.add.at(steps, (first_column, first_row), 1)
        np.add.at(steps, (last_column + 1, first_row), -1)
        np.add.at(steps, (first_column, last_row + 1), -1)
        np.add.at(steps, (last_column + 1, last_row + 1), 1)
        touching = steps.cumsum(axis=0).cumsum(axis=1)[:COLUMNS, :ROWS]
        column, row = np.unravel_index(int(np.argmax(touching)), touching.shape)
        best, best_count = (int(column), int(row)), int(touching[column, row])
        if best in windows:
            sys.exit(f"drc_windows: {clip} falls on window {best}, which another clip of {folder} already holds")
        windows.add(best)
        weakest = min(weakest, best_count / len(boxes))
    new = len(windows - covered)
    covered |= windows
    print(f"drc_windows: {folder}: {len(windows)} windows, {new} not seen before, {len(covered)} of "
          f"{COLUMNS * ROWS} in all; at least {100 * weakest:.1f}% of a clip's shapes touch its window")

# Draw the grid, north row first: '#' for a window that some draw covered, '.' for one that none did
print("drc_windows: covered windows, north row first")
for row in reversed(range(ROWS)):
    print("drc_windows: " + "".join("#" if (column, row) in covered else "." for column in range(COLUMNS)))
