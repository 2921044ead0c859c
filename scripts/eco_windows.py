# DRC windows of the ECO's changed cells and wires

import argparse
import hashlib
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


def fail(message):
    sys.exit(f"eco_windows: FAIL, {message}")


def read_def(path):
    """Units, die, component and net records by name, and a digest of every line outside COMPONENTS and NETS."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    records = {"COMPONENTS": {}, "NETS": {}}
    rest = hashlib.sha256()
    units = die = None
    section = None
    record = ""
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                section = line.split()[0]
                continue
            if section and line.startswith("END " + section):
                section = None
                continue
            if not section:
                rest.update(line.encode())
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                continue
            record += " " + line.strip()
            if record.endswith(";"):
                words = record.split()
                records[section][words[1]] = " ".join(words[2:])
                record = ""
    components, nets = records["COMPONENTS"], records["NETS"]
    if units is None or die is None or not components or not nets:
        fail(f"{path} has no UNITS, DIEAREA, COMPONENTS or NETS")
    if die[0] != 0 or die[1] != 0:
        fail(f"the die of {path} does not start at the origin")
    return units, die, components, nets, rest.hexdigest()


def wire_boxes(record, units):
    """Boxes in um of every wire segment and via of a routed net record: left, bottom, right, top."""
    boxes = []
    for path in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", record)[1:]:
        points = []
        x = y = None
        for first, second in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x = x if first == "*" else int(first) / units
            y = y if second == "*" else int(second) / units
            if x is None or y is None:
                fail(f"a wire starts with '*' in: {path.strip()}")
            points.append((x, y))
        for start, end in zip(points, points[1:] or points):
            boxes.append((min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])))
    return boxes


def read_sizes(paths):
    """Width and height in um of each LEF macro."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no MACRO SIZE in the LEF files")
    return sizes


def cell_box(record, sizes, units):
    """Box of a placed component in um: left, bottom, right, top."""
    words = record.split()
    master = words[0]
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", record)
    if not place:
        fail(f"component of master {master} is not placed: {record}")
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(place.group(1)) / units, int(place.group(2)) / units
    return left, bottom, left + width, bottom + height


def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check that DRC draws cover every window that the ECO changed.")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of the cells")
    parser.add_argument("--draws", nargs="+", required=True, metavar="OUT_FOLDER",
                        help="--out folders of the DRC draws on the ECO's GDS")
    parser.add_argument("--prefix", help="mark the cells of the second DEF whose names start with this, "
                        "instead of the changes")
    arguments = parser.parse_args()

    # Compare the two layouts
    print(f"eco_windows: reading {arguments.base_def} and {arguments.eco_def}")
    base_units, base_die, base_cells, base_nets, base_rest = read_def(arguments.base_def)
    units, die, eco_cells, eco_nets, eco_rest = read_def(arguments.eco_def)
    if (base_units, base_die) != (units, die):
        fail("the two DEFs have different units or die areas")

    # Every change outside the components and the nets would reach windows that neither marks
    if base_rest != eco_rest:
        fail("the two DEFs differ outside COMPONENTS and NETS, so the changed cells and wires do not bound the change")
    what = "changed"
    changed = sorted(name for name in base_cells.keys() | eco_cells.keys()
                     if base_cells.get(name) != eco_cells.get(name))
    rerouted = sorted(name for name in base_nets.keys() | eco_nets.keys()
                      if base_nets.get(name) != eco_nets.get(name))
    if arguments.prefix:
        what = "spare"
        changed = sorted(name for name in eco_cells if name.startswith(arguments.prefix))
        rerouted = []
        print(f"eco_windows: {len(changed)} cells named {arguments.prefix}*")
    elif not changed and not rerouted:
        fail("the two DEFs have the same components and nets, so there is nothing to place")
    if not changed and not rerouted:
        fail(f"no cell named {arguments.prefix}*")
    print(f"eco_windows: {len(changed)} of {len(eco_cells)} components and {len(rerouted)} of {len(eco_nets)} nets "
          f"{what}")

    # Mark every window that a changed cell or a wire of a changed net, grown by the clip margin, reaches in
    # either layout
    sizes = read_sizes(arguments.lef)
    xs, ys = drc_windows.grid_lines(die[2] / units, die[3] / units)
    margin = drc_windows.MARGIN_UM
    cells_in = {}

    def mark(box, name):
        left, bottom, right, top = box
        first_column = max(0, int(np.searchsorted(xs, left - margin, "right")) - 1)
        last_column = min(drc_windows.COLUMNS - 1, int(np.searchsorted(xs, right + margin, "left")) - 1)
        first_row = max(0, int(np.searchsorted(ys, bottom - margin, "right")) - 1)
        last_row = min(drc_windows.ROWS - 1, int(np.searchsorted(ys, top + margin, "left")) - 1)
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                cells_in.setdefault((column, row), set()).add(name)

    for name in changed:
        for record in (base_cells.get(name), eco_cells.get(name)):
            if record is not None:
                mark(cell_box(record, sizes, units), name)
    for name in rerouted:
        for record in (base_nets.get(name), eco_nets.get(name)):
            if record is not None:
                for box in wire_boxes(record, units):
                    mark(box, "net " + name)
    print(f"eco_windows: the {what} cells and wires reach {len(cells_in)} windows")

    # Place each draw's clips, and hold the draws to the ECO's own layout
    eco_md5 = file_md5(arguments.eco_def)
    draws = {}
    for folder in arguments.draws:
        exported = os.path.join(folder, "layout", "final.def")
        if not os.path.exists(exported) or file_md5(exported) != eco_md5:
            fail(f"{folder} did not check the layout of {arguments.eco_def}")
        result = drc_windows.draw_result(folder)
        if result["status"] != "pass" or result["judged"]:
            fail(f"the DRC check of {folder} did not pass cleanly")
        draws[folder], _ = drc_windows.draw_windows(folder)
        print(f"eco_windows: {folder}: {len(draws[folder])} windows, DRC {result['status']}")

    # Report each window with the draws that cover it
    uncovered = []
    for window in sorted(cells_in):
        covering = [os.path.basename(folder) for folder, windows in draws.items() if window in windows]
        name = drc_windows.window_name(window)
        print(f"eco_windows: {name}: {len(cells_in[window])} {what} cells and nets, covered by "
              f"{', '.join(covering) if covering else 'no draw'}")
        if not covering:
            uncovered.append(name)
    if uncovered:
        fail(f"{len(uncovered)} of {len(cells_in)} windows with {what} cells are in no draw: {' '.join(uncovered)}")
    print(f"eco_windows: pass, {len(changed)} {what} cells and {len(rerouted)} changed nets in {len(cells_in)} windows, "
          f"all covered by {len(draws)} draws")


if __name__ == "__main__":
    main()
