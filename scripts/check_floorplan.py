#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import os
import re
import sys

FUNCTIONAL_CLOCKS = ("clk_line", "clk_fab", "clk_cfg")
LOWER_METAL = ("M1", "M2", "M3", "M4", "V1", "V2", "V3")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
EDGE_OF_PREFIX = (
    ("s_axis_", "west"), ("fab_credit_", "west"), ("clk_fab", "west"), ("rst_fab_n", "west"),
    ("map_", "east"), ("clk_line", "east"), ("rst_line_n", "east"),
    ("cfg_", "north"), ("clk_cfg", "north"), ("rst_cfg_n", "north"),
    ("scan_", "south"), ("test_mode", "south"),
)
MID_EDGE = {"clk_fab": "west", "clk_line": "east"}
BANK_ORIENTS = {"south": ("FN", "N"), "north": ("S", "FS")}


class Report:
    def __init__(self, path):
        self.lines = []
        self.passed = 0
        self.failed = 0
        self.path = path

    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        self.note(("PASS " if ok else "FAIL ") + text)

    def note(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def close(self):
        self.note(f"{self.passed} passed, {self.failed} failed")
        if self.path:
            with open(self.path, "w") as out:
                out.write("\n".join(self.lines) + "\n")


def read_config(path):
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and not line.lstrip().startswith("#"):
                values[match.group(1)] = match.group(2)
    expand = re.compile(r"\$\((\w+)\)")
    for key, value in values.items():
        values[key] = expand.sub(lambda m: values.get(m.group(1), os.environ.get(m.group(1), "")), value)
    return values


def read_lef(paths):
    """Sizes and pin directions of the cells, and the layers of the technology vias."""
    sizes, directions, via_layers = {}, {}, {}
    for path in paths:
        macro = via = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif words[0] == "VIA" and macro is None:
                    via = words[1]
                    via_layers[via] = set()
                elif words[0] == "LAYER" and via is not None and macro is None and len(words) >= 2:
                    via_layers[via].add(words[1].rstrip(";"))
                elif words[0] == "END" and via is not None and len(words) > 1 and words[1] == via:
                    via = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions, via_layers


def statements(lines):
    buffer = []
    for line in lines:
        buffer.extend(line.split())
        if buffer and buffer[-1] == ";":
            yield buffer[:-1]
            buffer = []
        elif buffer and buffer[-1].endswith(";") and buffer[-1] != ";":
            buffer[-1] = buffer[-1][:-1]
            yield buffer
            buffer = []


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.nets = {}
        self.net_wire_layers = set()
        section = None
        body = []
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                        section, body = words[0], []
                    elif words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = [int(words[i]) / self.units for i in (2, 3, 6, 7)]
                    elif words[0] == "ROW":
                        x, y = int(words[3]) / self.units, int(words[4]) / self.units
                        count, step = int(words[7]), int(words[11]) / self.units
                        self.rows.append((words[1], x, y, count, step))
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    getattr(self, "parse_" + section.lower())(statements(body))
                    section = None
                else:
                    body.append(line)

    def parse_vias(self, items):
        for words in items:
            layers = set()
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers.update(words[at + 1:at + 4])
            for i, word in enumerate(words):
                if word in ("RECT", "POLYGON") and i + 1 < len(words):
                    layers.add(words[i + 1])
            self.vias[words[1]] = layers

    def parse_components(self, items):
        for words in items:
            name, master = words[1], words[2]
            place = None
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    at = words.index(key)
                    place = (int(words[at + 2]) / self.units, int(words[at + 3]) / self.units, words[at + 5])
            self.components[name] = (master, place)

    def parse_pins(self, items):
        for words in items:
            name = words[1]
            net = words[words.index("NET") + 1] if "NET" in words else name
            layers, place = [], None
            for i, word in enumerate(words):
                if word == "LAYER":
                    layers.append(words[i + 1])
                elif word in ("PLACED", "FIXED") and words[i + 1] == "(":
                    place = (int(words[i + 2]) / self.units, int(words[i + 3]) / self.units)
            self.pins[name] = {"net": net, "layers": layers, "place": place, "special": "SPECIAL" in words}

    def parse_blockages(self, items):
        for words in items:
            kind = words[1] if words[1] != "LAYER" else words[2]
            at = words.index("RECT")
            box = [int(words[at + i]) / self.units for i in (2, 3, 6, 7)]
            self.blockages.append((kind, box))

    def parse_specialnets(self, items):
        for words in items:
            layer, width, last = None, 0.0, None
            i = 0
            while i < len(words):
                word = words[i]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    layer, width, last = words[i + 1], int(words[i + 2]) / self.units, None
                    i += 3
                    continue
                if word == "RECT" and layer:
                    box = [int(words[i + j]) / self.units for j in (2, 3, 6, 7)]
                    self.special_shapes.append((layer, box))
                    i += 8
                    continue
                if word == "(" and layer:
                    x = last[0] if words[i + 1] == "*" else int(words[i + 1]) / self.units
                    y = last[1] if words[i + 2] == "*" else int(words[i + 2]) / self.units
                    end = words.index(")", i)
                    point = (x, y)
                    if last is not None:
                        half = width / 2
                        self.special_shapes.append((layer, [min(last[0], x) - half, min(last[1], y) - half,
                                                            max(last[0], x) + half, max(last[1], y) + half]))
                    last = point
                    i = end + 1
                    if i < len(words) and words[i] not in ("(", "NEW", "+", ";") and not words[i].startswith("+"):
                        self.special_shapes.append(("via:" + words[i], [x, y, x, y]))
                        i += 1
                    continue
                i += 1

    def parse_nets(self, items):
        for words in items:
            name = words[1]
            terms = []
            i = 2
            while i < len(words) and words[i] == "(":
                terms.append((words[i + 1], words[i + 2]))
                i += 4
            self.nets[name] = terms
            for j, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words):
                    self.net_wire_layers.add(words[j + 1])


