#!/usr/bin/env python3
"""Setup endpoints by class, from the table of scripts/endpoint_classes.tcl.
Usage: endpoint_classes.py TABLE [--title TEXT]

Classes: clock crossings (launch and capture clocks differ), port inputs and outputs, SRAM reads (an SRAM
launches) and SRAM inputs (an SRAM captures), clock-gate enables, and otherwise the units of the launching and
the capturing register. Each class gives its endpoints' count, worst and total slack, the logic depth (median and
largest), the cells' and the wires' share of the data paths' delay, and its three busiest register groups (names
without bit indices). The table must have its header and ten fields a row; anything else fails."""

import re
import statistics
import sys

HEADER = "slack endpoint startpoint launch capture start_kind end_kind depth cell_ps wire_ps".split()


def unit(pin):
    name = pin.split("/")[0]
    top = name.split(".")[0]
    return top if top.startswith("u_") else "(top)"


def group(pin):
    name = pin.split("/")[0]
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[[0-9]+\]", "[]", name)


def classify(row):
    if row["launch"] != "-" and row["capture"] != "-" and row["launch"] != row["capture"]:
        return f"crossing {row['launch']} to {row['capture']}"
    if row["start_kind"] == "port":
        return "port input to " + unit(row["endpoint"])
    if row["end_kind"] == "port":
        return "port output from " + unit(row["startpoint"])
    if row["start_kind"] == "sram":
        return "SRAM read into " + unit(row["endpoint"])
    if row["end_kind"] == "sram":
        return "SRAM input from " + unit(row["startpoint"])
    if row["end_kind"] == "gate":
        return f"clock-gate enable {unit(row['startpoint'])} to {unit(row['endpoint'])}"
    return f"{unit(row['startpoint'])} to {unit(row['endpoint'])}"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    title = sys.argv[sys.argv.index("--title") + 1] if "--title" in sys.argv else sys.argv[1]
    rows = []
    with open(sys.argv[1]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"FAIL {sys.argv[1]}: header {header} is not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                sys.exit(f"FAIL {sys.argv[1]} line {number}: {len(fields)} fields")
            row = dict(zip(HEADER, fields))
            try:
                for key in ("slack", "cell_ps", "wire_ps"):
                    row[key] = float(row[key])
                row["depth"] = int(row["depth"])
            except ValueError:
                sys.exit(f"FAIL {sys.argv[1]} line {number}: a figure does not parse: {line.strip()}")
            rows.append(row)
    classes = {}
    for row in rows:
        classes.setdefault(classify(row), []).append(row)
    failing = [row for row in rows if row["slack"] < 0]
    print(f"{title}: {len(rows)} endpoints, {len(failing)} failing, WNS "
          f"{min((row['slack'] for row in rows), default=0.0):.1f} ps, TNS {sum(row['slack'] for row in failing):.1f} ps")
    print(f"{'class':44} {'ends':>6} {'WNS':>8} {'TNS':>10} {'depth':>9} {'cells':>6} {'wires':>6}  register groups")
    for name, members in sorted(classes.items(), key=lambda item: min(row["slack"] for row in item[1])):
        delay = sum(row["cell_ps"] + row["wire_ps"] for row in members) or 1.0
        depths = [row["depth"] for row in members]
        groups = {}
        for row in members:
            groups[group(row["endpoint"])] = groups.get(group(row["endpoint"]), 0) + 1
        busiest = ", ".join(f"{key} ({value})" for key, value in
                            sorted(groups.items(), key=lambda item: -item[1])[:3])
        print(f"{name:44} {len(members):6d} {min(row['slack'] for row in members):8.1f} "
              f"{sum(min(row['slack'], 0.0) for row in members):10.1f} "
              f"{statistics.median(depths):4.0f}/{max(depths):<4d} "
              f"{100 * sum(row['cell_ps'] for row in members) / delay:5.0f}% "
              f"{100 * sum(row['wire_ps'] for row in members) / delay:5.0f}%  {busiest}")


if __name__ == "__main__":
    main()
