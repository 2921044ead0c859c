# DRC windows covered by sign-off draws

import argparse
import glob
import json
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


def fail(message):
    sys.exit(f"drc_windows: FAIL, {message}")


def window_name(window):
    column, row = window
    return f"x{column}y{row}"


def die_size(folder):
    """Width and height of the die in um, from the DEF that the check exported."""
    path = os.path.join(folder, "layout", "final.def")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as file:
        text = file.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not area:
        fail(f"no UNITS or DIEAREA in {path}")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in area.groups())
    if x0 != 0 or y0 != 0:
        fail(f"the die of {path} does not start at the origin")
    return x1, y1


def grid_lines(width, height):
    return np.linspace(0, width, COLUMNS + 1), np.linspace(0, height, ROWS + 1)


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
        fail(f"{clip} is empty")
    return np.array(boxes)


def draw_windows(folder):
    """Grid squares of a draw's clips, and the smallest share of a clip's shapes that touch its square.

    Each clip goes to the square whose grown window the most of its shapes touch. Every shape of the clip touches
    its own window, but long wires and straps reach far beyond it, so their centres say little.
    """
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        fail(f"no window clips in {folder}/drc")
    xs, ys = grid_lines(*die_size(folder))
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
            fail(f"{clip} falls on window {window_name(best)}, which another clip of {folder} already holds")
        windows.add(best)
        weakest = min(weakest, best_count / len(boxes))
    return windows, weakest


def draw_result(folder):
    """What the draw's own report says of its DRC check: layout, verdict, rules run and markers."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"{path} is missing, so the draw's result is unknown")
    with open(path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("drc")
    if not check:
        fail(f"{path} holds no DRC check")
    layouts = [f"{os.path.basename(name)} {digest[:8]}" for name, digest in report.get("inputs", {}).items()
               if name.endswith(".def")]
    rules = re.search(r"ran (\d+) rules", " ".join(item["text"] for item in check["items"]))
    stock = re.search(r"(\d+) markers lie in (\d+) rules that stock blocks break",
                      " ".join(check.get("notes", [])))
    judged = check.get("figures", {}).get("drc_violations", {}).get("value")
    if not rules or judged is None:
        fail(f"{path} gives no rule count or no judged markers for the DRC check")
    return {
        "layout": layouts[0] if layouts else "-",
        "status": check["status"],
        "rules": int(rules.group(1)),
        "judged": int(judged),
        "stock": f"{int(stock.group(1))} in {stock.group(2)}" if stock else "0",
        "stock_rules": int(stock.group(2)) if stock else 0,
    }


def coverage(folders):
    """Windows and result of each draw, in the order given, with the running union."""
    draws = []
    covered = set()
    for folder in folders:
        result = draw_result(folder)
        windows, weakest = draw_windows(folder)
        new = len(windows - covered)
        covered |= windows
        print(f"drc_windows: {folder}: {len(windows)} windows, {new} not seen before, {len(covered)} of "
              f"{COLUMNS * ROWS} in all; at least {100 * weakest:.1f}% of a clip's shapes touch its window; "
              f"DRC {result['status']}, {result['judged']} judged markers")
        draws.append({"folder": folder, "windows": windows, "new": new, "covered": len(covered), **result})
    return draws, covered


def grid_picture(covered):
    """The grid, north row first: '#' for a window that some draw covered, '.' for one that none did."""
    return ["".join("#" if (column, row) in covered else "." for column in range(COLUMNS))
            for row in reversed(range(ROWS))]


def write_table(path, title, draws, covered):
    layouts = sorted({draw["layout"] for draw in draws})
    rules = sorted({draw["rules"] for draw in draws})
    lines = [
        f"# {title}",
        "# Generated by scripts/drc_windows.py (make drc-coverage), do not edit. Inputs, the --out folders of the",
        "# sign-off DRC draws in this order, each read for its window clips, its exported DEF and its report.json:",
    ]
    lines += [f"#   {draw['folder']}" for draw in draws]
    lines += [
        "",
        f"Draws: {len(draws)}",
        f"Layouts checked (DEF and sha256 prefix): {', '.join(layouts)}",
        f"Rules run by the deck in each draw: {', '.join(str(count) for count in rules)}",
        f"Judged markers in all draws: {sum(draw['judged'] for draw in draws)}",
        f"Distinct windows covered: {len(covered)} of {COLUMNS * ROWS}",
        "",
        f"{'Draw':<24} {'DRC':<6} {'Rules':>5} {'Judged':>6} {'Stock markers':>15} "
        f"{'Windows':>7} {'New':>4} {'Covered':>7}",
    ]
    for draw in draws:
        lines.append(f"{os.path.basename(draw['folder']):<24} {draw['status']:<6} {draw['rules']:>5} "
                     f"{draw['judged']:>6} {draw['stock'] + ' rules':>15} {len(draw['windows']):>7} "
                     f"{draw['new']:>4} {draw['covered']:>7}")
    lines += [
        "",
        f"Covered windows, north row first, '#' covered and '.' never drawn (window x<column>y<row>, column 0 to "
        f"{COLUMNS - 1} from west, row 0 to {ROWS - 1} from south):",
        "",
    ]
    lines += [f"    {line}" for line in grid_picture(covered)]
    lines += ["", "Windows of each draw:", ""]
    for draw in draws:
        names = [window_name(window) for window in sorted(draw["windows"])]
        lines.append(f"{os.path.basename(draw['folder'])}:")
        for start in range(0, len(names), 12):
            lines.append("    " + " ".join(names[start:start + 12]))
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Place sign-off DRC window clips on the die's grid.")
    parser.add_argument("folders", nargs="+", metavar="OUT_FOLDER")
    parser.add_argument("--table", help="write the coverage table to this file")
    parser.add_argument("--title", default="DRC window coverage of the sign-off draws")
    arguments = parser.parse_args()

    draws, covered = coverage(arguments.folders)

    print("drc_windows: covered windows, north row first")
    for line in grid_picture(covered):
        print(f"drc_windows: {line}")

    if arguments.table:
        write_table(arguments.table, arguments.title, draws, covered)
        print(f"drc_windows: table written to {arguments.table}")

    failed = [os.path.basename(draw["folder"]) for draw in draws if draw["status"] != "pass" or draw["judged"]]
    if failed:
        fail(f"the DRC check did not pass cleanly in {', '.join(failed)}")
    print(f"drc_windows: pass, {len(draws)} draws cover {len(covered)} of {COLUMNS * ROWS} windows")


if __name__ == "__main__":
    main()