def cell_family(master):
    """A cell's function without its drive and threshold flavour, since repair may resize the scan output gates."""
    return re.sub(r"x[0-9p]+_ASAP7_75t_[A-Z]+$", "", master or "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(sizes, master, place):
    width, height = sizes[master]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


class Netlist:
    """Connectivity of a DEF for tracing chains and clocks."""

    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        self.net_of = {}
        self.port_net = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.design.components[inst][0]

    def is_repeater(self, inst):
        return re.match(r"(BUF|HB|INV|CKINV|CKBUF)", self.master(inst)) is not None

    def direction(self, inst, pin):
        return self.directions.get(self.master(inst), {}).get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def ports(self, net):
        return [pin for inst, pin in self.design.nets.get(net, []) if inst == "PIN"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def clock_port(self, net, memo):
        if net in memo:
            return memo[net]
        found, front, seen = None, [net], {net}
        while found is None and front:
            following = []
            for candidate in front:
                for port in self.ports(candidate):
                    if port in FUNCTIONAL_CLOCKS:
                        found = port
                driver = self.driver(candidate)
                if found or driver is None:
                    continue
                inst = driver[0]
                master = self.master(inst)
                if master.startswith(("SDF", "DFF", "fake")):
                    continue
                for pin, direction in self.directions.get(master, {}).items():
                    if direction != "INPUT" or (master.startswith("ICG") and pin != "CLK"):
                        continue
                    source = self.net_of.get((inst, pin))
                    if source and source not in seen:
                        seen.add(source)
                        following.append(source)
            front = following
        memo[net] = found
        return found

    def through_buffers(self, net):
        """Loads of a net, looking through the buffers and inverters that repair added."""
        found, front = [], [net]
        while front:
            current = front.pop()
            for inst, pin in self.loads(current):
                if self.is_repeater(inst) and pin == "A":
                    out = self.net_of.get((inst, "Y"))
                    if out:
                        front.append(out)
                else:
                    found.append((inst, pin))
        return found

    def ports_through_buffers(self, net, gate=None):
        """Ports that a net reaches through repeaters and, when named, the scan output gate's A pin."""
        ports, front = [], [net]
        while front:
            current = front.pop()
            ports.extend(self.ports(current))
            for inst, pin in self.loads(current):
                if (self.is_repeater(inst) or (gate and cell_family(self.master(inst)) == cell_family(gate))) \
                        and pin == "A":
                    out = self.net_of.get((inst, "Y"))
                    if out:
                        front.append(out)
        return ports

    def source_through_buffers(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            ports = self.ports(net)
            if ports:
                return ports[0]
            driver = self.driver(net)
            if driver is None or not self.is_repeater(driver[0]):
                return None
            net = self.net_of.get((driver[0], "A"))
            if net is None:
                return None
        return None


def check_floorplan(report, config, design, sizes):
    margin = float(config["CORE_MARGIN"])
    die = design.die
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    report.note(f"floorplan: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    ratio = (core[2] - core[0]) / (core[3] - core[1])
    report.check(abs(ratio - float(config["CORE_WIDTH_TO_HEIGHT"])) < 0.01,
                 f"core width to height {ratio:.3f}, planned {config['CORE_WIDTH_TO_HEIGHT']}")

    all_area = sum(sizes[m][0] * sizes[m][1] for m, p in design.components.values())
    target = float(config["CORE_UTILIZATION"])
    tolerance = float(config["UTILIZATION_TOLERANCE"])
    actual = 100 * all_area / core_area
    report.check(abs(actual - target) <= tolerance,
                 f"utilization of cells, taps and macros at the floorplan: {actual:.1f}% (target {target:g}% within {tolerance:g})")
    return core


def find_keepout(report, config, design, core):
    boxes = [box for kind, box in design.blockages if kind == "PLACEMENT"]
    size = float(config["KEEPOUT_SIZE"])
    if len(boxes) != 1:
        report.check(False, f"floorplan: one placement blockage for the keep-out ({len(boxes)} found)")
        return None
    keepout = boxes[0]
    report.check(all(abs(side - size) < 0.002 for side in (keepout[2] - keepout[0], keepout[3] - keepout[1])),
                 f"floorplan: keep-out {keepout[2] - keepout[0]:g} x {keepout[3] - keepout[1]:g} um (planned {size:g} x {size:g})")
    centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    report.check(centre[0] < middle[0] and centre[1] > middle[1],
                 f"floorplan: keep-out centre ({centre[0]:.1f}, {centre[1]:.1f}) north-west of the core's ({middle[0]:.1f}, {middle[1]:.1f})")
    return keepout


def check_keepout(report, config, design, sizes, via_layers, keepout, netlist, stage):
    report.note(f"{stage}: keep-out x {keepout[0]:g} to {keepout[2]:g} um, y {keepout[1]:g} to {keepout[3]:g} um")

    inside = [name for name, (master, place) in design.components.items()
              if place and overlaps(component_box(sizes, master, place), keepout)]
    report.check(not inside, f"{stage}: no cell in the keep-out" + (f" ({len(inside)}, such as {inside[0]})" if inside else ""))

    rows = [name for name, x, y, count, step in design.rows
            if overlaps([x, y, x + count * step, y + 0.27], keepout)]
    report.check(not rows, f"{stage}: no row in the keep-out" + (f" ({len(rows)}, such as {rows[0]})" if rows else ""))

    rails = sum(1 for layer, box in design.special_shapes if layer in ("M1", "M2"))
    report.check(rails > 0, f"{stage}: {rails} M1 and M2 supply shapes read from the grid")
    metal = []
    for layer, box in design.special_shapes:
        if layer.startswith("via:"):
            name = layer[4:]
            layers = design.vias.get(name) or via_layers.get(name) or set()
            touched = layers & set(LOWER_METAL)
            if touched and keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3]:
                metal.append(f"via {name} at ({box[0]:.2f}, {box[1]:.2f})")
        elif layer in LOWER_METAL and overlaps(box, keepout):
            metal.append(f"{layer} wire at ({box[0]:.2f}, {box[1]:.2f})")
    report.check(not metal, f"{stage}: no M1 to M4 supply shape in the keep-out" + (f" ({len(metal)}, such as {metal[0]})" if metal else ""))

    blocked = {kind for kind, box in design.blockages if max(abs(a - b) for a, b in zip(box, keepout)) < 0.002}
    wanted = {"PLACEMENT", "M1", "M2", "M3", "M4"}
    report.check(wanted <= blocked, f"{stage}: placement and M1 to M4 blockages cover the keep-out ({', '.join(sorted(blocked)) or 'none'})")

    # The ingress FIFOs stand west, east and south of the keep-out, each at the planned gap from its edge
    if netlist is None:
        return
    memo = {}
    gap = float(config["FIFO_KEEPOUT_GAP"]) + 0.1
    sides = []
    for name, (master, place) in sorted(design.components.items()):
        if master != "fakeregfile_128x64" or not place:
            continue
        if netlist.clock_port(netlist.net_of.get((name, "wclk")), memo) != "clk_fab":
            continue
        box = component_box(sizes, master, place)
        if abs(box[2] - keepout[0]) <= gap and box[1] < keepout[3] and keepout[1] < box[3]:
            sides.append("west")
        elif abs(box[0] - keepout[2]) <= gap and box[1] < keepout[3] and keepout[1] < box[3]:
            sides.append("east")
        elif abs(box[3] - keepout[1]) <= gap and box[0] < keepout[2] and keepout[0] < box[2]:
            sides.append("south")
        else:
            sides.append(f"{name} apart")
    report.check(sorted(sides) == ["east", "south", "west"],
                 f"{stage}: ingress FIFOs beside the keep-out ({', '.join(sorted(sides)) or 'none'})")


def check_macros(report, design, netlist, sizes, core, keepout, stage):
    memo = {}
    tolerance = 0.05
    banks = [(place[0], name, place) for name, (master, place) in design.components.items()
             if master == "fakeram_256x128" and place]
    report.check(len(banks) == 16, f"{stage}: 16 queue banks ({len(banks)})")
    middle = (core[1] + core[3]) / 2
    for row in ("south", "north"):
        members = sorted(b for b in banks if (b[2][1] < middle) == (row == "south"))
        wrong = []
        for index, (x, name, place) in enumerate(members):
            want = BANK_ORIENTS[row][index % 2]
            if place[2] != want:
                wrong.append(f"{name} is {place[2]}, planned {want}")
            flush = abs(place[1] - core[1]) if row == "south" else abs(place[1] + 84.0 - core[3])
            if flush > tolerance:
                wrong.append(f"{name} stands {flush:.3f} um off the {row} core edge")
        report.check(len(members) == 8 and not wrong,
                     f"{stage}: {row} bank row of {len(members)}, facing pairs {'/'.join(BANK_ORIENTS[row])}, flush with the core edge"
                     + (": " + "; ".join(wrong) if wrong else ""))

    macros = [(name, component_box(sizes, master, place)) for name, (master, place) in sorted(design.components.items())
              if place and master.startswith("fake")]
    outside = [name for name, box in macros if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3
               or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    crossing = [f"{a} and {b}" for i, (a, box_a) in enumerate(macros) for b, box_b in macros[i + 1:] if overlaps(box_a, box_b)]
    report.check(len(macros) == 23 and not outside and not crossing,
                 f"{stage}: {len(macros)} macros inside the core, none overlapping"
                 + (f" (outside: {outside[:2]}, overlapping: {crossing[:2]})" if outside or crossing else ""))

    for name, (master, place) in sorted(design.components.items()):
        if not place or not master.startswith("fake") or master == "fakeram_256x128":
            continue
        if master == "fakeregfile_128x64":
            clock = netlist.clock_port(netlist.net_of.get((name, "wclk")), memo)
            if clock != "clk_fab":
                role, want = "VCG FIFO", "FN"
            elif component_box(sizes, master, place)[2] <= keepout[0] + 0.01:
                role, want = "west ingress FIFO", "N"
            else:
                role, want = "ingress FIFO", "FN"
        elif master == "fakeram_256x64":
            role, want = "calendar bank", ("N", "FS")
        else:
            role, want = "descriptor table", "N"
        wants = want if isinstance(want, tuple) else (want,)
        report.check(place[2] in wants, f"{stage}: {role} {name} is {place[2]}, planned {'/'.join(wants)}")
    calendars = [p for n, (m, p) in design.components.items() if m == "fakeram_256x64" and p]
    report.check(len(calendars) == 2 and all(abs(p[0] + 16.72 - core[2]) < tolerance for p in calendars),
                 f"{stage}: both calendar banks against the east edge")


def check_pins(report, design, stage):
    die = design.die
    middle = (die[1] + die[3]) / 2
    wrong, layers = [], []
    for name, pin in sorted(design.pins.items()):
        if pin["special"]:
            continue
        base = name.split("[")[0]
        edge = next((e for prefix, e in EDGE_OF_PREFIX if base.startswith(prefix)), None)
        if edge is None or pin["place"] is None:
            wrong.append(f"{name} has no planned edge or no place")
            continue
        x, y = pin["place"]
        at = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
        if at[edge] > 0.2:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}) is off the {edge} edge")
        if name in MID_EDGE and abs(y - middle) > 0.02 * (die[3] - die[1]):
            wrong.append(f"{name} at y {y:.2f} is not mid-edge ({middle:.2f})")
        layers.extend(l for l in pin["layers"] if l not in SIGNAL_LAYERS)
    signal = [n for n, p in design.pins.items() if not p["special"]]
    report.check(not wrong, f"{stage}: {len(signal)} signal pins on their planned edges, clk_fab and clk_line mid-edge"
                 + (": " + "; ".join(wrong[:5]) if wrong else ""))
    report.check(not layers, f"{stage}: signal pins on M1 to M7" + (f" ({sorted(set(layers))})" if layers else ""))
    supply = {n: sorted(set(p["layers"])) for n, p in design.pins.items() if p["special"]}
    report.check(set(supply) >= {"VDD", "VSS"} and all(set(l) <= {"M8", "M9"} and l for l in supply.values()),
                 f"{stage}: supply pins on M8 and M9 ({supply})")


def check_layers(report, config, design, stage):
    top = config["MAX_ROUTING_LAYER"]
    report.check(top in SIGNAL_LAYERS and config["MIN_ROUTING_LAYER"] in SIGNAL_LAYERS,
                 f"{stage}: signal routing layers {config['MIN_ROUTING_LAYER']} to {top} within M1 to M7")
    above = sorted(design.net_wire_layers - set(SIGNAL_LAYERS) - {f"V{i}" for i in range(1, 7)})
    report.check(not above, f"{stage}: no signal wire above M7" + (f" ({above})" if above else "")
                 + ("" if design.net_wire_layers else " (not routed yet)"))


def check_chains(report, config, design, netlist, stage):
    memo = {}
    count = int(config["SCAN_CHAINS"])
    gate = config["SCAN_OUT_GATE"]
    flops = [n for n, (m, p) in design.components.items() if m.startswith("SDF")]
    plain = [n for n, (m, p) in design.components.items() if m.startswith(("DFF", "DHL", "DLL"))]
    report.check(not plain, f"{stage}: every flop is a scan flop ({len(flops)} scan, {len(plain)} plain)")
    domain = {f: netlist.clock_port(netlist.net_of.get((f, "CLK")), memo) for f in flops}
    unclocked = [f for f, d in domain.items() if d is None]
    report.check(not unclocked, f"{stage}: every scan flop has one functional clock" + (f" ({len(unclocked)} without)" if unclocked else ""))

    stitched = set()
    for index in range(count):
        name = f"scan_in[{index}]"
        net = netlist.port_net.get(name)
        chain, problems = [], []
        while net is not None:
            inputs = [(i, p) for i, p in netlist.through_buffers(net) if p == "SI"]
            if len(inputs) != 1:
                if f"scan_out[{index}]" not in netlist.ports_through_buffers(net, gate):
                    problems.append(f"net {net} feeds {len(inputs)} scan inputs and no scan_out[{index}]")
                break
            flop = inputs[0][0]
            if flop in stitched or flop in chain:
                problems.append(f"{flop} is stitched twice")
                break
            chain.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        if chain and f"scan_out[{index}]" not in netlist.ports_through_buffers(netlist.net_of.get((chain[-1], "QN"), ""), gate):
            problems.append(f"the chain does not end at scan_out[{index}]")
        output = netlist.port_net.get(f"scan_out[{index}]")
        driver = netlist.driver(output) if output else None
        while driver and netlist.is_repeater(driver[0]):
            driver = netlist.driver(netlist.net_of.get((driver[0], "A"), ""))
        if driver is None or cell_family(netlist.master(driver[0])) != cell_family(gate) \
                or netlist.source_through_buffers(netlist.net_of.get((driver[0], "B"), "")) != "scan_en":
            problems.append(f"scan_out[{index}] is not gated by scan_en")
        domains = {domain.get(f) for f in chain}
        if len(domains) != 1:
            problems.append(f"it crosses domains {sorted(str(d) for d in domains)}")
        if chain:
            last = chain[-1]
            data = netlist.net_of.get((last, "D"))
            driver = netlist.driver(data) if data else None
            if data and (netlist.ports(data) or (driver and driver[0] in domain and domain[driver[0]] != domain[last])):
                problems.append(f"it ends on the synchronizer first stage {last}")
        stitched.update(chain)
        report.check(chain and not problems,
                     f"{stage}: chain {index}: {len(chain)} flops on {'/'.join(sorted(str(d) for d in domains)) or 'none'}"
                     + (": " + "; ".join(problems) if problems else ""))
    missing = len(flops) - len(stitched)
    report.check(missing == 0, f"{stage}: every scan flop is on a chain ({missing} left out)")

    enables = [f for f in flops if netlist.source_through_buffers(netlist.net_of.get((f, "SE"), "")) != "scan_en"]
    report.check(not enables, f"{stage}: every scan enable comes from scan_en" + (f" ({len(enables)} do not, such as {enables[0]})" if enables else ""))
    root = netlist.port_net.get("scan_en")
    fanout = len(netlist.loads(root)) if root else 0
    report.check(root is not None and fanout <= int(config.get("SCAN_ENABLE_FANOUT", "64")),
                 f"{stage}: scan_en is buffered ({fanout} loads on the port net)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    report = Report(args.report)
    config = read_config(args.config)
    platform = config["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{f}_1x_220121a.lef" for f in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{m}.lef" for m in config["MACROS"].split()]
    missing = [path for path in lefs + [args.floorplan, args.placed] if not os.path.exists(path)]
    if missing:
        print(f"FAIL cannot read {', '.join(missing)}")
        return 1
    sizes, directions, via_layers = read_lef(lefs)

    print(f"reading {args.floorplan}", flush=True)
    floorplan = Def(args.floorplan)
    core = check_floorplan(report, config, floorplan, sizes)
    keepout = find_keepout(report, config, floorplan, core)
    if keepout is None:
        report.close()
        return 1
    check_keepout(report, config, floorplan, sizes, via_layers, keepout, None, "floorplan")

    print(f"reading {args.placed}", flush=True)
    placed = Def(args.placed)
    netlist = Netlist(placed, directions)
    unknown = sorted({m for m, p in placed.components.values() if m not in sizes})
    report.check(not unknown, "placed: every cell has a LEF view" + (f" ({unknown[:3]})" if unknown else ""))
    unplaced = [n for n, (m, p) in placed.components.items() if p is None]
    report.check(not unplaced, f"placed: every cell is placed ({len(unplaced)} not)")
    check_keepout(report, config, placed, sizes, via_layers, keepout, netlist, "placed")
    check_macros(report, placed, netlist, sizes, core, keepout, "placed")
    check_pins(report, placed, "placed")
    check_layers(report, config, placed, "placed")
    check_chains(report, config, placed, netlist, "placed")

    report.close()
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
