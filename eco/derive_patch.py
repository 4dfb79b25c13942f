#!/usr/bin/env python3
"""Gate-level change from the base netlist to the dual-hypothesis one, as cells to be taken from spares.

The factor operand select is written by hand, because the drop changes the multiplier's input and a copied
cone would hold the whole multiplier. Every other change is found by random simulation of both synthesized
netlists: a register, clock gate enable, macro input or output port whose function differs gets the dual
netlist's cone, copied back to the first nets that the base already has."""

import argparse
import json
import re
import sys

import numpy as np

from netlist import SEQUENTIAL, Netlist, Simulation, cell_type, load_functions

WORDS = 256


# Sources of a patch cell's input
def base_net(netlist, net):
    if net in netlist.ports and net in netlist.inputs:
        return {"port": net}
    instance, pin = netlist.driver[net]
    return {"driver": [instance, pin]}


class Patch:
    def __init__(self, base, dual):
        self.base = base
        self.dual = dual
        self.gates = []
        self.registers = []
        self.rewire = []
        self.ports = []
        self.splits = []
        self.complements = {}
        self.nets = {}       # new net -> source description
        self.new_registers = {}

    def inverted(self, register, fast=False):
        """The complement of a new register, from one inverter that all its readers share."""
        if register not in self.complements:
            self.complements[register] = self.gate("INVx1", {"A": {"register": register}}, f"{register}, inverted",
                                                   register + "_n")
            if fast:
                self.gates[-1]["fast"] = True
        return self.complements[register]

    def gate(self, kind, inputs, note, net=None):
        taken = {gate["id"] for gate in self.gates}
        number = len(self.gates)
        while f"eco_{number}" in taken:
            number += 1
        name = f"eco_{number}"
        self.gates.append({"id": name, "type": kind, "inputs": inputs, "note": note})
        if net:
            self.gates[-1]["net"] = net
        return {"new": name}


# Hand-written factor operand select
def factor_select(patch, base):
    """dist_bwd feeds only the factor operand mux, so its loads move behind a select of dist_fwd2.

    The product is taken only in steps 3 (symmetric factor), 4 (forward, from the other operand) and 5 (backward),
    so bit 1 of the step tells step 3 from step 5, and the select is dual and that bit alone. Its gates and
    registers sit in the fast group, and dual reaches the rest of the change through a buffer."""
    dual = {"register": "u_cand.dual"}
    step_n = {"driver": [base.registers()["u_cand.param_step[1]"], "QN"]}
    step = patch.gate("INVx1", {"A": step_n}, "step bit 1", "u_cand.factor_step_1")
    select = patch.gate("AND2x2", {"A": dual, "B": step}, "select d_fwd2 when dual, in step 3", "u_cand.factor_select")
    select_n = patch.gate("NAND2x1", {"A": dual, "B": step}, "select d_bwd", "u_cand.factor_select_n")
    for bit in range(8):
        register = base.registers()[f"u_cand.dist_bwd[{bit}]"]
        net = base.instances[register][1]["QN"]
        fwd2 = patch.inverted(f"u_cand.dist_fwd2[{bit}]", fast=True)
        operand = patch.gate("AO22x1", {"A1": select, "A2": fwd2, "B1": select_n, "B2": {"driver": [register, "QN"]}},
                             f"factor operand bit {bit}, inverted", f"u_cand.factor_operand_n[{bit}]")
        loads = [load for load in base.loads.get(net, []) if load[1] != "SI"]
        for instance, pin in loads:
            patch.rewire.append({"load": [instance, pin], "to": operand, "was": {"driver": [register, "QN"]},
                                 "split": register})
        patch.splits.append({"register": register, "gate": operand["new"]})
    for gate in patch.gates:
        gate["fast"] = True
    return ["u_cand.dual"] + [f"u_cand.dist_fwd2[{bit}]" for bit in range(8)]


