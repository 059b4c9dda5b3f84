#!/usr/bin/env python3
"""Floorplan, scan and monitor path check of the placed design."""

import argparse
import os
import re
import sys
import time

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
ORIENT_POINT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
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


def read_layer_rules(path, layer):
    """Width and spacing of one routing layer, the routing layers, and the technology vias' shapes."""
    width = spacing = None
    table = []
    routing, vias = set(), {}
    current = kind = via = via_layer = None
    in_table = False
    quoted = False
    with open(path) as text:
        for line in text:
            if quoted or '"' in line:
                quoted ^= line.count('"') % 2 == 1
                continue
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                current, kind = words[1], None
            elif words[0] == "TYPE" and current:
                kind = words[1]
                if kind == "ROUTING":
                    routing.add(current)
            elif words[0] == "END" and current and words[1:2] == [current]:
                current = None
            elif current == layer and words[0] == "WIDTH" and width is None:
                width = float(words[1])
            elif current == layer and words[0] == "SPACING" and spacing is None and words[2:] == [";"]:
                spacing = float(words[1])
            elif current == layer and words[0] == "SPACINGTABLE":
                in_table = True
            elif current == layer and in_table and words[0] == "WIDTH":
                table.append(float(words[-2] if words[-1] == ";" else words[-1]))
                in_table = words[-1] != ";"
            elif words[0] == "VIA" and current is None:
                via, via_layer = words[1], None
                vias[via] = {}
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT" and via_layer:
                vias[via].setdefault(via_layer, []).append([float(v) for v in words[1:5]])
            elif via and words[0] == "END" and words[1:2] == [via]:
                via = None
    wide = table[-1] if table else None
    return {"width": width, "spacing": spacing, "wide_spacing": wide, "routing": routing, "vias": vias}


def statements(lines):
    buffer = []
    for words in lines:
        buffer.extend(words)
        if buffer and buffer[-1] == ";":
            yield buffer[:-1]
            buffer = []
        elif buffer and buffer[-1].endswith(";") and buffer[-1] != ";":
            buffer[-1] = buffer[-1][:-1]
            yield buffer
            buffer = []


def point_box(words, start):
    """Bounding box of the points that follow a DEF keyword, in DEF units."""
    at = words.index("(", start)
    xs, ys = [], []
    while at < len(words) and words[at] == "(":
        xs.append(int(words[at + 1]))
        ys.append(int(words[at + 2]))
        at = words.index(")", at) + 1
    return [min(xs), min(ys), max(xs), max(ys)]


def drawn_via(words):
    """Metal boxes of a via drawn with rectangles and polygons, by layer, in DEF units."""
    shapes = {}
    for i, word in enumerate(words):
        if word in ("RECT", "POLYGON"):
            shapes.setdefault(words[i + 1], []).append(point_box(words, i + 2))
    return shapes


def oriented(box, orient):
    """A box relative to an origin, turned by a DEF orientation."""
    x1, y1, x2, y2 = box
    corners = [ORIENT_POINT[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    return [min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners)]


def generated_via(words):
    """Metal boxes of a via made from a via rule, by layer, in DEF units."""
    values = {}
    for i, word in enumerate(words):
        if word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            values[word] = [int(v) for v in words[i + 1:i + 3]]
        elif word in ("ENCLOSURE", "OFFSET"):
            values[word] = [int(v) for v in words[i + 1:i + 5]]
        elif word == "LAYERS":
            values[word] = words[i + 1:i + 4]
    rows, columns = values.get("ROWCOL", [1, 1])
    cut_width, cut_height = values["CUTSIZE"]
    space_x, space_y = values["CUTSPACING"]
    half_x = (columns * cut_width + (columns - 1) * space_x) / 2
    half_y = (rows * cut_height + (rows - 1) * space_y) / 2
    origin_x, origin_y = values.get("ORIGIN", [0, 0])
    enclosure = values["ENCLOSURE"]
    offset = values.get("OFFSET", [0, 0, 0, 0])
    bottom, top = values["LAYERS"][0], values["LAYERS"][2]
    shapes = {}
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                              (top, enclosure[2:4], offset[2:4])):
        x, y = origin_x + shift_x, origin_y + shift_y
        shapes.setdefault(layer, []).append([x - half_x - enclose_x, y - half_y - enclose_y,
                                             x + half_x + enclose_x, y + half_y + enclose_y])
    return shapes


