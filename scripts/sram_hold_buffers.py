#!/usr/bin/env python3
"""Hold buffers in the chains that drive the SRAMs' input pins, by SRAM master, from a layout's DEF.

Usage: sram_hold_buffers.py LAYOUT.def

For each input pin of an SRAM macro (address, enable, write enable, write data, write mask) the chain of hold
buffers (instances named holdN, input A, output Y) between the pin and its first other driver is counted. A
buffer on a branch of a net that reaches an SRAM pin is not counted, so the figure is at most the power census's
count of buffers on SRAM inputs. The script fails when the DEF holds no SRAM or no SRAM input pin on a net."""
import collections
import re
import sys

SRAM_PIN = re.compile(r"(addr_in|raddr_in|waddr_in|ce_in|ren_in|we_in|wen_in|wd_in|wdata_in|wmask_in)")
HOLD = re.compile(r"hold\d+")


def fail(message):
    print(f"sram_hold_buffers: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def main(arguments):
    if len(arguments) != 1:
        fail("usage: sram_hold_buffers.py LAYOUT.def")
    text = open(arguments[0]).read()
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS"), re.M))
    net_of = {}
    members = {}
    for block in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
        members[name.group(1)] = connections
        for connection in connections:
            net_of[connection] = name.group(1)
    srams = sorted({master for master in masters.values() if master.startswith("fake")})
    if not srams:
        fail("no SRAM macro in the DEF")
    buffers = collections.Counter()
    buffered = collections.Counter()
    pins = collections.Counter()
    for (instance, pin), net in net_of.items():
        master = masters.get(instance, "")
        if not master.startswith("fake") or not SRAM_PIN.match(pin):
            continue
        pins[master] += 1
        chain = 0
        while net is not None:
            drivers = [i for i, p in members[net] if HOLD.fullmatch(i) and p == "Y"]
            if not drivers:
                break
            chain += 1
            net = net_of.get((drivers[0], "A"))
        if chain:
            buffers[master] += chain
            buffered[master] += 1
    if not pins:
        fail("no SRAM input pin on a net")
    print(f"SRAM_HOLD_BUFFERS {arguments[0]}")
    for master in srams:
        print(f"{master:<20} {pins[master]:5d} pins on nets {buffered[master]:5d} buffered {buffers[master]:5d} buffers")
    print(f"{'all':<20} {sum(pins.values()):5d} pins on nets {sum(buffered.values()):5d} buffered "
          f"{sum(buffers.values()):5d} buffers")


if __name__ == "__main__":
    main(sys.argv[1:])
