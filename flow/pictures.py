# Layout pictures

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"Pictures: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Input files

def read_lef(paths):
    masters = {}
    directions = {}
    layer = None
    for path in paths:
        master = None
        pin = None
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "size": (0.0, 0.0), "class": "", "outputs": set()}
                masters[words[1]] = master
            elif words[0] == "LAYER" and len(words) == 2 and master is None:
                layer = words[1]
            elif words[0] == "DIRECTION" and master is None and words[1] in ("HORIZONTAL", "VERTICAL"):
                directions[layer] = words[1]
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not master["class"]:
                master["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == master["name"]:
                master = None
    if not masters:
        fail("no MACRO in the LEF files")
    return masters, directions


connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    design = {"components": {}, "nets": [], "rows": [], "gcells": {}}
    section = None
    net = None
    header = None
    lines = read_lines(path)

    # Stop on a file cut short, as one still being written by the flow would be
    if "END DESIGN" not in (line.strip() for line in lines[-5:]):
        fail(f"{path} ends before END DESIGN")
    for number, line in enumerate(lines, start=1):
        try:
            section, net, header = read_def_line(design, line, section, net, header)
        except (ValueError, IndexError):
            fail(f"cannot read line {number} of {path}: {line.strip()[:80]}")
    if "die" not in design or not design["components"] or not design["nets"]:
        fail(f"{path} has no die area, components or nets")
    return design


def read_def_line(design, line, section, net, header):
    if line.startswith("UNITS DISTANCE MICRONS") and int(line.split()[3]) != 1000:
        fail(f"the DEF has {line.split()[3]} units per um, the pictures expect 1000")
    elif line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        design["die"] = tuple(value / 1000 for value in numbers[:4])
    elif line.startswith("ROW "):
        words = line.split()
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        design["rows"].append((x / 1000, y / 1000, (x + count * step) / 1000))
    elif line.startswith("GCELLGRID"):
        words = line.split()
        design["gcells"][words[1]] = (int(words[2]), int(words[4]), int(words[6]))
    elif line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("NETS"):
        section = "nets"
    elif line.startswith("END "):
        section = None
    elif section == "components" and line.startswith("    - "):
        words = line.split()
        if "PLACED" in words or "FIXED" in words:
            at = words.index("(")
            design["components"][words[1]] = (words[2], int(words[at + 1]) / 1000,
                                              int(words[at + 2]) / 1000, words[at + 4])
    elif section == "nets":
        if line.startswith("    - "):
            net = {"name": line.split()[1], "use": "SIGNAL", "wires": []}
            design["nets"].append(net)
            header = line[line.index(net["name"]) + len(net["name"]):]
        elif header is not None:
            header += " " + line
        elif net is not None and net["use"] == "CLOCK":
            net["wires"].append(line)
        if header is not None and ("+" in header or ";" in header):
            connections = header.split("+")[0].split(";")[0]
            net["connections"] = connection_pattern.findall(connections)
            use = re.search(r"\+ USE (\w+)", header)
            if use:
                net["use"] = use.group(1)
            if net["use"] == "CLOCK" and "ROUTED" in header:
                net["wires"].append(header[header.index("+ ROUTED"):])
            header = None
    return section, net, header


def read_pins(path):
    pins = []
    for line in read_lines(path):
        words = line.split()
        if len(words) == 6 and not line.startswith("#"):
            pins.append({"edge": words[0], "port": words[2], "layer": words[3],
                         "x": float(words[4]), "y": float(words[5])})
    if not pins:
        fail(f"no pins in {path}")
    return pins


def read_tracks(path, die):
    tracks = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) < 10 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], (float(value) for value in words[3::2])))
        rows = tracks.setdefault(words[1], {"x": [], "y": []})
        for axis, end in (("x", die[2]), ("y", die[3])):
            offset, pitch = options[f"-{axis}_offset"], options[f"-{axis}_pitch"]
            rows[axis].append(offset + pitch * np.arange(int((end - offset) / pitch) + 1))
    if not tracks:
        fail(f"no make_tracks command in {path}")
    return {layer: {axis: np.unique(np.concatenate(values)) for axis, values in rows.items()}
            for layer, rows in tracks.items()}


