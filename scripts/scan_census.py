#!/usr/bin/env python3
"""Counts the scan flops on each chain of a netlist, and those on no chain.

A chain is followed from scan_in[i] through each flop's SI and QN, across buffers and inverter pairs, to
scan_out[i]. The census fails if a flop is off every chain or a chain does not reach its scan output."""

import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def read(path):
    instances = {}
    loads = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", body):
            net = pin.group(2).strip().lstrip("\\").strip()
            if net:
                pins[pin.group(1)] = net
                loads.setdefault(net, []).append((name.lstrip("\\"), pin.group(1)))
        instances[name.lstrip("\\")] = (master, pins)
    return instances, loads


def successors(net, instances, loads, inverted=False, seen=None):
    """Flops whose SI reads this net, and whether a scan output port does, behind buffers and inverter pairs."""
    seen = seen if seen is not None else set()
    flops = []
    ports = [] if inverted else [net] if net.startswith("scan_out[") else []
    for name, pin in loads.get(net, []):
        master = instances[name][0]
        if pin == "SI" and master.startswith("SDF"):
            if not inverted:
                flops.append(name)
        elif pin == "A" and PASS_THROUGH.match(master) and name not in seen:
            seen.add(name)
            output = instances[name][1].get("Y")
            if output:
                flip = not inverted if INVERTING.match(master) else inverted
                more_flops, more_ports = successors(output, instances, loads, flip, seen)
                flops += more_flops
                ports += more_ports
    return flops, ports


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_census.py NETLIST CHAINS")
    path, chains = sys.argv[1], int(sys.argv[2])
    instances, loads = read(path)
    flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
    if not flops:
        sys.exit(f"FAIL {path} has no scan flops")
    on_chain = set()
    failed = 0
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        count = 0
        while True:
            following, ports = successors(net, instances, loads)
            if len(following) != 1:
                break
            flop = following[0]
            if flop in on_chain:
                print(f"FAIL chain {chain}: {flop} is reached twice")
                failed += 1
                break
            on_chain.add(flop)
            count += 1
            net = instances[flop][1].get("QN", "")
        if f"scan_out[{chain}]" not in ports or following:
            print(f"FAIL chain {chain}: stops after {count} flops, short of scan_out[{chain}]")
            failed += 1
        print(f"chain {chain:2d}  {count:5d} flops")
    off = sorted(flops - on_chain)
    for name in off[:20]:
        print(f"FAIL off every chain: {name}")
    verdict = "PASS" if not off and not failed else "FAIL"
    print(f"SCAN CENSUS {verdict}  {len(flops)} scan flops, {len(on_chain)} on {chains} chains, {len(off)} off the chains")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