def buffer_register(patch, register, keep):
    """Readers of a fast register other than the gates in keep take it through a buffer of the fast group, and
    its complement from an inverter of their own."""
    buffered = patch.gate("BUFx4", {"A": {"register": register}}, f"{register} to the rest of the change",
                          register + "_buffered")
    patch.gates[-1]["fast"] = True
    inverted = patch.gate("INVx1", {"A": buffered}, f"{register} to the rest of the change, inverted",
                          register + "_buffered_n")
    fast_complement = patch.complements.get(register)

    def swap(source):
        if source == {"register": register}:
            return buffered
        if source == fast_complement:
            return inverted
        return source

    for gate in patch.gates:
        if gate["id"] not in keep and gate["id"] not in (buffered["new"], inverted["new"]):
            gate["inputs"] = {pin: swap(source) for pin, source in gate["inputs"].items()}
    for entry in patch.registers:
        entry["d"] = swap(entry["d"])
    for entry in patch.rewire + patch.ports:
        entry["to"] = swap(entry["to"])


def drop_unread(patch):
    """Gates that nothing reads any more, after the buffering, leave the change."""
    while True:
        read = set()
        for gate in patch.gates:
            read.update(source["new"] for source in gate["inputs"].values() if "new" in source)
        for entry in patch.registers:
            if "new" in entry["d"]:
                read.add(entry["d"]["new"])
        for entry in patch.rewire + patch.ports:
            if "new" in entry["to"]:
                read.add(entry["to"]["new"])
        kept = [gate for gate in patch.gates if gate["id"] in read]
        if len(kept) == len(patch.gates):
            return
        patch.gates[:] = kept
        patch.complements = {name: source for name, source in patch.complements.items() if source["new"] in read}


# Gates whose function no spare master has, rewritten into masters of the spare mix. A spare input that a rule
# leaves unused stays on its cluster's tie-low net, which a constant 0 names.
LOW = {"constant": 0}


def fit_to_spares(patch):
    rewritten = {}
    for gate in list(patch.gates):
        kind = re.sub(r"(x\d+(p\d+)?|xp\d+)$", "", gate["type"])
        pins = gate["inputs"]
        # Synthesis maps three two-input products onto AO332 with a pin repeated in each three-input term. The
        # spares hold two AO332 a cluster, so such a gate takes the AO222 rule below, on the plentiful AO22 and AO32.
        if kind == "AO332" and pins["A2"] == pins["A3"] and pins["B2"] == pins["B3"]:
            kind = "AO222"
            pins = {"A1": pins["A1"], "A2": pins["A2"], "B1": pins["B1"], "B2": pins["B2"], "C1": pins["C1"],
                    "C2": pins["C2"]}
        if kind == "OA222":
            gate["type"] = "OA332x1"
            gate["inputs"] = {"A1": pins["A1"], "A2": pins["A2"], "A3": LOW, "B1": pins["B1"], "B2": pins["B2"],
                              "B3": LOW, "C1": pins["C1"], "C2": pins["C2"]}
        elif kind == "OA331":
            gate["type"] = "OA332x1"
            gate["inputs"] = dict(pins, C2=LOW)
        elif kind == "OA21":
            gate["type"] = "OA332x1"
            gate["inputs"] = {"A1": pins["A1"], "A2": pins["A2"], "A3": LOW, "B1": pins["B"], "B2": LOW, "B3": LOW,
                              "C1": pins["B"], "C2": LOW}
        elif kind == "OAI21":
            gate["type"] = "OAI22x1"
            gate["inputs"] = {"A1": pins["A1"], "A2": pins["A2"], "B1": pins["B"], "B2": LOW}
        elif kind == "AO222":
            first = patch.gate("AO22x1", {"A1": pins["A1"], "A2": pins["A2"], "B1": pins["B1"], "B2": pins["B2"]},
                               f"{gate['note']}, first two terms")
            gate["type"] = "AO32x1"
            gate["inputs"] = {"A1": first, "A2": first, "A3": first, "B1": pins["C1"], "B2": pins["C2"]}
        else:
            continue
        rewritten[kind] = rewritten.get(kind, 0) + 1
    return rewritten


def net_of(netlist, source):
    if "constant" in source:
        return f"eco.constant{source['constant']}"
    if "new" in source:
        return "eco.net." + source["new"]
    if "register" in source:
        return "eco.reg." + source["register"]
    if "port" in source:
        return source["port"]
    instance, pin = source["driver"]
    bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
    if bus and bus.group(1) in netlist.instances[instance][1]:
        bits = netlist.instances[instance][1][bus.group(1)]
        return bits[len(bits) - 1 - int(bus.group(2))]
    return netlist.instances[instance][1][pin]


