#!/usr/bin/env python3
"""Picture of the routed layout with units, cells outside them by kind, spares, macros, cell density and routed
track use.
Usage: layout_routed_picture.py LAYOUT.def PICTURE.png --netlist SYNTHESIZED.v --run RUN --commit COMMIT
       [--revision NAME] [--spare-use spare_use.rpt]"""

import argparse
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

from cell_kinds import kind_of, read_netlist

LEFS = ["asap7_tech_1x_201209", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
        "asap7sc7p5t_28_SL_1x_220121a", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeram7_128x64"]

UNITS = {
    "u_interp_fwd": "#4e8fd6",
    "u_interp_bwd": "#e39a3b",
    "u_cost": "#55b865",
    "u_cand": "#c65cc0",
    "u_decide": "#e0cb42",
    "u_seq": "#3fc1b5",
    "u_regs": "#e25555",
    "u_vec": "#9a82ec",
    "u_src": "#f09ab8",
    "u_fetch_fwd": "#a4d65e",
    "u_fetch_bwd": "#b97d4f",
}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

# Cells outside the units, in muted tones under the units' colours
KINDS = {
    "synthesized logic": "#a3a9b0",
    "scan flops": "#6f7f8e",
    "registers without scan": "#5e4b3c",
    "clock gates": "#8f7fb0",
    "clock tree": "#3d6e9e",
    "hold buffers": "#c9bd9b",
    "repair buffers": "#93ab9c",
    "repair logic": "#a8745a",
    "ties": "#6b6b6b",
}

# Spares by cluster, named spare_<group><number>_<cell>_<index> or spare_<group><number>_tie
SPARE = re.compile(r"spare_([gchf])(\d+)_.+")
SPARE_GROUPS = {"g": "general", "c": "control", "h": "hclk flops", "f": "fast group"}
SPARE_UNUSED = "#000000"
SPARE_USED = "#00e5ff"
SPARE_RING = 3.5
SPARE_NAME = 1.6

# A spare is in use once one of its data inputs leaves the tie net. Flops keep clock and scan pins either way.
SPARE_FIXED_PINS = ("CLK", "SE", "SI")

# Signal wires only, because the power grid would cover the cells. The stipple mutes the wires in the
# full view, and the detail shows them solid.
WIRES = {"M2": "#39557f", "M3": "#2f7a4f", "M4": "#8a4a26", "M5": "#6a4390", "M6": "#1d6478", "M7": "#a02c3c"}
WIRE_STIPPLE = "*...\n..*.\n.*..\n...*"
DETAIL = 6.0
DETAIL_SCALE = 8.0

RAMP = ["#30123b", "#4145ab", "#4675ed", "#39a2fc", "#1bcfd4", "#24eca6", "#61fc6c", "#a4fc3b",
        "#d1e834", "#f3c63a", "#fe9b2d", "#f36315", "#d93806", "#b11901", "#7a0402"]
BIN = 5.0
DENSITY_TOP = 1.0
TRACK_USE_TOP = 0.5

PAGE = "#ffffff"
DIE = "#e4e7eb"
INK = "#1d2127"
MACRO = "#3a4048"
MACRO_INK = "#ffffff"
MAP_SCALE = 0.5
PIXELS_PER_MICRON = 6.0

# Capitals and advance of the polygon font at magnification 1, in microns
FONT_HEIGHT = 0.7
FONT_ADVANCE = 0.6

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
COMPONENT = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


# Kit LEFs
def read_lefs(folder):
    sizes = {}
    blocks = set()
    directions = {}
    widths = {}
    inputs = set()
    for name in LEFS:
        macro = None
        layer = None
        pin = None
        with open(os.path.join(folder, name + ".lef")) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "INPUT":
                        inputs.add((macro, pin))
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "DIRECTION" and layer:
                    directions[layer] = words[1]
                elif words[0] == "WIDTH" and layer and macro is None and layer not in widths:
                    widths[layer] = float(words[1])
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
    return sizes, blocks, directions, widths, inputs


# Routed DEF
class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = (0, 0, 0, 0)
        self.tracks = {}
        self.components = []
        self.wires = {layer: [] for layer in WIRES}
        self.spare_nets = {}


def read_def(path):
    design = Design()
    section = None
    spares = set()
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]

            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = head
            elif section == "COMPONENTS":
                match = COMPONENT.search(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    design.components.append((name, master, int(x), int(y), orientation))
                    if name.startswith("spare_"):
                        spares.add(name)
            elif section == "NETS" and (head == "-" or head == "(" and net):
                if head == "-":
                    net = (words[1], [])
                net[1].extend(CONNECTION.findall(line))
                if "+" in words or ";" in words:
                    if any(instance in spares for instance, pin in net[1]):
                        design.spare_nets[net[0]] = net[1]
                    net = None
            elif section == "NETS" and head in ("+", "NEW"):
                if head == "+" and words[1] != "ROUTED":
                    continue
                layer = words[2] if head == "+" else words[1]
                if layer not in design.wires or "RECT" in words or "VIRTUAL" in words:
                    continue
                points = POINT.findall(line)
                x, y = int(points[0][0]), int(points[0][1])
                for point in points[1:]:
                    next_x = x if point[0] == "*" else int(point[0])
                    next_y = y if point[1] == "*" else int(point[1])
                    design.wires[layer].append((x, y, next_x, next_y))
                    x, y = next_x, next_y
            elif section is None:
                if head == "DESIGN":
                    design.name = words[1]
                elif head == "UNITS":
                    design.dbu = int(words[3])
                elif head == "DIEAREA":
                    design.die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
                elif head == "TRACKS":
                    key = (words[8], words[1])
                    design.tracks.setdefault(key, []).append((int(words[2]), int(words[4]), int(words[6])))
    return design


def fail(message):
    sys.exit(f"layout_routed_picture: {message}")


def unit_of(name):
    unit = re.split(r"[./]", name, maxsplit=1)[0]
    return unit if unit in UNITS else None


def used_spares(design, masters, inputs):
    """Spares that the layout connects to logic: a cell whose data input is off the ties, or a tie that drives
    anything but unused spares."""
    ties = {name for name, master in masters.items() if master.startswith("TIE")}
    pins = {}
    for net, connections in design.spare_nets.items():
        for instance, pin in connections:
            pins.setdefault(instance, {})[pin] = net
    tied = {net for net, connections in design.spare_nets.items()
            if any(instance in ties for instance, pin in connections)}

    used = set()
    for name, master in masters.items():
        if name.startswith("spare_") and name not in ties:
            for pin, net in pins.get(name, {}).items():
                if (master, pin) in inputs and pin not in SPARE_FIXED_PINS and net not in tied:
                    used.add(name)
    for name in ties:
        if name.startswith("spare_"):
            for net in pins.get(name, {}).values():
                if any(not instance.startswith("spare_") or instance in used
                       for instance, pin in design.spare_nets[net] if instance != name):
                    used.add(name)
    return used


def read_spare_use(path):
    """Spares named in the report of the metal-only change, one used cell a line."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    names = set()
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) > 2 and not line.startswith("#") and SPARE.fullmatch(words[2]):
                names.add(words[2])
    if not names:
        fail(f"{path} names no spare")
    return names


def role_of(name, master):
    bank = re.match(r"u_fetch_(fwd|bwd)\.u_bank(\d+)", name)
    if bank:
        return ("F" if bank.group(1) == "fwd" else "B") + bank.group(2) + " window bank"
    if name.startswith("u_src."):
        return "source buffer"
    if name.startswith("u_vec."):
        return "vector store"
    return master


def footprint(sizes, master, x, y, orientation, dbu):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


# Maps on square bins
def edges(low, high, step):
    return numpy.append(numpy.arange(low, high, step), high).astype(float)


def density_map(cells, xs, ys):
    area = numpy.zeros((len(ys) - 1, len(xs) - 1))
    for left, bottom, right, top in cells:
        first_column = numpy.searchsorted(xs, left, "right") - 1
        last_column = numpy.searchsorted(xs, right, "left")
        first_row = numpy.searchsorted(ys, bottom, "right") - 1
        last_row = numpy.searchsorted(ys, top, "left")
        for row in range(first_row, last_row):
            height = min(top, ys[row + 1]) - max(bottom, ys[row])
            for column in range(first_column, last_column):
                area[row, column] += height * (min(right, xs[column + 1]) - max(left, xs[column]))
    return area / numpy.outer(numpy.diff(ys), numpy.diff(xs))


def track_counts(tracks, bounds):
    counts = numpy.zeros(len(bounds) - 1)
    for start, count, step in tracks:
        counts += numpy.histogram(start + step * numpy.arange(count), bins=bounds)[0]
    return counts


def spread(length, bounds, low, high, line):
    first = numpy.searchsorted(bounds, low, "right") - 1
    last = max(numpy.searchsorted(bounds, high, "left"), first + 1)
    for index in range(first, last):
        line[index] += min(high, bounds[index + 1]) - max(low, bounds[index])


# Wire length over track length, summed over the routing layers of each bin
def track_use_map(design, directions, xs, ys):
    length = numpy.zeros((len(ys) - 1, len(xs) - 1))
    capacity = numpy.zeros_like(length)
    last_row = len(ys) - 2
    last_column = len(xs) - 2
    for layer, wires in design.wires.items():
        if directions[layer] == "HORIZONTAL":
            capacity += numpy.outer(track_counts(design.tracks.get((layer, "Y"), []), ys), numpy.diff(xs))
        else:
            capacity += numpy.outer(numpy.diff(ys), track_counts(design.tracks.get((layer, "X"), []), xs))
        for x1, y1, x2, y2 in wires:
            if y1 == y2:
                row = min(numpy.searchsorted(ys, y1, "right") - 1, last_row)
                spread(length, xs, min(x1, x2), max(x1, x2), length[row])
            else:
                column = min(numpy.searchsorted(xs, x1, "right") - 1, last_column)
                spread(length, ys, min(y1, y2), max(y1, y2), length[:, column])
    return length / numpy.maximum(capacity, 1)


# Sheet of layers in drawing order, in microns
class Sheet:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("PICTURE")
        self.styles = {}
        self.font = db.TextGenerator.default_generator()

    def style(self, name, fill, frame=None, pattern="solid", width=1, line=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles[name] = (index, fill, frame or fill, pattern, width, line)

    def shapes(self, name):
        return self.top.shapes(self.styles[name][0])

    def box(self, name, left, bottom, right, top):
        self.shapes(name).insert(db.DBox(left, bottom, right, top))

    # Polygon text, so that it scales with the picture
    def text(self, name, string, x, y, height, rotate=False, centre=False):
        region = self.font.text(string, self.layout.dbu, height / FONT_HEIGHT)
        box = region.bbox()
        if centre:
            region.move(-box.center().x, -box.center().y)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        region.move(round(x / self.layout.dbu), round(y / self.layout.dbu))
        self.shapes(name).insert(region)
        return box.width() * self.layout.dbu

    def render(self, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", PAGE)
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", "2")
        view.show_layout(self.layout, False)
        view.active_cellview().cell = self.top
        view.clear_layers()
        patterns = {"solid": 0, "hollow": 1}
        for name, (index, fill, frame, pattern, line, line_style) in self.styles.items():
            if pattern not in patterns:
                patterns[pattern] = view.add_stipple(name, pattern)
            node = lay.LayerPropertiesNode()
            node.source = f"{index + 1}/0@1"
            node.source_layer_index = index
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = patterns[pattern]
            node.width = line
            node.line_style = line_style
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * area.height() / area.width())
        pixels = view.get_pixels_with_options(width, height, 1, 2, 1, area)
        image = numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint32)[2:]
        return image.reshape(pixels.height(), pixels.width()) & 0xFFFFFF


# Palette PNG: the drawing colours and the most frequent blends, every other colour goes to its nearest one
def write_png(path, image, pure, size=64):
    colours, inverse, counts = numpy.unique(image, return_inverse=True, return_counts=True)
    rgb = numpy.stack([(colours >> 16) & 255, (colours >> 8) & 255, colours & 255], axis=1).astype(int)
    counts[numpy.isin(colours, pure)] = counts.max() + 1
    kept = numpy.argsort(counts)[::-1][:size]
    distance = ((rgb[:, None, :] - rgb[None, kept, :]) ** 2).sum(axis=2)
    nearest = distance.argmin(axis=1).astype(numpy.uint8)
    indices = nearest[inverse.reshape(image.shape)]
    height, width = image.shape
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = indices

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", rgb[kept].astype(numpy.uint8).tobytes()))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))
    return len(colours)


def colour_bar(sheet, x, y, length, top, label):
    step = length / len(RAMP)
    for index in range(len(RAMP)):
        sheet.box(f"ramp{index}", x + index * step, y, x + (index + 1) * step, y + 3)
    for tick in range(0, 6):
        value = top * tick / 5
        sheet.box("ink", x + length * tick / 5 - 0.15, y - 1, x + length * tick / 5 + 0.15, y)
        sheet.text("ink", f"{value:.0%}", x + length * tick / 5, y - 3.2, 2.2, centre=True)
    sheet.text("ink", label, x + length + 3, y + 0.3, 2.4)


def heat_map(sheet, values, top, x, y, xs, ys, die_scale, macros, title):
    levels = numpy.clip((values / top * len(RAMP)).astype(int), 0, len(RAMP) - 1)
    for row in range(values.shape[0]):
        for column in range(values.shape[1]):
            sheet.box(f"ramp{levels[row, column]}",
                      x + xs[column] * die_scale, y + ys[row] * die_scale,
                      x + xs[column + 1] * die_scale, y + ys[row + 1] * die_scale)
    for left, bottom, right, upper in macros:
        sheet.box("map macro", x + left * die_scale, y + bottom * die_scale,
                  x + right * die_scale, y + upper * die_scale)
    sheet.text("ink", title, x, y + ys[-1] * die_scale + 2, 2.8)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("picture")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--revision", default="base")
    parser.add_argument("--spare-use")
    arguments = parser.parse_args()
    started = time.time()
    for path in (arguments.layout, arguments.netlist):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    lefs = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    sizes, blocks, directions, widths, inputs = read_lefs(lefs)
    design = read_def(arguments.layout)
    synthesized = read_netlist(arguments.netlist, design.name)
    microns = 1.0 / design.dbu
    print(f"read {len(design.components)} components, {sum(map(len, design.wires.values()))} wire segments"
          f" in {time.time() - started:.0f} s")

    # Cells by unit, or by kind outside the units, and macros
    masters = {name: master for name, master, x, y, orientation in design.components}
    used = used_spares(design, masters, inputs)
    cells = {unit: [] for unit in UNITS}
    kinds = {kind: [] for kind in KINDS}
    spares = {"unused": [], "used": []}
    clusters = {}
    macros = []
    unknown = []
    for name, master, x, y, orientation in design.components:
        box = footprint(sizes, master, x, y, orientation, design.dbu)
        if master in blocks:
            macros.append((name, master, box))
            continue
        if master.startswith(PHYSICAL):
            continue
        if unit_of(name):
            cells[unit_of(name)].append(box)
            continue
        kind = kind_of(name.replace("\\", ""), master, synthesized, False)
        cluster = SPARE.fullmatch(name)
        if kind in KINDS:
            kinds[kind].append(box)
        elif kind == "spares" and cluster:
            spares["used" if name in used else "unused"].append(box)
            clusters.setdefault(cluster.group(1, 2), []).append(box)
        elif kind == "spares":
            unknown.append(f"{name} ({master}), a spare of no cluster")
        else:
            unknown.append(f"{name} ({master}), {kind or 'no kind'}")
    if unknown:
        print(f"layout_routed_picture: {len(unknown)} cells outside the units that the picture cannot draw:",
              file=sys.stderr)
        print("\n".join(f"  {line}" for line in unknown[:50]), file=sys.stderr)
        sys.exit(1)
    macros.sort(key=lambda macro: macro[2][0])
    print("cells outside the units: " + ", ".join(f"{kind} {len(boxes)}" for kind, boxes in kinds.items())
          + f", spares {len(spares['unused'])} unused and {len(spares['used'])} used in {len(clusters)} clusters")

    # Used spares against the change's own report, which leaves out the ties
    if arguments.spare_use:
        reported = read_spare_use(arguments.spare_use)
        found = {name for name in used if not masters[name].startswith("TIE")}
        if reported != found:
            fail(f"{len(found)} spares are used in {arguments.layout} and {len(reported)} in {arguments.spare_use};"
                 f" only in the layout: {' '.join(sorted(found - reported)[:10]) or 'none'};"
                 f" only in the report: {' '.join(sorted(reported - found)[:10]) or 'none'}")
        print(f"used spares agree with {arguments.spare_use}: {len(found)} cells and"
              f" {len(used) - len(found)} ties")

    # Maps
    die_left, die_bottom, die_right, die_top = (value * microns for value in design.die)
    xs = edges(die_left, die_right, BIN)
    ys = edges(die_bottom, die_top, BIN)
    drawn = {**cells, **kinds, **{f"spare {state}": boxes for state, boxes in spares.items()}}
    placed = [box for boxes in drawn.values() for box in boxes]
    density = density_map(placed, xs * design.dbu, ys * design.dbu)
    track_use = track_use_map(design, directions, xs * design.dbu, ys * design.dbu)
    print(f"maps: density peak {density.max():.0%}, track use peak {track_use.max():.0%}"
          f", mean {track_use.mean():.0%} in {time.time() - started:.0f} s")

    # Styles, bottom to top
    sheet = Sheet(microns)
    sheet.style("die", DIE)
    for unit, colour in UNITS.items():
        sheet.style(unit, colour)
    for kind, colour in KINDS.items():
        sheet.style(kind, colour)
    for layer, colour in WIRES.items():
        sheet.style(layer, colour, pattern=WIRE_STIPPLE, line=1)
    sheet.style("spare unused", SPARE_UNUSED)
    sheet.style("spare used", SPARE_USED)
    sheet.style("spare ring", SPARE_UNUSED, pattern="hollow", width=2)
    for layer, colour in WIRES.items():
        sheet.style(f"{layer} solid", colour)
    sheet.style("macro", MACRO, "#111418", width=2)
    for index, colour in enumerate(RAMP):
        sheet.style(f"ramp{index}", colour)
    sheet.style("map macro", "#ffffff", "#ffffff", pattern="hollow", width=2)
    sheet.style("frame", "#000000", pattern="hollow", width=3)
    sheet.style("ink", INK)
    sheet.style("macro ink", MACRO_INK)

    # Routed layout
    sheet.box("die", die_left, die_bottom, die_right, die_top)
    for style, boxes in drawn.items():
        shapes = sheet.shapes(style)
        for left, bottom, right, top in boxes:
            shapes.insert(db.Box(left, bottom, right, top))
    for layer, wires in design.wires.items():
        half = round(0.5 * widths[layer] * design.dbu)
        shapes = sheet.shapes(layer)
        for x1, y1, x2, y2 in wires:
            shapes.insert(db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

    for name, master, (left, bottom, right, top) in macros:
        left, bottom, right, top = left * microns, bottom * microns, right * microns, top * microns
        sheet.box("macro", left, bottom, right, top)
        role = role_of(name, master)
        span = top - bottom - 2
        role_height = min(3.0, span * FONT_HEIGHT / (FONT_ADVANCE * len(role)), (right - left) / 3)
        name_height = min(1.8, span * FONT_HEIGHT / (FONT_ADVANCE * len(name)))
        width = role_height + 0.8 + name_height
        middle = (left + right) / 2
        centre = (bottom + top) / 2
        sheet.text("macro ink", role, middle - width / 2 + role_height / 2, centre, role_height, rotate=True, centre=True)
        sheet.text("macro ink", name, middle + width / 2 - name_height / 2, centre, name_height, rotate=True, centre=True)

    # Spare clusters, ringed at the centre of their cells. Control, hclk and fast clusters crowd around the factor
    # mux, so a name goes to the first free corner of its ring.
    names = []
    for (group, number), boxes in sorted(clusters.items()):
        centre_x = sum(left + right for left, bottom, right, top in boxes) * microns / (2 * len(boxes))
        centre_y = sum(bottom + top for left, bottom, right, top in boxes) * microns / (2 * len(boxes))
        sheet.shapes("spare ring").insert(db.DPolygon.ellipse(
            db.DBox(centre_x - SPARE_RING, centre_y - SPARE_RING, centre_x + SPARE_RING, centre_y + SPARE_RING), 48))
        name = group + number
        width = len(name) * FONT_ADVANCE * SPARE_NAME / FONT_HEIGHT
        corners = [db.DBox(x, y, x + width, y + SPARE_NAME)
                   for x in (centre_x + SPARE_RING + 0.4, centre_x - SPARE_RING - 0.4 - width)
                   for y in (centre_y + SPARE_RING - SPARE_NAME, centre_y - SPARE_RING)]
        free = [corner for corner in corners if not any(corner.overlaps(other) for other in names)]
        place = (free or corners)[0]
        names.append(place)
        sheet.text("ink", name, place.left, place.bottom, SPARE_NAME)

    # Title
    cell_count = len(placed)
    wire_length = sum(abs(x2 - x1) + abs(y2 - y1) for wires in design.wires.values() for x1, y1, x2, y2 in wires)
    title = f"{design.name} {arguments.revision} routed layout, run {arguments.run}, commit {arguments.commit}"
    title_width = sheet.text("ink", title, die_left, die_top + 4, 4.2)
    details = (f"{cell_count:,} cells and {len(macros)} macros, {wire_length * microns / 1e6:.2f} m of signal wire"
               f" on M2-M7; fill, decap and tap cells not drawn")
    sheet.text("ink", details, die_left + title_width + 6, die_top + 4, 2.6)

    # Legend, the units beside the cells outside them
    def entry(style, label, x, y):
        sheet.box(style, x, y - 0.4, x + 3.6, y + 3.2)
        sheet.text("ink", label, x + 5, y, 2.6)

    legend = die_right + 8
    line = die_top - 3
    sheet.text("ink", "Units (cells)", legend, line, 3.0)
    for unit, boxes in cells.items():
        line -= 5.0
        entry(unit, f"{unit} {len(boxes):,}", legend, line)

    others = legend + 50
    line = die_top - 3
    sheet.text("ink", "Outside the units (cells)", others, line, 3.0)
    for kind, boxes in kinds.items():
        if boxes:
            line -= 5.0
            entry(kind, f"{kind} {len(boxes):,}", others, line)
    if clusters:
        line -= 8.0
        sheet.text("ink", "Spares (cells)", others, line, 3.0)
        for state, boxes in spares.items():
            line -= 5.0
            entry(f"spare {state}", f"{state} {len(boxes):,}", others, line)
        line -= 5.0
        ring = db.DBox(others, line - 0.6, others + 3.6, line + 3.0)
        sheet.shapes("spare ring").insert(db.DPolygon.ellipse(ring, 48))
        sheet.text("ink", f"centre of each of {len(clusters)} clusters", others + 5, line, 2.6)
        for group, meaning in SPARE_GROUPS.items():
            line -= 3.6
            count = sum(1 for cluster in clusters if cluster[0] == group)
            sheet.text("ink", f"{group} {meaning}, {count}", others + 5, line, 2.2)

    line = die_top - 3 - 5.0 * len(cells) - 8.0
    sheet.text("ink", "Signal wires", legend, line, 3.0)
    for index, layer in enumerate(WIRES):
        if index % 3 == 0:
            line -= 5.0
        x = legend + (index % 3) * 14
        sheet.box(f"{layer} solid", x, line - 0.4, x + 3.6, line + 3.2)
        sheet.text("ink", layer, x + 5, line, 2.6)

    # Scale bar
    sheet.box("ink", die_left, die_bottom - 5, die_left + 50, die_bottom - 4.4)
    for x in (die_left, die_left + 50):
        sheet.box("ink", x - 0.2, die_bottom - 6, x + 0.2, die_bottom - 3.4)
    sheet.text("ink", "50 um", die_left + 53, die_bottom - 5.8, 2.6)

    # Maps below, at half scale
    map_bottom = die_bottom - (die_top - die_bottom) * MAP_SCALE - 21.4
    map_right = die_left + (die_right - die_left) * MAP_SCALE + 12
    outlines = [tuple(value * microns for value in box) for name, master, box in macros]
    heat_map(sheet, density, DENSITY_TOP, die_left, map_bottom, xs, ys, MAP_SCALE, outlines,
             f"Cell density, placed cell area per {BIN:.0f} x {BIN:.0f} um bin, peak {density.max():.0%}")
    heat_map(sheet, track_use, TRACK_USE_TOP, map_right, map_bottom, xs, ys, MAP_SCALE, outlines,
             f"Routed track use, M2-M7 wire per track length, {BIN:.0f} um bins, peak {track_use.max():.0%}")
    colour_bar(sheet, die_left, map_bottom - 7, 100, DENSITY_TOP, "of bin area")
    colour_bar(sheet, map_right, map_bottom - 7, 100, TRACK_USE_TOP, "of track length or more")

    # Detail around the bin of peak track use, magnified beside the maps
    row, column = numpy.unravel_index(track_use.argmax(), track_use.shape)
    centre_x = min(max((xs[column] + xs[column + 1]) / 2, die_left + DETAIL / 2), die_right - DETAIL / 2)
    centre_y = min(max((ys[row] + ys[row + 1]) / 2, die_bottom + DETAIL / 2), die_top - DETAIL / 2)
    window = db.DBox(centre_x - DETAIL / 2, centre_y - DETAIL / 2, centre_x + DETAIL / 2, centre_y + DETAIL / 2)
    inset = db.DPoint(map_right + (die_right - die_left) * MAP_SCALE + 6, map_bottom + (die_top - die_bottom) * MAP_SCALE - DETAIL * DETAIL_SCALE)
    magnify = db.DCplxTrans(DETAIL_SCALE, 0, False, inset - window.p1 * DETAIL_SCALE)
    clip = db.Box(window.left * design.dbu, window.bottom * design.dbu, window.right * design.dbu, window.top * design.dbu)
    to_microns = db.CplxTrans(microns)
    sheet.shapes("die").insert(magnify * window)
    for style, boxes in drawn.items():
        for box in boxes:
            part = db.Box(*box) & clip
            if not part.empty():
                sheet.shapes(style).insert(magnify * (to_microns * part))
    for name, master, box in macros:
        part = db.Box(*box) & clip
        if not part.empty():
            sheet.shapes("macro").insert(magnify * (to_microns * part))
    for layer, wires in design.wires.items():
        half = round(0.5 * widths[layer] * design.dbu)
        shapes = sheet.shapes(f"{layer} solid")
        for x1, y1, x2, y2 in wires:
            part = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half) & clip
            if not part.empty():
                shapes.insert(magnify * (to_microns * part))
    sheet.shapes("frame").insert(window)
    sheet.shapes("frame").insert(magnify * window)
    sheet.text("ink", "detail", window.left, window.top + 0.8, 2.0)
    # Under the inset, clear of the maps' titles, which are wider than a narrow die's map
    sheet.text("ink", f"Detail x{DETAIL_SCALE:.0f}", inset.x, inset.y - 4.5, 2.8)

    # Render
    page = sheet.top.dbbox()
    page = db.DBox(page.left - 4, page.bottom - 4, page.right + 4, page.top + 4)
    image = sheet.render(page, round(page.width() * PIXELS_PER_MICRON))
    pure = [int(colour[1:], 16) for colour in [PAGE] + [style[1] for style in sheet.styles.values()]]
    colours = write_png(arguments.picture, image, pure)
    print(f"{arguments.picture}: {image.shape[1]} x {image.shape[0]} pixels, {colours} colours before the palette,"
          f" {os.path.getsize(arguments.picture)} bytes, in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
