#!/usr/bin/env python3
"""Half-perimeter wire of the nets that reach a scan input, from a placed or routed DEF.

Each such net carries a scan link, and most also load a register output in the functional mode. The script
prints the number of those nets and the sum of their bounding boxes' half perimeters in um.
"""
import re
import sys


def measure(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    place = {}
    for found in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        place[found.group(1)] = (int(found.group(3)), int(found.group(4)))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    count = 0
    length = 0.0
    for block in re.split(r"\n\s*- ", nets)[1:]:
        head = re.split(r"\+ (?:ROUTED|USE)", block)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        if not any(pin == "SI" for instance, pin in pins):
            continue
        points = [place[instance] for instance, pin in pins if instance in place]
        if len(points) < 2:
            continue
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        length += (max(xs) - min(xs) + max(ys) - min(ys)) / units
        count += 1
    if count == 0:
        sys.exit(f"si net length: no net with a scan input in {path}")
    return count, length


for path in sys.argv[1:]:
    count, length = measure(path)
    print(f"si net length: {path}: {count} nets reach a scan input, {length:.0f} um of half-perimeter wire")
