#!/usr/bin/env python3
"""Pins of a metal-only change on its routed base, and their timing table for the run records.

  tap_table.py pins TAPS BASE_DEF OUT [--registers PATCH CHANGES]
      writes the pins for scripts/tap_timing.tcl: the change's taps (the base pins that it reads, and the base
      loads that it moves, from eco/derive_patch.py --taps), the factor registers' data inputs and the paths that
      they launch, the select's start points (param_step[1], dist_bwd, cur_tag), and, with the patch and the
      layout changes of a mapped revision, the data inputs of the change's own registers on their spare flops.
  tap_table.py table BASE_DEF SLOW FAST [--used CHANGES] [--title TEXT]
      joins the slow-corner (setup) and fast-corner (hold) tables of one layout, and gives each pin's distance
      to the fast group and to the nearest control, fabric-clock and general cluster, and the hold-cell spares
      (HB1xp67) within reach of it that the change leaves free.

Distances are Manhattan, in um, between cell origins and the mean origin of a cluster's cells. Any unparsed line
or missing pin fails the script."""

import argparse
import math
import re
import sys
from collections import defaultdict

REACH = 36.0     # flow/config.tcl: spare_reach
FACTOR = re.compile(r"^u_cand\.factor_(sym|direct_fwd|direct_bwd)\[\d+\]")
SELECT = re.compile(r"^u_cand\.(param_step\[1\]|dist_bwd\[\d\]|cur_tag)\$")
KINDS = {"f": "fast", "c": "control", "h": "fabric-clock", "g": "general"}


