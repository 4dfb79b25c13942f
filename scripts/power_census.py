#!/usr/bin/env python3
"""Power, clock-gating, hold-buffer and repair-buffer census of a routed layout on the sign-off's workload.
Usage: power_census.py lists LAYOUT_DIR SYNTHESIZED.v WORK_DIR
       power_census.py report LAYOUT_DIR SYNTHESIZED.v SIGNOFF_DIR LIMITS.toml WORK_DIR REPORT_DIR"""

import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds  # noqa: E402
from census_design import (GROUPS, CensusError, ClockTree, Netlist, Units, fail, gate_on, group_of,  # noqa: E402
                           is_buffer, is_gate, is_macro, is_register, kinds, need_file, read_activity,
                           read_hold_uncertainty, read_macro_limits, read_pin_directions, read_power, read_report, register_name,
                           repair_kind, source_port)

# The sum of the instances' power must give the run's figures to this, in mW.
TOLERANCE_MW = 0.001
# Hold uncertainty of the specification and the least flops that a new gate serves. The flow's hold and setup
# repair margins are read from the timing run's settings.
HOLD_UNCERTAINTY = 8.0
HOLD_MARGIN = None
ECO_MARGIN = None
GATE_WIDTH = 8
QUIET = (0.10, 0.01)
SLACK_BINS = []
CLASSES = ["SRAM input", "scan in", "register D", "gate enable", "output port", "other", "no timed path"]
MODE_OF_CLASS = {"SRAM input": "func", "scan in": "shift", "register D": "func", "gate enable": "func",
                 "output port": "func", "other": "func", "no timed path": "-"}


def read_settings(work):
    global HOLD_MARGIN, ECO_MARGIN, SLACK_BINS
    settings = {}
    with open(need_file(os.path.join(work, "settings_func.txt"))) as handle:
        for line in handle:
            name, value = line.split()
            settings[name] = float(value)
    HOLD_MARGIN = settings["hold_margin"]
    ECO_MARGIN = settings["eco_margin"]
    SLACK_BINS = [(None, 0.0), (0.0, ECO_MARGIN), (ECO_MARGIN, 30.0), (30.0, 50.0), (50.0, 100.0), (100.0, None)]


def mw(watts):
    return watts * 1e3


class Table:
    """Plain text table with a header row and right-aligned numbers."""

    def __init__(self, *header):
        self.rows = [list(header)]

    def add(self, *cells):
        self.rows.append(["" if cell is None else cell for cell in cells])

    def text(self):
        cells = [[c if isinstance(c, str) else (f"{c:,}" if isinstance(c, int) else f"{c:,.3f}") for c in row]
                 for row in self.rows]
        widths = [max(len(row[i]) for row in cells if i < len(row)) for i in range(len(cells[0]))]
        lines = []
        for number, row in enumerate(cells):
            line = [row[0].ljust(widths[0])] + [cell.rjust(widths[i + 1]) for i, cell in enumerate(row[1:])]
            lines.append("  ".join(line).rstrip())
            if number == 0:
                lines.append("  ".join("-" * width for width in widths))
        return "\n".join(lines)


class Report:
    def __init__(self, path, title):
        self.path = path
        self.parts = [title, "=" * len(title), ""]

    def line(self, text=""):
        self.parts.append(text)

    def table(self, table):
        self.parts += [table.text(), ""]

    def write(self):
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.parts).rstrip() + "\n")


# Design
class Layout:
    def __init__(self, layout_dir, synthesized):
        self.directions = read_pin_directions()
        self.netlist = Netlist(os.path.join(layout_dir, "final.v"), self.directions)
        design, components = cell_kinds.read_components(need_file(os.path.join(layout_dir, "final.def")))
        if design != self.netlist.top:
            fail(f"the DEF holds {design} and the netlist {self.netlist.top}")
        self.components = dict(components)
        self.kind = kinds(components, cell_kinds.read_netlist(need_file(synthesized), design))
        missing = [name for name in self.netlist.masters if name not in self.components]
        if missing:
            fail(f"{len(missing)} netlist instances are not in the DEF, first {missing[0]}")
        self.units = Units(self.netlist, self.directions)
        self.clocks = ClockTree(self.netlist, self.directions)

    def unit(self, instance):
        if instance in self.netlist.masters:
            return self.units.of(instance)
        return instance.split(".")[0] if "." in instance else "top"

    def hold_buffers(self):
        return sorted((name for name, kind in self.kind.items() if kind == "hold buffers"), key=natural)

    def repair_buffers(self):
        return sorted((name for name, kind in self.kind.items() if kind == "repair buffers"), key=natural)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def write_lists(layout_dir, synthesized, work):
    layout = Layout(layout_dir, synthesized)
    os.makedirs(work, exist_ok=True)
    for name, cells in (("hold_buffers", layout.hold_buffers()), ("repair_buffers", layout.repair_buffers())):
        with open(os.path.join(work, f"{name}.txt"), "w") as handle:
            handle.write("\n".join(cells) + "\n")
        print(f"{len(cells):,} {name.replace('_', ' ')}")


