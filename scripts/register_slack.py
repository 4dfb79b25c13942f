#!/usr/bin/env python3
"""Setup slack of the register data inputs of chosen units, in bins that say what a later metal fix may add.
Usage: register_slack.py TABLE UNIT... [--margin PS] [--gate PS]

TABLE is scripts/endpoint_classes.tcl's table of every setup endpoint at SS (run with a slack bound above the
period). A register data input is an endpoint at a register whose pin is not the scan input. The bins: under the
repair margin (nothing may be added), up to twice the margin (an added load only), up to the margin plus an
inserted gate's delay (a load, not a gate), and beyond (room for one inserted spare gate, --gate ps, 70 by
default: the reach buffer of the metal-only trials). Every unit named must have register inputs in the table,
and every row must parse; else the script fails."""

import sys

HEADER = "slack endpoint startpoint launch capture start_kind end_kind depth cell_ps wire_ps".split()


def option(name, default):
    if name in sys.argv:
        index = sys.argv.index(name)
        value = float(sys.argv[index + 1])
        del sys.argv[index:index + 2]
        return value
    return default


def main():
    margin = option("--margin", 15.0)
    gate = option("--gate", 70.0)
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    table, units = sys.argv[1], sys.argv[2:]
    slacks = {unit: [] for unit in units}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"FAIL {table}: header {header} is not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                sys.exit(f"FAIL {table} line {number}: {len(fields)} fields")
            row = dict(zip(HEADER, fields))
            if row["end_kind"] != "register" or row["endpoint"].endswith("/SI"):
                continue
            unit = row["endpoint"].split("/")[0].split(".")[0]
            if unit in slacks:
                try:
                    slacks[unit].append(float(row["slack"]))
                except ValueError:
                    sys.exit(f"FAIL {table} line {number}: slack {row['slack']!r} does not parse")
    edges = [margin, 2 * margin, margin + gate, 150.0]
    names = [f"<{edges[0]:g}", f"{edges[0]:g}-{edges[1]:g}", f"{edges[1]:g}-{edges[2]:g}",
             f"{edges[2]:g}-{edges[3]:g}", f">={edges[3]:g}"]
    print(f"Register data inputs by setup slack at SS (ps); margin {margin:g} ps, an inserted gate {gate:g} ps")
    print(f"{'unit':10} {'inputs':>7} {'worst':>8} " + " ".join(f"{name:>9}" for name in names)
          + f" {'gate fits':>10}")
    failed = False
    for unit in units:
        values = slacks[unit]
        if not values:
            print(f"FAIL {unit}: no register inputs in {table}")
            failed = True
            continue
        counts = [0] * len(names)
        for value in values:
            index = sum(value >= edge for edge in edges)
            counts[index] += 1
        fits = sum(value >= margin + gate for value in values)
        print(f"{unit:10} {len(values):7d} {min(values):8.1f} " + " ".join(f"{count:9d}" for count in counts)
              + f" {100.0 * fits / len(values):9.1f}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