def read_guides(path, layers, grid):
    step_x, step_y = grid["X"][2], grid["Y"][2]
    count_x, count_y = grid["X"][1], grid["Y"][1]
    boxes = []
    net = -1
    for line in read_lines(path):
        words = line.split()
        if len(words) == 5:
            if words[4] in layers:
                boxes.append((net, layers.index(words[4]), int(words[0]), int(words[1]), int(words[2]),
                              int(words[3])))
        elif len(words) == 1 and words[0] not in ("(", ")"):
            net += 1
    if not boxes:
        fail(f"no guide boxes in {path}")
    boxes = np.array(boxes, dtype=np.int64)
    low_x = np.minimum(boxes[:, 2] // step_x, count_x - 1)
    low_y = np.minimum(boxes[:, 3] // step_y, count_y - 1)
    high_x = np.minimum((boxes[:, 4] - 1) // step_x, count_x - 1)
    high_y = np.minimum((boxes[:, 5] - 1) // step_y, count_y - 1)
    width = high_x - low_x + 1
    sizes = width * (high_y - low_y + 1)

    # Expand every box into its gcells and count each net once per gcell and layer
    first = np.repeat(np.cumsum(sizes) - sizes, sizes)
    offset = np.arange(sizes.sum()) - first
    owner = np.repeat(np.arange(len(boxes)), sizes)
    cell_x = low_x[owner] + offset % width[owner]
    cell_y = low_y[owner] + offset // width[owner]
    place = (boxes[owner, 1] * count_y + cell_y) * count_x + cell_x
    keys = np.unique(boxes[owner, 0] * (len(layers) * count_y * count_x) + place)
    usage = np.bincount(keys % (len(layers) * count_y * count_x), minlength=len(layers) * count_y * count_x)
    return usage.reshape(len(layers), count_y, count_x), net + 1


# Drawing

# The text point mode is off, because the viewer would otherwise draw a dot at the origin of every label
view_settings = {"background-color": "#ffffff", "grid-visible": "false", "cell-frame": "false",
                 "apply-text-trans": "true", "text-point-mode": "false", "text-lazy-rendering": "false"}

# Bold serif, the stroke font that stays legible at 10 px
text_font = 6


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.view = lay.LayoutView()
        for key, value in view_settings.items():
            self.view.set_config(key, value)
        self.measure = lay.TextInfo(self.view)

    def layer(self, fill, frame=None, hollow=False, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, hollow, width))
        return self.top.shapes(self.layout.layer(number, 0))

    def box(self, shapes, left, bottom, right, top):
        shapes.insert(db.DBox(left, bottom, right, top))

    def line(self, shapes, points, width):
        shapes.insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, shapes, string, x, y, size, align="left", vertical="center", rotation=0):
        text = db.DText(string, db.DTrans(rotation, False, x, y))
        text.size = size
        text.font = text_font
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                       "top": db.VAlign.VAlignTop}[vertical]
        shapes.insert(text)

    def width(self, string, size):
        text = db.DText(string, db.DTrans())
        text.size = size
        text.font = text_font
        return self.measure.bbox(text).width()

    def save(self, path, window, width):
        left, bottom, right, top = window
        height = round(width * (top - bottom) / (right - left))
        view = self.view
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, hollow, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)

        # Draw at twice the size and scale down, which smooths the edges and the text
        pixels = view.get_pixels_with_options(width, height, 2, 2, 0.5, db.DBox(left, bottom, right, top))
        pixels.write_png(path)
        print(f"Pictures: wrote {path}, {width} x {height} px, {os.path.getsize(path) // 1024} KB", flush=True)


