"""Routed netlist, cell kinds and the sign-off's power and activity files, read for the census scripts."""

import csv
import glob
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds  # noqa: E402

CLOCK_ROOTS = ("clk", "hclk")
TRUNK = re.compile(r"clk_trunk_buffer_\d+")
SRAM_CLOCK = re.compile(r"clk_sram\d*")
CLOCK_LOAD = re.compile(r"clkload\d+")
TIMING_REPAIR = re.compile(r"(rebuffer|split)\d+")
DESIGN_REPAIR = re.compile(r"(max_length|max_cap|wire|load_slew)\d+")
PORT_BUFFER = re.compile(r"(input|output)\d+")


class CensusError(Exception):
    pass


def fail(message):
    raise CensusError(message)


def need_file(path):
    if not path or not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# Library pins
BLOCKS = set()


def read_pin_directions():
    """{master: {pin: direction}} from the kit's LEF files, with the macros' bus pins bit by bit. The masters of
    class BLOCK are kept in BLOCKS."""
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    directions = {}
    for path in sorted(glob.glob(f"{platform}/lef/*.lef")):
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) == 2 and words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif master and words[:2] == ["CLASS", "BLOCK"]:
                    BLOCKS.add(master)
                elif master and len(words) == 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[:1] == ["DIRECTION"]:
                    directions[master][pin] = words[1].lower()
                elif master and pin and words[:2] == ["END", pin]:
                    pin = None
                elif master and words[:2] == ["END", master]:
                    master = None
    if not directions:
        fail(f"no LEF macros under {platform}/lef")
    return directions


# Routed netlist
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENTIFIER + r")?\s*\)")
NET = re.compile(IDENTIFIER)


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    """Flat gate-level netlist: instances, their pins' nets, and each net's driver and loads."""

    def __init__(self, path, directions):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        self._read(need_file(path), directions)

    def _read(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"^module\s+(\S+?)\s*\(", text, re.M)
        if not module:
            fail(f"{path} has no module")
        self.top = module.group(1)

        # Ports, bit by bit
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.replace(",", " ").split():
                if width:
                    high, low = (int(bound) for bound in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))

        # Instances
        body = text[module.end():]
        for statement in body.split(";"):
            statement = statement.strip()
            head = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if not head or head.group(1) in ("input", "output", "inout", "wire", "assign", "module", "reg"):
                continue
            master, instance = head.group(1), plain(head.group(2))
            if master not in directions:
                fail(f"{path}: master {master} of {instance} is in no LEF file")
            self.masters[instance] = master
            connections = {}
            for pin, value in CONNECTION.findall(statement[head.end() - 1:]):
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [plain(net) for net in NET.findall(value[1:-1])]
                    for index, net in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = net
                else:
                    connections[pin] = plain(value)
            self.pins[instance] = connections
            known = directions[master]
            for pin, net in connections.items():
                direction = known.get(pin)
                if direction is None:
                    fail(f"{path}: pin {pin} of {instance} ({master}) is not in the LEF")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        if not self.masters:
            fail(f"{path} has no instances")

    def net(self, instance, pin):
        return self.pins[instance].get(pin)

    def outputs(self, instance, directions):
        known = directions[self.masters[instance]]
        return [(pin, net) for pin, net in self.pins[instance].items() if known.get(pin) == "output"]

    def single_input(self, instance, directions):
        """Input net of a one-input cell (buffer, inverter, hold buffer), else None."""
        known = directions[self.masters[instance]]
        inputs = [net for pin, net in self.pins[instance].items() if known.get(pin) == "input"]
        return inputs[0] if len(inputs) == 1 else None


def source_port(netlist, net, directions):
    """Input port that drives a net through buffers and inverters only, else None."""
    for _ in range(64):
        instance, pin = netlist.driver.get(net, (None, None))
        if instance == "":
            return pin
        if instance is None or not is_buffer(netlist.masters[instance]):
            return None
        net = netlist.single_input(instance, directions)
    return None


def is_buffer(master):
    return master.startswith(("BUF", "HB", "INV", "CKINV"))


def is_register(master):
    return master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))


def is_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master in BLOCKS


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else None