def section_lines(design, text, name):
    for line in text:
        words = line.split()
        if words[:2] == ["END", name]:
            return
        if words:
            yield words
    design.unclosed.append(name)


class Def:
    def __init__(self, path, watch=None):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.tracks = {}
        self.vias = {}
        self.via_shapes = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.blockage_entries = []
        self.special_shapes = []
        self.stripes = []
        self.special_unread = []
        self.nets = {}
        self.net_wire_layers = set()
        self.watch = watch
        self.unclosed = []
        self.complete = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    getattr(self, "parse_" + words[0].lower())(statements(section_lines(self, text, words[0])))
                elif words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    self.die = [int(words[i]) / self.units for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    x, y = int(words[3]) / self.units, int(words[4]) / self.units
                    count, step = int(words[7]), int(words[11]) / self.units
                    self.rows.append((words[1], x, y, count, step))
                elif words[0] == "TRACKS":
                    grid = (int(words[2]), int(words[4]), int(words[6]))
                    for layer in words[words.index("LAYER") + 1:]:
                        if layer != ";":
                            self.tracks.setdefault((words[1], layer), set()).add(grid)
                elif words[:2] == ["END", "DESIGN"]:
                    self.complete = True

    def dbu(self, value):
        return int(round(value * self.units))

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
            self.via_shapes[words[1]] = generated_via(words) if "VIARULE" in words else drawn_via(words)

    def parse_nondefaultrules(self, items):
        for words in items:
            widths = {}
            for i, word in enumerate(words):
                if word == "LAYER" and words[i + 2] == "WIDTH":
                    widths[words[i + 1]] = int(words[i + 3])
            self.rules[words[1]] = widths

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
            shapes, pending = [], []
            for i, word in enumerate(words):
                if word == "LAYER":
                    layers.append(words[i + 1])
                if word in ("LAYER", "POLYGON") and words[i - 1] == "+":
                    pending.append((words[i + 1], point_box(words, i + 2)))
                elif word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                    x, y = int(words[i + 2]), int(words[i + 3])
                    place = (x / self.units, y / self.units)
                    for layer, box in pending:
                        turned = oriented(box, words[i + 5])
                        shapes.append((layer, [turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y]))
                    pending = []
            self.pins[name] = {"net": net, "layers": layers, "place": place, "special": "SPECIAL" in words,
                               "shapes": shapes}

    def parse_blockages(self, items):
        for words in items:
            kind = words[1] if words[1] != "LAYER" else words[2]
            start = words.index(kind) + 1
            shapes = [i for i, word in enumerate(words) if word in ("RECT", "POLYGON")]
            boxes = []
            for at in shapes:
                boxes.append((words[at], point_box(words, at + 1)))
            extras = words[start:shapes[0]] if shapes else words[start:]
            self.blockage_entries.append((kind, extras, boxes))
            if boxes:
                self.blockages.append((kind, [value / self.units for value in boxes[0][1]]))

    def parse_specialnets(self, items):
        for words in items:
            layer, width, last, shape = None, 0.0, None, None
            i = 0
            while i < len(words):
                word = words[i]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    layer, width, last, shape = words[i + 1], int(words[i + 2]) / self.units, None, None
                    i += 3
                    continue
                if word == "SHAPE" and layer:
                    shape = words[i + 1]
                    i += 2
                    continue
                if word in ("POLYGON", "DO") and layer:
                    self.special_unread.append(f"{words[1]} {layer} {word}")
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
                        box = [min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half]
                        self.special_shapes.append((layer, box))
                        if shape == "STRIPE":
                            self.stripes.append((words[1], layer, box))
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
            if self.watch:
                self.watch.scan(self, words)


class PathWatch:
    """Regular wiring on one layer that reaches into a box, taken from each net as the DEF streams past."""

    def __init__(self, layer, box, rules):
        self.layer = layer
        self.box = box
        self.rules = rules
        self.vias = None
        self.hits = {}
        self.unread = []
        self.scanned = 0

    def prepare(self, design):
        self.width = design.dbu(self.rules["width"])
        self.vias = {name: {layer: [[design.dbu(v) for v in box] for box in boxes] for layer, boxes in shapes.items()}
                     for name, shapes in self.rules["vias"].items()}
        self.vias.update(design.via_shapes)
        self.metals = {name: [layer for layer in shapes if layer in self.rules["routing"]]
                       for name, shapes in self.vias.items()}
        self.triggers = {name for name, shapes in self.vias.items() if self.layer in shapes}

    def hit(self, design, net, what, box):
        if box[0] < self.box[2] and self.box[0] < box[2] and box[1] < self.box[3] and self.box[1] < box[3]:
            units = design.units
            self.hits.setdefault(net, []).append(
                f"{what} x {box[0] / units:.3f} to {box[2] / units:.3f}, y {box[1] / units:.3f} to {box[3] / units:.3f}")

    def scan(self, design, words):
        if self.vias is None:
            self.prepare(design)
        if self.layer not in words and self.triggers.isdisjoint(words):
            return
        self.scanned += 1
        net = words[1]
        rule = design.rules.get(words[words.index("NONDEFAULTRULE") + 1], {}) if "NONDEFAULTRULE" in words else {}
        # Walk the wiring with its current layer, point and end extension
        # A regular wire runs half its width past each end point unless the point gives an extension of its own.
        layer = point = extension = None
        half = 0
        i, count = 2, len(words)
        while i < count:
            word = words[i]
            if word == "+":
                key = words[i + 1] if i + 1 < count else ""
                if key in ROUTE_KEYS:
                    layer, point = words[i + 2], None
                    half = rule.get(layer, self.width) / 2
                    i += 3
                    continue
                if key == "SUBNET":
                    self.unread.append(f"{net}: SUBNET")
                layer = None
                i += 1
            elif layer is None:
                i += 1
            elif word == "NEW":
                layer, point = words[i + 1], None
                half = rule.get(layer, self.width) / 2
                i += 2
            elif word == "TAPER":
                half = self.width / 2
                i += 1
            elif word == "TAPERRULE":
                half = design.rules.get(words[i + 1], {}).get(layer, self.width) / 2
                i += 2
            elif word == "MASK":
                i += 2
            elif word == "(":
                end = words.index(")", i)
                x = point[0] if words[i + 1] == "*" else int(words[i + 1])
                y = point[1] if words[i + 2] == "*" else int(words[i + 2])
                reach = int(words[i + 3]) if end - i == 4 else half
                if point is not None and layer == self.layer:
                    (x0, y0), before = point, extension
                    if x0 == x:
                        box = [x - half, min(y0 - before, y - reach), x + half, max(y0 + before, y + reach)]
                    elif y0 == y:
                        box = [min(x0 - before, x - reach), y - half, max(x0 + before, x + reach), y + half]
                    else:
                        box = None
                        self.unread.append(f"{net}: diagonal {layer} wire")
                    if box:
                        self.hit(design, net, f"{layer} wire", box)
                point, extension = (x, y), reach
                i = end + 1
            elif word == "RECT":
                if layer == self.layer and point is not None:
                    dx1, dy1, dx2, dy2 = (int(v) for v in words[i + 2:i + 6])
                    self.hit(design, net, f"{layer} patch", [point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2])
                i += 7
            elif word == "VIRTUAL":
                end = words.index(")", i)
                x = point[0] if words[i + 2] == "*" else int(words[i + 2])
                y = point[1] if words[i + 3] == "*" else int(words[i + 3])
                point, extension = (x, y), half
                i = end + 1
            elif word in self.vias:
                orient = "N"
                if i + 1 < count and words[i + 1] in ORIENT_POINT:
                    orient = words[i + 1]
                    i += 1
                if point is None:
                    self.unread.append(f"{net}: via {word} without a point")
                else:
                    for box in self.vias[word].get(self.layer, []):
                        turned = oriented(box, orient)
                        self.hit(design, net, f"via {word}",
                                 [point[0] + turned[0], point[1] + turned[1], point[0] + turned[2], point[1] + turned[3]])
                # Carry on from the via on its other metal
                metals = self.metals[word]
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if layer == metals[0] else metals[0]
                    half = rule.get(layer, self.width) / 2
                i += 1
            else:
                self.unread.append(f"{net}: {word}")
                i += 1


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

    def clock_tree(self, net, memo):
        """The regional tree of a clock net and, when it cannot be told, why not.

        The walk goes from the net up through clock buffers and inverters, those of the tree once the clock tree is
        built, to the first other cell: a clock gate, whose tree it names, or a root mux, one of whose inputs comes
        from a functional clock port, which names the domain's ungated tree. A functional clock port reached directly
        names the tree too. Anything else leaves the tree unknown.
        """
        walked, seen, tree = [], set(), None
        while tree is None:
            if net in memo:
                tree = memo[net]
                break
            if not net:
                tree = (None, "no clock net")
                break
            if net in seen:
                tree = (None, f"a loop of repeaters through {net}")
                break
            seen.add(net)
            walked.append(net)
            driver = self.driver(net)
            if driver is None:
                clocks = [port for port in self.ports(net) if port in FUNCTIONAL_CLOCKS]
                tree = (clocks[0], None) if clocks else (None, f"net {net} has no driver and no functional clock port")
                break
            inst = driver[0]
            master = self.master(inst)
            if self.is_repeater(inst):
                net = self.net_of.get((inst, "A"))
                if net is None:
                    tree = (None, f"the clock buffer {inst} ({master}) has no input net")
                continue
            inputs = [self.net_of.get((inst, pin)) for pin, way in self.directions.get(master, {}).items() if way == "INPUT"]
            if master.startswith("ICG") and driver[1] == "GCLK":
                tree = (inst, None)
            elif not master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "fake")) \
                    and any(source and self.source_through_buffers(source) in FUNCTIONAL_CLOCKS for source in inputs):
                tree = (inst, None)
            else:
                tree = (None, f"net {net} is driven by {inst} ({master}), neither a clock gate nor a root mux")
        for net in walked:
            memo[net] = tree
        return tree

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

    planned = config.get("SCAN_CHAIN_DOMAINS", "").split()
    report.check(len(planned) == count, f"{stage}: SCAN_CHAIN_DOMAINS names {len(planned)} chains, planned {count}")
    lengths = {}
    stitched = set()
    chains = []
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
        elif index < len(planned) and domains != {planned[index]}:
            problems.append(f"it is on {next(iter(domains))}, where SCAN_CHAIN_DOMAINS names {planned[index]}")
        lengths.setdefault(frozenset(domains), []).append(len(chain))
        if chain:
            last = chain[-1]
            data = netlist.net_of.get((last, "D"))
            driver = netlist.driver(data) if data else None
            if data and (netlist.ports(data) or (driver and driver[0] in domain and domain[driver[0]] != domain[last])):
                problems.append(f"it ends on the synchronizer first stage {last}")
        stitched.update(chain)
        chains.append(chain)
        report.check(chain and not problems,
                     f"{stage}: chain {index}: {len(chain)} flops on {'/'.join(sorted(str(d) for d in domains)) or 'none'}"
                     + (": " + "; ".join(problems) if problems else ""))
    for domains, sizes in sorted(lengths.items(), key=lambda item: sorted(str(d) for d in item[0])):
        name = "/".join(sorted(str(d) for d in domains)) or "none"
        report.check(max(sizes) - min(sizes) <= 1,
                     f"{stage}: the {len(sizes)} chains on {name} hold {min(sizes)} to {max(sizes)} flops, within one of each other")
    missing = len(flops) - len(stitched)
    report.check(missing == 0, f"{stage}: every scan flop is on a chain ({missing} left out)")

    enables = [f for f in flops if netlist.source_through_buffers(netlist.net_of.get((f, "SE"), "")) != "scan_en"]
    report.check(not enables, f"{stage}: every scan enable comes from scan_en" + (f" ({len(enables)} do not, such as {enables[0]})" if enables else ""))
    root = netlist.port_net.get("scan_en")
    fanout = len(netlist.loads(root)) if root else 0
    report.check(root is not None and fanout <= int(config.get("SCAN_ENABLE_FANOUT", "64")),
                 f"{stage}: scan_en is buffered ({fanout} loads on the port net)")
    return chains


