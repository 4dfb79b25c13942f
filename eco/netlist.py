"""Gate-level netlists of the block: reading, cell functions and random simulation."""

import glob
import hashlib
import gzip
import os
import re

import numpy as np

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def cell_type(master):
    """Function name of a master, without its threshold flavour."""
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# Cell functions

def load_functions():
    functions = {}
    files = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_nldm_*.lib*"))
    if not files:
        raise SystemExit("no cell library under " + PLATFORM)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cell_type(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, text, "eval")
    return names, code


# Netlists

class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}   # name -> [master, {pin: net or list of nets}]
        self.inputs = []
        self.outputs = []
        self.ports = {}       # bit name -> net
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
            direction, _, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        for bit in self.inputs + self.outputs:
            self.ports[bit] = bit
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            raise SystemExit(f"{path}: assign statements are not read ({match.group(0).strip()})")
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", body, re.S):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    pins[pin.group(1)] = [net.strip().lstrip("\\") for net in value[1:-1].split(",")]
                elif value:
                    pins[pin.group(1)] = value.lstrip("\\").strip()
            self.instances[name] = [master, pins]

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                nets = net if isinstance(net, list) else [net]
                for bit, each in enumerate(nets):
                    key = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
                    if self.is_output(master, pin):
                        self.driver[each] = key
                    else:
                        self.loads.setdefault(each, []).append(key)

    @staticmethod
    def is_output(master, pin):
        if master.startswith(("fakeram", "fakeregfile")):
            return pin.endswith("_out")
        return pin in OUTPUT_PINS

    def registers(self):
        """Register name -> instance name, for every flop."""
        found = {}
        for name, (master, _) in self.instances.items():
            if re.match(r"^S?DF", master):
                found[name.split("$")[0]] = name
        return found


# Random simulation

class Simulation:
    """Bit-parallel values of every net, with register outputs, inputs and macro outputs drawn at random."""

    def __init__(self, netlist, functions, words=64, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.words = words
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def random(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
        return generator.integers(0, 2 ** 64, size=self.words, dtype=np.uint64, endpoint=False)

    def function(self, master, pin):
        key = (cell_type(master), pin)
        if key not in self.compiled:
            text = self.functions.get(key[0], {}).get(pin)
            if text is None:
                raise SystemExit(f"no function for {master}/{pin}")
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def run(self, sources):
        """sources: net -> key of its random value, or ~key for its complement. Every other net is computed
        from its driver."""
        ones = np.full(self.words, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(self.words, dtype=np.uint64)
        netlist = self.netlist
        for net, key in sources.items():
            self.values[net] = ~self.random(key[1:]) if key.startswith("~") else self.random(key)
        pending = []
        for name, (master, pins) in netlist.instances.items():
            kind = cell_type(master)
            if kind.startswith("TIEHI"):
                self.values[pins["H"]] = ones
            elif kind.startswith("TIELO"):
                self.values[pins["L"]] = zeros
            elif not SEQUENTIAL.match(kind):
                pending.append(name)
        order = self.order(pending)
        for name in order:
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    continue
                names, code = self.function(master, pin)
                scope = {input_pin: self.value(pins[input_pin]) for input_pin in names}
                self.values[net] = eval(code, {"__builtins__": {}}, scope)
        return self.values

    def value(self, net):
        if net not in self.values:
            raise KeyError(f"net {net} has no value (undriven or in a loop)")
        return self.values[net]

    def order(self, names):
        netlist = self.netlist
        driven = set()
        for name in names:
            master, pins = netlist.instances[name]
            driven.update(net for pin, net in pins.items() if netlist.is_output(master, pin))
        waiting = {}
        counts = {}
        ready = []
        for name in names:
            master, pins = netlist.instances[name]
            inputs = [net for pin, net in pins.items() if not netlist.is_output(master, pin) and net in driven]
            counts[name] = len(inputs)
            for net in inputs:
                waiting.setdefault(net, []).append(name)
            if not inputs:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if netlist.is_output(master, pin):
                    for load in waiting.get(net, []):
                        counts[load] -= 1
                        if counts[load] == 0:
                            ready.append(load)
        if len(order) != len(names):
            raise SystemExit(f"{netlist.path}: {len(names) - len(order)} gates sit in combinational loops")
        return order
