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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance power table of the sign-off power check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--limits", required=True, help="limits file with the macros' power figures")
    parser.add_argument("--lef-dir", required=True, help="folder of the macros' LEF files")
    parser.add_argument("--keepout", required=True, help="keep-out as x0,y0,x1,y1 in um")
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

    # Spread each macro's power over its outline, and put each cell's at its origin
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
            columns = slice(int(x / step), int((x + across) / step) + 1)
            rows = slice(int(y / step), int((y + up) / step) + 1)
            density[columns, rows] += watts / density[columns, rows].size
            macro[columns, rows] = True
        else:
            density[int(x / step), int(y / step)] += watts
        total += watts
    print(f"power-map: {total * 1000:.1f} mW placed on a {step:g} um grid", flush=True)

    # Sum the power in a window around each point
    side = int(args.window / step)
    padded = np.pad(density, side // 2)
    window = sliding_window_view(padded, (side, side)).sum(axis=(2, 3))[: density.shape[0], : density.shape[1]]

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
    x0, y0, x1, y1 = (float(value) for value in args.keepout.split(","))
    centre = (int((x0 + x1) / 2 / step), int((y0 + y1) / 2 / step))
    print(f"power-map: keep-out centre x {(x0 + x1) / 2:.0f} y {(y0 + y1) / 2:.0f} um, "
          f"{window[centre] * 1000:.2f} mW, {100 * window[centre] / window[peak]:.0f}% of the hottest point", flush=True)


if __name__ == "__main__":
    main()
