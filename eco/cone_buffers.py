#!/usr/bin/env python3
"""Repair and hold buffers that the routed dual revision carries on the drop's cones.

The cones are those of the patch: the new registers and the base registers whose next state changes. A buffer
counts when it sits between such a register's D pin and the gate that drives it, or behind the register's
output. The plan's spare mix is derived from these counts and from the patch's cells."""

import json
import re
import sys

from netlist import Netlist, cell_type

BUFFER = re.compile(r"^(BUF|HB)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cone_buffers.py PATCH.json ROUTED_DUAL.v")
    patch = json.load(open(sys.argv[1]))
    netlist = Netlist(sys.argv[2])
    registers = netlist.registers()
    names = [register["name"] for register in patch["registers"]]
    names += [key[2:] for key in patch["changed"] if key.startswith("D:")]
    counted = {}

    def kind(instance):
        if instance.startswith("hold"):
            return "hold"
        return "repair"

    def backward(net):
        if isinstance(net, list) or net not in netlist.driver:
            return
        instance, _ = netlist.driver[net]
        master = netlist.instances[instance][0]
        if BUFFER.match(cell_type(master)) and instance not in counted:
            counted[instance] = (kind(instance), cell_type(master))
            backward(netlist.instances[instance][1]["A"])

    def forward(net):
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.instances[instance][0]
            if pin == "A" and BUFFER.match(cell_type(master)) and instance not in counted:
                counted[instance] = (kind(instance), cell_type(master))
                forward(netlist.instances[instance][1]["Y"])

    missing = [name for name in names if name not in registers]
    if missing:
        sys.exit(f"registers not in {sys.argv[2]}: {missing[:5]}")
    for name in names:
        pins = netlist.instances[registers[name]][1]
        backward(pins["D"])
        if pins["D"] in netlist.driver:
            gate, _ = netlist.driver[pins["D"]]
            for pin, net in netlist.instances[gate][1].items():
                if not netlist.is_output(netlist.instances[gate][0], pin):
                    backward(net)
        forward(pins["QN"])
    summary = {}
    for instance, (role, master) in counted.items():
        if instance.startswith("clk"):
            continue
        summary.setdefault(role, {}).setdefault(master, 0)
        summary[role][master] += 1
    for role in ("repair", "hold"):
        cells = summary.get(role, {})
        print(f"{role:7} {sum(cells.values()):3d}  " + " ".join(f"{master} {count}" for master, count in sorted(cells.items())))


if __name__ == "__main__":
    main()
