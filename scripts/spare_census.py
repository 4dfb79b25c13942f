#!/usr/bin/env python3
"""Spare cells of a routed layout by cluster kind, master and threshold flavour, against the plan's mix.
Usage: spare_census.py ROUTED.def SPARES.rpt CONFIG.tcl

The mix per cluster is flow/config.tcl's spare_mix, the clusters are those that the placement stage reported,
the fast group is SLVT and every other cluster RVT, and each cluster has one RVT TIELOx1 for its inputs. Any spare of another master or flavour, or a count that
differs, fails."""

import collections
import re
import sys

KINDS = {"g": "general", "c": "control", "h": "hclk", "f": "fast"}
FLAVOUR = {"general": "R", "control": "R", "hclk": "R", "fast": "SL"}


def fail(message):
    sys.exit(f"spare_census: {message}")


def read_mix(path):
    text = open(path).read()
    match = re.search(r"set spare_mix \{(.*?)\n\}", text, re.S)
    if not match:
        fail(f"{path} has no spare_mix")
    mix = {}
    for kind, body in re.findall(r"(\w+)\s*\{([^}]*)\}", match[1]):
        words = body.split()
        if len(words) % 2:
            fail(f"spare_mix {kind} has an odd word count")
        mix[kind] = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    return mix


def main():
    if len(sys.argv) != 4:
        fail("usage: spare_census.py ROUTED.def SPARES.rpt CONFIG.tcl")
    layout, clusters_report, config = sys.argv[1:]
    mix = read_mix(config)
    clusters = collections.Counter(line.split()[0] for line in open(clusters_report)
                                   if line.split() and line.split()[0] in mix)
    if not clusters:
        fail(f"{clusters_report} lists no clusters")

    found = collections.Counter()
    section = False
    for line in open(layout):
        if line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = re.match(r"\s*- spare_([a-z])\d+_\S+ (\S+)", line)
            if match:
                kind = KINDS.get(match[1])
                if kind is None:
                    fail(f"spare of no known cluster kind: {line.strip()}")
                cell = re.match(r"(\w+)_ASAP7_75t_(\w+)$", match[2])
                if not cell:
                    fail(f"spare of no kit master: {line.strip()}")
                found[(kind, cell[1], cell[2])] += 1
    if not found:
        fail(f"{layout} has no spare cells")

    expected = collections.Counter()
    for kind, count in clusters.items():
        for master, each in mix[kind].items():
            expected[(kind, master, FLAVOUR[kind])] += count * each
        expected[(kind, "TIELOx1", "R")] += count

    failed = 0
    print(f"{'cluster':8s} {'master':10s} {'flavour':7s} {'plan':>5s} {'found':>6s}")
    for key in sorted(set(expected) | set(found)):
        mark = "" if expected[key] == found[key] else "  FAIL"
        failed += bool(mark)
        print(f"{key[0]:8s} {key[1]:10s} {key[2]:7s} {expected[key]:5d} {found[key]:6d}{mark}")
    total = sum(found.values())
    print(f"SPARE CENSUS {'FAIL' if failed else 'PASS'}: {total:,} spares in "
          f"{sum(clusters.values())} clusters, {failed} rows differ from the plan's mix")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