# Power by group and unit
def power_section(layout, power, figures, assumed, report):
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_totals = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    macros = [0, 0.0, 0.0, 0.0, 0.0]
    macro_masters = Counter()

    missing = [name for name in layout.components if name not in power]
    extra = [name for name in power if name not in layout.components]
    problems = []
    if missing:
        problems.append(f"FAIL {len(missing):,} placed instances have no row in instances.tsv, first {missing[0]}")
    if extra:
        problems.append(f"FAIL {len(extra):,} rows of instances.tsv are no placed instance, first {extra[0]}")
    # Missing rows count as nothing from here on, so that every report is still written.
    for name in missing:
        power[name] = (layout.components[name], 0.0, 0.0, 0.0, 0.0)

    for instance, master in layout.components.items():
        values = power[instance][1:]
        group, part = group_of(instance, master, layout.kind[instance])
        if group == "macros":
            macros[0] += 1
            macro_masters[master] += 1
            for index, value in enumerate(values):
                macros[index + 1] += value
            continue
        for key in ((group, None), (group, part)):
            rows[key][0] += 1
            for index, value in enumerate(values):
                rows[key][index + 1] += value
        unit = layout.unit(instance)
        by_unit[unit][group] += values[3]
        for index, value in enumerate(values):
            unit_totals[unit][index] += value

    cells = [sum(rows[(group, None)][index] for group in GROUPS) for index in range(5)]
    run_cells = figures["power_mw"] - figures["macro_power_mw"]
    difference = mw(cells[4]) - run_cells

    table = Table("Group and part", "Cells", "Internal", "Switching", "Leakage", "Total", "Share %")
    for group in GROUPS:
        parts = sorted(part for (name, part) in rows if name == group and part is not None)
        count, internal, switching, leakage, total = rows[(group, None)]
        table.add(group, count, mw(internal), mw(switching), mw(leakage), mw(total), 100 * total / cells[4])
        if len(parts) > 1:
            for part in parts:
                count, internal, switching, leakage, total = rows[(group, part)]
                table.add(f"  {part}", count, mw(internal), mw(switching), mw(leakage), mw(total),
                          100 * total / cells[4])
    table.add("cells' part", cells[0], mw(cells[1]), mw(cells[2]), mw(cells[3]), mw(cells[4]), 100.0)
    table.add("macros (Liberty)", macros[0], mw(macros[1]), mw(macros[2]), mw(macros[3]), mw(macros[4]), None)
    report.line("Power of the placed cells on the workload at TT, in mW, summed from the sign-off's instances.tsv.")
    report.line("A register's row holds its whole internal power, clock pin and data together, because the")
    report.line("Liberty views give one internal power for the flop. The clock tree holds the tree and trunk buffers,")
    report.line("the SRAM clock buffers and the clock gates, whose own figure includes their clock pins.")
    report.line()
    report.table(table)

    report.line(f"Cells' part from the rows         {mw(cells[4]):9.3f} mW")
    report.line(f"Run's power_mw - macro_power_mw   {run_cells:9.3f} mW "
                f"({figures['power_mw']:.3f} - {figures['macro_power_mw']:.3f})")
    if abs(difference) > TOLERANCE_MW:
        problems.append(f"FAIL the groups give {mw(cells[4]):.4f} mW and the run {run_cells:.4f} mW, "
                        f"{difference:+.4f} mW apart")
    else:
        report.line(f"The split is whole: the two differ by {difference:+.6f} mW.")
    report.line()

    # Macros' part
    assumed_total = sum(assumed.get(master, 0.0) * count for master, count in macro_masters.items())
    unassumed = [master for master in macro_masters if master not in assumed]
    if unassumed:
        problems.append(f"FAIL the limits assume no power for {', '.join(unassumed)}")
    macro_rest = figures["macro_power_mw"] - mw(macros[4])
    report.line("Macros' part of the run's power, in mW:")
    macro_table = Table("Part", "mW")
    macro_table.add(f"SRAM views' own power from Liberty, {macros[0]} instances (internal {mw(macros[1]):.3f}, "
                    f"switching {mw(macros[2]):.3f}, leakage {mw(macros[3]):.3f})", mw(macros[4]))
    macro_table.add("rest of macro_power_mw", macro_rest)
    macro_table.add("limits' assumed macro_mw: " + ", ".join(
        f"{count} x {master} {assumed.get(master, 0.0):g}" for master, count in sorted(macro_masters.items())),
        assumed_total)
    macro_table.add("macro_power_mw", figures["macro_power_mw"])
    report.table(macro_table)
    if abs(macro_rest - assumed_total) > TOLERANCE_MW:
        problems.append(f"FAIL macro_power_mw less the SRAM views' power is {macro_rest:.4f} mW, "
                        f"the limits assume {assumed_total:.4f} mW")

    # Units
    report.line("Cells' power by unit, in mW. A cell at the top (tree, hold and repair buffers) counts to the unit")
    report.line("of most of the pins that it drives, following buffers and inverters at the top.")
    report.line()
    units = sorted(unit_totals, key=lambda unit: -unit_totals[unit][3])
    short = {"clock tree": "clock", "registers": "regs", "combinational logic": "logic", "hold buffers": "hold",
             "repair buffers": "repair", "spares": "spares", "ties": "ties", "fill, decap and taps": "fill"}
    table = Table("Unit", *[short[group] for group in GROUPS[:-1]], "Internal", "Switching", "Leakage", "Total")
    for unit in units:
        table.add(unit, *[mw(by_unit[unit][group]) for group in GROUPS[:-1]], *[mw(v) for v in unit_totals[unit]])
    table.add("all", *[mw(rows[(group, None)][4]) for group in GROUPS[:-1]], *[mw(v) for v in cells[1:]])
    report.table(table)
    return problems, {"cells": cells, "rows": rows, "run_cells": run_cells, "macros": macros,
                      "macro_rest": macro_rest, "assumed": assumed_total}


