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


def classes(text, instances):
    """Sort the hold cells by what they pad: follow each one's output through other hold cells to the first
    cells that are not, and take the first class that any of those loads gives."""
    pins = re.compile(r"\.(\w+)\(([^()]*)\)")
    body = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    loads = collections.defaultdict(list)
    output = {}
    master_of = {}
    for master, name, connections in body.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master_of[name] = master
        for pin, nets in pins.findall(connections):
            for net in nets.strip().strip("{}").split(","):
                net = net.strip()
                if HOLD.match(name) and pin == "Y":
                    output[name] = net
                elif pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN") and not pin.startswith("rd_out"):
                    loads[net].append((name, pin))
    ports = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M))
    counted = collections.Counter()
    for name in output:
        front, seen, found = [output[name]], set(), set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                found.add("port")
            for load, pin in loads.get(net, []):
                if HOLD.match(load):
                    front.append(output.get(load, ""))
                elif master_of.get(load, "").startswith("fake"):
                    found.add("SRAM input")
                elif master_of.get(load, "").startswith("SDF") and pin == "SI":
                    found.add("scan link")
                elif master_of.get(load, "").startswith("SDF"):
                    found.add("register D")
                else:
                    found.add("through logic")
        for kind in ("SRAM input", "scan link", "port", "register D", "through logic"):
            if kind in found:
                counted[kind] += 1
                break
        else:
            counted["no load"] += 1
    return counted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, required=True, help="most hold-repair cells allowed")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, or patterns, with the cells' sizes")
    parser.add_argument("--classes", action="store_true", help="also count the cells by what they pad")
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
    if arguments.classes:
        for kind, number in classes(text, instances).most_common():
            print(f"hold cells:   pads {kind}: {number}")
    if count > arguments.max:
        print(f"hold cells: FAIL, {count} over the limit of {arguments.max}")
        return 1
    print(f"hold cells: PASS, {count} within the limit of {arguments.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