def check_tree_links(report, config, netlist, chains, stage):
    """Count the links of each chain that join flops on different regional clock trees, and hold the total."""
    memo = {}
    tree, unknown = {}, []
    for flop in sorted({flop for chain in chains for flop in chain}):
        found, why = netlist.clock_tree(netlist.net_of.get((flop, "CLK")), memo)
        tree[flop] = found
        if found is None:
            unknown.append(f"{flop}: {why}")
    report.check(not unknown, f"{stage}: every chained flop's clock traced through clock buffers and inverters to its "
                              f"regional gate or root ({len(set(tree.values()) - {None})} trees: "
                              f"{', '.join(sorted(set(tree.values()) - {None}))})"
                 + (f"; {len(unknown)} not, such as {'; '.join(unknown[:3])}" if unknown else ""))
    total = 0
    for index, chain in enumerate(chains):
        order = [found for found in (tree[flop] for flop in chain) if found is not None][:1]
        links = 0
        for before, after in zip(chain, chain[1:]):
            if None not in (tree[before], tree[after]) and tree[before] != tree[after]:
                links += 1
                order.append(tree[after])
        total += links
        trees = len(set(order))
        report.note(f"{stage}: chain {index}: {trees} regional tree{'s' * (trees != 1)}, {links} link{'s' * (links != 1)} between them"
                    + (f" ({' > '.join(str(t) for t in order)})" if order else ""))
    limit = config.get("SCAN_TREE_LINKS")
    if limit is None:
        report.check(False, f"{stage}: {total} scan links cross between regional trees; SCAN_TREE_LINKS is not set")
        return
    report.check(not unknown and total <= int(limit),
                 f"{stage}: {total} scan links cross between regional trees, at most {limit} (SCAN_TREE_LINKS)"
                 + (f", leaving out the links of {len(unknown)} flops whose tree is unknown" if unknown else ""))


