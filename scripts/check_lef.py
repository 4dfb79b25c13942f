#!/usr/bin/env python3
"""Pins and outline of the block's LEF abstract against its layout, or against another revision's abstract.

    check_lef.py layout BLOCK.lef ROUTED.def ROUTED.gds
    check_lef.py pair BLOCK.lef OTHER.lef

Exits 1 on any difference.
"""

import sys

import klayout.db as db

DBU = 1000


def microns(value):
    return round(float(value) * DBU)


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [name for name, touches in (("west", x0 == 0), ("east", x1 == width),
                                         ("south", y0 == 0), ("north", y1 == height)) if touches]
    return "+".join(sides) or "inside"


def read_lef(path):
    """Outline, {pin: (direction, {(layer, rect)})} and obstructed layers of the one macro in the file."""
    size = None
    pins = {}
    obstructed = set()
    pin = layer = None
    in_port = in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (microns(words[1]), microns(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = [None, set()]
        elif words[0] == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and len(words) == 1:
            in_port = False
        elif words[0] == "END" and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
            in_obstruction = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "LAYER" and in_obstruction:
            obstructed.add(words[1])
        elif words[0] == "RECT" and in_port and pin:
            pins[pin][1].add((layer, tuple(microns(value) for value in words[1:5])))
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return size, {name: (direction, shapes) for name, (direction, shapes) in pins.items()}, obstructed


def read_def(path):
    """Die size and {pin: (direction, {(layer, rect)})} of the PINS section."""
    text = open(path).read()
    scale = DBU / float(text.split("UNITS DISTANCE MICRONS", 1)[1].split(";")[0])
    numbers = text.split("DIEAREA", 1)[1].split(";")[0].replace("(", " ").replace(")", " ").split()
    die = (round(float(numbers[2]) * scale), round(float(numbers[3]) * scale))
    start = text.index("\nPINS ")
    section = text[text.index(";", start) + 1:text.index("\nEND PINS", start)]
    pins = {}
    for statement in section.split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        shapes = []
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                x0, y0, x1, y1 = (float(words[index + k]) for k in (3, 4, 7, 8))
                shapes.append((words[index + 1], (x0, y0, x1, y1)))
            elif word in ("FIXED", "PLACED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        if place is None:
            sys.exit(f"{path}: pin {name} is not placed")
        x, y, orient = place
        if orient != "N":
            sys.exit(f"{path}: pin {name} has orientation {orient}, which this check does not handle")
        entry = pins.setdefault(name, (direction, set()))
        for layer, (x0, y0, x1, y1) in shapes:
            entry[1].add((layer, tuple(round(value * scale) for value in (x + x0, y + y0, x + x1, y + y1))))
    return die, pins


def read_gds(path, layers):
    """Outline, pin shapes {(layer, rect)} and labels [(text, layer, x, y)] of the top cell."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = DBU * layout.dbu
    outline = None
    shapes = set()
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == (235, 0):
            box = top.bbox_per_layer(index)
            outline = (round(box.width() * scale), round(box.height() * scale))
        name = layers.get(info.layer)
        if name is None:
            continue
        for shape in top.shapes(index).each():
            if info.datatype == 251 and shape.is_box():
                box = shape.box
                shapes.add((name, tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))))
            elif info.datatype == 2 and shape.is_text():
                text = shape.text
                labels.append((text.string, name, round(text.x * scale), round(text.y * scale)))
    return outline, shapes, labels


class Verdicts:
    def __init__(self):
        self.failures = 0

    def __call__(self, ok, text):
        print(f"{'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures += 1


def compare_pins(verdict, size, reference, other, what):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    verdict(not missing and not extra,
            f"{len(reference)} pins by name in {what}" + (f"; missing {missing[:5]}" if missing else "")
            + (f"; extra {extra[:5]}" if extra else ""))
    differ = []
    for name in sorted(set(reference) & set(other)):
        direction, shapes = reference[name]
        other_direction, other_shapes = other[name]
        if shapes != other_shapes or (direction and other_direction and direction != other_direction):
            differ.append(name)
            if len(differ) <= 5:
                print(f"     {name}: {direction} {describe(shapes, size)} against {other_direction} {describe(other_shapes, size)}")
    verdict(not differ, f"direction, layer, shape, position and edge of every pin equal in {what}"
            + (f" ({len(differ)} differ)" if differ else ""))


def describe(shapes, size):
    listed = sorted(shapes)
    text = ", ".join(f"{layer} {rect} {edge(rect, *size)}" for layer, rect in listed[:2])
    return text + (f" and {len(listed) - 2} more" if len(listed) > 2 else "")


def main():
    mode = sys.argv[1]
    verdict = Verdicts()
    size, pins, obstructed = read_lef(sys.argv[2])
    signal = [name for name, (_, shapes) in pins.items() if all(edge(rect, *size) != "inside" for _, rect in shapes)]
    print(f"{sys.argv[2]}: {size[0] / DBU} x {size[1] / DBU} um, {len(pins)} pins, {len(signal)} on the edge")
    verdict(len(signal) + 2 == len(pins) and {"VDD", "VSS"} <= set(pins),
            "every signal pin on the edge, VDD and VSS as straps")
    top_layers = {"M8", "M9", "Pad"}
    verdict(not obstructed & top_layers and not any(layer in top_layers for _, (_, shapes) in pins.items() for layer, _ in shapes),
            f"obstructions on {', '.join(sorted(layer for layer in obstructed if layer.startswith('M')))} only, M8 and above free")

    if mode == "pair":
        other_size, other_pins, _ = read_lef(sys.argv[3])
        verdict(size == other_size, f"outline {size} equal to {sys.argv[3]}'s {other_size}")
        compare_pins(verdict, size, pins, other_pins, sys.argv[3])

    elif mode == "layout":
        die, def_pins = read_def(sys.argv[3])
        verdict(size == die, f"outline {size} equal to the DEF's die {die}")
        compare_pins(verdict, size, pins, def_pins, "the DEF")

        layers = {number: f"M{number // 10}" for number in range(10, 100, 10)}
        layers[19] = "M1"
        layers[20] = "M2"
        outline, shapes, labels = read_gds(sys.argv[4], layers)
        verdict(outline == size, f"outline {size} equal to the GDS's {outline}")
        lef_shapes = {shape for _, (_, pin_shapes) in pins.items() for shape in pin_shapes}
        verdict(shapes == lef_shapes, f"{len(lef_shapes)} pin shapes equal to the GDS's {len(shapes)}"
                + f" (missing {sorted(lef_shapes - shapes)[:3]}, extra {sorted(shapes - lef_shapes)[:3]})" * (shapes != lef_shapes))
        unnamed = []
        misplaced = []
        for text, layer, x, y in labels:
            if text not in pins:
                unnamed.append(text)
            elif not any(shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                         for shape_layer, rect in pins[text][1]):
                misplaced.append(text)
        unlabelled = sorted(set(pins) - {text for text, *_ in labels})
        verdict(not unnamed and not misplaced and not unlabelled,
                f"{len(labels)} GDS labels, each inside its own pin's shape on its layer"
                + (f"; no such pin {unnamed[:5]}" if unnamed else "")
                + (f"; outside the pin {misplaced[:5]}" if misplaced else "")
                + (f"; no label {unlabelled[:5]}" if unlabelled else ""))
    else:
        sys.exit(f"unknown mode {mode}")

    print(f"LEF CHECK {'FAIL' if verdict.failures else 'PASS'}")
    sys.exit(1 if verdict.failures else 0)


if __name__ == "__main__":
    main()