def mark_port(drawing, shapes, name, x, size):
    shapes.insert(db.DPolygon([db.DPoint(x, -0.2), db.DPoint(x - 1.8, -3.4), db.DPoint(x + 1.8, -3.4)]))
    drawing.text(shapes, name, x, -4.0, size, "center", "top")


def legend(drawing, entries, left, top, columns, column_width, row_height, size):
    labels = drawing.layer(0x202020)
    for index, (shapes, label) in enumerate(entries):
        x = left + (index % columns) * column_width
        y = top - (index // columns) * row_height
        drawing.box(shapes, x, y - 0.35 * size, x + 1.2 * size, y + 0.35 * size)
        drawing.text(labels, label, x + 1.6 * size, y, size)


# Floorplan by unit

unit_colors = {
    "u_intake": 0x1f77b4, "u_step_table": 0x9ecae1, "u_ready_window": 0xff7f0e, "u_allocator": 0xfdd0a2,
    "u_credits": 0x2ca02c, "u_slot_pool": 0xa1d99b, "u_chunk_table": 0xd62728, "u_request": 0xfc9272,
    "u_stage_buffer": 0x9467bd, "u_dma_rx": 0xbcbddc, "u_link_rx": 0x8c564b, "u_link_tx": 0xd9b38c,
    "u_dma_tx": 0xe377c2, "u_completion": 0xfcc5e5, "u_apb": 0xbcbd22, "u_config": 0xe5e58a,
    "u_core_reset": 0x17becf, "u_apb_reset": 0x9edae5,
}
spare_colors = [0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x3182bd]
clock_color = 0x000000
spare_color = 0xff0000
spare_cells = re.compile(r"spare_(s[0-9]+)_")
unassigned_color = 0xb4b4b4
macro_fill = 0xf4f4f4
macro_names = {"u_state_mem": "state", "u_succ_mem": "succ", "u_chunk_mem0": "chunk0",
               "u_chunk_mem1": "chunk1", "u_settings_mem": "settings"}
pin_groups = [
    ("west", "completions", r"cpl_"), ("west", "DMA send", r"dma_(credit|tx)_"),
    ("west", "DMA receive", r"dma_rx_"), ("west", "DMA read", r"dma_rd_"), ("west", "intake", r"intake_"),
    ("east", "peer credits", r"credit_"), ("east", "link requests", r"link_req_"),
    ("east", "link send", r"link_tx_"), ("east", "link receive", r"link_rx_"),
    ("south", "clk", r"clk$"), ("south", "APB and resets", r"(rst_n|pclk|presetn|apb_)"),
    ("south", "scan", r"(test_mode|scan_)"),
]
skipped_cells = re.compile(r"(FILLER|TAPCELL|PHY_|TAP_)")
clock_cells = re.compile(r"(clkbuf_|clock_trunk)|.*_clock_(buffer|delay)")
vote_fanout_limit = 40
vote_passes = 8


def macro_label(name):
    parts = name.split(".")
    for part in parts:
        if part.startswith("u_pair"):
            return part[2:]
        if part in macro_names:
            return macro_names[part]
    return parts[0]


def draw_macros(drawing, macros, fill, frame, label_color, hollow=False, width=2, halo=True):
    shapes = drawing.layer(fill, frame, hollow, width)
    patches = drawing.layer(0xffffff)
    labels = drawing.layer(label_color)
    for name, (left, bottom, right, top) in macros.items():
        drawing.box(shapes, left, bottom, right, top)
        label = macro_label(name)
        rotation = 1 if top - bottom > right - left else 0
        across, along = (right - left, top - bottom) if rotation else (top - bottom, right - left)
        size = min(4.0, 0.8 * across, 3.4 * 0.9 * along / drawing.width(label, 3.4))
        x, y = (left + right) / 2, (bottom + top) / 2

        # Write a label that would be too small inside the macro at full size on a white patch
        if size < 3.0 and halo:
            size = 3.0
            half = drawing.width(label, size) / 2 + 0.6
            drawing.box(patches, x - half, y - 0.7 * size, x + half, y + 0.7 * size)
        drawing.text(labels, label, x, y, size, "center", "center", rotation)
    return shapes


def place_cells(design, masters):
    cells = {}
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if skipped_cells.match(master) or skipped_cells.match(name):
            continue
        if master not in masters:
            fail(f"no LEF for {master} ({name})")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if masters[master]["class"] == "BLOCK":
            macros[name] = box
        else:
            cells[name] = box
    return cells, macros


def assign_units(design, cells, macros):
    units = {name: name.split(".")[0] for name in macros}
    clock = set()
    for name in cells:
        if spare_cells.match(name):
            continue
        if clock_cells.match(name):
            clock.add(name)
        elif "." in name and name.startswith("u_"):
            units[name] = name.split(".")[0]
    named = len(units) - len(macros)
    print(f"Pictures: {len(cells)} cells, {named} named in a unit, {len(clock)} in the clock tree", flush=True)

    # Link each anonymous cell to the cells on its nets. Clock nets and wide nets such as resets and scan
    # enable are left out, because they join every unit. Members are sorted, because the order of a set of
    # names changes from one Python process to the next, and with it the sums and ties of the votes below.
    neighbours = defaultdict(list)
    for net in design["nets"]:
        if net["use"] != "SIGNAL":
            continue
        members = sorted({instance for instance, _ in net["connections"]
                          if (instance in cells or instance in macros) and instance not in clock})
        if len(members) < 2 or len(members) > vote_fanout_limit:
            continue
        weight = 1.0 / (len(members) - 1)
        for member in members:
            if member not in units:
                neighbours[member].extend((other, weight) for other in members if other != member)

    # Give each anonymous cell the unit that most of its weighted neighbours have, a pass at a time
    open_cells = [name for name in cells if name not in units and name not in clock and not spare_cells.match(name)]
    for number in range(1, vote_passes + 1):
        decided = {}
        for name in open_cells:
            votes = Counter()
            for other, weight in neighbours[name]:
                if other in units:
                    votes[units[other]] += weight
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        units.update(decided)
        open_cells = [name for name in open_cells if name not in decided]
        print(f"Pictures: vote pass {number}, assigned {len(decided)}, left {len(open_cells)}", flush=True)
        if not decided:
            break
    for name in macros:
        del units[name]
    return units, clock, open_cells


def draw_floorplan(design, masters, pins, path, width):
    cells, macros = place_cells(design, masters)
    units, clock, unassigned = assign_units(design, cells, macros)
    die = design["die"]
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows),
            heights[-1] + min(upper - lower for lower, upper in zip(heights, heights[1:])))
    drawing = Drawing()

    # Cells by unit
    names = [name for name in unit_colors if name in set(units.values())]
    names += sorted(set(units.values()) - set(names))
    layers = {}
    for index, unit in enumerate(names):
        layers[unit] = drawing.layer(unit_colors.get(unit, spare_colors[index % len(spare_colors)]))
    grey = drawing.layer(unassigned_color)
    black = drawing.layer(clock_color)
    spares = drawing.layer(spare_color)
    spare_sets = {}
    for name, box in cells.items():
        spare = spare_cells.match(name)
        if spare:
            drawing.box(spares, *box)
            old = spare_sets.get(spare.group(1), box)
            spare_sets[spare.group(1)] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]),
                                          max(old[3], box[3]))
        elif name in clock:
            drawing.box(black, *box)
        else:
            drawing.box(layers[units[name]] if name in units else grey, *box)

    # Ring each spare set, which is too small to see at this scale
    rings = drawing.layer(spare_color, hollow=True, width=2)
    for left, bottom, right, top in spare_sets.values():
        drawing.box(rings, left - 2.0, bottom - 2.0, right + 2.0, top + 2.0)

    # Outlines and macros
    drawing.box(drawing.layer(0x808080, hollow=True), *core)
    drawing.box(drawing.layer(0x000000, hollow=True, width=2), *die)
    macro_shapes = draw_macros(drawing, macros, macro_fill, 0x303030, 0x202020)

    # Pins and their groups on each edge
    tick = 1.2
    size = 3.4
    pin_shapes = drawing.layer(0x404040)
    bracket = drawing.layer(0x404040)
    labels = drawing.layer(0x202020)
    clock_mark = drawing.layer(0xd00000)
    for pin in pins:
        if pin["edge"] == "west":
            drawing.box(pin_shapes, -tick, pin["y"] - 0.03, 0, pin["y"] + 0.03)
        elif pin["edge"] == "east":
            drawing.box(pin_shapes, die[2], pin["y"] - 0.03, die[2] + tick, pin["y"] + 0.03)
        else:
            drawing.box(pin_shapes, pin["x"] - 0.03, -tick, pin["x"] + 0.03, 0)
    groups = []
    for edge, label, pattern in pin_groups:
        members = [pin for pin in pins if pin["edge"] == edge and re.match(pattern, pin["port"])]
        if not members:
            fail(f"no pin of the {label} group on the {edge} edge")
        along = [pin["x"] if edge == "south" else pin["y"] for pin in members]
        groups.append([edge, label, members, min(along), max(along), (min(along) + max(along)) / 2])
    grouped = sum(len(group[2]) for group in groups)
    if grouped != len(pins):
        print(f"Pictures: {len(pins) - grouped} of {len(pins)} pins are in no labelled group", flush=True)

    # Push the labels of small neighbouring groups apart
    for edge in ("west", "east"):
        previous = -1e9
        for group in sorted((group for group in groups if group[0] == edge), key=lambda group: group[5]):
            group[5] = max(group[5], previous + 1.3 * size)
            previous = group[5]

    for edge, label, members, low, high, middle in groups:
        inset = min(0.5, (high - low) / 4)
        low, high = low + inset, high - inset
        if label == "clk":
            mark_port(drawing, clock_mark, label, members[0]["x"], size)
        elif edge == "west":
            drawing.box(bracket, -2.4, low, -1.8, high)
            drawing.text(labels, label, -3.4, middle, size, "right")
        elif edge == "east":
            drawing.box(bracket, die[2] + 1.8, low, die[2] + 2.4, high)
            drawing.text(labels, label, die[2] + 3.4, middle, size)
        else:
            drawing.box(bracket, low, -2.4, high, -1.8)
            drawing.text(labels, label, middle, -3.4, size, "center", "top")

    title = drawing.layer(0x000000)
    drawing.text(title, f"aulla_ccs floorplan, die {die[2]:.1f} x {die[3]:.1f} um, cells coloured by unit",
                 0, die[3] + 4.0, 3.6, "left", "center")

    # Legend
    entries = [(layers[unit], unit) for unit in names]
    entries += [(black, "clock tree"), (spares, f"spare sets ({len(spare_sets)})"), (grey, "unassigned"),
                (macro_shapes, "macro")]
    left = -4.4 - max(drawing.width(group[1], size) for group in groups if group[0] == "west")
    right = die[2] + 4.4 + max(drawing.width(group[1], size) for group in groups if group[0] == "east")
    columns = 6
    rows_used = (len(entries) + columns - 1) // columns
    legend(drawing, entries, left + 2.0, -12.0, columns, (right - left - 4.0) / columns, 1.5 * size, size)
    window = (left, -12.0 - 1.5 * size * rows_used, right, die[3] + 8.0)
    drawing.save(path, window, width)
    print(f"Pictures: floorplan, {len(units)} cells in {len(names)} units, {len(unassigned)} unassigned", flush=True)