def apply_in_memory(netlist, patch):
    """The patch's gates and moved loads, made part of the netlist for simulation."""
    netlist.instances["eco.low"] = ["TIELOx1_ASAP7_75t_R", {"L": "eco.constant0"}]
    netlist.instances["eco.high"] = ["TIEHIx1_ASAP7_75t_R", {"H": "eco.constant1"}]
    for gate in patch.gates:
        pins = {pin: net_of(netlist, source) for pin, source in gate["inputs"].items()}
        pins["Y"] = "eco.net." + gate["id"]
        netlist.instances["eco." + gate["id"]] = [gate["type"] + "_ASAP7_75t_R", pins]
    for entry in patch.rewire:
        instance, pin = entry["load"]
        netlist.instances[instance][1][pin] = net_of(netlist, entry["to"])
    netlist.index()


def apply_ports(netlist, ports, resolve, low):
    """A changed port keeps its driver cell where that is a buffer, whose input moves. Any other driver keeps
    its loads on a net of its own, and the port gets a buffer of the new source."""
    netlist.index()
    drivers = {entry["port"]: netlist.driver[entry["port"]] for entry in ports}
    for port, (instance, pin) in drivers.items():
        master, pins = netlist.instances[instance]
        if master.startswith("BUF"):
            continue
        moved = "eco_" + port.replace("[", "_").replace("]", "")
        pins[pin] = moved
        for load, load_pin in netlist.loads.get(port, []):
            netlist.instances[load][1][load_pin] = moved
    netlist.index()
    for index, entry in enumerate(ports):
        port = entry["port"]
        source = low if "constant" in entry["to"] else resolve(entry["to"])
        instance, pin = drivers[port]
        master, pins = netlist.instances[instance]
        if master.startswith("BUF"):
            pins["A"] = source
        else:
            netlist.instances[f"eco_port_buffer_{index}"] = ["BUFx2_ASAP7_75t_R", {"A": source, "Y": port}]
    netlist.index()


def simulate(netlist, functions, new_registers):
    """Values of every net from the same random register outputs, inputs and macro outputs in both netlists.

    A flop's output is its complement, and a new register's net (eco.reg.NAME) carries its true value."""
    sources = {}
    for register, instance in netlist.registers().items():
        sources[netlist.instances[instance][1]["QN"]] = "reg:" + register
    for port in netlist.inputs:
        sources[port] = "port:" + port
    for instance, (master, pins) in netlist.instances.items():
        if master.startswith(("fakeram", "fakeregfile")):
            for pin, nets in pins.items():
                if pin.endswith("_out"):
                    for bit, net in enumerate(reversed(nets)):
                        sources[net] = f"macro:{instance}:{pin}:{bit}"
    for register in new_registers:
        sources["eco.reg." + register] = "~reg:" + register
    return Simulation(netlist, functions, words=WORDS).run(sources)


def simulate_routed(netlist, functions):
    """Values of the routed base's nets from the same random sources as simulate(). Outputs of other sequential
    cells (clock gates, lockup latches, spare flops) get random values of their own, so that the clock tree and
    scan paths behind them compute."""
    sources = {}
    for register, instance in netlist.registers().items():
        sources[netlist.instances[instance][1]["QN"]] = "reg:" + register
    for port in netlist.inputs:
        sources[port] = "port:" + port
    for instance, (master, pins) in netlist.instances.items():
        if master.startswith(("fakeram", "fakeregfile")):
            for pin, nets in pins.items():
                if pin.endswith("_out"):
                    for bit, net in enumerate(reversed(nets)):
                        sources[net] = f"macro:{instance}:{pin}:{bit}"
        elif SEQUENTIAL.match(cell_type(master)):
            for pin, net in pins.items():
                if netlist.is_output(master, pin) and not isinstance(net, list) and net not in sources:
                    sources[net] = "seq:" + net
    return Simulation(netlist, functions, words=WORDS).run(sources)


