#!/usr/bin/env python3
"""Count the cells that hold repair inserted into a netlist, and fail above a limit.

The layout tool's hold repair names each cell that it inserts hold<N>; no other step of the flow uses that name.
The count, the cells' masters and their area (from the kit's LEF) are printed. A netlist in which no instance at
all can be read fails, as does a master without a size in the LEF files given.
"""
import argparse
import collections
import glob
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
HOLD = re.compile(r"^hold\d+$")


def sizes(lef_files):
    found = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    found[macro] = float(words[1]) * float(words[3])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, required=True, help="most hold-repair cells allowed")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, or patterns, with the cells' sizes")
    arguments = parser.parse_args()
    lef_files = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
    if not lef_files:
        sys.exit("hold cells: no LEF file matches " + " ".join(arguments.lef))
    area_of = sizes(lef_files)
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    instances = [(master, name) for master, name in INSTANCE.findall(text)
                 if master not in ("module", "input", "output", "inout", "wire", "assign")]
    if not instances:
        sys.exit(f"hold cells: no instance read from {arguments.netlist}")
    masters = collections.Counter(master for master, name in instances if HOLD.match(name))
    missing = [master for master in masters if master not in area_of]
    if missing:
        sys.exit(f"hold cells: no size in the LEF files for {', '.join(sorted(missing))}")
    count = sum(masters.values())
    area = sum(area_of[master] * number for master, number in masters.items())
    total = sum(area_of.get(master, 0.0) for master, name in instances)
    print(f"hold cells: {arguments.netlist}: {len(instances)} instances, {count} inserted by hold repair "
          f"({area:.1f} um2 of {total:.1f} um2 in the netlist's instances)")
    for master, number in sorted(masters.items()):
        print(f"hold cells:   {master} {number}")
    if count > arguments.max:
        print(f"hold cells: FAIL, {count} over the limit of {arguments.max}")
        return 1
    print(f"hold cells: PASS, {count} within the limit of {arguments.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