# Clock tree

layer_colors = {"M4": 0x1f77b4, "M5": 0x2ca02c, "M6": 0xff7f0e, "M7": 0xd62728}
low_layer_color = 0xc4c4c4


def trace_clock(design, masters, port):
    nets = {net["name"]: net for net in design["nets"] if net["use"] == "CLOCK"}
    driven = defaultdict(list)
    for net in nets.values():
        for instance, pin in net["connections"]:
            master = design["components"].get(instance, ("",))[0]
            if instance != "PIN" and pin in masters.get(master, {"outputs": ()})["outputs"]:
                driven[instance].append(net["name"])

    # Walk from the port through every cell that drives another clock net
    tree = [name for name, net in nets.items() if ("PIN", port) in net["connections"]]
    drivers = set()
    for name in tree:
        for instance, pin in nets[name]["connections"]:
            for child in driven.get(instance, ()):
                if child not in tree:
                    tree.append(child)
                    drivers.add(instance)
    return [nets[name] for name in tree], drivers


def wire_segments(net):
    segments = []
    for line in net["wires"]:
        match = re.search(r"(?:ROUTED|NEW)\s+(\w+)(.*)", line)
        if not match or "RECT" in match.group(2):
            continue
        points = []
        for x, y in point_pattern.findall(match.group(2)):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x) / 1000, previous[1] if y == "*" else int(y) / 1000))
        segments.extend((match.group(1), start, end) for start, end in zip(points, points[1:]))
    return segments