def observation_points(netlist):
    """Key -> net for every register D pin, clock gate enable, macro input and output port."""
    points = {}
    for instance, (master, pins) in netlist.instances.items():
        kind = cell_type(master)
        if kind.startswith(("DFF", "SDF")):
            points["D:" + instance.split("$")[0]] = pins["D"]
        elif kind.startswith("ICG"):
            points["ENA:" + instance] = pins["ENA"]
        elif master.startswith(("fakeram", "fakeregfile")):
            for pin, net in pins.items():
                if pin in ("clk", "rclk", "wclk") or pin.endswith("_out"):
                    continue
                nets = net if isinstance(net, list) else [net]
                for bit, each in enumerate(reversed(nets)):
                    points[f"IN:{instance}:{pin}:{bit}"] = each
    for port in netlist.outputs:
        points["OUT:" + port] = port
    return points


def write_taps(result, path):
    """Base pins on the change's paths: the drivers that its cells read and the loads that it moves."""
    drivers = set()

    def walk(item):
        if isinstance(item, dict):
            if "driver" in item and isinstance(item["driver"], list):
                drivers.add(tuple(item["driver"]))
            for key, value in item.items():
                if key != "was":
                    walk(value)
        elif isinstance(item, list):
            for value in item:
                walk(value)

    walk({key: result[key] for key in ("gates", "registers", "ports", "rewire")})
    loads = {tuple(entry["load"]) for entry in result["rewire"]}
    with open(path, "w") as handle:
        handle.write("# Base pins on the metal-only change's paths, written by eco/derive_patch.py\n")
        for instance, pin in sorted(drivers):
            handle.write(f"driver {instance} {pin}\n")
        for instance, pin in sorted(loads):
            handle.write(f"load {instance} {pin}\n")
    print(f"taps: {len(drivers)} drivers, {len(loads)} moved loads")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("dual")
    parser.add_argument("patch")
    parser.add_argument("--layout", help="routed base DEF: nets whose driver it lacks are not reused")
    parser.add_argument("--layout-netlist", help="routed base netlist: nets whose driver computes another function "
                        "there are not reused")
    parser.add_argument("--taps", help="write the base pins that the change reads (drivers) and the base loads that it "
                        "moves, for the base's threshold recovery, which leaves their cones as they are")
    parser.add_argument("--spoil", action="store_true", help="take the select from step bit 0, which the check must find")
    arguments = parser.parse_args()

    functions = load_functions()
    base = Netlist(arguments.base)
    dual = Netlist(arguments.dual)
    patch = Patch(base, dual)

    base_registers = base.registers()
    dual_registers = dual.registers()
    new_registers = sorted(set(dual_registers) - set(base_registers))
    gone = sorted(set(base_registers) - set(dual_registers))
    if gone:
        sys.exit(f"registers of the base missing in the dual netlist: {gone[:5]}")

    # Hand-written part, then both netlists simulated from the same register, input and macro values
    # The routed base is compared with the synthesized base before any change
    plain_values = simulate(base, functions, []) if arguments.layout_netlist else None
    fast_registers = factor_select(patch, base)
    hand_written = len(patch.gates)
    apply_in_memory(base, patch)
    base_values = simulate(base, functions, new_registers)
    dual_values = simulate(dual, functions, [])

    # Base nets by signature. Repair and the trees remove or rename some synthesized cells, so with the layout
    # given, only nets whose driver is still in it are reused.
    placed = None
    if arguments.layout:
        placed = set()
        with open(arguments.layout) as handle:
            for line in handle:
                if line.startswith("END COMPONENTS"):
                    break
                if line.startswith("    - "):
                    placed.add(line.split()[1].replace("\\", ""))
    # With the routed base's netlist given, a net is reused only where its driver computes the same function
    # there: repair may restructure logic around a cell that keeps its name, such as an inverter whose input
    # became the complement of the synthesized one.
    routed_values = routed_driver = None
    if arguments.layout_netlist:
        routed = Netlist(arguments.layout_netlist)
        routed_values = simulate_routed(routed, functions)
        routed_driver = {key: net for net, key in routed.driver.items()}
    differing = set()
    by_signature = {}
    for net, value in base_values.items():
        driver = base.driver.get(net)
        if placed is not None and driver and not driver[0].startswith("eco.") and driver[0] not in placed:
            continue
        if routed_values is not None and driver and not driver[0].startswith("eco."):
            routed_net = routed_driver.get(driver)
            if routed_net is None or not np.array_equal(routed_values.get(routed_net), plain_values.get(net)):
                differing.add(driver)
                continue
        by_signature.setdefault(value.tobytes(), net)
    if routed_values is not None:
        print(f"routed base: {len(differing)} synthesized drivers compute another function there or are gone, "
              f"and are not reused")

    def as_source(net):
        if net.startswith("eco.net."):
            return {"new": net[len("eco.net."):]}
        if net.startswith("eco.reg."):
            return {"register": net[len("eco.reg."):]}
        return base_net(base, net)

    copied = {}
    dual_register_nets = {dual.instances[instance][1]["QN"]: register for register, instance in dual_registers.items()}

    def copy(net):
        """A source in the changed base with the function of the dual netlist's net."""
        if net in copied:
            return copied[net]
        if net in dual_register_nets:
            register = dual_register_nets[net]
            source = patch.inverted(register) if register in new_registers else \
                {"driver": [base_registers[register], "QN"]}
        elif net in dual.inputs:
            source = {"port": net}
        else:
            value = dual_values[net].tobytes()
            instance, pin = dual.driver[net]
            master, pins = dual.instances[instance]
            kind = cell_type(master)
            constant = not np.any(dual_values[net]) or not np.any(~dual_values[net])
            if kind.startswith(("TIEHI", "TIELO")):
                source = {"constant": 1 if kind.startswith("TIEHI") else 0}
            elif master.startswith(("fakeram", "fakeregfile")):
                bus, bit = pin[:-1].split("[")
                nets = base.instances[instance][1][bus]
                source = base_net(base, nets[len(nets) - 1 - int(bit)])
            elif kind.startswith("INV") and pins["A"] in dual_register_nets \
                    and dual_register_nets[pins["A"]] in new_registers:
                source = {"register": dual_register_nets[pins["A"]]}
            elif value in by_signature and not constant:
                source = as_source(by_signature[value])
            else:
                if kind.startswith(("DFF", "SDF", "ICG")) or len([p for p in pins if dual.is_output(master, p)]) != 1:
                    sys.exit(f"cone of {net} reaches {instance} ({master}), which can't be copied")
                inputs = {p: copy(n) for p, n in pins.items() if not dual.is_output(master, p)}
                if constant and all("constant" in each for each in inputs.values()):
                    source = {"constant": int(bool(np.any(dual_values[net])))}
                else:
                    source = patch.gate(kind, inputs, f"copy of {instance}")
        copied[net] = source
        return source

    def complement(net):
        """A source with the complement of the dual netlist's net."""
        if net in dual_register_nets and dual_register_nets[net] in new_registers:
            return {"register": dual_register_nets[net]}
        if net in dual.driver:
            instance, _ = dual.driver[net]
            master, pins = dual.instances[instance]
            if cell_type(master).startswith("INV"):
                return copy(pins["A"])
        return patch.gate("INVx1", {"A": copy(net)}, f"complement of {net}")

    # Changed and new observation points
    base_points = observation_points(base)
    dual_points = observation_points(dual)
    changed = []
    for key, net in sorted(dual_points.items()):
        name = key.split(":", 1)[1]
        if key.startswith("D:") and name in new_registers:
            continue
        if key not in base_points:
            sys.exit(f"{key} is in the dual netlist only")
        base_value = base_values[base_points[key]]
        if not np.array_equal(base_value, dual_values[net]):
            changed.append(key)
    for key in changed:
        net = dual_points[key]
        source = copy(net)
        if key.startswith("OUT:"):
            patch.ports.append({"port": key[4:], "to": source})
        elif key.startswith("D:"):
            instance = base_registers[key[2:]]
            patch.rewire.append({"load": [instance, "D"], "to": source, "was": base_net(base, base.instances[instance][1]["D"])})
        elif key.startswith("ENA:"):
            patch.rewire.append({"load": [key[4:], "ENA"], "to": source, "was": base_net(base, base.instances[key[4:]][1]["ENA"])})
        else:
            sys.exit(f"{key} changed: macro inputs are not patched")

    # New registers, with a hold mux where the dual netlist clocks them through a gate
    for register in new_registers:
        instance = dual_registers[register]
        master, pins = dual.instances[instance]
        clock = pins["CLK"]
        # A spare flop has only an inverted output, which is named after the register, so it stores the complement.
        entry = {"name": register, "d": complement(pins["D"])}
        if clock in ("clk", "hclk"):
            entry["clock"] = clock
        else:
            gate_instance, _ = dual.driver[clock]
            gate_master, gate_pins = dual.instances[gate_instance]
            if not cell_type(gate_master).startswith("ICG") or gate_instance not in base.instances:
                sys.exit(f"{register} is clocked by {gate_instance}, which the base lacks")
            root = gate_pins["CLK"]
            if root not in ("clk", "hclk"):
                sys.exit(f"{register}: clock gate {gate_instance} is not on a root clock")
            enable = base_net(base, base.instances[gate_instance][1]["ENA"])
            held = patch.inverted(register)
            enable_n = patch.gate("INVx1", {"A": enable}, f"{gate_instance} enable, inverted")
            entry["d"] = patch.gate("AO22x1", {"A1": enable, "A2": entry["d"], "B1": enable_n, "B2": held},
                                    f"{register} hold mux on the enable of {gate_instance}")
            entry["clock"] = root
            entry["gated_by"] = gate_instance
        if register in fast_registers:
            entry["fast"] = True
        patch.registers.append(entry)
    buffer_register(patch, "u_cand.dual", {gate["id"] for gate in patch.gates[:hand_written]})
    drop_unread(patch)
    rewritten = fit_to_spares(patch)

    if arguments.spoil:
        for gate in patch.gates:
            if gate.get("net") == "u_cand.factor_step_1":
                gate["inputs"]["A"] = {"driver": [base_registers["u_cand.param_step[0]"], "QN"]}

    # The whole change, simulated again against the dual netlist: every observation point must agree, and a new
    # register's spare must load the complement of the dual netlist's D.
    apply_in_memory(base, patch)
    apply_ports(base, patch.ports, lambda source: net_of(base, source), "eco.constant0")
    base.index()
    checked = simulate(base, functions, new_registers)
    base_points = observation_points(base)
    mismatches = []
    for key, net in sorted(dual_points.items()):
        name = key.split(":", 1)[1]
        if key.startswith("D:") and name in new_registers:
            entry = next(each for each in patch.registers if each["name"] == name)
            expected = ~dual_values[net]
            if "gated_by" in entry:
                enable = dual_values[dual.instances[entry["gated_by"]][1]["ENA"]]
                expected = (enable & expected) | (~enable & ~checked["eco.reg." + name])
            if not np.array_equal(checked[net_of(base, entry["d"])], expected):
                mismatches.append(key)
        elif not np.array_equal(checked[base_points[key]], dual_values[net]):
            mismatches.append(key)
    if mismatches:
        sys.exit(f"the change does not give the dual netlist's functions at {len(mismatches)} points: "
                 + " ".join(mismatches[:30]))
    print(f"checked: all {len(dual_points)} registers, clock gate enables, macro inputs and outputs agree")

    result = {"registers": patch.registers, "gates": patch.gates, "rewire": patch.rewire, "ports": patch.ports,
              "splits": patch.splits, "changed": changed}
    with open(arguments.patch, "w") as handle:
        json.dump(result, handle, indent=1)
    if arguments.taps:
        write_taps(result, arguments.taps)
    kinds = {}
    for gate in patch.gates:
        kinds[gate["type"]] = kinds.get(gate["type"], 0) + 1
    print(f"hand-written gates: {hand_written}")
    print(f"changed points: {len(changed)}  {' '.join(changed)}")
    print(f"new registers: {len(patch.registers)}  gates: {len(patch.gates)}  rewired pins: {len(patch.rewire)}"
          f"  ports: {len(patch.ports)}")
    print("gates by type: " + " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print("rewritten for the spare mix: " + (" ".join(f"{kind} {count}" for kind, count in sorted(rewritten.items()))
                                             or "none"))


if __name__ == "__main__":
    main()