# Clock gating
def gating_section(layout, power, activity, report):
    netlist = layout.netlist
    problems = []

    def rate(instance, pin):
        value = activity.get((instance, pin))
        if value is None:
            raise CensusError(f"activity.tcl has no toggle rate for {instance}/{pin}")
        return value[0]

    roots = {root: rate("", root) for root in ("clk", "hclk")}
    registers = {}
    for instance, master in netlist.masters.items():
        if not is_register(master):
            continue
        path = layout.clocks.of_pin(instance, "CLK")
        if path[0] is None:
            problems.append(f"FAIL register {instance} has a clock from no clock port")
            continue
        gate = gate_on(path, netlist.masters)
        output = next((pin for pin, _ in netlist.outputs(instance, layout.directions)), None)
        toggles = rate(instance, output) / (roots[path[0]] / 2) if output else 0.0
        registers[instance] = {"root": path[0], "gate": gate, "toggles": toggles, "path": path,
                               "spare": layout.kind[instance] == "spares", "power": power[instance][1:],
                               "unit": layout.unit(instance)}

    # Leaf buffers' share of each register
    leaf_share = {}
    for instance, record in registers.items():
        leaf = record["path"][-1]
        if leaf in netlist.masters and not is_gate(netlist.masters[leaf]):
            loads = netlist.loads.get(netlist.net(instance, "CLK"), [])
            leaf_share[instance] = power[leaf][4] / max(len(loads), 1)
        else:
            leaf_share[instance] = 0.0

    # By unit
    table = Table("Unit", "Registers", "Behind a gate", "Free clk", "Free hclk", "Gated %", "Gated mW", "Free mW")
    units = defaultdict(lambda: [0, 0, 0, 0, 0.0, 0.0])
    for record in registers.values():
        unit = "spares" if record["spare"] else record["unit"]
        row = units[unit]
        row[0] += 1
        if record["gate"]:
            row[1] += 1
            row[4] += record["power"][3]
        else:
            row[2 if record["root"] == "clk" else 3] += 1
            row[5] += record["power"][3]
    totals = [sum(row[i] for row in units.values()) for i in range(6)]
    for unit in sorted(units, key=lambda unit: (unit == "spares", unit)):
        row = units[unit]
        table.add(unit, row[0], row[1], row[2], row[3], 100 * row[1] / row[0], mw(row[4]), mw(row[5]))
    table.add("all", totals[0], totals[1], totals[2], totals[3], 100 * totals[1] / totals[0], mw(totals[4]),
              mw(totals[5]))
    report.line("Registers by unit and clock, traced from each clock pin through buffers and inverters to a clock")
    report.line("gate's GCLK or to the clk or hclk port. Spare flops are counted apart. Power in mW.")
    report.line()
    report.table(table)

    # Clock gates
    gates = defaultdict(list)
    for instance, record in registers.items():
        if record["gate"]:
            gates[record["gate"]].append(instance)
    table = Table("Clock gate", "Clock", "Registers", "Enabled %", "Gate uW", "Registers mW", "uW a register")
    gate_rows = []
    for gate in sorted((name for name, master in netlist.masters.items() if is_gate(master)), key=natural):
        path = layout.clocks.of_pin(gate, "CLK")
        enabled = rate(gate, "GCLK") / roots[path[0]] if path[0] else 0.0
        members = gates.get(gate, [])
        member_power = sum(registers[name]["power"][3] for name in members)
        gate_rows.append((gate, enabled, len(members), member_power))
        table.add(gate, path[0] or "none", len(members), 100 * enabled, 1e6 * power[gate][4], mw(member_power),
                  1e6 * member_power / len(members) if members else 0.0)
    report.line("Clock gates: the enabled share is the gate's GCLK toggles a cycle over two.")
    report.line()
    report.table(table)

    # Quiet free-running registers
    quiet = [name for name, record in registers.items()
             if not record["gate"] and not record["spare"] and record["toggles"] < QUIET[0]]
    groups = defaultdict(list)
    for name in quiet:
        groups[register_name(name)].append(name)
    table = Table("Register", "Clock", "Flops", f"Under {QUIET[1]:.0%}", "mW", "Toggles a cycle", "Leaf share mW")
    for name in sorted(groups, key=lambda name: -sum(registers[flop]["power"][3] for flop in groups[name])):
        flops = groups[name]
        table.add(name, registers[flops[0]]["root"], len(flops),
                  sum(registers[flop]["toggles"] < QUIET[1] for flop in flops),
                  mw(sum(registers[flop]["power"][3] for flop in flops)),
                  statistics.mean(registers[flop]["toggles"] for flop in flops),
                  mw(sum(leaf_share[flop] for flop in flops)))
    summary = {}
    for limit in QUIET:
        flops = [name for name in quiet if registers[name]["toggles"] < limit]
        summary[limit] = {"flops": len(flops), "power": sum(registers[name]["power"][3] for name in flops),
                          "leaf": sum(leaf_share[name] for name in flops),
                          "toggles": statistics.mean(registers[name]["toggles"] for name in flops) if flops else 0.0,
                          "groups": len({register_name(name) for name in flops})}
    # Quiet flops in registers wide enough for a gate of their own, and the rest
    wide_names = {name for name, flops in groups.items() if len(flops) >= GATE_WIDTH}
    parts = {}
    for label, flops in (
            ("wide quiet", [n for n in quiet if register_name(n) in wide_names and registers[n]["toggles"] < QUIET[1]]),
            ("wide", [n for n in quiet if register_name(n) in wide_names and registers[n]["toggles"] >= QUIET[1]]),
            ("narrow", [n for n in quiet if register_name(n) not in wide_names])):
        parts[label] = {"flops": len(flops), "power": sum(registers[name]["power"][3] for name in flops),
                        "leaf": sum(leaf_share[name] for name in flops),
                        "toggles": statistics.mean(registers[name]["toggles"] for name in flops) if flops else 0.0,
                        "groups": len({register_name(name) for name in flops})}

    report.line("Free-running registers whose output toggles in fewer than 10% of cycles, by RTL register (bit")
    report.line("indices and the synthesis suffix removed, loop indices as [*]). The leaf share is each flop's part of")
    report.line("the leaf clock buffer that drives it.")
    report.line()
    for limit in QUIET:
        part = summary[limit]
        report.line(f"Under {limit:.0%} of cycles: {part['flops']:,} flops in {part['groups']:,} registers, "
                    f"{mw(part['power']):.3f} mW, leaf share {mw(part['leaf']):.3f} mW, "
                    f"{part['toggles']:.4f} toggles a cycle on average")
    report.line()
    report.table(table)

    # Gated registers' power against their gate's enabled share
    low = [registers[name] for gate, enabled, count, _ in gate_rows if enabled < 0.02 for name in gates.get(gate, [])]
    free = [registers[name] for name in quiet if registers[name]["toggles"] < QUIET[1]]
    kept = {}
    if low and free:
        kept = {"gated": statistics.mean(record["power"][3] for record in low),
                "free": statistics.mean(record["power"][3] for record in free), "count": len(low),
                "enabled": statistics.mean(enabled for _, enabled, count, _ in gate_rows if enabled < 0.02 and count)}
        report.line(f"Registers behind gates enabled in under 2% of cycles ({kept['count']:,} flops, "
                    f"{100 * kept['enabled']:.2f}% on average) draw {1e6 * kept['gated']:.3f} uW a flop, against "
                    f"{1e6 * kept['free']:.3f} uW for free-running flops toggling under 1%.")
    return problems, {"registers": registers, "quiet": summary, "kept": kept, "totals": totals,
                      "gates": gate_rows, "leaf": leaf_share, "parts": parts}


