#!/usr/bin/env python3
"""Pin table of the routed block for the hand-off note, in reStructuredText.
Usage: pin_table.py ROUTED.def FUNC.sdc LIMITS.toml TABLE.rst"""

import os
import re
import subprocess
import sys
import tomllib

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EDGE_ORDER = ["west", "north", "east", "south"]


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_pins(path):
    """Units, die and {pin: (direction, layer, (x0, y0, x1, y1))} of the signal pins in the PINS section."""
    units = die = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[:1] == ["PINS"]:
                section = []
            elif words[:2] == ["END", "PINS"]:
                break
            elif section is not None:
                section.append(line)
    if section is None:
        fail(f"{path} has no PINS section")
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA ahead of its pins")

    pins = {}
    for statement in "".join(section).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "?"

        # Shapes of every port, moved to the port's place
        shapes = []
        for port in statement.split("+ PORT")[1:] or [statement]:
            tokens = port.replace("(", " ").replace(")", " ").split()
            place = [i for i, token in enumerate(tokens) if token in ("FIXED", "PLACED", "COVER")]
            if not place:
                fail(f"pin {name} is not placed")
            at = place[0]
            px, py, orientation = float(tokens[at + 1]), float(tokens[at + 2]), tokens[at + 3]
            for i, token in enumerate(tokens):
                if token != "LAYER":
                    continue
                layer = tokens[i + 1]
                values = [float(value) for value in tokens[i + 2:] if re.fullmatch(r"-?\d+(\.\d+)?", value)][:4]
                corners = [ORIENTATIONS[orientation](x, y) for x, y in (values[0:2], values[2:4])]
                xs = [px + x for x, _ in corners]
                ys = [py + y for _, y in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        if not shapes:
            fail(f"pin {name} has no shape")
        layers = sorted({layer for layer, _ in shapes})
        box = tuple(function(shape[1][k] for shape in shapes) for k, function in enumerate((min, min, max, max)))
        pins[name] = (direction, "+".join(layers), box)
    return units, die, pins


def edge_of(name, box, die):
    x0, y0, x1, y1 = box
    sides = [side for side, touches in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                        ("south", y0 <= die[1]), ("north", y1 >= die[3])) if touches]
    if not sides:
        fail(f"pin {name} lies on no edge of the die")
    if len(sides) > 1:
        fail(f"pin {name} lies on the {' and '.join(sides)} edges at once")
    return sides[0]


# The constraints are run in tclsh with the timing commands recorded and every other one ignored.
SDC_READER = r"""
proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} { error "$path: a sourced file that the pin table does not read" }
}
proc unknown {args} { return "" }
proc get_ports {args} { return [lindex $args end] }
proc all_clocks {} { return [list {clock:*}] }
proc at_mean_arrival {clock} { return [list -clock $clock] }

proc create_clock {args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    foreach port [lindex $args end] { puts [list clock $name $period $port] }
}

proc port_delay {kind arguments} {
    set clock ""
    set bounds {min max}
    set rest {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -clock { set clock [lindex $arguments [incr i]] }
            -reference_pin { incr i }
            -max { set bounds max }
            -min { set bounds min }
            -add_delay {}
            default { lappend rest $word }
        }
    }
    lassign $rest value ports
    foreach port $ports {
        foreach bound $bounds { puts [list $kind $clock $bound $value $port] }
    }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

proc set_max_delay {args} {
    set from [lsearch $args -from]
    if {$from < 0} return
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    foreach port [lindex $args [expr {$from + 1}]] {
        if {![string match clock:* $port]} { puts [list max_delay $value $port] }
    }
}

set handle [open $::env(PIN_TABLE_SDC)]
set text [read $handle]
close $handle
eval $text
"""


def pattern(glob):
    """A port pattern of the constraints or the limits: * and ? are wildcards, brackets are literal."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in glob) + r"\Z")


def read_constraints(path, ports):
    run = subprocess.run(["tclsh"], input=SDC_READER, text=True, capture_output=True,
                         env=dict(os.environ, PIN_TABLE_SDC=path))
    if run.returncode:
        fail(f"{path} could not be read: {run.stderr.strip()}")
    clocks = {}
    delays = {}
    bounds = {}
    for line in run.stdout.splitlines():
        words = line.replace("{", "").replace("}", "").split()
        glob = words[-1]
        matched = [port for port in ports if pattern(glob).match(port)]
        if not matched:
            fail(f"{path}: {glob} matches no pin of the layout")
        for port in matched:
            if words[0] == "clock":
                clocks[port] = (words[1], float(words[2]))
            elif words[0] == "max_delay":
                bounds[port] = float(words[1])
            else:
                kind, clock, bound, value = words[:4]
                delays.setdefault(port, {"clock": clock, "kind": kind})[bound] = float(value)
                delays[port]["clock"] = clock
    return clocks, delays, bounds


def read_budgets(path, ports):
    """{port: (min, max) in ps} of the first functional port budget that names each port."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    budgets = {}
    for entry in limits.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for port, direction in ports.items():
            key = "input_ns" if direction == "input" else "output_ns"
            if port in budgets or key not in entry or not any(pattern(name).match(port) for name in names):
                continue
            budgets[port] = tuple(round(value * 1000) for value in entry[key])
    return budgets


def number(value):
    return f"{value:g}"


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    layout, constraints, limits, table = sys.argv[1:]

    units, die, pins = read_pins(layout)
    clocks, delays, bounds = read_constraints(constraints, pins)
    budgets = read_budgets(limits, {name: pin[0] for name, pin in pins.items()})

    # One row per run of bits with the same attributes
    rows = {}
    for name, (direction, layer, box) in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        edge = edge_of(name, box, die)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        if name in clocks:
            clock = f"clock, {number(clocks[name][1])} ps"
            delay = budget = ""
        else:
            timing = delays.get(name, {})
            clock = timing.get("clock", "none")
            values = sorted({timing[bound] for bound in ("min", "max") if bound in timing})
            delay = " to ".join(number(value) for value in values) or "none"
            if name in bounds:
                delay += f", max delay {number(bounds[name])}"
            budget = " to ".join(number(value) for value in budgets[name]) if name in budgets else "none"
        key = (base, direction, edge, layer, clock, delay, budget)
        rows.setdefault(key, []).append((index, along / units))

    lines = [f".. Generated by scripts/pin_table.py from {layout}, {constraints} and {limits}", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Port", "     - Direction", "     - Edge", "     - Layer", "     - Position (um)",
             "     - Pins", "     - Clock", "     - Delay in func.sdc (ps)", "     - Specification (ps)"]
    ordered = sorted(rows.items(), key=lambda item: (EDGE_ORDER.index(item[0][2]), min(p for _, p in item[1])))
    for (base, direction, edge, layer, clock, delay, budget), bits in ordered:
        indices = [index for index, _ in bits if index is not None]
        name = f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else \
            f"{base}[{indices[0]}]" if indices else base
        places = [place for _, place in bits]
        position = f"{min(places):.3f}" if len(places) == 1 else f"{min(places):.3f} to {max(places):.3f}"
        lines += [f"   * - {name}", f"     - {direction}", f"     - {edge}", f"     - {layer}", f"     - {position}",
                  f"     - {len(bits)}", f"     - {clock}", f"     - {delay}", f"     - {budget}"]

    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{table}: {len(pins)} signal pins in {len(rows)} rows")


if __name__ == "__main__":
    main()