def draw_clock_tree(design, masters, pins, path, width, port="clk"):
    nets, drivers = trace_clock(design, masters, port)
    if len(nets) < 2:
        fail(f"no clock tree below the port {port}")
    _, macros = place_cells(design, masters)
    die = design["die"]
    drawing = Drawing()
    draw_macros(drawing, macros, 0xffffff, 0xb0b0b0, 0xb0b0b0, hollow=True, width=1, halo=False)
    drawing.box(drawing.layer(0x000000, hollow=True, width=2), *die)

    # Wires, the upper layers on top
    segments = [segment for net in nets for segment in wire_segments(net)]
    if not segments:
        fail(f"the clock nets of {port} have no routed wires")
    lengths = Counter()
    layers = {layer: drawing.layer(low_layer_color) for layer in ("M1", "M2", "M3")}
    layers.update({layer: drawing.layer(color) for layer, color in layer_colors.items()})
    for layer, start, end in segments:
        drawing.line(layers[layer], [start, end], 0.3)
        lengths[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])

    # Buffers and gates as marks of a fixed size
    marks = {"buffer": drawing.layer(0x000000), "gate": drawing.layer(0xc000c0)}
    for name in drivers:
        master, x, y, _ = design["components"][name]
        cell_width, cell_height = masters[master]["size"]
        kind = "gate" if master.startswith("ICG") else "buffer"
        half = 1.6 if name.startswith("clock_trunk") else 0.8
        drawing.box(marks[kind], x + cell_width / 2 - half, y + cell_height / 2 - half,
                    x + cell_width / 2 + half, y + cell_height / 2 + half)

    # Clock port
    size = 3.4
    port_pin = next((pin for pin in pins if pin["port"] == port), None)
    if port_pin is None:
        fail(f"no pin {port} in the pin list")
    mark_port(drawing, drawing.layer(0xd00000), port, port_pin["x"], size)

    gates = sum(1 for name in drivers if design["components"][name][0].startswith("ICG"))
    total = sum(lengths.values()) / 1000
    title = drawing.layer(0x000000)
    drawing.text(title, f"{port} tree: {len(nets)} nets, {len(drivers) - gates} buffers, {gates} clock gates, "
                 f"{total:.2f} mm of wire", 0, die[3] + 4.0, 3.6)
    entries = [(layers[layer], f"{layer}, {lengths[layer] / 1000:.2f} mm") for layer in layer_colors]
    entries += [(layers["M1"], f"M1 to M3, {sum(lengths[layer] for layer in ('M1', 'M2', 'M3')) / 1000:.2f} mm"),
                (marks["buffer"], "buffer"), (marks["gate"], "clock gate")]
    left, right = -6.0, die[2] + 6.0
    columns = 3
    rows_used = (len(entries) + columns - 1) // columns
    legend(drawing, entries, left + 2.0, -11.0, columns, (right - left - 4.0) / columns, 1.5 * size, size)
    drawing.save(path, (left, -11.0 - 1.5 * size * rows_used, right, die[3] + 8.0), width)
    print(f"Pictures: clock tree of {port}, {len(nets)} nets, {len(drivers)} drivers, {total:.2f} mm", flush=True)


