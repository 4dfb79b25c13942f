#!/usr/bin/env python3
"""Puts the cells of a gate-level patch onto the spares of the routed base.

Writes the changes for the layout stage as Tcl data, the same change applied to the base's synthesized netlist,
and a report of the spares used."""

import argparse
import json
import math
import re
import sys

from derive_patch import apply_ports
from netlist import Netlist


BUFFER_REACH = 20.0


def family(kind):
    """Cells that can stand in for each other: the same function at another drive or threshold flavour."""
    kind = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", kind)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)$", "", kind)


def escape_def(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_def(path):
    components = {}
    pins = {}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END "):
                section = None
                if line.startswith("END PINS"):
                    break
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, _, x, y = match.groups()
                    components[name.replace("\\", "")] = (master, int(x) / 1000.0, int(y) / 1000.0, name)
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pin = match.group(1).replace("\\", "")
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    pins[pin] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("base_def")
    parser.add_argument("base_synth")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--fast-unbuffered", action="store_true",
                        help="no reach buffer for a driver whose change cells are all in the fast group (release 1.2)")
    arguments = parser.parse_args()

    patch = json.load(open(arguments.patch))
    components, pins = read_def(arguments.base_def)
    base = Netlist(arguments.base_synth)

    # Spares by family, with the cluster kind from the name
    spares = {}
    ties = {}
    for name, (master, x, y, _) in components.items():
        match = re.match(r"^spare_([a-z])(\d+)_(\S+)$", name)
        if not match:
            continue
        kind, cluster, cell = match.groups()
        if cell == "tie":
            ties[name] = (x, y)
            continue
        domain = "hclk" if kind == "h" else "clk"
        key = "SDFH:" + domain if master.startswith("SDFH") else family(master)
        spares.setdefault(key, []).append({"name": name, "master": master, "x": x, "y": y, "kind": kind})
    if not spares:
        sys.exit(f"{arguments.base_def} has no spare cells")

    # Places of what the patch connects to
    def anchor(source):
        if "driver" in source:
            instance = source["driver"][0]
            return components[instance][1:3] if instance in components else None
        if "port" in source:
            return pins[source["port"]]
        return None

    nodes = {}
    for register in patch["registers"]:
        nodes["reg:" + register["name"]] = {"inputs": [register["d"]], "family": "SDFH:" + register["clock"],
                                            "fast": register.get("fast", False)}
    for gate in patch["gates"]:
        nodes["gate:" + gate["id"]] = {"inputs": list(gate["inputs"].values()), "family": family(gate["type"]),
                                      "fast": gate.get("fast", False)}
    outputs = {key: [] for key in nodes}

    def node_of(source):
        if "new" in source:
            return "gate:" + source["new"]
        if "register" in source:
            return "reg:" + source["register"]
        return None

    for key, node in nodes.items():
        for source in node["inputs"]:
            if node_of(source):
                outputs[node_of(source)].append(("node", key))
    for entry in patch["rewire"]:
        load = entry["load"][0]
        if node_of(entry["to"]) and load in components:
            outputs[node_of(entry["to"])].append(("place", components[load][1:3]))
    for entry in patch["ports"]:
        if node_of(entry["to"]):
            outputs[node_of(entry["to"])].append(("place", pins[entry["port"]]))

    # Wanted places: the mean of the neighbours, found by relaxation
    def relax(place, fixed=()):
        for _ in range(30):
            for key, node in nodes.items():
                if key in fixed:
                    continue
                points = []
                for source in node["inputs"]:
                    other = node_of(source)
                    point = place[other] if other else anchor(source)
                    if point:
                        points.append(point)
                for kind, target in outputs[key]:
                    point = place[target] if kind == "node" else target
                    if point:
                        points.append(point)
                if points:
                    place[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return place

    place = relax({key: None for key in nodes})

    # A base net, new register or new gate whose change cells lie farther than BUFFER_REACH from its driver, summed
    # over them, gets a spare buffer beside the driver, so that the driver, sized for its own loads or a spare cell
    # of the weakest drive, sees one more pin and not the wire.
    readers = {}
    for key, node in nodes.items():
        for source in node["inputs"]:
            if "driver" in source and source["driver"][0] in components:
                readers.setdefault(("driver",) + tuple(source["driver"]), []).append(key)
            elif "register" in source and not nodes["reg:" + source["register"]].get("fast"):
                readers.setdefault(("register", source["register"]), []).append(key)
            elif "new" in source and not nodes["gate:" + source["new"]].get("fast"):
                readers.setdefault(("gate", source["new"]), []).append(key)
    buffers = 0
    anchored = set()
    for driver, keys in sorted(readers.items()):
        points = [place[key] for key in keys if place[key]]
        if driver[0] == "driver":
            origin = components[driver[1]][1:3]
            source = {"driver": list(driver[1:])}
        elif driver[0] == "register":
            origin = place["reg:" + driver[1]]
            source = {"register": driver[1]}
        else:
            origin = place["gate:" + driver[1]]
            source = {"new": driver[1]}
        if not points or not origin:
            continue
        if sum(abs(origin[0] - p[0]) + abs(origin[1] - p[1]) for p in points) <= BUFFER_REACH:
            continue
        # From release 1.2: the factor select's own gates stand in the fast group beside the multiplier, whose
        # paths keep only the factor reserve, and a buffer there cost more than the driver's longer wire.
        if arguments.fast_unbuffered and all(nodes[key].get("fast") for key in keys):
            continue
        gate_id = f"eco_buffer_{buffers}"
        buffers += 1
        patch["gates"].append({"id": gate_id, "type": "BUFx4", "inputs": {"A": source},
                               "note": f"{'/'.join(driver[1:])} to {len(keys)} far change cells"})
        key = "gate:" + gate_id
        nodes[key] = {"inputs": [source], "family": "BUF", "fast": False}
        outputs[key] = [("node", reader) for reader in keys]
        for reader in keys:
            node = nodes[reader]
            node["inputs"] = [{"new": gate_id} if each == source else each for each in node["inputs"]]
        for gate in patch["gates"]:
            if "gate:" + gate["id"] in keys:
                gate["inputs"] = {pin: {"new": gate_id} if each == source else each for pin, each in gate["inputs"].items()}
        for register in patch["registers"]:
            if "reg:" + register["name"] in keys and register["d"] == source:
                register["d"] = {"new": gate_id}
        if driver[0] != "driver":
            driver_key = ("reg:" if driver[0] == "register" else "gate:") + driver[1]
            outputs[driver_key] = [each for each in outputs[driver_key] if each[1] not in keys] + [("node", key)]
        place[key] = origin
        anchored.add(key)
    place = relax(place, anchored)

    # Spares, nearest first; the factor select takes the fast group, then registers. Each other gate is mapped in
    # turn, the one with most of its neighbours already on spares first, onto the spare nearest to where those
    # neighbours are: a reach buffer beside its driver, any other gate at their mean. Wanted places from the
    # relaxation alone would spread one register's cone over clusters wherever each family has a free spare.
    used = {}
    order = sorted(nodes, key=lambda key: (not nodes[key].get("fast", False), not key.startswith("reg:"), key))

    def take(key, point):
        node = nodes[key]
        pool = [spare for spare in spares.get(node["family"], []) if spare["name"] not in used.values()]
        if node.get("fast"):
            pool = [spare for spare in pool if spare["master"].endswith("_SL")] or pool
        if not pool:
            sys.exit(f"no spare of family {node['family']} left for {key}")
        x, y = point or (0.0, 0.0)
        best = min(pool, key=lambda spare: abs(spare["x"] - x) + abs(spare["y"] - y))
        used[key] = best["name"]
        node["spare"] = best
        node["distance"] = abs(best["x"] - x) + abs(best["y"] - y)

    def mapped_neighbours(key):
        points = []
        for source in nodes[key]["inputs"]:
            other = node_of(source)
            if other is None:
                point = anchor(source)
            elif other in used:
                point = (nodes[other]["spare"]["x"], nodes[other]["spare"]["y"])
            else:
                point = None
            if point:
                points.append(point)
        drivers = len(points)
        for kind, target in outputs[key]:
            if kind != "node":
                points.append(target)
            elif target in used:
                points.append((nodes[target]["spare"]["x"], nodes[target]["spare"]["y"]))
        return points, drivers

    first = [key for key in order if nodes[key].get("fast") or key.startswith("reg:")]
    for key in first:
        take(key, place[key])
    waiting = [key for key in order if key not in used]
    while waiting:
        key = max(waiting, key=lambda each: (len(mapped_neighbours(each)[0]), -waiting.index(each)))
        points, drivers = mapped_neighbours(key)
        if key in anchored and drivers:
            points = points[:drivers]
        point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points \
            else place[key]
        take(key, point)
        place[key] = point
        waiting.remove(key)

    def nearest_tie(point):
        return min(ties, key=lambda tie: abs(ties[tie][0] - point[0]) + abs(ties[tie][1] - point[1]))

    # Layout changes as Tcl data
    gates = {gate["id"]: gate for gate in patch["gates"]}
    nets = {}
    for register in patch["registers"]:
        nets["reg:" + register["name"]] = register["name"]
    for gate in patch["gates"]:
        nets["gate:" + gate["id"]] = gate.get("net") or f"eco_{gate['id'][4:]}"

    def tcl_source(source, point):
        if "driver" in source:
            return ["driver", escape_def(source["driver"][0]), source["driver"][1]]
        if "port" in source:
            return ["port", source["port"]]
        if "constant" in source:
            if source["constant"] != 0:
                sys.exit("only constant 0 is taken from the spares' ties")
            return ["net", nearest_tie(point).replace("_tie", "_low")]
        node = node_of(source)
        return ["cell", used[node], "QN" if node.startswith("reg:") else "Y", escape_def(nets[node])]

    def tcl_list(items):
        return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"

    lines = ["# Spare connections of the metal-only change, written by eco/map_patch.py"]
    lines.append("set eco_splits {")
    for split in patch.get("splits", []):
        spare = used["gate:" + split["gate"]]
        register = split["register"]
        lines.append("    " + tcl_list([escape_def(register), spare, escape_def(register.split("$")[0] + "_raw")]))
    lines.append("}")
    lines.append("set eco_cells {")
    for key in order:
        spare = nodes[key]["spare"]
        output = "QN" if key.startswith("reg:") else "Y"
        lines.append("    " + tcl_list([spare["name"], output, escape_def(nets[key])]))
    lines.append("}")
    lines.append("set eco_inputs {")
    for key in order:
        spare = nodes[key]["spare"]
        point = (spare["x"], spare["y"])
        if key.startswith("reg:"):
            register = next(r for r in patch["registers"] if r["name"] == key[4:])
            lines.append("    " + tcl_list([spare["name"], "D"] + tcl_source(register["d"], point)))
        else:
            for pin, source in gates[key[5:]]["inputs"].items():
                lines.append("    " + tcl_list([spare["name"], pin] + tcl_source(source, point)))
    lines.append("}")
    lines.append("set eco_loads {")
    for entry in patch["rewire"]:
        if entry.get("split"):
            continue
        instance, pin = entry["load"]
        if instance not in components:
            sys.exit(f"{instance}, whose input the change moves, is not in the layout")
        point = components[instance][1:3]
        was = entry["was"]
        was_spec = ["driver", escape_def(was["driver"][0]), was["driver"][1]] if "driver" in was else ["port", was["port"]]
        lines.append("    " + tcl_list([escape_def(instance), pin] + tcl_source(entry["to"], point) + ["was"] + was_spec))
    lines.append("}")
    lines.append("set eco_ports {")
    for entry in patch["ports"]:
        if "constant" in entry["to"]:
            if entry["to"]["constant"] != 0:
                sys.exit("a port can only turn constant 0")
            lines.append("    " + tcl_list([entry["port"], "constant"]))
        else:
            lines.append("    " + tcl_list([entry["port"]] + tcl_source(entry["to"], pins[entry["port"]])))
    lines.append("}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The same change on the synthesized base
    def synth_net(source, point):
        if "driver" in source:
            instance, pin = source["driver"]
            bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if bus and bus.group(1) in base.instances[instance][1]:
                bits = base.instances[instance][1][bus.group(1)]
                return bits[len(bits) - 1 - int(bus.group(2))]
            return base.instances[instance][1][pin]
        if "port" in source:
            return source["port"]
        if "constant" in source:
            return nearest_tie(point).replace("_tie", "_low")
        return nets[node_of(source)]

    added = []
    used_ties = set()
    for key in order:
        spare = nodes[key]["spare"]
        point = (spare["x"], spare["y"])
        if key.startswith("reg:"):
            register = next(r for r in patch["registers"] if r["name"] == key[4:])
            pins_of = {"CLK": register["clock"], "D": synth_net(register["d"], point), "QN": nets[key]}
            master = "DFFHQNx1_ASAP7_75t_R"
            for source in [register["d"]]:
                if "constant" in source:
                    used_ties.add(nearest_tie(point))
        else:
            gate = gates[key[5:]]
            pins_of = {pin: synth_net(source, point) for pin, source in gate["inputs"].items()}
            pins_of["Y"] = nets[key]
            master = spare["master"]
            for source in gate["inputs"].values():
                if "constant" in source:
                    used_ties.add(nearest_tie(point))
        added.append((spare["name"], master, pins_of))
    for entry in patch["rewire"]:
        instance, pin = entry["load"]
        point = components[instance][1:3] if instance in components else (0.0, 0.0)
        if "constant" in entry["to"]:
            used_ties.add(nearest_tie(point))
        base.instances[instance][1][pin] = synth_net(entry["to"], point)
    # Ports: as in the layout, a buffer of the new source drives each changed port
    low = next(net for net, (instance, _) in sorted(base.driver.items()) if base.instances[instance][0].startswith("TIELO"))
    apply_ports(base, patch["ports"], lambda source: synth_net(source, (0.0, 0.0)), low)
    for tie in sorted(used_ties):
        added.append((tie, "TIELOx1_ASAP7_75t_R", {"L": tie.replace("_tie", "_low")}))

    write_verilog(arguments.base_synth, arguments.synth, base, added)

    # Report
    with open(arguments.report, "w") as handle:
        handle.write("# Spares used by the metal-only change, written by eco/map_patch.py\n")
        handle.write(f"{'patch cell':34} {'family':10} {'spare':28} {'wanted at':>16} {'off (um)':>8}\n")
        for key in order:
            node = nodes[key]
            wanted = place[key] or (math.nan, math.nan)
            handle.write(f"{key:34} {node['family']:10} {node['spare']['name']:28} "
                         f"{wanted[0]:7.1f} {wanted[1]:7.1f}  {node['distance']:8.1f}\n")
        counts = {}
        for key in order:
            counts[nodes[key]["family"]] = counts.get(nodes[key]["family"], 0) + 1
        handle.write("used by family: " + " ".join(f"{k} {v}/{len(spares.get(k, []))}" for k, v in sorted(counts.items())) + "\n")
    print(f"{len(order)} spares used: " + " ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    print(f"farthest from its wanted place: {max(node['distance'] for node in nodes.values()):.1f} um")


def constant_low(netlist, instance):
    """Whether a cell is a TIELO, or a buffer of one."""
    master, pins = netlist.instances[instance]
    if master.startswith("TIELO"):
        return True
    if master.startswith("BUF") and pins.get("A") in netlist.driver:
        return constant_low(netlist, netlist.driver[pins["A"]][0])
    return False


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$", name) else "\\" + name + " "


def write_verilog(source, target, netlist, added):
    text = open(source).read()
    header_end = re.search(r"^\s+\w+\s+(\\\S+|\w+)\s*\(", text[text.index(");") + 2:], re.M)
    start = text.index(");") + 2 + header_end.start()
    declared = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", text[:start], re.M))
    declared = {name.lstrip("\\") for name in declared}
    new_nets = set()
    for _, pins in list(netlist.instances.values()) + [(master, pins) for _, master, pins in added]:
        for net in pins.values():
            for each in (net if isinstance(net, list) else [net]):
                if each not in declared and each not in netlist.ports:
                    new_nets.add(each)
    lines = [text[:start].rstrip("\n")]
    lines.append("  // Metal-only change, applied by eco/map_patch.py")
    for net in sorted(new_nets):
        lines.append(f"  wire {verilog_name(net)};")

    def connection(net):
        if isinstance(net, list):
            return "{ " + " , ".join(verilog_name(each) for each in net) + " }"
        return verilog_name(net)

    for name, (master, pins) in netlist.instances.items():
        body = ",\n".join(f"    .{pin}({connection(net)})" for pin, net in pins.items())
        lines.append(f"  {master} {verilog_name(name)} (\n{body}\n  );")
    for name, master, pins in added:
        body = ",\n".join(f"    .{pin}({connection(net)})" for pin, net in pins.items())
        lines.append(f"  {master} {verilog_name(name)} (\n{body}\n  );")
    lines.append("endmodule")
    with open(target, "w") as handle:
        handle.write("/* Base synthesized netlist with the dual-hypothesis change on spares, written by eco/map_patch.py */\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
