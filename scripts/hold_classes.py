#!/usr/bin/env python3
"""Sort hold endpoints into the hold-repair classes and count them by mode and corner.

Reads the table that scripts/hold_endpoints.tcl writes. A class is decided by the path's start and end:
  port      the path starts at an input port or ends at an output port
  macro     the path ends at an SRAM pin or starts at an SRAM's clock
  loop      the path starts and ends at the same register (a hold-enable loop)
  scan      the path runs from a register's QN straight to the next register's SI (a scan link)
  register  any other path from one register to another
Scan links and register paths are split by whether launch and capture hang on the same leaf net of the
clock tree, on two leaves of the same regional tree, or on two regional trees.

With --against, the slack of each endpoint is compared with that of a second table (sign-off's or the flow's),
and the difference is given by class as a distribution: the guard band that each class needs.
"""
import argparse
import collections
import re
import sys

CLASSES = ["port", "macro", "loop", "scan", "register"]


def read(path):
    rows = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"hold classes: {path}:{number}: {len(fields)} fields, 7 expected")
            scene, end, start, slack, cells, launch, capture = fields
            rows.append(dict(scene=scene, end=end, start=start, slack=float(slack), cells=cells.split(),
                             launch=launch, capture=capture))
    if not rows:
        sys.exit(f"hold classes: {path} holds no endpoint")
    return rows


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def tree(net):
    found = re.search(r"(__\d+_)$", net)
    return found.group(1) if found else net


def classify(row):
    start, end = row["start"], row["end"]
    if "/" not in start or "/" not in end:
        return "port", "-"
    if "u_macro" in end or "u_macro" in start:
        return "macro", "-"
    if instance(start) == instance(end):
        return "loop", "-"
    if end.endswith("/SI") and len(row["cells"]) == 2:
        kind = "scan"
    else:
        kind = "register"
    if row["launch"] == row["capture"]:
        return kind, "same leaf"
    if tree(row["launch"]) == tree(row["capture"]):
        return kind, "same tree"
    return kind, "two trees"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table")
    parser.add_argument("--margin", type=float, default=20.0, help="the repair's hold margin in ps")
    parser.add_argument("--against", help="a second table of the same endpoints")
    arguments = parser.parse_args()
    rows = read(arguments.table)
    counts = collections.defaultdict(lambda: [0, 0, None])
    for row in rows:
        key = (row["scene"],) + classify(row)
        entry = counts[key]
        if row["slack"] < 0:
            entry[0] += 1
        if row["slack"] < arguments.margin:
            entry[1] += 1
        if entry[2] is None or row["slack"] < entry[2]:
            entry[2] = row["slack"]
    print(f"{'scene':<11} {'class':<9} {'clocks':<10} {'miss <0':>8} {'< margin':>9} {'worst ps':>9}")
    for key in sorted(counts, key=lambda k: (k[0], CLASSES.index(k[1]), k[2])):
        missed, within, worst = counts[key]
        if within:
            print(f"{key[0]:<11} {key[1]:<9} {key[2]:<10} {missed:>8} {within:>9} {worst:>9.1f}")
    ends = collections.defaultdict(set)
    for row in rows:
        if row["slack"] < arguments.margin:
            ends[row["slack"] < 0].add(row["end"])
    print(f"distinct endpoints under {arguments.margin:g} ps in any scene: {len(ends[True] | ends[False])}, "
          f"of them missing 0 ps: {len(ends[True])}")
    if arguments.against:
        other = {(row["scene"], row["end"]): row["slack"] for row in read(arguments.against)}
        spread = collections.defaultdict(list)
        for row in rows:
            key = (row["scene"], row["end"])
            if key in other:
                spread[(row["scene"],) + classify(row)[:1]].append(other[key] - row["slack"])
        print(f"\nslack of {arguments.against} less this table's, by class: count, least, 1st percentile, median")
        for key in sorted(spread):
            values = sorted(spread[key])
            print(f"{key[0]:<11} {key[1]:<9} {len(values):>7} {values[0]:>8.1f} {values[len(values) // 100]:>8.1f} "
                  f"{values[len(values) // 2]:>8.1f}")


if __name__ == "__main__":
    main()