# Hold buffers
def read_paths(path):
    """{(startpoint, endpoint): path} from the concatenated JSON reports of hold_census.tcl."""
    decoder = json.JSONDecoder()
    with open(need_file(path)) as handle:
        text = handle.read()
    paths = {}
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        document, position = decoder.raw_decode(text, position)
        for check in document.get("checks", []):
            paths[(check["startpoint"], check["endpoint"])] = check
    return paths


def read_index(path):
    index = {}
    with open(need_file(path)) as handle:
        for line in handle:
            buffer, start, end, slack = line.rstrip("\n").split("\t")
            index[buffer] = None if start == "-" else (start, end)
    return index


def classify(endpoint, netlist):
    if "/" not in endpoint:
        return "output port"
    instance, pin = endpoint.rsplit("/", 1)
    master = netlist.masters.get(instance, "")
    if is_macro(master):
        return "SRAM input"
    if is_register(master) and pin == "SI":
        return "scan in"
    if is_register(master) and pin == "D":
        return "register D"
    if is_gate(master) and pin == "ENA":
        return "gate enable"
    return "other"


def analyse(check, hold_buffers, masters, hold_uncertainty):
    """Terms of a hold check in ps, its hold buffers, and where its launch and capture clocks diverge.
    An output port's hold check has no capture clock path: its required time is the port's reference (the mean
    register arrival of the constraints) less the output's least delay, plus the hold uncertainty of the limits,
    so the reference stands for the capture latency."""
    def ps(value):
        return value * 1e12

    launch = check["source_clock_path"]
    capture = check.get("target_clock_path", [])
    data = check["source_path"]
    output = check.get("type") == "output_delay"
    if not capture and not output:
        raise CensusError(f"hold path to {check['endpoint']} has no capture clock path")
    launch_latency = ps(launch[-1]["arrival"]) if launch else 0.0
    crpr = ps(check["crpr"])
    library = -ps(check["margin"])
    required = ps(check["required_time"])
    arrival = ps(check["data_arrival_time"])
    if output:
        uncertainty = hold_uncertainty
        capture_latency = required - crpr - library - uncertainty
    else:
        capture_latency = ps(capture[-1]["arrival"])
        uncertainty = required - capture_latency - crpr - library
    skew = capture_latency + crpr - launch_latency

    buffers = []
    buffer_delay = 0.0
    previous = None
    for point in data:
        instance = point.get("instance", "")
        if instance in hold_buffers and previous is not None and previous.get("instance") == instance:
            buffer_delay += ps(point["arrival"] - previous["arrival"])
            buffers.append(instance)
        previous = point
    delay = arrival - launch_latency

    # Divergence of the launch and capture clock paths
    launch_pins = [point["pin"] for point in launch]
    capture_pins = [point["pin"] for point in capture]
    common = 0
    while common < min(len(launch_pins), len(capture_pins)) and launch_pins[common] == capture_pins[common]:
        common += 1

    def cells(points):
        names = []
        for point in points:
            instance = point.get("instance", "")
            if instance and (not names or names[-1] != instance):
                names.append(instance)
        return names

    shared = cells(launch[:common])
    launch_cells = cells(launch)
    capture_cells = cells(capture)
    divergence = shared[-1] if shared else (launch_pins[common - 1] if common else "none")
    level = len(shared)
    launch_gates = [name for name in launch_cells[level:] if is_gate(masters.get(name, ""))]
    capture_gates = [name for name in capture_cells[level:] if is_gate(masters.get(name, ""))]
    start_register = "/" in check["startpoint"] and is_register(masters.get(check["startpoint"].rsplit("/", 1)[0], ""))
    if not start_register:
        branches = "input port"
    elif output:
        branches = "output port"
    elif launch_gates and capture_gates:
        branches = "two gates"
    elif launch_gates:
        branches = "gated / free"
    elif capture_gates:
        branches = "free / gated"
    elif any(is_gate(masters.get(name, "")) for name in shared):
        branches = "one gate"
    else:
        branches = "free / free"
    return {"library": library, "uncertainty": uncertainty, "skew": skew, "delay": delay,
            "buffer_delay": buffer_delay, "unbuffered": delay - buffer_delay, "buffers": buffers,
            "slack": ps(check["slack"]), "divergence": divergence, "level": level, "branches": branches,
            "endpoint": check["endpoint"], "startpoint": check["startpoint"]}


def causes(terms):
    """Delay that the hold buffers had to add, its split by cause, and the share of it that each cause covers."""
    positive = {"SRAM or flop hold": max(terms["library"], 0.0), "uncertainty": max(terms["uncertainty"], 0.0),
                "hold margin": HOLD_MARGIN, "skew": max(terms["skew"], 0.0)}
    need = (terms["library"] + terms["uncertainty"] + HOLD_MARGIN + terms["skew"]) - terms["unbuffered"]
    total = sum(positive.values())
    shares = {cause: (value / total if total > 0 else 0.0) for cause, value in positive.items()}
    covered = {cause: (min(1.0, value / need) if need > 0 else 1.0) for cause, value in positive.items()}
    return need, shares, covered


CAUSES = ["SRAM or flop hold", "uncertainty", "hold margin", "skew"]
BRANCHES = ["free / free", "one gate", "gated / free", "free / gated", "two gates", "input port", "output port"]


def chain_sinks(layout, buffer, hold_buffers):
    """Pins that a hold buffer drives, following hold and repair buffers."""
    netlist = layout.netlist
    sinks = []
    for _, net in netlist.outputs(buffer, layout.directions):
        for instance, pin in netlist.loads.get(net, []):
            if instance and (instance in hold_buffers or layout.kind.get(instance) == "repair buffers") \
                    and is_buffer(netlist.masters[instance]):
                sinks += chain_sinks(layout, instance, hold_buffers)
            else:
                sinks.append((instance, pin))
    return sinks


