#!/usr/bin/env python3
# =============================================================================
# unit_image.py : unit, clock tree and routing density pictures
# =============================================================================

# Run as: $PYTHON_EXE scripts/unit_image.py build/flow/results/asap7/coloane_red/eco/6_final.def build/pictures
# An ECO's added cells: --eco-start START.def on the ECO's own DEF
# Spare cell groups (spares.png) are drawn whenever the DEF has spare cells.
# A metal-only ECO's used spares and rerouted nets: --used USED.tsv --touched
# TOUCHED.txt on the ECO's own DEF (status.png)

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LEF_FOLDER = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
TECH_LEF   = "asap7_tech_1x_201209.lef"
SCRIPT     = "scripts/unit_image.py"

# =============================================================================
# Units and colours
# =============================================================================

UNITS = {
    "ingress":    0x1f77b4,
    "table_unit": 0x8c564b,
    "lane[0]":    0xa6d96a,
    "lane[1]":    0x1a9850,
    "lane[2]":    0xd9f0a3,
    "lane[3]":    0x006837,
    "lane[4]":    0x66c2a5,
    "lane[5]":    0x00441b,
    "lane[6]":    0x99d8c9,
    "lane[7]":    0x2b8c7e,
    "bank_0":     0xd62728,
    "bank_1":     0xe377c2,
    "forward":    0x9467bd,
    "rounding":   0xe6ab02,
    "egress":     0xff7f0e,
    "registers":  0x17becf,
    "reset":      0x000000,
}

CLOCK_GREY  = 0x6e6e6e
BUFFER_GREY = 0xa8a8a8
FILL_GREY   = 0xe4e4e4
NOTCH_GREY  = 0xbdbdbd
INK         = 0x000000

# Physical-only cells, and the names the flow gives to cells it inserts.
PHYSICAL  = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")
CLOCK     = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|clone_clk|split_clk)")
HOLD      = re.compile(r"^hold\d+$")
REPAIR    = re.compile(r"^(place|rebuffer|clone|wire|input|output|load_slew|split|max_length|scan_out_buffer_)\d*")
LOGIC     = re.compile(r"^_\d+_$")
ECO_CELL  = re.compile(r"^release_eco\.")
SPARE     = re.compile(r"^spare_(g\d+)_")
UNIT_NAME = re.compile(r"^(lane\[\d+\]|[a-z][a-z0-9_]*)\.")

OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}
SCAN_PINS   = {"SI", "SE"}
ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NEW"}

# =============================================================================
# Colour maps
# =============================================================================


HEAT   = [0xffffff, 0xffe66e, 0xf05a1e, 0x6e0014]
PLASMA = [0x0d0887, 0x4c02a1, 0x7e03a8, 0xa82296, 0xcb4679, 0xe56b5d, 0xf89441, 0xfdc328]


def color_map(stops, fraction):
    """Colour at a fraction from 0 to 1 along evenly spaced stops."""
    position = (len(stops) - 1) * max(0.0, min(1.0, fraction))
    low = min(int(position), len(stops) - 2)
    share = position - low
    parts = [[(color >> shift) & 0xff for shift in (16, 8, 0)] for color in stops[low:low + 2]]
    red, green, blue = [round(a + (b - a) * share) for a, b in zip(*parts)]
    return (red << 16) | (green << 8) | blue


# =============================================================================
# LEF and DEF reading
# =============================================================================


def read_lef_sizes(folder):
    sizes = {}
    for lef in sorted(folder.glob("*.lef")):
        macro = None
        for line in lef.open():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_layer_directions(path):
    directions = {}
    layer = None
    for line in path.open():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "DIRECTION":
            directions[layer] = words[1]
    return directions


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.tracks = defaultdict(list)
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wires = defaultdict(list)
        self.cell_outputs = defaultdict(list)


def route_points(words):
    """Points of one ROUTED or NEW statement, with '*' resolved."""
    points = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "RECT" or word == ";":
            break
        if word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index = close
        index += 1
    return points


