#!/usr/bin/env python3
# Pin table of a routed layout

import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict

SIDES = ("west", "east", "north", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")

# Shape offsets turned by the pin's orientation, as DEF defines them
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(text):
    print(f"pin-table: FAIL {text}", flush=True)
    sys.exit(1)


def statements(design, path):
    """Yield the PINS section's statements as token lists, then the count it declares."""
    declared = None
    tokens = []
    for number, line in enumerate(design, 1):
        if line.lstrip().startswith("#"):
            continue
        words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        if declared is None:
            if words[:1] == ["PINS"]:
                if len(words) < 2 or not words[1].isdigit():
                    fail(f"{path} line {number}: PINS without a count")
                declared = int(words[1])
            continue
        if words[:2] == ["END", "PINS"]:
            if tokens:
                fail(f"{path} line {number}: the last pin statement has no closing semicolon")
            return declared
        for word in words:
            if word == ";":
                yield number, tokens
                tokens = []
            else:
                tokens.append(word)
    if declared is None:
        fail(f"{path} has no PINS section")
    fail(f"{path} ends inside its PINS section")


def read_header(design, path):
    units, die = None, None
    for number, line in enumerate(design, 1):
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if len(points) != 2:
                fail(f"{path} line {number}: the die is not a rectangle of two points")
            die = [int(value) for point in points for value in point]
        if units is not None and die is not None:
            return units, die
        if words[:1] == ["PINS"]:
            break
    fail(f"{path} has no {'distance units' if units is None else 'die area'} before its pins")


def point(tokens, at, where):
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        fail(f"{where}: expected a point at '{' '.join(tokens[at:at + 4])}'")
    try:
        return int(tokens[at + 1]), int(tokens[at + 2]), at + 4
    except ValueError:
        fail(f"{where}: the point '{' '.join(tokens[at:at + 4])}' is not two integers")


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{where}: a pin statement must start with '- name'")
    pin = {"name": tokens[1].replace("\\", ""), "direction": None, "use": "SIGNAL",
           "special": False, "ports": []}
    port = None
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            fail(f"{where}: pin {pin['name']}: unexpected '{tokens[at]}'")
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        at += 2
        if keyword in ("NET", "USE", "DIRECTION", "LAYER") and at >= len(tokens):
            fail(f"{where}: pin {pin['name']}: '+ {keyword}' without a value")
        if keyword == "NET":
            at += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            if tokens[at] not in DIRECTIONS:
                fail(f"{where}: pin {pin['name']}: unknown direction '{' '.join(tokens[at:at + 1])}'")
            pin["direction"] = DIRECTIONS[tokens[at]]
            at += 1
        elif keyword == "USE":
            pin["use"] = tokens[at]
            at += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[at]
            at += 1
            while tokens[at:at + 1] and tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            x0, y0, at = point(tokens, at, where)
            x1, y1, at = point(tokens, at, where)
            port["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in PLACEMENTS:
            if port is None:
                fail(f"{where}: pin {pin['name']}: placed before any shape")
            x, y, at = point(tokens, at, where)
            if tokens[at:at + 1] == [] or tokens[at] not in ORIENTATIONS:
                fail(f"{where}: pin {pin['name']}: unknown orientation '{' '.join(tokens[at:at + 1])}'")
            port["place"] = (x, y, tokens[at])
            at += 1
        else:
            fail(f"{where}: pin {pin['name']}: '+ {keyword}' is not read by this script")
    if pin["direction"] is None:
        fail(f"{where}: pin {pin['name']} has no direction")
    if not pin["ports"]:
        fail(f"{where}: pin {pin['name']} has no shape")
    for port in pin["ports"]:
        if not port["shapes"]:
            fail(f"{where}: pin {pin['name']} has a port without a shape")
        if port["place"] is None:
            fail(f"{where}: pin {pin['name']} has no place (PLACED, FIXED or COVER)")
    return pin


def absolute_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def edge_place(pin, die, units, where):
    """Side, layer and centre along the edge of a signal pin's one shape."""
    shapes = absolute_shapes(pin)
    if len(shapes) != 1:
        fail(f"{where}: pin {pin['name']} has {len(shapes)} shapes, and a signal pin must have one")
    layer, x0, y0, x1, y1 = shapes[0]
    die_x0, die_y0, die_x1, die_y1 = die
    gaps = {"west": x0 - die_x0, "east": die_x1 - x1, "north": die_y1 - y1, "south": y0 - die_y0}
    touching = [side for side in SIDES if gaps[side] <= 0]
    if len(touching) != 1:
        found = "no edge" if not touching else " and ".join(touching)
        fail(f"{where}: pin {pin['name']} at ({x0} {y0}) ({x1} {y1}) touches {found} of the die")
    side = touching[0]
    if side in ("west", "east"):
        centre = ((y0 + y1) / 2 - die_y0) / units
    else:
        centre = ((x0 + x1) / 2 - die_x0) / units
    return side, layer, centre


def strap_summary(pin, units):
    """Layer, count, width, pitch and direction of a supply pin's straps."""
    by_layer = defaultdict(list)
    for layer, x0, y0, x1, y1 in absolute_shapes(pin):
        by_layer[layer].append((x0, y0, x1, y1))
    rows = []
    for layer in sorted(by_layer, key=lambda name: (len(name), name), reverse=True):
        boxes = by_layer[layer]
        vertical = [(y1 - y0) > (x1 - x0) for x0, y0, x1, y1 in boxes]
        if len(set(vertical)) != 1:
            fail(f"supply pin {pin['name']} mixes horizontal and vertical shapes on {layer}")
        if vertical[0]:
            widths = {x1 - x0 for x0, y0, x1, y1 in boxes}
            centres = sorted((x0 + x1) / 2 for x0, y0, x1, y1 in boxes)
        else:
            widths = {y1 - y0 for x0, y0, x1, y1 in boxes}
            centres = sorted((y0 + y1) / 2 for x0, y0, x1, y1 in boxes)
        pitches = {round(b - a) for a, b in zip(centres, centres[1:])}
        rows.append({
            "layer": layer,
            "direction": "vertical" if vertical[0] else "horizontal",
            "count": len(boxes),
            "width": span_text(sorted(widths), units),
            "pitch": span_text(sorted(pitches), units) if pitches else "",
        })
    return rows


def span_text(values, units):
    low, high = values[0] / units, values[-1] / units
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def group_ports(pins, die, units, path):
    groups = {}
    for where, pin in pins:
        side, layer, centre = edge_place(pin, die, units, where)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        group = groups.setdefault(base, {"bits": [], "directions": set()})
        group["bits"].append((index, side, layer, centre))
        group["directions"].add(pin["direction"])
    rows = []
    for base, group in groups.items():
        indices = sorted(bit[0] for bit in group["bits"] if bit[0] is not None)
        if indices and len(indices) != len(group["bits"]):
            fail(f"{path}: port {base} is both a scalar and a bus")
        if indices and indices != list(range(indices[0], indices[0] + len(indices))):
            fail(f"{path}: bus {base} has gaps in its bits")
        if len(group["directions"]) != 1:
            fail(f"{path}: bus {base} mixes directions {sorted(group['directions'])}")
        name = f"{base}[{indices[-1]}:{indices[0]}]" if indices else base
        sides = sorted({bit[1] for bit in group["bits"]}, key=SIDES.index)
        layers = sorted({bit[2] for bit in group["bits"]})
        places = []
        for side in sides:
            centres = sorted(bit[3] for bit in group["bits"] if bit[1] == side)
            span = f"{centres[0]:.3f}" if len(centres) == 1 else f"{centres[0]:.3f} to {centres[-1]:.3f}"
            places.append(span if len(sides) == 1 else f"{side} {span}")
        start = min(bit[3] for bit in group["bits"] if bit[1] == sides[0])
        rows.append({
            "order": (SIDES.index(sides[0]), start, name),
            "cells": [name, group["directions"].pop(), str(len(group["bits"])), ", ".join(sides),
                      ", ".join(layers), ", ".join(places)],
        })
    return [row["cells"] for row in sorted(rows, key=lambda row: row["order"])]


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a routed DEF as a reStructuredText fragment.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    arguments = parser.parse_args()
    path = arguments.def_path

    # Read the die and the pins
    print(f"pin-table: reading {path}", flush=True)
    try:
        with open(path, errors="replace") as design:
            units, die = read_header(design, path)
        with open(path, errors="replace") as design:
            parsed = []
            walker = statements(design, path)
            while True:
                try:
                    number, tokens = next(walker)
                except StopIteration as end:
                    declared = end.value
                    break
                parsed.append((f"{path} line {number}", parse_pin(tokens, f"{path} line {number}")))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if declared != len(parsed):
        fail(f"{path} declares {declared} pins and holds {len(parsed)}")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print(f"pin-table: die {width:.3f} x {height:.3f} um, {len(parsed)} pins", flush=True)

    # Sort supply pins from signal pins
    supplies = [pin for _, pin in parsed if pin["special"] or pin["use"] in ("POWER", "GROUND")]
    signals = [(where, pin) for where, pin in parsed if not (pin["special"] or pin["use"] in ("POWER", "GROUND"))]
    if not signals:
        fail(f"{path} has no signal pins")
    port_rows = group_ports(signals, die, units, path)
    supply_rows = []
    for pin in supplies:
        for strap in strap_summary(pin, units):
            supply_rows.append([pin["name"], pin["use"].lower(), strap["layer"], strap["direction"],
                                str(strap["count"]), strap["width"], strap["pitch"]])
    print(f"pin-table: {len(signals)} signal pins in {len(port_rows)} ports, {len(supplies)} supply pins", flush=True)

    # Write the fragment
    command = " ".join(["scripts/pin_table.py"] + sys.argv[1:])
    lines = [
        f".. Generated by make pin-table ({command}). Edit the script or the layout, not this file.",
        "",
        f"The pins below are read from ``{path}``, whose die is {width:.3f} x {height:.3f} um. "
        "A position is the pin's centre in um along its edge, measured from the die's south-west "
        "corner: y on the west and east edges, x on the north and south edges. "
        "A bus gives the range of its bits' centres.",
        "",
    ]
    lines += list_table(["Port", "Dir", "Width", "Side", "Layer", "Position (um)"], port_rows, [26, 8, 8, 10, 8, 40])
    if supply_rows:
        lines += ["", "The supply pins are straps across the whole block:", ""]
        lines += list_table(["Pin", "Use", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)"],
                            supply_rows, [10, 10, 8, 14, 8, 14, 14])
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=os.path.dirname(arguments.out) or ".", suffix=".tmp")
    with os.fdopen(handle, "w") as fragment:
        fragment.write("\n".join(lines) + "\n")
    os.chmod(temporary, 0o644)
    os.replace(temporary, arguments.out)
    print(f"pin-table: wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