def hold_section(layout, power, work, report, hold_uncertainty):
    netlist = layout.netlist
    problems = []
    hold_buffers = set(layout.hold_buffers())
    heads = [name for name in hold_buffers
             if netlist.driver.get(netlist.single_input(name, layout.directions), ("", ""))[0] not in hold_buffers]

    # Timing of the worst path through each buffer, in both modes
    records = {}
    notes = {}
    for mode in ("func", "shift"):
        paths = read_paths(os.path.join(work, f"hold_paths_{mode}.json"))
        index = read_index(os.path.join(work, f"hold_buffers_{mode}.tsv"))
        missing = hold_buffers - set(index)
        if missing:
            fail(f"hold_buffers_{mode}.tsv lacks {len(missing)} hold buffers, first {sorted(missing)[0]}")
        analysed = {key: analyse(check, hold_buffers, netlist.masters, hold_uncertainty) for key, check in paths.items()}
        lost = [buffer for buffer, key in index.items() if key and key not in analysed]
        if lost:
            fail(f"hold_paths_{mode}.json lacks the path of {len(lost)} buffers, first {lost[0]}")
        records[mode] = {buffer: (analysed.get(key) if key else None) for buffer, key in index.items()}
        with open(need_file(os.path.join(work, f"parasitics_{mode}.txt"))) as handle:
            notes[("parasitics", mode)] = handle.read().split()
        with open(need_file(os.path.join(work, f"hold_checks_{mode}.tsv"))) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[0].startswith("total_"):
                    notes[(mode, words[0][6:])] = (int(words[1]), int(words[2]))
                else:
                    notes.setdefault((mode, words[0], "slacks"), []).append(float(words[2]))

    # Class of each buffer; scan-in paths are taken from shift mode
    chosen = {}
    mode_difference = 0.0
    for buffer in hold_buffers:
        record = records["func"][buffer]
        kind = classify(record["endpoint"], netlist) if record else "no timed path"
        shift = records["shift"].get(buffer)
        if kind == "scan in" and shift:
            mode_difference = max(mode_difference, abs(shift["slack"] - record["slack"]))
            record = shift
            kind = classify(record["endpoint"], netlist)
        chosen[buffer] = (kind, record)
    endpoint_records = defaultdict(dict)
    for kind, record in chosen.values():
        if record:
            endpoint_records[kind][record["endpoint"]] = record

    report.line("Each hold buffer is classed by the endpoint of the worst hold path through it at the fast corner.")
    report.line("Scan-in paths are timed under the shift constraints, all others under the functional ones.")
    for mode in ("func", "shift"):
        source, *files = notes[("parasitics", mode)][1:]
        report.line(f"The {mode} timing read the {'sign-off' if source == 'sign-off' else 'flow'}'s parasitics "
                    f"({', '.join(os.path.basename(name) for name in files)}).")
    report.line()

    # Chains and what they drive
    direct = Counter()
    for head in heads:
        found = set()
        for instance, pin in chain_sinks(layout, head, hold_buffers):
            if not instance:
                found.add("output port")
            elif is_buffer(netlist.masters[instance]) or not (is_register(netlist.masters[instance])
                                                             or is_macro(netlist.masters[instance])
                                                             or is_gate(netlist.masters[instance])):
                found.add("logic")
            else:
                found.add(classify(f"{instance}/{pin}", netlist))
        direct[" and ".join(sorted(found))] += 1
    report.line(f"The {len(hold_buffers):,} hold buffers form {len(heads):,} chains, each starting at the first hold "
                "buffer after another driver. Followed through hold and repair buffers, the chains drive:")
    report.line()
    table = Table("Chain sinks", "Chains")
    for sinks, count in direct.most_common():
        table.add(sinks, count)
    report.table(table)
    report.line("Where a chain drives logic, the endpoint of its worst hold path (a register's D, mostly) is the")
    report.line("pin that it protects.")
    report.line()

    # Buffers and endpoints by class
    table = Table("Protected pin", "Mode", "Hold buffers", "Chains", "Endpoints", "Power mW")
    class_rows = {}
    for kind in CLASSES:
        members = [buffer for buffer, (found, _) in chosen.items() if found == kind]
        chains = [buffer for buffer in heads if chosen[buffer][0] == kind]
        watts = sum(power[buffer][4] for buffer in members)
        class_rows[kind] = (len(members), watts)
        if members:
            table.add(kind, MODE_OF_CLASS[kind], len(members), len(chains), len(endpoint_records[kind]), mw(watts))
    table.add("all", "", len(hold_buffers), len(heads), sum(len(v) for v in endpoint_records.values()),
              mw(sum(power[buffer][4] for buffer in hold_buffers)))
    report.table(table)

    for mode in ("func", "shift"):
        for group, label in (("scan_in", "scan inputs"), ("sram_input", "SRAM inputs")):
            pins, timed = notes.get((mode, group), (0, 0))
            slacks = notes.get((mode, group, "slacks"), [])
            worst = f", worst slack {min(slacks):.1f} ps" if slacks else ""
            report.line(f"{mode}: {timed:,} of {pins:,} {label} have a hold check at the fast corner{worst}.")
    report.line(f"The scan-in paths' slack differs between the two modes by at most {mode_difference:.1f} ps.")
    report.line()

    # Terms of the checks
    report.line("Terms of each protected endpoint's worst hold-buffered path, in ps: the library hold of the")
    report.line(f"endpoint, the hold uncertainty, the flow's {HOLD_MARGIN:g} ps hold margin at repair, the skew")
    report.line("(capture latency less launch latency, after common-path pessimism removal) and the data path delay")
    report.line("less the hold buffers' own cell delay. The buffers' delay and the slack follow. Sums over the")
    report.line("endpoints, and the mean in brackets.")
    report.line()
    table = Table("Protected pin", "Endpoints", "Library hold", "Uncertainty", "Margin", "Skew", "Unbuffered data",
                  "Buffer delay", "Slack")
    for kind in CLASSES:
        found = list(endpoint_records[kind].values())
        if not found:
            continue
        count = len(found)
        sums = {term: sum(record[term] for record in found)
                for term in ("library", "uncertainty", "skew", "unbuffered", "buffer_delay", "slack")}
        table.add(kind, count,
                  *[f"{sums[term]:,.0f} ({sums[term] / count:.1f})" for term in ("library", "uncertainty")],
                  f"{HOLD_MARGIN * count:,.0f} ({HOLD_MARGIN:.1f})",
                  *[f"{sums[term]:,.0f} ({sums[term] / count:.1f})"
                    for term in ("skew", "unbuffered", "buffer_delay", "slack")])
    report.table(table)
    seen = [record["uncertainty"] for kind in CLASSES for record in endpoint_records[kind].values()]
    if seen and any(abs(value - HOLD_UNCERTAINTY) > 0.5 for value in seen):
        problems.append(f"FAIL hold uncertainty of {min(seen):.1f} to {max(seen):.1f} ps found, "
                        f"not {HOLD_UNCERTAINTY:g}")

    # Buffers by cause
    by_cause = defaultdict(lambda: defaultdict(float))
    needs = defaultdict(list)
    for buffer, (kind, record) in chosen.items():
        if not record:
            continue
        need, shares, covered = causes(record)
        if need <= 0:
            by_cause[kind]["not needed"] += 1
            by_cause[kind]["not needed power"] += power[buffer][4]
            continue
        needs[kind].append(need)
        by_cause[kind]["needed"] += 1
        by_cause[kind]["needed power"] += power[buffer][4]
        for cause in CAUSES:
            by_cause[kind][cause] += shares[cause]
            by_cause[kind][f"covered {cause}"] += covered[cause]
            by_cause[kind][f"covered {cause} power"] += covered[cause] * power[buffer][4]
    report.line("Hold buffers by cause. A path's need is the delay that its buffers had to add: hold, uncertainty,")
    report.line("margin and skew less the unbuffered data delay. Buffers on paths that meet the margin without")
    report.line("them at these parasitics are counted apart. The others are split over the causes in proportion to")
    report.line("the terms, and the last columns count the buffers whose need each cause alone covers (a buffer")
    report.line("counts by the share of its path's need that the cause would take away).")
    report.line()
    table = Table("Protected pin", "Buffers", "Not needed", *CAUSES, "Mean need ps",
                  *[f"covered by {cause}" for cause in CAUSES])
    for kind in CLASSES:
        count = class_rows[kind][0]
        if not count:
            continue
        row = by_cause[kind]
        mean_need = statistics.mean(needs[kind]) if needs[kind] else 0.0
        table.add(kind, count, int(row["not needed"]), *[f"{row[cause]:,.0f}" for cause in CAUSES],
                  mean_need, *[f"{row[f'covered {cause}']:,.0f}" for cause in CAUSES])
    report.table(table)
    if needs["SRAM input"]:
        ordered = sorted(needs["SRAM input"])
        report.line(f"The SRAM inputs' needs run from {ordered[0]:.1f} to {ordered[-1]:.1f} ps (median "
                    f"{statistics.median(ordered):.1f} ps), which is how much earlier their clocks would have to "
                    "arrive.")
        report.line()

    # Divergence
    all_records = [record for kind in CLASSES for record in endpoint_records[kind].values()]
    buffers_of = Counter()
    for kind, record in chosen.values():
        if record:
            buffers_of[(record["startpoint"], record["endpoint"])] += 1
    levels = sorted({record["level"] for record in all_records})
    counts = defaultdict(Counter)
    weights = defaultdict(Counter)
    points = defaultdict(Counter)
    level_of = {}
    for record in all_records:
        weight = buffers_of[(record["startpoint"], record["endpoint"])]
        counts[record["level"]][record["branches"]] += 1
        weights[record["level"]][record["branches"]] += weight
        points[record["divergence"]][record["branches"]] += weight
        level_of[record["divergence"]] = record["level"]
    report.line("Hold-buffered paths by the clock tree level where launch and capture diverge, that is the last")
    report.line("clock-tree cell common to both, counted from the clk port (its own buffer is level 1, the trunk")
    report.line("buffers levels 2 and 3). Columns give the branches below that point, launch then capture:")
    report.line("free-running or behind a clock gate, 'one gate' where one gate above the point serves both, and")
    report.line("'input port' for paths from an input, whose launch is the reference register of its port delay, and")
    report.line("'output port' for paths to an output, whose capture is the port's reference, the mean register arrival.")
    report.line("Paths, and in brackets the hold buffers whose worst path they are.")
    report.line()
    table = Table("Level", *BRANCHES, "All")
    for level in levels:
        table.add(str(level), *[f"{counts[level][kind]:,} ({weights[level][kind]:,})" for kind in BRANCHES],
                  f"{sum(counts[level].values()):,} ({sum(weights[level].values()):,})")
    table.add("all", *[f"{sum(counts[level][kind] for level in levels):,} "
                       f"({sum(weights[level][kind] for level in levels):,})" for kind in BRANCHES],
              f"{len(all_records):,} ({sum(buffers_of.values()):,})")
    report.table(table)
    with open(os.path.join(os.path.dirname(report.path), "hold_paths.tsv"), "w") as handle:
        handle.write("# Written by scripts/power_census.py: the worst hold-buffered path of each protected "
                     "endpoint, in ps\n")
        columns = ("class", "endpoint", "startpoint", "buffers", "library_hold", "uncertainty", "skew",
                   "unbuffered_delay", "buffer_delay", "slack", "divergence", "level", "branches")
        handle.write("\t".join(columns) + "\n")
        terms = ("library", "uncertainty", "skew", "unbuffered", "buffer_delay", "slack")
        for kind in CLASSES:
            for endpoint, record in sorted(endpoint_records[kind].items()):
                fields = [kind, endpoint, record["startpoint"], str(len(record["buffers"]))]
                fields += [f"{record[term]:.1f}" for term in terms]
                fields += [record["divergence"], str(record["level"]), record["branches"]]
                handle.write("\t".join(fields) + "\n")
    report.line("Divergence points with the most hold buffers (every path is listed in hold_paths.tsv):")
    report.line()
    table = Table("Divergence point", "Level", "Paths", "Buffers", "Most buffers on")
    for point, found in sorted(points.items(), key=lambda item: -sum(item[1].values()))[:15]:
        paths = sum(1 for record in all_records if record["divergence"] == point)
        table.add(point, level_of[point], paths, sum(found.values()), found.most_common(1)[0][0])
    report.table(table)
    return problems, {"classes": class_rows, "by_cause": by_cause, "chosen": chosen, "heads": len(heads),
                      "records": all_records, "needs": needs, "branches": weights}