def read_components(path):
    components = {}
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section:
                match = re.match(r"\s*- (\S+) (\S+) \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, _, x, y = match.groups()
                    components[name.replace("\\", "")] = (master, int(x) / 1000.0, int(y) / 1000.0)
    if not components:
        sys.exit(f"FAIL {path}: no components")
    return components


def used_spares(changes):
    """Spare instances that the layout changes connect (flow/eco_metal.tcl's data), by name."""
    used = set()
    with open(changes) as handle:
        for line in handle:
            used.update(name.replace("\\", "") for name in re.findall(r"\bspare_[a-z]\d+_[a-z0-9]+_\d+\b", line))
    if not used:
        sys.exit(f"FAIL {changes}: names no spare")
    return used


def write_pins(arguments):
    components = read_components(arguments.base_def)
    rows = []
    absent = []
    with open(arguments.taps) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("driver", "load"):
                sys.exit(f"FAIL {arguments.taps}: unparsed line: {line.rstrip()}")
            kind, instance, pin = fields
            if instance not in components:
                # A load behind a split register that repair took out of the layout: the split's gate reads
                # the register's whole output net, which the select start point's row times.
                if kind == "load":
                    absent.append(f"{instance}/{pin}")
                    continue
                sys.exit(f"FAIL tap {instance} is not in {arguments.base_def}")
            rows.append((f"tap_{kind}", "through", instance, pin))
    taps = len(rows)
    factor = sorted(name for name in components if FACTOR.match(name))
    select = sorted(name for name in components if SELECT.match(name))
    if not factor or len(select) != 10:
        sys.exit(f"FAIL {len(factor)} factor registers and {len(select)} of the select's 10 start points found")
    rows += [("factor_in", "to", name, "D") for name in factor]
    rows += [("factor_out", "from", name, "CLK") for name in factor]
    rows += [("select_start", "from", name, "CLK") for name in select]
    registers = 0
    if arguments.registers:
        patch_path, changes = arguments.registers
        import json
        patch = json.load(open(patch_path))
        mapped = {}
        with open(changes) as handle:
            for line in handle:
                match = re.match(r"^\s*\{\{(spare_\S+)\}\s+\{QN\}\s+\{(.+)\}\}\s*$", line)
                if match:
                    mapped[match.group(2).replace("\\", "")] = match.group(1)
        for register in patch["registers"]:
            name = register["name"]
            if name not in mapped:
                sys.exit(f"FAIL the change's register {name} has no spare flop in {changes}")
            rows.append(("new_" + name.split(".")[0], "to", mapped[name], "D"))
            registers += 1
    with open(arguments.out, "w") as handle:
        handle.write("# Pins of the metal-only change for scripts/tap_timing.tcl, written by eco/tap_table.py\n")
        for name in absent:
            handle.write(f"# moved load not in the layout (taken out by repair; its split register is timed): {name}\n")
        for row in rows:
            handle.write(" ".join("{" + field + "}" if "[" in field or "$" in field else field for field in row) + "\n")
    print(f"tap pins: {taps} taps ({len(absent)} moved loads not in the layout: {' '.join(absent) or 'none'}), {len(factor)} factor registers, {len(select)} select start points, "
          f"{registers} new registers")


def read_timing(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["class", "kind", "instance", "pin", "slack_ps"]:
            sys.exit(f"FAIL {path}: not a tap timing table")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"FAIL {path}: unparsed line: {line.rstrip()}")
            row = dict(zip(header, fields))
            rows[(row["class"], row["instance"], row["pin"])] = row
    if not rows:
        sys.exit(f"FAIL {path}: no rows")
    return rows


def write_table(arguments):
    components = read_components(arguments.base_def)
    slow = read_timing(arguments.slow)
    fast = read_timing(arguments.fast)
    if set(slow) != set(fast):
        sys.exit("FAIL the slow and fast tables time different pins")
    used = used_spares(arguments.used) if arguments.used else set()
    clusters = defaultdict(list)
    holds = []
    for name, (master, x, y) in components.items():
        match = re.match(r"^spare_([a-z])(\d+)_(\S+)_\d+$", name)
        if not match:
            continue
        clusters[(match.group(1), int(match.group(2)))].append((x, y))
        if master.startswith("HB1xp67") and name not in used:
            holds.append((x, y))
    if not clusters:
        sys.exit(f"FAIL {arguments.base_def} has no spare clusters")
    centres = {key: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
               for key, places in clusters.items()}

    def nearest(kind, x, y):
        return min(abs(cx - x) + abs(cy - y) for (each, _), (cx, cy) in centres.items() if each == kind)

    print(arguments.title)
    print(f"{'class':<13} {'instance/pin':<44} {'setup SS':>9} {'hold FF':>8} {'clk SS':>7} {'clk FF':>7} "
          f"{'fast':>6} {'ctrl':>6} {'hclk':>6} {'gen':>6} {'HB':>3}")
    def show(value):
        return "untimed" if value == math.inf else f"{value:.1f}"

    worst = {}
    for key in sorted(slow, key=lambda key: (key[0], float(slow[key]["slack_ps"]))):
        kind, instance, pin = key
        place = components.get(instance)
        if place is None:
            sys.exit(f"FAIL {instance} is not in {arguments.base_def}")
        _, x, y = place
        setup = float(slow[key]["slack_ps"]) if slow[key]["slack_ps"] != "untimed" else math.inf
        hold = float(fast[key]["slack_ps"]) if fast[key]["slack_ps"] != "untimed" else math.inf
        reach = sum(1 for hx, hy in holds if abs(hx - x) + abs(hy - y) <= REACH)
        print(f"{kind:<13} {(instance + '/' + pin)[:44]:<44} {show(setup):>9} {show(hold):>8} "
              f"{slow[key]['clock_ps'] or '-':>7} {fast[key]['clock_ps'] or '-':>7} "
              + " ".join(f"{nearest(code, x, y):6.1f}" for code in "fchg") + f" {reach:3d}")
        low = worst.setdefault(kind, [setup, hold, instance + "/" + pin, instance + "/" + pin, 0])
        if setup < low[0]:
            low[0], low[2] = setup, instance + "/" + pin
        if hold < low[1]:
            low[1], low[3] = hold, instance + "/" + pin
        low[4] += 1
    print()
    print("worst by class (setup at SS, hold at FF, ps)")
    for kind, (setup, hold, setup_pin, hold_pin, count) in sorted(worst.items()):
        print(f"  {kind:<13} {count:3d} pins  setup {show(setup):>7} at {setup_pin}  hold {show(hold):>6} at {hold_pin}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("taps")
    pins.add_argument("base_def")
    pins.add_argument("out")
    pins.add_argument("--registers", nargs=2, metavar=("PATCH", "CHANGES"))
    table = commands.add_parser("table")
    table.add_argument("base_def")
    table.add_argument("slow")
    table.add_argument("fast")
    table.add_argument("--used")
    table.add_argument("--title", default="")
    arguments = parser.parse_args()
    if arguments.command == "pins":
        write_pins(arguments)
    else:
        write_table(arguments)


if __name__ == "__main__":
    main()