def derive_path(report, settings, design, keepout, rules):
    layer = settings["PATH_LAYER"]
    tracks_wanted = int(settings["PATH_TRACKS"])
    keep = [design.dbu(v) for v in keepout]
    centre = (keep[0] + keep[2]) / 2
    units = design.units

    # Find the gaps between the straps that cross the keep-out
    straps = sorted([design.dbu(v) for v in box] for net, strap_layer, box in design.stripes
                    if strap_layer == layer and design.dbu(box[1]) <= keep[1] and design.dbu(box[3]) >= keep[3])
    gaps, reach = [], None
    for box in straps:
        if reach is not None and box[0] > reach:
            gaps.append((reach, box[0]))
        reach = box[2] if reach is None else max(reach, box[2])
    inside = [gap for gap in gaps if gap[0] >= keep[0] and gap[1] <= keep[2]]
    report.note(f"path: {len(straps)} {layer} straps span the keep-out's height, {len(inside)} gaps between them lie inside its width")

    # Size the opening from the track grid, the layer's width and its spacing to a wide shape
    # The abstract's obstruction beside the opening is a wide shape, so a wire on the outermost track keeps the
    # spacing table's last figure from the edge.
    grids = design.tracks.get(("X", layer), set())
    if len(grids) != 1 or rules["width"] is None or rules["wide_spacing"] is None:
        report.check(False, f"path: one {layer} track grid in x ({len(grids)} found) and the layer's width and wide "
                            f"spacing ({rules['width']}, {rules['wide_spacing']} um) read")
        return None
    start, count, step = next(iter(grids))
    edge = design.dbu(rules["width"] / 2 + rules["wide_spacing"])
    width = (tracks_wanted - 1) * step + 2 * edge

    # Take the gap nearest the keep-out's centre that holds the opening and the wide spacing to the straps
    # A narrower gap is passed over, since the path could not be laid in it without coming too near a strap.
    wide = [gap for gap in inside if gap[1] - gap[0] >= width + 2 * design.dbu(rules["wide_spacing"])]
    if not wide:
        report.check(False, f"path: a gap between the {layer} straps over the keep-out holds {width / units:.3f} um")
        return None
    gap = min(wide, key=lambda g: abs((g[0] + g[1]) / 2 - centre))
    middle = (gap[0] + gap[1]) / 2
    nearest = min(range(count), key=lambda k: (abs(start + k * step - middle), k))
    first = nearest - tracks_wanted // 2
    last = first + tracks_wanted - 1
    if first < 0 or last >= count:
        report.check(False, f"path: tracks {first} to {last} lie on the {layer} grid of {count}")
        return None
    die_top = design.dbu(design.die[3])
    opening = [start + first * step - edge, keep[3] - design.dbu(float(settings["PATH_ENTRY"])),
               start + last * step + edge, die_top]
    report.note(f"path: gap x {gap[0] / units:.3f} to {gap[1] / units:.3f} um (centre {middle / units:.3f}, keep-out centre "
                f"{centre / units:.3f}), track {nearest} at x {(start + nearest * step) / units:.3f} um")
    report.note(f"path: tracks {first} to {last}, x {(start + first * step) / units:.3f} to {(start + last * step) / units:.3f} um, "
                f"edge {edge / units:.3f} um beyond each")
    report.check(opening[1] < opening[3] and gap[0] <= opening[0] and opening[2] <= gap[1],
                 f"path: opening on {layer} x {opening[0] / units:.3f} to {opening[2] / units:.3f} um, "
                 f"y {opening[1] / units:.3f} to {opening[3] / units:.3f} um, inside the gap")
    return opening