# Repair buffers
def repair_section(layout, power, work, report):
    slacks = {}
    with open(need_file(os.path.join(work, "repair_slack.tsv"))) as handle:
        for line in handle:
            buffer, slack, _ = line.rstrip("\n").split("\t")
            slacks[buffer] = None if slack == "-" else float(slack)
    buffers = layout.repair_buffers()
    missing = [buffer for buffer in buffers if buffer not in slacks]
    if missing:
        fail(f"repair_slack.tsv lacks {len(missing)} repair buffers, first {missing[0]}")

    kinds_seen = ["timing repair", "design repair", "port buffers"]
    table = Table("Kind", "Buffers", "Internal", "Switching", "Leakage", "Total mW")
    by_kind = {}
    for kind in kinds_seen:
        members = [buffer for buffer in buffers if repair_kind(buffer) == kind]
        sums = [sum(power[buffer][index] for buffer in members) for index in range(1, 5)]
        by_kind[kind] = (members, sums)
        table.add(kind, len(members), *[mw(value) for value in sums])
    report.line("Repair buffers by kind: rebuffer and split are timing repair, max_length, max_cap, wire and load_slew")
    report.line("design repair, input and output the port buffers. Power in mW.")
    report.line()
    report.table(table)

    def label(low, high):
        if low is None:
            return "below 0"
        if high is None:
            return f"{low:g} and above"
        return f"{low:g} to {high:g}"

    worst = min(value for value in slacks.values() if value is not None)
    report.line("Worst setup slack at the slow corner through each repair buffer, in ps, with the buffers' power in")
    report.line(f"mW. Those from 0 to {ECO_MARGIN:g} ps sit within the margin that every path keeps for a later")
    report.line(f"metal-only change. The worst slack through any repair buffer is {worst:.1f} ps.")
    report.line()
    table = Table("Slack bin (ps)", *kinds_seen)
    bins = {}
    for low, high in SLACK_BINS:
        cells = []
        for kind in kinds_seen:
            members = [buffer for buffer in by_kind[kind][0] if slacks[buffer] is not None
                       and (low is None or slacks[buffer] >= low) and (high is None or slacks[buffer] < high)]
            watts = sum(power[buffer][4] for buffer in members)
            bins[(kind, low)] = (len(members), watts)
            cells.append(f"{len(members):,} ({mw(watts):.3f})")
        table.add(label(low, high), *cells)
    for label_text, on_scan_enable in (("untimed, scan_en tree", True), ("untimed, other", False)):
        cells = []
        for kind in kinds_seen:
            members = [buffer for buffer in by_kind[kind][0] if slacks[buffer] is None and
                       (source_port(layout.netlist, layout.netlist.single_input(buffer, layout.directions),
                                    layout.directions) == "scan_en") == on_scan_enable]
            cells.append(f"{len(members):,} ({mw(sum(power[buffer][4] for buffer in members)):.3f})")
        table.add(label_text, *cells)
    report.table(table)
    report.line("The scan_en tree is held constant by the functional constraints, so no path is timed through it.")
    return [], {"by_kind": by_kind, "bins": bins, "worst": worst}


