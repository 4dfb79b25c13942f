#!/usr/bin/env python3
"""GDS layers that differ between two layouts of the block.
Usage: gds_layer_diff.py BASE.gds CHANGED.gds REPORT [--metal-only]"""

import argparse
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS = 4
TILE = 20.0
EXAMPLES = 10


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, column, row, tile, value, dbu, clip):
        self.value += value


def fail(message):
    print(f"GDS DIFF FAIL {message}")
    sys.exit(2)


def layer_names():
    """{(layer, datatype): name} from the kit's layer properties, with the technology's layer map for gaps."""
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    names = {}
    for path in sorted(glob.glob(f"{platform}/**/*.lyp", recursive=True)):
        for properties in ElementTree.parse(path).getroot().iter("properties"):
            source = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
            words = (properties.findtext("name") or "").split()
            if source and len(words) > 3 and words[1] == "/":
                names.setdefault((int(source[1]), int(source[2])), " ".join(words[3:]))
    for path in sorted(glob.glob(f"{platform}/**/*.lyt", recursive=True)):
        text = open(path).read()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def layer_class(name):
    stem = re.split(r"[ .]", name)[0] if name else ""
    if re.fullmatch(r"M\d+|Pad", stem, re.IGNORECASE):
        return "metal"
    if re.fullmatch(r"V\d+", stem, re.IGNORECASE):
        return "via"
    return "base"


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def routing_cells(layout, classes):
    """Cells with metal and via shapes only, which are the router's vias. The rest are placed cells, the SRAMs
    included, which hold no shapes in this GDS."""
    routing = set()
    for cell in layout.each_cell():
        used = [layout.get_info(index) for index in layout.layer_indexes() if not cell.bbox(index).empty()]
        if used and all(classes[(info.layer, info.datatype)] != "base" for info in used):
            routing.add(cell.cell_index())
    return routing


def placements(layout, top, routing):
    """Multiset of (cell name, transformation) of the top cell's placed instances."""
    placed = collections.Counter()
    for instance in top.each_inst():
        if instance.cell_index in routing:
            continue
        name = instance.cell.name
        if instance.is_regular_array():
            for column in range(instance.na):
                for row in range(instance.nb):
                    shift = db.ICplxTrans(instance.a * column + instance.b * row)
                    placed[(name, str(shift * instance.cplx_trans))] += 1
        else:
            placed[(name, str(instance.cplx_trans))] += 1
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("report")
    parser.add_argument("--metal-only", action="store_true")
    arguments = parser.parse_args()
    start = time.time()

    base, base_top = read(arguments.base)
    changed, changed_top = read(arguments.changed)
    if base_top.name != changed_top.name:
        fail(f"top cells differ: {base_top.name} and {changed_top.name}")
    if abs(base.dbu - changed.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} and {changed.dbu}")

    # Layers of both files, by number
    names = layer_names()
    if not names:
        print("no layer map found under the platform, so layers are given by number and count as base")
    pairs = sorted({(info.layer, info.datatype) for layout in (base, changed)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    classes = {pair: layer_class(names.get(pair, "")) for pair in pairs}
    indexes = {pair: (base.layer(*pair), changed.layer(*pair)) for pair in pairs}

    # XOR of the flattened tops, tile by tile. Labels are compared as small boxes, so by place only.
    totals = {pair: (Sum(), Sum(), Sum()) for pair in pairs}
    texts = []
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = base.dbu
    processor.tile_size(TILE, TILE)
    for number, pair in enumerate(pairs):
        base_index, changed_index = indexes[pair]
        texts += [db.Texts(base_top.begin_shapes_rec(base_index)), db.Texts(changed_top.begin_shapes_rec(changed_index))]
        processor.input(f"a{number}", base_top.begin_shapes_rec(base_index))
        processor.input(f"b{number}", changed_top.begin_shapes_rec(changed_index))
        processor.input(f"ta{number}", texts[-2])
        processor.input(f"tb{number}", texts[-1])
        for channel, total in zip(("count", "area", "labels"), totals[pair]):
            processor.output(f"{channel}{number}", total)
        processor.queue(f"var x = (a{number} ^ b{number}) & _tile; _output(count{number}, x.count); "
                        f"_output(area{number}, x.area); "
                        f"_output(labels{number}, ((ta{number}.polygons(1) ^ tb{number}.polygons(1)) & _tile).count)")
    processor.execute("layer XOR")
    rows = [(pair, names.get(pair, ""), classes[pair], totals[pair][0].value,
             totals[pair][1].value * base.dbu * base.dbu, totals[pair][2].value) for pair in pairs]
    xor_seconds = time.time() - start

    # Placed instances of the top cell
    base_placed = placements(base, base_top, routing_cells(base, classes))
    changed_placed = placements(changed, changed_top, routing_cells(changed, classes))
    removed = base_placed - changed_placed
    added = changed_placed - base_placed

    # Report
    differing = [row for row in rows if row[3] or row[5]]
    lines = [f"Base:    {arguments.base}", f"Changed: {arguments.changed}", f"Top cell: {base_top.name}", "",
             f"{'Layer':<9} {'Name':<16} {'Class':<6} {'Polygons':>9} {'Area (um2)':>12} {'Labels':>8}"]
    for (layer, datatype), name, kind, count, area, labels in rows:
        lines.append(f"{f'{layer}/{datatype}':<9} {name or '-':<16} {kind:<6} {count:>9} {area:>12.4f} {labels:>8}")
    by_class = collections.Counter(row[2] for row in differing)
    lines += ["", f"Polygons and labels are counted in tiles of {TILE:.0f} um, so a polygon across a tile edge counts in each.",
              f"{len(differing)} of {len(rows)} layers differ: "
              + ", ".join(f"{by_class[kind]} {kind}" for kind in ("metal", "via", "base")),
              f"Placed instances: {sum(base_placed.values())} in the base, {sum(changed_placed.values())} changed, "
              f"{sum(removed.values())} gone, {sum(added.values())} new",
              f"Time: {xor_seconds:.0f} s for the layers, {time.time() - start:.0f} s in all"]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if not arguments.metal_only:
        return

    # Metal-only change: no base layer and no placed instance may differ
    failures = [f"FAIL base layer {layer}/{datatype} {name or '(no name)'} differs: "
                f"{count} polygons, {area:.4f} um2, {labels} labels"
                for (layer, datatype), name, kind, count, area, labels in differing if kind == "base"]
    for word, instances in (("gone from", removed), ("new in", added)):
        for (name, trans), number in sorted(instances.items())[:EXAMPLES]:
            failures.append(f"FAIL placement: {name} at {trans} {word} the changed layout" + (f" ({number}x)" if number > 1 else ""))
        if len(instances) > EXAMPLES:
            failures.append(f"FAIL placement: {len(instances) - EXAMPLES} more {word} the changed layout")
    print("\n".join(failures))
    layers = ", ".join(names.get(row[0], f"{row[0][0]}/{row[0][1]}") for row in differing) or "none"
    if failures:
        print(f"GDS DIFF FAIL {len(failures)} findings, layers differing: {layers}")
        sys.exit(1)
    print(f"GDS DIFF PASS metal and via layers only, placement the same, layers differing: {layers}")


if __name__ == "__main__":
    main()
