#!/usr/bin/env python3
"""Placed cells of a routed layout by kind, as a reStructuredText table.
Usage: cell_kinds.py ROUTED.def SYNTHESIZED.v [TABLE.rst] [--max-hold N]
With --max-hold, the table fails when the layout has more than N hold buffers."""

import glob
import os
import re
import sys

PLACED_KINDS = ["synthesized logic", "scan flops", "registers without scan", "clock gates", "clock tree",
                "hold buffers", "repair buffers", "repair logic", "ties", "spares"]
APART_KINDS = ["SRAM macros", "fill", "decap", "tap cells"]

# Instance names given by the layout steps
CLOCK_TREE = re.compile(r"clkbuf_.*|clkload\d+|clk_trunk_buffer_\d+|clk_sram\d*")
HOLD = re.compile(r"hold\d+")
REPAIR_BUFFERS = re.compile(r"(rebuffer|split|wire|max_length|max_cap|load_slew|input|output)\d+")
# Setup repair puts new gates, named remap*, in place of some synthesized ones.
REPAIR_LOGIC = re.compile(r"remap\d+")


def fail(message):
    sys.exit(f"cell_kinds: {message}")


def read_components(path):
    """Design name and [(instance, master)] of the COMPONENTS section, with the DEF's escapes removed."""
    design = None
    declared = None
    statements = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                statements = []
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif statements is not None:
                statements.append(line)
    if statements is None:
        fail(f"{path} has no COMPONENTS section")

    components = []
    for statement in "".join(statements).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")
    return design, components


def read_netlist(path, design):
    """Instance names of the design's module in a flat gate-level netlist."""
    names = set()
    module = None
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["module"]:
                module = re.match(r"\\?[\w$]+", words[1]).group(0)
            elif words[:1] == ["endmodule"]:
                module = None
            elif module == design:
                match = instance.match(line)
                if match and match[1] not in ("input", "output", "inout", "wire", "assign", "reg"):
                    names.add(match[2].lstrip("\\"))
    if not names:
        fail(f"{path} has no instances in module {design}")
    return names


def read_masters():
    """{master: (class, width x height in um2)} from the kit's LEF files."""
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    masters = {}
    for path in sorted(glob.glob(f"{platform}/lef/*.lef")):
        name = kind = area = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) == 2 and words[0] == "MACRO":
                    name, kind, area = words[1], None, None
                elif name and words[:1] == ["CLASS"] and kind is None:
                    kind = words[1]
                elif name and words[:1] == ["SIZE"]:
                    area = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    masters.setdefault(name, set()).add((kind, area))
                    name = None
    if not masters:
        fail(f"no LEF macros under {platform}/lef")
    return masters


def kind_of(instance, master, synthesized, block):
    if instance.startswith("spare_"):
        return "spares"
    for prefix, kind in (("FILLER", "fill"), ("DECAP", "decap"), ("TAPCELL", "tap cells"), ("TIE", "ties"),
                         ("SDF", "scan flops"), ("DFF", "registers without scan"), ("DHL", "registers without scan"),
                         ("DLL", "registers without scan"), ("ICG", "clock gates")):
        if master.startswith(prefix):
            return kind
    if block:
        return "SRAM macros"
    if instance in synthesized:
        return "synthesized logic"
    for pattern, kind in ((CLOCK_TREE, "clock tree"), (HOLD, "hold buffers"), (REPAIR_BUFFERS, "repair buffers"),
                          (REPAIR_LOGIC, "repair logic")):
        if pattern.fullmatch(instance):
            return kind
    return None


def main():
    arguments = sys.argv[1:]
    max_hold = None
    if "--max-hold" in arguments:
        at = arguments.index("--max-hold")
        if at + 1 >= len(arguments) or not arguments[at + 1].isdigit():
            fail("--max-hold takes a count")
        max_hold = int(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) not in (2, 3):
        fail("usage: cell_kinds.py ROUTED.def SYNTHESIZED.v [TABLE.rst] [--max-hold N]")
    layout, netlist = arguments[:2]
    for path in (layout, netlist):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    design, components = read_components(layout)
    synthesized = read_netlist(netlist, design)
    masters = read_masters()

    # Kind of every component
    counts = {kind: [0, 0.0, 0] for kind in PLACED_KINDS + APART_KINDS}
    unknown = []
    for instance, master in components:
        sizes = masters.get(master)
        if not sizes or len(sizes) > 1 or None in next(iter(sizes)):
            fail(f"master {master} of {instance} has no single class and size in the LEF files: {sizes}")
        (lef_class, area), = sizes
        kind = kind_of(instance, master, synthesized, lef_class == "BLOCK")
        if kind is None:
            unknown.append(f"{instance} ({master})")
            continue
        counts[kind][0] += 1
        counts[kind][1] += area
        counts[kind][2] += instance in synthesized
    if unknown:
        print(f"cell_kinds: {len(unknown)} components of no known kind:", file=sys.stderr)
        print("\n".join(f"  {name}" for name in unknown[:50]), file=sys.stderr)
        if len(unknown) > 50:
            print(f"  and {len(unknown) - 50} more", file=sys.stderr)
        sys.exit(1)

    # Table
    def row(label, count, area, from_synthesis):
        return [f"   * - {label}", f"     - {count:,}", f"     - {area:,.1f}", f"     - {from_synthesis:,}"]

    def total(kinds):
        return [sum(counts[kind][field] for kind in kinds) for field in range(3)]

    lines = [".. list-table:: Placed cells by kind", "   :header-rows: 1", "   :widths: 40 20 20 20", "",
             "   * - Kind", "     - Cells", "     - Area (um2)", "     - From synthesis"]
    for kind in PLACED_KINDS:
        lines += row(kind, *counts[kind])
    lines += row("**placed standard cells**", *total(PLACED_KINDS))
    for kind in APART_KINDS:
        lines += row(kind, *counts[kind])
    lines += row("**all components**", *total(PLACED_KINDS + APART_KINDS))
    missing = len(synthesized) - total(PLACED_KINDS + APART_KINDS)[2]
    lines += ["", f"Of the {len(synthesized):,} synthesized instances, {missing:,} are not in the layout."]

    text = "\n".join(lines) + "\n"
    if len(arguments) == 3:
        with open(arguments[2], "w") as handle:
            handle.write(text)
    print(text, end="")
    if max_hold is not None:
        held = counts["hold buffers"][0]
        if held > max_hold:
            fail(f"FAIL {held:,} hold buffers, more than the limit of {max_hold:,}")
        print(f"ok   {held:,} hold buffers, within the limit of {max_hold:,}")


if __name__ == "__main__":
    main()