# Savings
def saving_section(power_data, gating, hold, repair, report):
    cells_mw = mw(power_data["cells"][4])
    rows = power_data["rows"]
    table = Table("Class", "Cells", "Now mW", "Fix", "Expected mW")
    notes = []
    expected_total = 0.0

    def add(label, count, now, fix, expected, note):
        nonlocal expected_total
        table.add(label, count, now, fix, "" if expected is None else expected)
        expected_total += expected or 0.0
        notes.append(f"{len(notes) + 1}. {label}: {note}")
        table.rows[-1][0] = f"{len(notes)}. {label}"

    kept = gating["kept"]
    share = kept["gated"] / kept["free"] if kept else 0.0
    parts = gating["parts"]
    part = parts["wide quiet"]
    now = mw(part["power"] + part["leaf"])
    add(f"free-running flops under 1% in registers of {GATE_WIDTH} or more quiet flops", part["flops"], now,
        "enable gating in RTL", now * (1 - share),
        f"{part['groups']} registers, the flops and their share of the leaf buffers. Flops behind gates enabled in "
        f"under 2% of cycles keep {100 * share:.1f}% of a free-running flop's power on this workload.")
    part = parts["wide"]
    now = mw(part["power"] + part["leaf"])
    add("free-running flops at 1% to 10% in the same registers", part["flops"], now, "enable gating in RTL",
        now * (1 - part["toggles"]), f"at most: these flops toggle in {100 * part['toggles']:.1f}% of cycles on "
        "average, and a gate must be enabled at least that often.")
    part = parts["narrow"]
    add(f"free-running flops under 10% in narrower registers", part["flops"], mw(part["power"] + part["leaf"]),
        "none planned", None, f"{part['groups']} registers, each too narrow for a gate of its own to pay back.")

    by_cause = hold["by_cause"]
    unneeded = sum(by_cause[kind]["not needed"] for kind in CLASSES)
    unneeded_power = sum(by_cause[kind]["not needed power"] for kind in CLASSES)
    add("hold buffers not needed at sign-off parasitics", int(unneeded), mw(unneeded_power),
        "hold repair on extracted parasitics", mw(unneeded_power),
        f"their paths meet hold with the {HOLD_MARGIN:g} ps margin without the buffers' cell delay, their wires kept.")
    for kind, fix in (("scan in", "chain order within a tree branch"),
                      ("register D", "gated and free-running branches balanced"),
                      ("gate enable", "gated and free-running branches balanced"),
                      ("output port", "none planned"), ("other", "none planned"),
                      ("SRAM input", "SRAM clocked early")):
        row = by_cause[kind]
        if not row["needed"]:
            continue
        if kind == "SRAM input":
            needs = sorted(hold["needs"][kind])
            add(f"hold buffers on {kind}s", int(row["needed"]), mw(row["needed power"]), fix, mw(row["needed power"]),
                f"all go if each SRAM clock arrives earlier by its path's need, {needs[-1]:.0f} ps at most.")
        elif fix == "none planned":
            add(f"hold buffers on {kind}", int(row["needed"]), mw(row["needed power"]), fix, None, "bound only.")
        else:
            add(f"hold buffers on {kind}", int(row["needed"]), mw(row["needed power"]), fix,
                mw(row["covered skew power"]), f"if each path's skew fell to 0, {row['covered skew']:,.0f} buffers' "
                "worth of need would go; the skew left within one branch takes back part of it.")
    margin = sum(by_cause[kind]["covered hold margin"] for kind in CLASSES)
    margin_power = sum(by_cause[kind]["covered hold margin power"] for kind in CLASSES)
    add(f"hold buffers for the {HOLD_MARGIN:g} ps margin", int(round(margin)), mw(margin_power), "margin kept", 0.0,
        "the share of the needed buffers that the margin alone covers; it overlaps the rows above.")

    count, watts = repair["bins"][("timing repair", 0.0)]
    add(f"timing repair buffers within {ECO_MARGIN:g} ps", count, mw(watts), "margin kept", 0.0,
        f"the metal-only path keeps the margin; the worst slack through a repair buffer is {repair['worst']:.1f} ps.")
    members, sums = repair["by_kind"]["timing repair"]
    add("timing repair buffers, all", len(members), mw(sums[3]), "downsizing on slack", None,
        "bound only, as the census does not size cells.")
    tree = rows[("clock tree", None)]
    add("clock tree", tree[0], mw(tree[4]), "tree power", None,
        "the leaf buffers' share of the gated registers is in rows 1 and 2.")
    add("leakage of all cells", power_data["cells"][0], mw(power_data["cells"][3]), "SLVT swaps", None,
        "bound only.")

    target = 0.15 * cells_mw
    report.line(f"Expected saving of each class, against the cells' part of {cells_mw:.3f} mW. A class's present power")
    report.line("bounds its saving, and the expected figure is what the named fix would take back. The rows with an")
    report.line("expected figure do not overlap, except for the margin's row.")
    report.line()
    report.table(table)
    report.line("\n".join(notes))
    report.line()
    report.line(f"The expected savings add up to {expected_total:.3f} mW "
                f"({100 * expected_total / cells_mw:.1f}% of the cells' part); a 15% cut is {target:.3f} mW.")
    return expected_total


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "lists" and len(sys.argv) == 5:
        write_lists(*sys.argv[2:])
        return
    if len(sys.argv) != 8 or sys.argv[1] != "report":
        sys.exit(__doc__.split("\n", 1)[1])
    layout_dir, synthesized, signoff, limits, work, out = sys.argv[2:]
    os.makedirs(out, exist_ok=True)

    read_settings(work)
    layout = Layout(layout_dir, synthesized)
    power = read_power(os.path.join(signoff, "power", "instances.tsv"))
    # A sign-off run keeps the activity in activity/, a copy of its outputs may hold it at the top.
    activity = read_activity(next((path for path in (os.path.join(signoff, "activity", "activity.tcl"),
                                                     os.path.join(signoff, "activity.tcl")) if os.path.isfile(path)),
                                  os.path.join(signoff, "activity", "activity.tcl")))
    figures = read_report(os.path.join(signoff, "report.json"))
    assumed = read_macro_limits(limits)

    problems = []
    reports = {name: Report(os.path.join(out, f"{name}.rpt"), title) for name, title in (
        ("power", "Power by group and unit"), ("gating", "Clock gating"), ("hold", "Hold buffers"),
        ("repair", "Repair buffers"), ("saving", "Expected saving by class"))}
    found, power_data = power_section(layout, power, figures, assumed, reports["power"])
    problems += found
    found, gating = gating_section(layout, power, activity, reports["gating"])
    problems += found
    found, hold = hold_section(layout, power, work, reports["hold"], read_hold_uncertainty(limits))
    problems += found
    found, repair = repair_section(layout, power, work, reports["repair"])
    problems += found
    expected = saving_section(power_data, gating, hold, repair, reports["saving"])
    for report in reports.values():
        report.write()

    cells = power_data["cells"]
    rows = power_data["rows"]
    print(f"cells' part {mw(cells[4]):.3f} mW (run {power_data['run_cells']:.3f}), " + ", ".join(
        f"{group} {mw(rows[(group, None)][4]):.3f}" for group in GROUPS if rows[(group, None)][4] > 0))
    print(f"macros {mw(power_data['macros'][4]):.3f} mW from Liberty and {power_data['macro_rest']:.3f} mW assumed")
    totals = gating["totals"]
    quiet = gating["quiet"]
    print(f"registers {totals[0]:,}, behind a gate {totals[1]:,}; free-running under 10% of cycles "
          f"{quiet[QUIET[0]]['flops']:,} ({mw(quiet[QUIET[0]]['power']):.3f} mW), under 1% "
          f"{quiet[QUIET[1]]['flops']:,} ({mw(quiet[QUIET[1]]['power']):.3f} mW)")
    print("hold buffers " + ", ".join(f"{kind} {count:,}" for kind, (count, _) in hold["classes"].items() if count))
    members, sums = repair["by_kind"]["timing repair"]
    within = repair["bins"][("timing repair", 0.0)][0]
    print(f"timing repair buffers {len(members):,}, within the {ECO_MARGIN:g} ps margin {within:,}")
    print(f"expected savings {expected:.3f} mW of the cells' {mw(cells[4]):.3f} mW")
    for problem in problems:
        print(problem)
    print(f"POWER CENSUS {'FAIL' if problems else 'PASS'}: reports in {out}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"FAIL {error}")
        print("POWER CENSUS FAIL")
        sys.exit(1)