def read_def(path):
    design = Design()
    section = None
    statement = []
    net = None

    for line in open(path):
        words = line.split()
        if not words:
            continue

        if section is None:
            if words[0] == "UNITS":
                design.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "TRACKS":
                design.tracks[words[8]].append((words[1], int(words[2]), int(words[4]), int(words[6])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
            continue

        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS":
            statement.extend(words)
            if words[-1] != ";":
                continue
            name, master = statement[1], statement[2]
            for keyword in ("PLACED", "FIXED"):
                if keyword in statement:
                    at = statement.index(keyword)
                    design.components[name.replace("\\", "")] = (
                        master, int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            statement = []

        elif section == "PINS":
            if words[0] == "-":
                net = words[1]
                design.pins[net] = {"use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
            elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                design.pins[net]["at"] = (int(words[3]), int(words[4]))

        elif section == "BLOCKAGES":
            if "RECT" in words:
                at = words.index("RECT")
                design.blockages.append(tuple(int(words[at + offset]) for offset in (2, 3, 6, 7)))

        elif section == "NETS":
            if words[0] == "-":
                net = {"name": words[1].replace("\\", ""), "pins": [], "use": "SIGNAL", "header": True}
                design.nets[net["name"]] = net
                words = words[2:]
            if net["header"]:
                index = 0
                while index < len(words):
                    if words[index] == "(":
                        net["pins"].append((words[index + 1].replace("\\", ""), words[index + 2]))
                        index += 4
                        continue
                    if words[index] == "USE":
                        net["use"] = words[index + 1]
                    if words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        net["header"] = False
                        break
                    index += 1
            start = next((index for index, word in enumerate(words[:2]) if word in ROUTE_WORDS), None)
            if start is not None:
                points = route_points(words[start + 2:])
                for first, second in zip(points, points[1:]):
                    design.wires[words[start + 1]].append((net["name"], *first, *second))

    for net in design.nets.values():
        for inst, pin in net["pins"]:
            if pin in OUTPUT_PINS:
                design.cell_outputs[inst].append(net["name"])
    return design


# =============================================================================
# Instance classes and units
# =============================================================================


def instance_class(name, master):
    if master.startswith("fakeregfile"):
        return "macro"
    if PHYSICAL.match(name):
        return "physical"
    if CLOCK.match(name):
        return "clock"
    if ECO_CELL.match(name):
        return "logic"
    if UNIT_NAME.match(name):
        return "unit"
    if master.startswith("ICG"):
        return "clock"
    if HOLD.match(name):
        return "hold"
    if LOGIC.match(name):
        return "logic"
    if REPAIR.match(name):
        return "repair"
    return "other"


def unit_of(name):
    found = UNIT_NAME.match(name)
    return found.group(1) if found else None


def assign_units(design, classes):
    """Unit of every cell: by name prefix, else by majority over its nets."""
    units = {}
    for name, kind in classes.items():
        if kind in ("unit", "macro"):
            units[name] = unit_of(name)
    unknown = sorted({unit for unit in units.values() if unit not in UNITS})
    if unknown:
        sys.exit(f"unit_image: unit prefixes without a colour: {' '.join(unknown)}")

    # Votes run over ordinary signal nets only. Scan, reset and enable nets
    # span the whole block and would pull every cell to the biggest unit.
    cell_nets = defaultdict(list)
    net_votes = {}
    for net in design.nets.values():
        if net["use"] != "SIGNAL" or len(net["pins"]) > 24:
            continue
        members = [inst for inst, pin in net["pins"] if inst != "PIN" and pin not in SCAN_PINS]
        if len(members) < 2:
            continue
        seed = unit_of(net["name"])
        net_votes[net["name"]] = (members, seed if seed in UNITS else None)
        for inst in members:
            cell_nets[inst].append(net["name"])

    # Buffers take part so that votes pass through them, and are drawn
    # neutral afterwards all the same.
    open_cells = {name for name, kind in classes.items()
                  if kind in ("logic", "hold", "repair", "other") and name in cell_nets}
    rounds = 0
    while open_cells:
        rounds += 1
        decided = {}
        for name in open_cells:
            votes = Counter()
            for net_name in cell_nets[name]:
                members, seed = net_votes[net_name]
                if seed:
                    votes[seed] += 1
                for inst in members:
                    if inst in units:
                        votes[units[inst]] += 1
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        if not decided:
            break
        units.update(decided)
        open_cells -= decided.keys()
    return units, rounds, len(open_cells)


# =============================================================================
# Clock tree levels
# =============================================================================


def clock_levels(design, root="clk"):
    """Level of every clock net, counted in cells from the clock port, and
    the nets that feed further clock cells."""
    if design.nets.get(root, {}).get("use") != "CLOCK":
        sys.exit(f"unit_image: no clock net {root}")
    inst_pins = defaultdict(list)
    for net in design.nets.values():
        if net["use"] == "CLOCK":
            for inst, pin in net["pins"]:
                inst_pins[inst].append((pin, net["name"]))
    levels = {root: 0}
    branches = set()
    frontier = [root]
    while frontier:
        following = []
        for net_name in frontier:
            for inst, pin in design.nets[net_name]["pins"]:
                if inst == "PIN" or pin in OUTPUT_PINS:
                    continue
                for out_pin, out_net in inst_pins.get(inst, []):
                    if out_pin in OUTPUT_PINS and out_net not in levels:
                        levels[out_net] = levels[net_name] + 1
                        following.append(out_net)
                        branches.add(net_name)
        frontier = following
    return levels, branches


# =============================================================================
# Routing density
# =============================================================================


def density_map(design, directions, tile, layers):
    """Signal wire length over track length in each tile, all layers added."""
    x0, y0, x1, y1 = design.die
    columns = -(-(x1 - x0) // tile)
    rows = -(-(y1 - y0) // tile)
    used = [[0.0] * columns for _ in range(rows)]
    capacity = 0.0

    for layer in layers:
        axis = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
        extent = (y1 - y0) if axis == "Y" else (x1 - x0)
        count = sum(entry[2] for entry in design.tracks[layer] if entry[0] == axis)
        if not count:
            sys.exit(f"unit_image: no {axis} tracks on {layer}")
        capacity += tile * tile * count / extent

        for net_name, xa, ya, xb, yb in design.wires[layer]:
            if design.nets[net_name]["use"] not in ("SIGNAL", "CLOCK"):
                continue
            if ya == yb:
                low, high, fixed, along_x = min(xa, xb), max(xa, xb), ya, True
            else:
                low, high, fixed, along_x = min(ya, yb), max(ya, yb), xa, False
            origin = x0 if along_x else y0
            cross = min(((fixed - (y0 if along_x else x0)) // tile), (rows if along_x else columns) - 1)
            position = low
            while position < high:
                index = (position - origin) // tile
                edge = min(high, origin + (index + 1) * tile)
                if along_x:
                    used[cross][min(index, columns - 1)] += edge - position
                else:
                    used[min(index, rows - 1)][cross] += edge - position
                position = edge

    return [[value / capacity for value in row] for row in used]


# =============================================================================
# Drawing
# =============================================================================


class Picture:
    """Layout of coloured layers, drawn in order, with a legend column."""

    def __init__(self, design, width, legend_px=190):
        self.design = design
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design.dbu
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.legend = []
        self.labels = []
        self.width = width
        x0, y0, x1, y1 = design.die
        margin = 0.03 * (x1 - x0)
        self.scale = (width - legend_px) / ((x1 - x0) + 2 * margin)
        self.pixel = 1.0 / self.scale
        self.box = db.Box(int(x0 - margin), int(y0 - margin - 22 * self.pixel),
                          int(x1 + margin + legend_px * self.pixel), int(y1 + margin + 22 * self.pixel))
        self.height = int(round(self.box.height() * self.scale))

    def layer(self, color, frame=None, pattern=0, line=1):
        index = len(self.styles) + 1
        layer = self.layout.layer(index, 0)
        self.styles.append((index, color, color if frame is None else frame, pattern, line))
        return self.top.shapes(layer)

    def add_legend(self, label, color, frame=None, pattern=0, line=1):
        self.legend.append((label, color, frame, pattern, line))

    def label_box(self, string, x, y):
        half_width = (4 * len(string) + 3) * self.pixel
        half_height = 7 * self.pixel
        return db.Box(int(x - half_width), int(y - half_height), int(x + half_width), int(y + half_height))

    def add_label(self, string, places):
        """Label at the first of the places that keeps clear of other labels."""
        x0, y0, x1, y1 = self.design.die
        for x, y in places:
            box = self.label_box(string, x, y)
            box = box.moved(max(0, x0 - box.left) - max(0, box.right - x1), 0)
            if not any(box.overlaps(other) for other, _ in self.labels):
                self.labels.append((box, string))
                return

    def draw_legend(self, title, footer):
        x0, y0, x1, y1 = self.design.die
        margin = 0.03 * (x1 - x0)
        step = 15 * self.pixel
        swatch = 10 * self.pixel
        left = x1 + margin + 10 * self.pixel
        texts = [(title, x0, y1 + margin + 11 * self.pixel), (footer, x0, y0 - margin - 11 * self.pixel)]
        for row, (label, color, frame, pattern, line) in enumerate(self.legend):
            y = y1 - row * step
            shapes = self.layer(color, frame, pattern, line)
            shapes.insert(db.Box(int(left), int(y - swatch), int(left + swatch), int(y)))
            texts.append((label, left + swatch + 5 * self.pixel, y - swatch / 2))

        # Labels sit on a white box so that they read over any fill.
        backing = self.layer(0xffffff, INK)
        for box, string in self.labels:
            backing.insert(box)
            texts.append((string, box.left + 3 * self.pixel, box.center().y))

        # A text layer with a white frame, or every text shows a dot at its origin.
        ink = self.layer(INK, 0xffffff)
        for string, x, y in texts:
            text = db.Text(string, db.Trans(int(x), int(y)))
            text.valign = db.VAlign.VAlignCenter
            ink.insert(text)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("text-color", "#000000")
        view.set_config("drawing-workers", "1")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, color, frame, pattern, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{index}/0@1"
            node.fill_color = color
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(str(path), self.width, self.height, 1, 1, 0,
                                     self.box.to_dtype(self.layout.dbu), False)


def cell_box(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + int(round(width * design.dbu)), y + int(round(height * design.dbu)))


def core_outline(design):
    """The L: die less the notch blockage."""
    region = db.Region(db.Box(*design.die))
    for blockage in design.blockages:
        region -= db.Region(db.Box(*blockage))
    return region


def draw_frame(picture, with_notch=True):
    design = picture.design
    if with_notch:
        notch = picture.layer(NOTCH_GREY, NOTCH_GREY, 9)
        for blockage in design.blockages:
            notch.insert(db.Box(*blockage))
    picture.layer(INK, INK, 1, 2).insert(core_outline(design).edges())


def draw_pins(picture):
    design = picture.design
    marks = picture.layer(INK)
    half = 2.5 * picture.pixel
    for pin in design.pins.values():
        if "at" not in pin or pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["at"]
        marks.insert(db.Box(int(x - half), int(y - half), int(x + half), int(y + half)))


def draw_macros(picture, sizes, classes, units, filled=True):
    design = picture.design
    for name, kind in sorted(classes.items()):
        if kind != "macro":
            continue
        color = UNITS[units[name]]
        shapes = picture.layer(color if filled else 0xffffff, INK, 5 if filled else 1, 2)
        shapes.insert(cell_box(design, sizes, name))


# =============================================================================
# Pictures
# =============================================================================


def unit_picture(design, sizes, classes, units, width, source):
    picture = Picture(design, width)
    draw_frame(picture)

    groups = defaultdict(list)
    for name, kind in classes.items():
        if kind == "macro":
            continue
        if kind == "physical":
            groups["fill"].append(name)
        elif kind == "clock":
            groups["clock"].append(name)
        elif kind in ("hold", "repair", "other") or units.get(name) is None:
            groups["buffer"].append(name)
        else:
            groups[units[name]].append(name)

    for group, color in (("fill", FILL_GREY), ("buffer", BUFFER_GREY), ("clock", CLOCK_GREY)):
        shapes = picture.layer(color)
        for name in groups[group]:
            shapes.insert(cell_box(design, sizes, name))
    for unit, color in UNITS.items():
        shapes = picture.layer(color)
        for name in groups[unit]:
            shapes.insert(cell_box(design, sizes, name))

    draw_macros(picture, sizes, classes, units)
    draw_pins(picture)
    draw_frame(picture, with_notch=False)

    # One label for each group of macros.
    macro_places = defaultdict(list)
    for name, kind in sorted(classes.items()):
        if kind == "macro":
            center = cell_box(design, sizes, name).center()
            macro_places[units[name]].append((center.x, center.y))
    for unit, places in macro_places.items():
        picture.add_label(unit, places)

    # Each unit is named where its cells are densest, smallest units first.
    tile = int(6 * design.dbu)
    for unit in sorted(UNITS, key=lambda unit: len(groups[unit])):
        tiles = Counter()
        for name in groups[unit]:
            center = cell_box(design, sizes, name).center()
            tiles[(center.x // tile, center.y // tile)] += 1
        places = [((column + 0.5) * tile, (row + 0.5) * tile) for (column, row), _ in tiles.most_common(40)]
        picture.add_label(unit, places)

    for unit, color in UNITS.items():
        picture.add_legend(f"{unit} ({len(groups[unit])})", color)
    picture.add_legend("SRAM macro", 0xffffff, INK, 5, 2)
    picture.add_legend(f"clock tree ({len(groups['clock'])})", CLOCK_GREY)
    picture.add_legend(f"hold, repair ({len(groups['buffer'])})", BUFFER_GREY)
    picture.add_legend("fill, tap", FILL_GREY)
    picture.add_legend("notch (replicator)", NOTCH_GREY, NOTCH_GREY, 9)
    picture.add_legend("port pin", INK)
    picture.draw_legend("coloane_red placement by unit, power grid hidden", source)
    return picture


def clock_picture(design, sizes, classes, units, levels, branches, width, source):
    picture = Picture(design, width)
    draw_frame(picture)

    sinks = picture.layer(0xc9d3e6)
    others = picture.layer(0xeeeeee)
    for name, kind in classes.items():
        if kind == "physical" or kind == "macro":
            continue
        master = design.components[name][0]
        target = sinks if "DFF" in master else others
        target.insert(cell_box(design, sizes, name))
    draw_macros(picture, sizes, classes, units, filled=False)

    def draw_nets(shapes, chosen, half_width):
        for wires in design.wires.values():
            for net_name, xa, ya, xb, yb in wires:
                if net_name in chosen:
                    shapes.insert(db.Box(min(xa, xb) - half_width, min(ya, yb) - half_width,
                                         max(xa, xb) + half_width, max(ya, yb) + half_width))

    # Leaf nets first and thin, then the branches from the deepest level up,
    # so that the trunk stays on top.
    leaves = {name for name in levels if name not in branches}
    draw_nets(picture.layer(0xf0a8a0), leaves, max(1, int(0.5 * picture.pixel)))
    picture.add_legend(f"leaf nets ({len(leaves)})", 0xf0a8a0)
    picture.add_legend("branches by level", 0xffffff, 0xffffff)
    depth = max(levels[name] for name in branches)
    for level in range(depth, -1, -1):
        chosen = {name for name in branches if levels[name] == level}
        width_px = 2.0 if level < depth / 2 else 1.0
        draw_nets(picture.layer(color_map(PLASMA, level / depth)), chosen, max(1, int(width_px * picture.pixel)))
    for level in range(depth + 1):
        count = sum(1 for name in branches if levels[name] == level)
        picture.add_legend(f"level {level} ({count})", color_map(PLASMA, level / depth))

    buffers = picture.layer(INK)
    gates = picture.layer(0x00c0c0, INK)
    counts = Counter()
    for name, kind in classes.items():
        if kind not in ("clock", "unit"):
            continue
        if not any(net_name in levels for net_name in design.cell_outputs.get(name, ())):
            continue
        master = design.components[name][0]
        center = cell_box(design, sizes, name).center()
        half = (2.5 if master.startswith("ICG") else 1.5) * picture.pixel
        mark = db.Box(int(center.x - half), int(center.y - half), int(center.x + half), int(center.y + half))
        if master.startswith("ICG"):
            gates.insert(mark)
            counts["gate"] += 1
        else:
            buffers.insert(mark)
            counts["buffer"] += 1

    clock = design.pins.get("clk", {}).get("at")
    if clock:
        picture.add_label("clk", [(clock[0], clock[1] + 10 * picture.pixel)])
    draw_frame(picture, with_notch=False)
    picture.add_legend(f"clock buffer ({counts['buffer']})", INK)
    picture.add_legend(f"clock gate ({counts['gate']})", 0x00c0c0, INK)
    picture.add_legend("flip-flop", 0xc9d3e6)
    picture.add_legend("SRAM macro", 0xffffff, INK, 1, 2)
    picture.add_legend("notch (replicator)", NOTCH_GREY, NOTCH_GREY, 9)
    picture.draw_legend("coloane_red clock tree, levels counted from the clk port", source)
    return picture


def density_picture(design, sizes, classes, units, directions, width, source, tile_um=2.0):
    layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
    tile = int(tile_um * design.dbu)
    density = density_map(design, directions, tile, layers)
    picture = Picture(design, width)

    x0, y0, _, _ = design.die
    top = max(max(row) for row in density)
    bins = [0.05 * step for step in range(13)]
    shapes_by_bin = [picture.layer(color_map(HEAT, value / bins[-1])) for value in bins]
    outline = core_outline(design)
    for row, values in enumerate(density):
        for column, value in enumerate(values):
            tile_box = db.Box(x0 + column * tile, y0 + row * tile, x0 + (column + 1) * tile, y0 + (row + 1) * tile)
            if not outline.interacting(db.Region(tile_box)).is_empty() and value > 0:
                shapes_by_bin[min(int(value / bins[1]), len(bins) - 1)].insert(tile_box)
    draw_frame(picture)
    draw_macros(picture, sizes, classes, units, filled=False)

    for index, value in enumerate(bins):
        label = f"{value:.0%} and above" if index == len(bins) - 1 else f"{value:.0%} to {bins[index + 1]:.0%}"
        picture.add_legend(label, color_map(HEAT, value / bins[-1]))
    picture.add_legend("SRAM macro", 0xffffff, INK, 1, 2)
    picture.add_legend("notch (replicator)", NOTCH_GREY, NOTCH_GREY, 9)
    picture.draw_legend(f"coloane_red routed signal and clock wire over track length, {layers[0]}-{layers[-1]}, "
                        f"{tile_um:g} um tiles, peak {top:.0%}", source)
    return picture, density


# =============================================================================
# Main
# =============================================================================


def eco_picture(design, sizes, classes, units, start_names, width, source):
    """Cells that an ECO added, over the cells of its start database."""
    picture = Picture(design, width)
    draw_frame(picture)

    added = [name for name, kind in classes.items() if name not in start_names and kind not in ("physical", "macro")]
    flops = [name for name in added if design.components[name][0].startswith("SDFH")]
    kept = picture.layer(FILL_GREY)
    for name, kind in classes.items():
        if kind not in ("physical", "macro") and name in start_names:
            kept.insert(cell_box(design, sizes, name))
    draw_macros(picture, sizes, classes, units, filled=False)

    # New cells are drawn at least 4 pixels wide, so that each one shows.
    least = int(4 * picture.pixel)
    for names, color in ((sorted(set(added) - set(flops)), 0xd62728), (flops, 0x1f77b4)):
        shapes = picture.layer(color, INK)
        for name in names:
            box = cell_box(design, sizes, name)
            center = box.center()
            half_width = max(box.width(), least) // 2
            half_height = max(box.height(), least) // 2
            shapes.insert(db.Box(center.x - half_width, center.y - half_height,
                                 center.x + half_width, center.y + half_height))
    draw_pins(picture)
    draw_frame(picture, with_notch=False)

    picture.add_legend(f"new cells ({len(added) - len(flops)})", 0xd62728, INK)
    picture.add_legend(f"new flip-flops ({len(flops)})", 0x1f77b4, INK)
    picture.add_legend("cells of the start", FILL_GREY)
    picture.add_legend("SRAM macro", 0xffffff, INK, 1, 2)
    picture.add_legend("notch (replicator)", NOTCH_GREY, NOTCH_GREY, 9)
    picture.add_legend("port pin", INK)
    picture.draw_legend("coloane_red cells added by the ECO, power grid hidden", source)
    return picture, len(added), len(flops)


def spare_picture(design, sizes, classes, units, width, source):
    """Spare cell groups over the placed cells."""
    picture = Picture(design, width, legend_px=250)
    draw_frame(picture)

    groups = defaultdict(list)
    kept = picture.layer(FILL_GREY)
    for name, kind in classes.items():
        found = SPARE.match(name)
        if found:
            groups[found.group(1)].append(name)
        elif kind not in ("physical", "macro"):
            kept.insert(cell_box(design, sizes, name))
    draw_macros(picture, sizes, classes, units, filled=False)

    # A group's frame is drawn at least 10 pixels wide, its cells at least 3.
    frames = picture.layer(0xffffff, INK, 1, 2)
    least = int(10 * picture.pixel)
    flops = 0
    for members in groups.values():
        box = db.Box()
        for name in members:
            box += cell_box(design, sizes, name)
        center = box.center()
        half_width = max(box.width(), least) // 2
        half_height = max(box.height(), least) // 2
        frames.insert(db.Box(center.x - half_width, center.y - half_height,
                             center.x + half_width, center.y + half_height))
    least = int(3 * picture.pixel)
    gates = picture.layer(0xd62728)
    registers = picture.layer(0x1f77b4)
    for members in groups.values():
        for name in members:
            is_flop = design.components[name][0].startswith("SDFH")
            flops += is_flop
            box = cell_box(design, sizes, name)
            center = box.center()
            half_width = max(box.width(), least) // 2
            half_height = max(box.height(), least) // 2
            (registers if is_flop else gates).insert(db.Box(center.x - half_width, center.y - half_height,
                                                            center.x + half_width, center.y + half_height))
    draw_pins(picture)
    draw_frame(picture, with_notch=False)

    cells = sum(len(members) for members in groups.values())
    picture.add_legend(f"spare group ({len(groups)})", 0xffffff, INK, 1, 2)
    picture.add_legend(f"spare gate, tie cell ({cells - flops})", 0xd62728)
    picture.add_legend(f"spare flip-flop ({flops})", 0x1f77b4)
    picture.add_legend("placed cells", FILL_GREY)
    picture.add_legend("SRAM macro", 0xffffff, INK, 1, 2)
    picture.add_legend("notch (replicator)", NOTCH_GREY, NOTCH_GREY, 9)
    picture.add_legend("port pin", INK)
    picture.draw_legend("coloane_red spare cell groups, power grid hidden", source)
    return picture, len(groups), cells, flops


def status_picture(design, sizes, classes, units, used, touched, width, source):
    """Used spares and the wires of the rerouted nets over the placed cells."""
    picture = Picture(design, width, legend_px=250)
    draw_frame(picture)

    kept = picture.layer(FILL_GREY)
    spares = picture.layer(0xb0b0b0)
    for name, kind in classes.items():
        if SPARE.match(name):
            spares.insert(cell_box(design, sizes, name))
        elif kind not in ("physical", "macro"):
            kept.insert(cell_box(design, sizes, name))
    draw_macros(picture, sizes, classes, units, filled=False)

    # Wires at least 2 pixels wide, new nets over the tapped and tie nets
    half_width = max(1, int(1.0 * picture.pixel))
    created = {name for name in touched if name.startswith("status_eco")}
    tied = {name for name in touched if name.endswith("_tielo")}
    existing = set(touched) - created - tied
    for chosen, color in ((tied, 0x2ca02c), (existing, 0xff7f0e), (created, 0x9467bd)):
        shapes = picture.layer(color)
        for wires in design.wires.values():
            for net_name, xa, ya, xb, yb in wires:
                if net_name in chosen:
                    shapes.insert(db.Box(min(xa, xb) - half_width, min(ya, yb) - half_width,
                                         max(xa, xb) + half_width, max(ya, yb) + half_width))

    least = int(4 * picture.pixel)
    gates = picture.layer(0xd62728, INK)
    registers = picture.layer(0x1f77b4, INK)
    flops = 0
    for name in used:
        if name not in design.components:
            sys.exit(f"unit_image: used spare {name} is not in the DEF")
        is_flop = design.components[name][0].startswith("SDFH")
        flops += is_flop
        center = cell_box(design, sizes, name).center()
        (registers if is_flop else gates).insert(db.Box(center.x - least, center.y - least,
                                                        center.x + least, center.y + least))
    draw_pins(picture)
    draw_frame(picture, with_notch=False)

    picture.add_legend(f"used spare gate ({len(used) - flops})", 0xd62728, INK)
    picture.add_legend(f"used spare flip-flop ({flops})", 0x1f77b4, INK)
    picture.add_legend(f"new net ({len(created)})", 0x9467bd)
    picture.add_legend(f"tapped or cut net ({len(existing)})", 0xff7f0e)
    picture.add_legend(f"tie net ({len(tied)})", 0x2ca02c)
    picture.add_legend("unused spare", 0xb0b0b0)
    picture.add_legend("placed cells", FILL_GREY)
    picture.add_legend("SRAM macro", 0xffffff, INK, 1, 2)
    picture.add_legend("notch (replicator)", NOTCH_GREY, NOTCH_GREY, 9)
    picture.draw_legend("coloane_red release 1.4 ECO, used spares and rerouted nets", source)
    return picture, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out_folder", type=Path)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--small-width", type=int, default=800)
    parser.add_argument("--eco-start", type=Path, help="DEF that an ECO started from: draws eco.png")
    parser.add_argument("--used", type=Path, help="used spares of a metal-only ECO: draws status.png")
    parser.add_argument("--touched", type=Path, help="nets that the metal-only ECO routed again")
    arguments = parser.parse_args()

    if not arguments.def_file.is_file():
        sys.exit(f"unit_image: no DEF at {arguments.def_file}")
    sizes = read_lef_sizes(LEF_FOLDER)
    directions = read_layer_directions(LEF_FOLDER / TECH_LEF)
    design = read_def(arguments.def_file)
    if design.die is None or not design.components or not design.nets:
        sys.exit("unit_image: DEF without die, components or nets")
    missing = sorted({master for master, *_ in design.components.values() if master not in sizes})
    if missing:
        sys.exit(f"unit_image: masters without a LEF size: {' '.join(missing)}")

    classes = {name: instance_class(name, master) for name, (master, *_) in design.components.items()}
    units, rounds, unassigned = assign_units(design, classes)
    levels, branches = clock_levels(design)
    source = f"{arguments.def_file}, drawn by {SCRIPT}"

    print("unit_image: classes", dict(Counter(classes.values())))
    print(f"unit_image: unit votes settled in {rounds} rounds, {unassigned} cells left without a unit")
    print(f"unit_image: {len(levels)} clock nets in {max(levels.values()) + 1} levels")

    arguments.out_folder.mkdir(parents=True, exist_ok=True)
    for width, name in ((arguments.width, "units.png"), (arguments.small_width, "units-small.png")):
        unit_picture(design, sizes, classes, units, width, source).save(arguments.out_folder / name)
    if max((levels[name] for name in branches), default=0) > 0:
        clock_picture(design, sizes, classes, units, levels, branches, arguments.width, source).save(
            arguments.out_folder / "clock-tree.png")
    else:
        print("unit_image: no clock tree built, clock-tree.png not drawn")
    picture, density = density_picture(design, sizes, classes, units, directions, arguments.width, source)
    picture.save(arguments.out_folder / "routing-density.png")

    if any(SPARE.match(name) for name in classes):
        picture, group_count, cells, flops = spare_picture(design, sizes, classes, units, arguments.width, source)
        picture.save(arguments.out_folder / "spares.png")
        print(f"unit_image: {group_count} spare groups, {cells} spare cells, {flops} of them flip-flops")

    if arguments.eco_start:
        if not arguments.eco_start.is_file():
            sys.exit(f"unit_image: no DEF at {arguments.eco_start}")
        start_names = set(read_def(arguments.eco_start).components)
        picture, added, flops = eco_picture(design, sizes, classes, units, start_names, arguments.width, source)
        picture.save(arguments.out_folder / "eco.png")
        print(f"unit_image: {added} cells added by the ECO, {flops} of them flip-flops")

    if arguments.used:
        if not arguments.touched or not arguments.used.is_file() or not arguments.touched.is_file():
            sys.exit("unit_image: --used needs an existing used list and --touched list")
        used = sorted({line.split("\t")[0] for line in arguments.used.read_text().splitlines()
                       if line and not line.startswith("#")})
        touched = [line.strip() for line in arguments.touched.read_text().splitlines() if line.strip()]
        picture, flops = status_picture(design, sizes, classes, units, used, touched, arguments.width, source)
        picture.save(arguments.out_folder / "status.png")
        print(f"unit_image: {len(used)} used spares, {flops} of them flip-flops, {len(touched)} nets drawn")

    values = sorted(value for row in density for value in row if value > 0)
    if values:
        print(f"unit_image: density median {values[len(values) // 2]:.1%}, "
              f"95th {values[int(0.95 * len(values))]:.1%}, peak {values[-1]:.1%}")
    else:
        print("unit_image: no routed wires")
    for path in sorted(arguments.out_folder.glob("*.png")):
        print(f"unit_image: wrote {path} ({path.stat().st_size // 1024} kB)")


if __name__ == "__main__":
    main()
