#!/usr/bin/env python3
"""Failing setup ends by unit and by cause"""

import argparse
import collections
import csv
import sys

COLUMNS = ("register", "end", "start_register", "start", "launch_clock", "capture_clock", "slack", "skew",
           "logic", "buffer", "wire", "best_wire", "gates", "buffers")


def unit_of(name):
    if "/" not in name and "." not in name:
        return "ports"
    head = name.split(".")[0]
    if head == "u_dist" and name.startswith("u_dist.u_refill."):
        return "u_dist.u_refill"
    if head == "u_dist" and name.startswith("u_dist.u_window."):
        return "u_dist.u_window"
    return head


def cause_of(row):
    slack = float(row["slack"])
    miss = -slack
    start, end = row["start"], row["end"]
    if "/" not in start or "/" not in end:
        return "port"
    if row["launch_clock"] != row["capture_clock"]:
        return "crossing"
    if -float(row["skew"]) >= miss:
        return "skew"
    if float(row["wire"]) - float(row["best_wire"]) >= miss:
        return "wire"
    if float(row["buffer"]) >= miss and float(row["buffer"]) > float(row["logic"]) / 2:
        return "buffering"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", help="failing ends of one stage, one line an end")
    parser.add_argument("--label", default="", help="name of the stage in the table")
    args = parser.parse_args()

    print(f"failing classes: reading {args.tsv}")
    with open(args.tsv, newline="") as listing:
        reader = csv.DictReader(listing, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"failing classes: {args.tsv} lacks the columns {', '.join(missing)}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        try:
            for column in ("slack", "skew", "logic", "buffer", "wire", "best_wire", "gates", "buffers"):
                float(row[column])
        except (TypeError, ValueError):
            sys.exit(f"failing classes: line {number} of {args.tsv} does not parse: {row}")

    units = collections.defaultdict(lambda: {"ends": 0, "worst": 0.0, "tns": 0.0, "gates": 0,
                                             "causes": collections.Counter()})
    causes = collections.Counter()
    for row in rows:
        slack = float(row["slack"])
        unit = units[unit_of(row["end"])]
        unit["ends"] += 1
        unit["worst"] = min(unit["worst"], slack)
        unit["tns"] += min(slack, 0.0)
        unit["gates"] = max(unit["gates"], int(float(row["gates"])))
        cause = cause_of(row)
        unit["causes"][cause] += 1
        causes[cause] += 1

    label = f"{args.label}: " if args.label else ""
    total = sum(min(float(row["slack"]), 0.0) for row in rows)
    worst = min((float(row["slack"]) for row in rows), default=0.0)
    print(f"failing classes: {label}{len(rows)} ends, worst {worst:.1f} ps, total {total / 1000:.2f} ns")
    print(f"{'unit':<18} {'ends':>5} {'worst ps':>9} {'TNS ns':>8} {'most gates':>10}  causes")
    for name, unit in sorted(units.items(), key=lambda item: item[1]["tns"]):
        listed = ", ".join(f"{cause} {count}" for cause, count in unit["causes"].most_common())
        print(f"{name:<18} {unit['ends']:>5} {unit['worst']:>9.1f} {unit['tns'] / 1000:>8.2f} {unit['gates']:>10}  {listed}")
    print("failing classes: by cause, " + ", ".join(f"{cause} {count}" for cause, count in causes.most_common()))


if __name__ == "__main__":
    main()