def register_name(instance):
    """RTL register of a flop: bit indices and the synthesis suffix removed, loop indices shown as [*]."""
    name = re.sub(r"\$_\w+$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


# Kinds and groups
def kinds(components, synthesized):
    """{instance: cell_kinds kind} of the placed components."""
    kind = {}
    unknown = []
    for instance, master in components:
        found = cell_kinds.kind_of(instance, master, synthesized, is_macro(master))
        if found is None:
            unknown.append(f"{instance} ({master})")
        kind[instance] = found
    if unknown:
        fail(f"{len(unknown)} components of no known kind, first {', '.join(unknown[:5])}")
    return kind


def group_of(instance, master, kind):
    """(group, part) of an instance for the power tables."""
    if kind == "clock tree":
        if TRUNK.fullmatch(instance):
            return "clock tree", "trunk"
        if SRAM_CLOCK.fullmatch(instance):
            return "clock tree", "SRAM clock buffers"
        if CLOCK_LOAD.fullmatch(instance):
            return "clock tree", "dummy loads"
        return "clock tree", "tree buffers"
    if kind == "clock gates":
        return "clock tree", "clock gates"
    if kind in ("scan flops", "registers without scan"):
        return "registers", kind
    if kind == "synthesized logic":
        return "combinational logic", "synthesized"
    if kind == "repair logic":
        return "combinational logic", "setup repair (remap)"
    if kind == "repair buffers":
        return "repair buffers", repair_kind(instance)
    if kind in ("fill", "decap", "tap cells"):
        return "fill, decap and taps", kind
    if kind == "SRAM macros":
        return "macros", master
    return kind, kind


def repair_kind(instance):
    if TIMING_REPAIR.fullmatch(instance):
        return "timing repair"
    if DESIGN_REPAIR.fullmatch(instance):
        return "design repair"
    if PORT_BUFFER.fullmatch(instance):
        return "port buffers"
    fail(f"repair buffer {instance} has no known kind")


GROUPS = ["clock tree", "registers", "combinational logic", "hold buffers", "repair buffers", "spares", "ties",
          "fill, decap and taps"]


# Sign-off outputs
def read_power(path):
    """{instance: (master, internal, switching, leakage, total)} in W from the sign-off's instances.tsv."""
    power = {}
    with open(need_file(path)) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
        if not reader.fieldnames or any(column not in reader.fieldnames for column in columns):
            fail(f"{path} lacks the columns {', '.join(columns)}")
        for row in reader:
            power[row["instance"]] = (row["cell"],) + tuple(float(row[column]) for column in columns[2:])
    if not power:
        fail(f"{path} has no rows")
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    """{(instance, pin) or ("", port): (toggles per second, static probability)} from the sign-off's activity.tcl."""
    activity = {}
    with open(need_file(path)) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if not match:
                continue
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            rate, probability = float(match.group(2)), float(match.group(3))
            instance, dot, pin = name.rpartition(".")
            if dot and instance:
                activity[(instance, pin)] = (rate, probability)
            else:
                activity[("", name)] = (rate, probability)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_report(path):
    with open(need_file(path)) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{path} has no figure {key}")
    return figures


def read_macro_limits(path):
    """{macro master: assumed mW} from the limits' [power] table."""
    import tomllib
    with open(need_file(path), "rb") as handle:
        limits = tomllib.load(handle)
    assumed = limits.get("power", {}).get("macro_mw", {})
    if not assumed:
        fail(f"{path} has no [power] macro_mw")
    return assumed


def read_hold_uncertainty(path):
    """The hold uncertainty of clk in func mode (ps), from the limits' [[timing.clock]] table."""
    import tomllib
    with open(need_file(path), "rb") as handle:
        limits = tomllib.load(handle)
    for clock in limits.get("timing", {}).get("clock", []):
        if clock.get("name") == "clk" and "func" in clock.get("modes", []):
            return clock["uncertainty_ns"][0] * 1000.0
    fail(f"{path} has no hold uncertainty for clk in func mode")


# Clock paths
class ClockTree:
    """Path of every clock pin back to its clock port, through buffers, inverters and clock gates."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.paths = {}

    def path(self, net):
        """[root port, cell, ..., cell driving net]; the root is None for a net that no clock port drives."""
        pending = []
        while net not in self.paths:
            instance, pin = self.netlist.driver.get(net, (None, None)) if net else (None, None)
            master = self.netlist.masters.get(instance)
            if instance == "":
                self.paths[net] = [pin if pin in CLOCK_ROOTS else None]
            elif master is None or not (is_gate(master) or is_buffer(master)):
                self.paths[net] = [None]
            else:
                if any(net == seen for seen, _ in pending):
                    fail(f"clock loop at net {net}")
                pending.append((net, instance))
                net = (self.netlist.net(instance, "CLK") if is_gate(master)
                       else self.netlist.single_input(instance, self.directions))
        path = self.paths[net]
        for seen, instance in reversed(pending):
            path = path + [instance]
            self.paths[seen] = path
        return path

    def of_pin(self, instance, pin):
        net = self.netlist.net(instance, pin)
        return self.path(net) if net else [None]


def gate_on(path, masters):
    """Nearest clock gate on a clock path, else None."""
    for instance in reversed(path[1:]):
        if is_gate(masters[instance]):
            return instance
    return None


# Unit of each cell
class Units:
    """Unit of a cell: its first hierarchy name, or for a cell at the top the unit of most of the pins that it
    drives, following buffers and inverters at the top."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.sinks = {}

    def sink_units(self, net):
        if net in self.sinks:
            return self.sinks[net]
        counts = Counter()
        self.sinks[net] = counts
        for instance, pin in self.netlist.loads.get(net, []):
            unit = unit_of(instance) if instance else None
            if unit:
                counts[unit] += 1
            elif instance and is_buffer(self.netlist.masters[instance]):
                for _, output in self.netlist.outputs(instance, self.directions):
                    counts.update(self.sink_units(output))
            else:
                counts["top"] += 1
        return counts

    def of(self, instance):
        unit = unit_of(instance)
        if unit:
            return unit
        counts = Counter()
        for _, net in self.netlist.outputs(instance, self.directions):
            counts.update(self.sink_units(net))
        if not counts:
            return "top"
        return counts.most_common(1)[0][0]
