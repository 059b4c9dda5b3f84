#!/usr/bin/env python3
# Power density map of the routed layout

import argparse
import re
import sys
import tomllib

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view


def fail(text):
    print(f"power-map: FAIL {text}", flush=True)
    sys.exit(1)


def read_power(path):
    power = {}
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            fail(f"{path} has no instance and total_w columns")
        total = header.index("total_w")
        for number, line in enumerate(listing, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            power[fields[0].replace("\\", "")] = float(fields[total])
    return power


def read_placement(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as design:
        units = None
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
        if units is None:
            fail(f"{path} has no distance units before its components")
        for line in design:
            if line.startswith("END COMPONENTS"):
                return places
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    fail(f"{path} has no end to its components")


def read_keepout(path):
    """The placement blockage that the floorplan sets for the monitor, and the die."""
    die, boxes = None, []
    with open(path) as design:
        units, section = None, None
        for line in design:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(words[i]) / units for i in (2, 3, 6, 7)]
            elif words[:1] == ["BLOCKAGES"]:
                section = "blockages"
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif section and "PLACEMENT" in words and "RECT" in words:
                at = words.index("RECT")
                boxes.append([int(words[at + i]) / units for i in (2, 3, 6, 7)])
    if die is None:
        fail(f"{path} has no die area")
    if len(boxes) != 1:
        fail(f"{path} has {len(boxes)} placement blockages, not the one keep-out")
    return die, boxes[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance power table of the sign-off power check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--limits", required=True, help="limits file with the macros' power figures")
    parser.add_argument("--lef-dir", required=True, help="folder of the macros' LEF files")
    parser.add_argument("--window", type=float, default=40.0, help="side of the averaging window in um")
    parser.add_argument("--step", type=float, default=5.0, help="grid step in um")
    args = parser.parse_args()

    power = read_power(args.instances)
    places = read_placement(args.def_file)
    with open(args.limits, "rb") as limits:
        macro_mw = tomllib.load(limits)["power"]["macro_mw"]
    print(f"power-map: {len(power)} instances with power, {len(places)} placed", flush=True)

    # Size the grid from the placed instances
    sizes = {}
    for master in macro_mw:
        with open(f"{args.lef_dir}/{master}.lef") as lef:
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
        if not found:
            fail(f"no SIZE in the LEF of {master}")
        sizes[master] = tuple(float(value) for value in found.groups())
    width = max(x for _, x, _, _ in places.values()) + 50
    height = max(y for _, _, y, _ in places.values()) + 50
    step = args.step
    density = np.zeros((int(width / step) + 1, int(height / step) + 1))
    macro = np.zeros_like(density, dtype=bool)

    # Spread each macro's power over its outline by area, and put each cell's at its origin
    total = 0.0
    for name, watts in power.items():
        if name not in places:
            fail(f"{name} has power but no place in the DEF")
        master, x, y, orient = places[name]
        if master in sizes:
            watts += macro_mw[master] / 1000
            across, up = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                across, up = up, across
            for column in range(int(x / step), int((x + across) / step) + 1):
                share_x = max(0.0, min((column + 1) * step, x + across) - max(column * step, x)) / across
                for row in range(int(y / step), int((y + up) / step) + 1):
                    share_y = max(0.0, min((row + 1) * step, y + up) - max(row * step, y)) / up
                    density[column, row] += watts * share_x * share_y
                    macro[column, row] |= share_x * share_y > 0
        else:
            density[int(x / step), int(y / step)] += watts
        total += watts
    print(f"power-map: {total * 1000:.1f} mW placed on a {step:g} um grid", flush=True)

    # Sum the power in a window around each point
    def windows(length):
        side = int(length / step)
        padded = np.pad(density, side // 2)
        return sliding_window_view(padded, (side, side)).sum(axis=(2, 3))[: density.shape[0], : density.shape[1]]

    window = windows(args.window)

    # Report the hottest points, with and without a macro under them
    peak = np.unravel_index(np.argmax(window), window.shape)
    print(f"power-map: hottest point x {peak[0] * step:.0f} y {peak[1] * step:.0f} um, "
          f"{window[peak] * 1000:.2f} mW in {args.window:g} um", flush=True)
    free = np.where(macro, -1.0, window)
    chosen = []
    for index in np.argsort(free, axis=None)[::-1]:
        i, j = np.unravel_index(index, free.shape)
        if all(abs(i - a) * step > args.window or abs(j - b) * step > args.window for a, b in chosen):
            chosen.append((i, j))
            print(f"power-map: without a macro, x {i * step:.0f} y {j * step:.0f} um, "
                  f"{window[i, j] * 1000:.2f} mW", flush=True)
        if len(chosen) == 5:
            break

    # Judge the keep-out against the hottest point
    die, (x0, y0, x1, y1) = read_keepout(args.def_file)
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    centre = (int(round(centre_x / step)), int(round(centre_y / step)))
    print(f"power-map: keep-out x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um, {window[centre] * 1000:.2f} mW in "
          f"its window, {100 * window[centre] / window[peak]:.0f}% of the hottest point", flush=True)
    # The hottest point must lie inside the keep-out itself
    offset_x, offset_y = peak[0] * step - centre_x, peak[1] * step - centre_y
    failed = False
    where = f"{offset_x:+.1f} um in x and {offset_y:+.1f} um in y from the keep-out's centre"
    if abs(offset_x) > (x1 - x0) / 2 or abs(offset_y) > (y1 - y0) / 2:
        print(f"power-map: FAIL the hottest point lies {where}, outside the keep-out", flush=True)
        failed = True
    else:
        print(f"power-map: PASS the hottest point lies {where}, inside the keep-out", flush=True)

    # Report the lead over the hottest point more than one window away, and the same rule at wider windows
    far = window.copy()
    for i in range(far.shape[0]):
        for j in range(far.shape[1]):
            if abs(i * step - centre_x) <= args.window and abs(j * step - centre_y) <= args.window:
                far[i, j] = 0.0
    second = np.unravel_index(np.argmax(far), far.shape)
    print(f"power-map: next hottest point more than {args.window:g} um from the keep-out, x {second[0] * step:.0f} "
          f"y {second[1] * step:.0f} um, {far[second] * 1000:.2f} mW, "
          f"{100 * (1 - far[second] / window[peak]):.0f}% below the hottest", flush=True)
    for length in (60.0, 80.0, 100.0):
        wide = windows(length)
        top = np.unravel_index(np.argmax(wide), wide.shape)
        inside = abs(top[0] * step - centre_x) <= (x1 - x0) / 2 and abs(top[1] * step - centre_y) <= (y1 - y0) / 2
        print(f"power-map: for information, with a {length:g} um window the hottest point is x {top[0] * step:.0f} "
              f"y {top[1] * step:.0f} um ({wide[top] * 1000:.2f} mW), {'inside' if inside else 'outside'} the keep-out",
              flush=True)
    if centre_x >= (die[0] + die[2]) / 2 or centre_y <= (die[1] + die[3]) / 2:
        print(f"power-map: FAIL the keep-out's centre ({centre_x:g}, {centre_y:g}) is not north-west of the die's "
              f"centre ({(die[0] + die[2]) / 2:g}, {(die[1] + die[3]) / 2:g})", flush=True)
        failed = True
    else:
        print(f"power-map: PASS the keep-out's centre ({centre_x:g}, {centre_y:g}) is north-west of the die's "
              f"centre ({(die[0] + die[2]) / 2:g}, {(die[1] + die[3]) / 2:g})", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