def check_path(report, settings, config, design, floorplan, sizes, rules, keepout, opening, watch):
    layer = settings["PATH_LAYER"]
    units = design.units
    keep = [design.dbu(v) for v in keepout]
    extent = lambda box: f"x {box[0] / units:.3f} to {box[2] / units:.3f}, y {box[1] / units:.3f} to {box[3] / units:.3f}"

    # Make sure the final DEF was read whole and is routed
    problems = [f"section {name} not closed" for name in design.unclosed]
    if not design.complete:
        problems.append("no END DESIGN")
    if design.die != floorplan.die:
        problems.append(f"die {design.die} differs from the floorplan's {floorplan.die}")
    if not design.net_wire_layers:
        problems.append("no routed wire")
    report.check(not problems, f"path: final DEF read to its end, routed, on the floorplan's die, {watch.scanned} nets "
                 f"with {layer} wire or vias looked at" + (": " + "; ".join(problems) if problems else ""))

    # Hold the layer blockages to the keep-out, the register files' pin edges and the opening
    # The routing stage of release 1.0 left M5 blockages on the register files' pin edges, and a metal-only ECO
    # keeps them, so those pieces are accepted wherever they lie within the strip of a register file's edge.
    strip = design.dbu(float(config["REGFILE_PIN_STRIP"]))
    files = [[design.dbu(v) for v in component_box(sizes, master, place)]
             for master, place in design.components.values() if place and master.startswith("fakeregfile")]
    matching, kept, edges, others = 0, set(), 0, []
    for kind, extras, boxes in design.blockage_entries:
        box = boxes[0][1] if len(boxes) == 1 and boxes[0][0] == "RECT" and not extras else None
        if box == keep and kind in ("PLACEMENT", "M1", "M2", "M3", "M4"):
            kept.add(kind)
        elif box == opening and kind == layer:
            matching += 1
        elif box and kind == "M5" and not overlaps(box, opening) and any(
                box[1] == f[1] and box[3] == f[3]
                and (f[0] <= box[0] and box[2] <= f[0] + strip or f[2] - strip <= box[0] and box[2] <= f[2])
                for f in files):
            edges += 1
        else:
            others.append(" ".join([kind] + extras + [f"{shape} {extent(b)}" for shape, b in boxes]))
    report.check(matching == 1 and not others and kept == {"PLACEMENT", "M1", "M2", "M3", "M4"},
                 f"path: one {layer} blockage exactly on the opening ({matching} found), besides it only the keep-out's "
                 f"placement and M1 to M4 blockages ({', '.join(sorted(kept)) or 'none'}) and {edges} M5 pieces on the "
                 f"register files' pin edges" + (f"; also {len(others)} others: " + "; ".join(others[:3]) if others else ""))

    # Keep every net's wires, patches and vias out of the opening
    report.check(not watch.unread, f"path: every {layer} wire, patch and via of the nets looked at is understood"
                 + (f" ({len(watch.unread)} not, such as {'; '.join(watch.unread[:3])})" if watch.unread else ""))
    shapes = sum(len(found) for found in watch.hits.values())
    report.check(not watch.hits, f"path: no net has {layer} wire, patch or via in the opening"
                 + (f" ({len(watch.hits)} nets do, with {shapes} shapes)" if watch.hits else ""))
    for net, found in sorted(watch.hits.items()):
        report.note(f"path:   {net}: {len(found)} in the opening, first {found[0]}")

    # Keep the supply shapes out of the opening
    inside, west, east = [], None, None
    for shape_layer, box in design.special_shapes:
        if shape_layer.startswith("via:"):
            name = shape_layer[4:]
            x, y = design.dbu(box[0]), design.dbu(box[1])
            vias = design.via_shapes.get(name) or {k: [[design.dbu(v) for v in b] for b in boxes]
                                                   for k, boxes in rules["vias"].get(name, {}).items()}
            if not vias:
                inside.append(f"via {name} unknown")
            boxes = [[x + b[0], y + b[1], x + b[2], y + b[3]] for b in vias.get(layer, [])]
            what = f"via {name}"
        elif shape_layer == layer:
            boxes, what = [[design.dbu(v) for v in box]], f"{layer} wire"
        else:
            continue
        for shape in boxes:
            if overlaps(shape, opening):
                inside.append(f"{what} {extent(shape)}")
            elif shape[1] < opening[3] and opening[1] < shape[3]:
                if shape[2] <= opening[0]:
                    west = min(west, opening[0] - shape[2]) if west is not None else opening[0] - shape[2]
                elif shape[0] >= opening[2]:
                    east = min(east, shape[0] - opening[2]) if east is not None else shape[0] - opening[2]
    inside += design.special_unread
    apart = ", ".join(f"{distance / units:.3f} um {side}" for side, distance in (("west", west), ("east", east))
                      if distance is not None)
    report.check(not inside, f"path: no supply shape on {layer} in the opening (nearest {apart or 'none'})"
                 + (f" ({len(inside)} found, such as {'; '.join(inside[:3])})" if inside else ""))

    # Hold the north pins clear of the opening
    clearance = design.dbu(float(settings["PATH_PIN_CLEARANCE"]))
    die_top = design.dbu(design.die[3])
    north, near, unplaced = [], [], []
    for name, pin in sorted(design.pins.items()):
        if not pin["shapes"]:
            unplaced.append(name)
        for shape_layer, box in pin["shapes"]:
            if box[3] >= die_top:
                distance = max(box[0] - opening[2], opening[0] - box[2])
                north.append((distance, name))
                if distance < clearance:
                    near.append(f"{name} {distance / units:.3f} um")
    closest = min(north) if north else None
    report.check(north and not near and not unplaced,
                 f"path: {len(north)} north pin shapes at least {clearance / units:g} um from the opening"
                 + (f" (nearest {closest[1]}, {closest[0] / units:.3f} um)" if closest else "")
                 + (f"; too near: {', '.join(near[:5])}" if near else "") + (f"; not placed: {unplaced[:3]}" if unplaced else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--report")
    parser.add_argument("--path", help="settings of the monitor path, checked on the final DEF given as --placed")
    args = parser.parse_args()

    report = Report(args.report)
    config = read_config(args.config)
    platform = config["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{f}_1x_220121a.lef" for f in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{m}.lef" for m in config["MACROS"].split()]
    missing = [path for path in lefs + [args.floorplan, args.placed] + ([args.path] if args.path else [])
               if not os.path.exists(path)]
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

    # Derive the monitor path before the final DEF streams past
    watch = opening = None
    if args.path:
        settings = read_config(args.path)
        wanted = [key for key in ("PATH_LAYER", "PATH_TRACKS", "PATH_ENTRY", "PATH_PIN_CLEARANCE") if key not in settings]
        if wanted:
            report.check(False, f"path: settings {', '.join(wanted)} given in {args.path}")
            report.close()
            return 1
        rules = read_layer_rules(lefs[0], settings["PATH_LAYER"])
        opening = derive_path(report, settings, floorplan, keepout, rules)
        if opening is None:
            report.close()
            return 1
        watch = PathWatch(settings["PATH_LAYER"], opening, rules)

    print(f"reading {args.placed}", flush=True)
    started = time.time()
    placed = Def(args.placed, watch)
    print(f"read {args.placed} in {time.time() - started:.0f} s", flush=True)
    netlist = Netlist(placed, directions)
    unknown = sorted({m for m, p in placed.components.values() if m not in sizes})
    report.check(not unknown, "placed: every cell has a LEF view" + (f" ({unknown[:3]})" if unknown else ""))
    unplaced = [n for n, (m, p) in placed.components.items() if p is None]
    report.check(not unplaced, f"placed: every cell is placed ({len(unplaced)} not)")
    check_keepout(report, config, placed, sizes, via_layers, keepout, netlist, "placed")
    check_macros(report, placed, netlist, sizes, core, keepout, "placed")
    check_pins(report, placed, "placed")
    check_layers(report, config, placed, "placed")
    chains = check_chains(report, config, placed, netlist, "placed")
    check_tree_links(report, config, netlist, chains, "placed")
    if watch:
        check_path(report, settings, config, placed, floorplan, sizes, rules, keepout, opening, watch)

    report.close()
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