# Congestion

heat_colors = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4d0019]
overflow_color = 0x2b0a3d
guide_layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def gcell_capacity(tracks, directions, grid, die):
    edges_x = np.append(np.arange(grid["X"][1]) * grid["X"][2] / 1000, die[2])
    edges_y = np.append(np.arange(grid["Y"][1]) * grid["Y"][2] / 1000, die[3])
    capacity = []
    for layer in guide_layers:
        if layer not in tracks or layer not in directions:
            fail(f"no tracks or direction for {layer}")
        if directions[layer] == "HORIZONTAL":
            counts = np.histogram(tracks[layer]["y"], edges_y)[0]
            capacity.append(np.repeat(counts[:, None], len(edges_x) - 1, axis=1))
        else:
            counts = np.histogram(tracks[layer]["x"], edges_x)[0]
            capacity.append(np.repeat(counts[None, :], len(edges_y) - 1, axis=0))
    return np.array(capacity, dtype=float)


def draw_congestion(design, masters, directions, tracks, guide, path, width):
    die = design["die"]
    grid = design["gcells"]
    if "X" not in grid or "Y" not in grid:
        fail("the DEF has no GCELLGRID")
    usage, net_count = read_guides(guide, guide_layers, grid)
    capacity = gcell_capacity(tracks, directions, grid, die)
    ratio = np.divide(usage, capacity, out=np.zeros_like(capacity), where=capacity > 0)
    print(f"Pictures: {net_count} nets in the guides, gcells of {grid['X'][2] / 1000:.2f} um", flush=True)
    for index, layer in enumerate(guide_layers):
        print(f"Pictures: {layer} mean {100 * ratio[index].mean():.1f}%, peak {100 * ratio[index].max():.0f}%, "
              f"{int((ratio[index] > 1).sum())} gcells over 100%", flush=True)
    _, macros = place_cells(design, masters)

    # Draw the layer with the highest mean usage
    busiest = int(np.argmax(ratio.mean(axis=(1, 2))))
    layer = guide_layers[busiest]
    values = ratio[busiest]
    drawing = Drawing()
    scale_layers = [drawing.layer(color) for color in heat_colors + [overflow_color]]
    frames = drawing.layer(0x000000, hollow=True, width=1)
    peak_mark = drawing.layer(0x00a0ff, hollow=True, width=2)
    halo = drawing.layer(0xffffff)
    labels = drawing.layer(0x202020)
    size = 3.4
    edges_x = [x * grid["X"][2] for x in range(grid["X"][1])] + [round(die[2] * 1000)]
    edges_y = [y * grid["Y"][2] for y in range(grid["Y"][1])] + [round(die[3] * 1000)]
    bins = np.minimum(np.ceil(values * len(heat_colors)).astype(int), len(heat_colors) + 1)
    for index, shapes in enumerate(scale_layers, start=1):
        region = db.Region()
        for row, column in zip(*np.nonzero(bins == index)):
            region.insert(db.Box(edges_x[column], edges_y[row], edges_x[column + 1], edges_y[row + 1]))
        region.merge()
        shapes.insert(region)
    drawing.box(frames, *die)
    for box in macros.values():
        drawing.box(frames, *box)

    # Peak gcell
    row, column = np.unravel_index(np.argmax(values), values.shape)
    x = (edges_x[column] + edges_x[column + 1]) / 2000
    y = (edges_y[row] + edges_y[row + 1]) / 2000
    peak = f"{100 * values[row, column]:.0f}%"
    drawing.box(peak_mark, x - 2.0, y - 2.0, x + 2.0, y + 2.0)
    text = f"peak {peak}, {usage[busiest, row, column]} nets on {capacity[busiest, row, column]:.0f} tracks"
    half = drawing.width(text, size) / 2 + 0.8
    middle = y - 2.6 - 0.7 * size if y > 20.0 else y + 2.6 + 0.7 * size
    drawing.box(halo, x - half, middle - 0.7 * size, x + half, middle + 0.7 * size)
    drawing.text(labels, text, x, middle, size, "center", "center")
    over = int((values > 1).sum())
    drawing.text(labels, f"{layer} guide usage, nets per track in each {grid['X'][2] / 1000:.2f} um gcell: "
                 f"mean {100 * values.mean():.0f}%, "
                 f"{over} gcells over 100%", 0, die[3] + 4.0, 3.6)

    # Colour scale over a table of all layers
    left = die[2] + 5.0
    step = 10.0
    bottom = die[3] - 8.0 - step * len(scale_layers)
    drawing.text(labels, "nets / tracks", left, die[3] - 4.0, size)
    for index, shapes in enumerate(scale_layers):
        drawing.box(shapes, left, bottom + index * step, left + 5.0, bottom + (index + 1) * step)
    for index in range(0, len(heat_colors) + 1, 2):
        drawing.text(labels, f"{100 * index // len(heat_colors)}%", left + 6.5, bottom + index * step, size)
    drawing.text(labels, "over", left + 6.5, bottom + (len(heat_colors) + 0.5) * step, size)
    row_height = 1.3 * size
    mean_right = left + drawing.width("layer", size) + 3.0 + drawing.width("mean", size)
    peak_right = mean_right + 4.0 + drawing.width("peak", size)
    top = bottom - 2.5 * size
    drawing.text(labels, "layer", left, top, size)
    drawing.text(labels, "mean", mean_right, top, size, "right")
    drawing.text(labels, "peak", peak_right, top, size, "right")
    for index, name in enumerate(guide_layers):
        y = top - (index + 1) * row_height
        drawing.text(labels, name, left, y, size)
        drawing.text(labels, f"{100 * ratio[index].mean():.0f}%", mean_right, y, size, "right")
        drawing.text(labels, f"{100 * ratio[index].max():.0f}%", peak_right, y, size, "right")
    right = max(left + drawing.width("nets / tracks", size), peak_right) + 2.0
    drawing.save(path, (-4.0, -4.0, right, die[3] + 8.0), width)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan, clock tree and congestion of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--floorplan")
    parser.add_argument("--clock-tree")
    parser.add_argument("--congestion")
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()
    if not arguments.platform:
        fail("give --platform or set PLATFORM_DIR")

    platform = arguments.platform
    lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lef_files += [f"{platform}/lef/{name}.lef" for name in
                  ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x28")]
    masters, directions = read_lef(lef_files)
    print(f"Pictures: {len(masters)} masters from {len(lef_files)} LEF files", flush=True)
    design = read_def(arguments.def_file)
    print(f"Pictures: read {arguments.def_file}, {len(design['components'])} components, "
          f"{len(design['nets'])} nets", flush=True)
    pins = read_pins(arguments.pins)

    if arguments.floorplan:
        draw_floorplan(design, masters, pins, arguments.floorplan, arguments.width)
    if arguments.clock_tree:
        draw_clock_tree(design, masters, pins, arguments.clock_tree, arguments.width)
    if arguments.congestion:
        tracks = read_tracks(f"{platform}/openRoad/make_tracks.tcl", design["die"])
        draw_congestion(design, masters, directions, tracks, arguments.guide, arguments.congestion, arguments.width)


if __name__ == "__main__":
    main()
