#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_manufacturing.py
# Reserved tracks, clock trunk layers and padding of a routed layout
# ----------------------------------------------------------------------

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

# Rules of the specification
RESERVED_LAYERS = ("M6", "M7")
RESERVED_PERIOD = 5
TRUNK_LAYERS = {"M6", "M7"}
PADDING_SITES = 1
PADDING_MIN_SIGNAL_PINS = 4

# Cells that a clock passes: buffers, inverters and delay cells from their
# one input, clock gates from their clock pin
PASS_PREFIXES = ("BUF", "INV", "HB")
GATE_PREFIXES = ("ICG",)

# Wire of a trunk below M6 counts as the way into a pin when it lies within
# this distance of a cell or port of the net
PIN_ACCESS_UM = 1.0


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.units = 1000
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def dbu(self, value):
        return round(float(value) * self.units)

    def read(self, path):
        with open(path) as file:
            lines = [line.split("#")[0].replace(";", " ; ").split() for line in file]
        index = 0
        while index < len(lines):
            words = lines[index]
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.units = int(words[2])
            elif len(words) == 2 and words[0] == "LAYER":
                index = self.read_layer(lines, index, words[1])
            elif len(words) >= 2 and words[0] == "VIA" and ";" not in words:
                index = self.read_via(lines, index, words[1])
            elif len(words) >= 2 and words[0] == "VIARULE":
                while lines[index][:2] != ["END", words[1]]:
                    index += 1
            elif len(words) >= 2 and words[0] == "SITE":
                index = self.read_site(lines, index, words[1])
            elif len(words) >= 2 and words[0] == "MACRO":
                index = self.read_macro(lines, index, words[1])
            index += 1

    def read_layer(self, lines, index, name):
        layer = {"direction": None, "width": 0, "spacing": 0, "type": None}
        while lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["DIRECTION"]:
                layer["direction"] = words[1]
            elif words[:1] == ["TYPE"]:
                layer["type"] = words[1]
            elif words[:1] == ["WIDTH"] and not layer["width"]:
                layer["width"] = self.dbu(words[1])
            elif words[:1] == ["SPACING"] and not layer["spacing"]:
                layer["spacing"] = self.dbu(words[1])
            index += 1
        self.layers[name] = layer
        return index

    def read_via(self, lines, index, name):
        shapes = []
        layer = None
        while lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [self.dbu(value) for value in words[1:5]]))
            index += 1
        self.vias[name] = shapes
        return index

    def read_site(self, lines, index, name):
        while lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["SIZE"]:
                self.sites[name] = (self.dbu(words[1]), self.dbu(words[3]))
            index += 1
        return index

    def read_macro(self, lines, index, name):
        macro = {"class": "", "size": (0, 0), "pins": {}}
        pin = None
        while lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["CLASS"] and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[:1] == ["SIZE"] and pin is None:
                macro["size"] = (self.dbu(words[1]), self.dbu(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[:1] == ["DIRECTION"]:
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[:1] == ["USE"]:
                macro["pins"][pin]["use"] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
            index += 1
        self.macros[name] = macro
        return index


def is_fill(macro):
    return "SPACER" in macro["class"] or "DECAP" in macro["class"]


def signal_pins(macro):
    return [pin for pin, data in macro["pins"].items() if data["use"] in ("SIGNAL", "CLOCK")]


def needs_padding(macro):
    if macro["class"] != "CORE":
        return False
    clocked = any(data["use"] == "CLOCK" for data in macro["pins"].values())
    return clocked or len(signal_pins(macro)) >= PADDING_MIN_SIGNAL_PINS


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def statements(path):
    """Statements of a DEF file, one list of words each, comments removed."""
    words = []
    with open(path) as file:
        for line in file:
            line = line.split("#")[0]
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    if words:
                        yield words
                    words = []
                else:
                    words.append(word)
    if words:
        yield words


class Def:
    SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES")

    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.units = 1000
        self.die = None
        self.rows = []
        self.tracks = defaultdict(list)
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.special = []
        self.nets = {}
        self.found = set()
        self.read()

    def read(self):
        section = None
        for words in statements(self.path):
            if words[0] == "END" and len(words) >= 2 and words[1] in self.SECTIONS:
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] in self.SECTIONS:
                section = words[0]
                self.found.add(section)
                continue
            if section is None:
                self.read_header(words)
            elif words[0] == "-":
                reader = getattr(self, "read_" + section.lower(), None)
                if reader:
                    reader(words)
            else:
                raise Unparsed(f"{self.path}: {section}: {' '.join(words[:6])}")
        if self.die is None:
            raise Unparsed(f"{self.path}: no DIEAREA")

    def read_header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = int(words[3])
            if self.units != self.lef.units:
                raise Unparsed(f"{self.path}: {self.units} units a micron, LEF {self.lef.units}")
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            site, x, y = words[2], int(words[3]), int(words[4])
            count, step = int(words[7]), int(words[11])
            self.rows.append((site, x, y, x + count * step))
        elif words[0] == "TRACKS":
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            for layer in words[words.index("LAYER") + 1:]:
                self.tracks[(layer, axis)].extend(start + index * step for index in range(count))

    def read_vias(self, words):
        text = " ".join(words)
        shapes = []
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+)"
                         r".*\+ CUTSPACING (\d+) (\d+).*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        if rule:
            cut_x, cut_y, bottom, _, top, space_x, space_y = rule.groups()[:7]
            enclosure = [int(value) for value in rule.groups()[7:]]
            rows, columns = 1, 1
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            width = columns * int(cut_x) + (columns - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            offset_x, offset_y = 0, 0
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
            for index, (layer, (ex, ey)) in enumerate(((bottom, enclosure[0:2]), (top, enclosure[2:4]))):
                if offset:
                    offset_x, offset_y = int(offset.group(1 + 2 * index)), int(offset.group(2 + 2 * index))
                shapes.append((layer, [offset_x - width // 2 - ex, offset_y - height // 2 - ey,
                                       offset_x + width // 2 + ex, offset_y + height // 2 + ey]))
        else:
            for match in re.finditer(r"\+ (?:RECT|POLYGON) (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", text):
                numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
                shapes.append((match.group(1), [min(numbers[0::2]), min(numbers[1::2]),
                                                max(numbers[0::2]), max(numbers[1::2])]))
        self.vias[words[1]] = shapes

    def read_nondefaultrules(self, words):
        widths = {}
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", " ".join(words)):
            widths[layer] = int(width)
        self.rules[words[1]] = widths

    def read_components(self, words):
        text = " ".join(words)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not placed:
            return
        self.components[words[1]] = {"master": words[2], "x": int(placed.group(2)), "y": int(placed.group(3)),
                                     "orient": placed.group(4)}

    def read_pins(self, words):
        text = " ".join(words)
        net = re.search(r"\+ NET (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        shapes = []
        if place:
            x, y = int(place.group(2)), int(place.group(3))
            for layer, a, b, c, d in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                shapes.append((layer, [x + int(a), y + int(b), x + int(c), y + int(d)]))
        self.pins[words[1]] = {"net": net.group(1) if net else words[1], "shapes": shapes}

    def read_specialnets(self, words):
        self.special.extend(self.routing(words, special=True))

    def read_nets(self, words):
        text = " ".join(words)
        head = re.split(r" \+ ", text, maxsplit=1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        widths = self.rules.get(rule.group(1), {}) if rule else {}
        self.nets[words[1]] = {"connections": connections, "use": use.group(1) if use else "SIGNAL",
                               "shapes": self.routing(words, widths=widths)}

    def routing(self, words, widths=None, special=False):
        """Metal shapes of a net's wiring, as (layer, rect, kind)."""
        shapes = []
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and index > 0 and words[index - 1] == "+":
                index = self.path_shapes(words, index + 1, shapes, widths or {}, special)
            elif words[index] == "RECT" and special and index > 0 and words[index - 1] == "+":
                layer = words[index + 1]
                numbers = [int(word) for word in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", word)]
                shapes.append((layer, [numbers[0], numbers[1], numbers[2], numbers[3]], "wire"))
                index += 10
            else:
                index += 1
        return shapes

    def path_shapes(self, words, index, shapes, widths, special):
        while index < len(words) and words[index] != "+":
            layer = words[index]
            index += 1
            width = self.lef.layers.get(layer, {}).get("width", 0)
            width = widths.get(layer, width)
            if special:
                width = int(words[index])
                index += 1
                while index + 2 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
            last = None
            virtual = False
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    point = (x, y, extension)
                    if last is not None and not virtual:
                        shapes.append((layer, segment(last, point, width, special), "wire"))
                    last = point
                    virtual = False
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    numbers = [int(value) for value in words[index + 1:close] if re.fullmatch(r"-?\d+", value)]
                    if len(numbers) < 4:
                        close = words.index(")", close + 1)
                        numbers = [int(value) for value in words[index + 1:close] if re.fullmatch(r"-?\d+", value)]
                    if last is not None:
                        shapes.append((layer, [last[0] + numbers[0], last[1] + numbers[1],
                                               last[0] + numbers[2], last[1] + numbers[3]], "wire"))
                    index = close + 1
                elif word == "VIRTUAL":
                    virtual = True
                    index += 1
                elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                    index += 2
                elif word in ("TAPER",):
                    index += 1
                elif word in self.vias or word in self.lef.vias:
                    rects = self.vias.get(word) or self.lef.vias.get(word)
                    index += 1
                    if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
                    places = [(0, 0)]
                    if index < len(words) and words[index] == "DO":
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = int(words[index + 5]), int(words[index + 6])
                        places = [(column * step_x, row * step_y) for column in range(columns) for row in range(rows)]
                        index += 7
                    if last is not None:
                        for dx, dy in places:
                            for via_layer, rect in rects:
                                shapes.append((via_layer, [last[0] + dx + rect[0], last[1] + dy + rect[1],
                                                           last[0] + dx + rect[2], last[1] + dy + rect[3]], "via"))
                else:
                    raise Unparsed(f"{self.path}: routing word {word} on {layer}")
            if index < len(words) and words[index] == "NEW":
                index += 1
        return index


def segment(start, end, width, special):
    """Rectangle of a wire from start to end; regular wires extend half their width past each end."""
    half = width // 2
    (x0, y0, e0), (x1, y1, e1) = start, end
    e0 = (0 if special else half) if e0 is None else e0
    e1 = (0 if special else half) if e1 is None else e1
    if x0 == x1:
        low, high = (y0, y1) if y0 <= y1 else (y1, y0)
        first, second = (e0, e1) if y0 <= y1 else (e1, e0)
        return [x0 - half, low - first, x0 + half, high + second]
    low, high = (x0, x1) if x0 <= x1 else (x1, x0)
    first, second = (e0, e1) if x0 <= x1 else (e1, e0)
    return [low - first, y0 - half, high + second, y0 + half]


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def result(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL':5} {name:28} {detail}")
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def reserved_bands(layout, lef, layer):
    """Reserved track centres of a layer and the half width of the band kept free around each."""
    horizontal = lef.layers[layer]["direction"] == "HORIZONTAL"
    tracks = sorted(set(layout.tracks.get((layer, "Y" if horizontal else "X"), [])))
    if not tracks:
        raise Unparsed(f"{layout.path}: no {layer} tracks")
    keep = lef.layers[layer]["width"] // 2 + lef.layers[layer]["spacing"]
    return horizontal, tracks[0::RESERVED_PERIOD], keep


def on_reserved(rect, horizontal, reserved, keep):
    low, high = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
    index = bisect.bisect_left(reserved, low - keep)
    return index < len(reserved) and reserved[index] - keep < high and reserved[index] + keep > low


def check_reserved(checker, lef, layout):
    bands = {layer: reserved_bands(layout, lef, layer) for layer in RESERVED_LAYERS}
    hits = {"signal": [], "supply": [], "pin": []}
    counts = {"signal": 0, "supply": 0, "pin": 0}

    def look(kind, owner, layer, rect):
        if layer not in bands:
            return
        counts[kind] += 1
        if on_reserved(rect, *bands[layer]):
            hits[kind].append(f"{owner} {layer} {rect}")

    for name, net in layout.nets.items():
        for layer, rect, _ in net["shapes"]:
            look("signal", name, layer, rect)
    for layer, rect, _ in layout.special:
        look("supply", "supply", layer, rect)
    for name, pin in layout.pins.items():
        for layer, rect in pin["shapes"]:
            look("pin", name, layer, rect)

    tracks = ", ".join(f"{len(bands[layer][1])} {layer}" for layer in RESERVED_LAYERS)
    checker.result("reserved tracks: signals", not hits["signal"],
                   f"{len(hits['signal'])} of {counts['signal']} signal and clock shapes on M6-M7 "
                   f"on a reserved track ({tracks} tracks)"
                   + (f"; {'; '.join(hits['signal'][:3])}" if hits["signal"] else ""))
    checker.result("reserved tracks: supplies", not hits["supply"],
                   f"{len(hits['supply'])} of {counts['supply']} supply shapes on M6-M7 on a reserved track"
                   + (f"; {'; '.join(hits['supply'][:3])}" if hits["supply"] else ""))
    checker.result("reserved tracks: pins", not hits["pin"],
                   f"{len(hits['pin'])} of {counts['pin']} pin shapes on M6-M7 on a reserved track"
                   + (f"; {'; '.join(hits['pin'][:3])}" if hits["pin"] else ""))


def cell_box(lef, component):
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def clock_nets(lef, layout, ports):
    """Nets of the clock networks and, for each, whether it drives a register or macro clock pin."""
    loads = defaultdict(list)
    drivers = {}
    for name, net in layout.nets.items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            component = layout.components.get(instance)
            if component is None:
                raise Unparsed(f"{layout.path}: net {name} on unplaced {instance}")
            macro = lef.macros[component["master"]]
            direction = macro["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[(instance, pin)] = name
            else:
                loads[name].append((instance, pin))

    found = {}
    queue = [layout.pins[port]["net"] for port in ports if port in layout.pins]
    while queue:
        name = queue.pop()
        if name in found or name not in layout.nets:
            continue
        sinks = 0
        for instance, pin in loads[name]:
            master = layout.components[instance]["master"]
            macro = lef.macros[master]
            outputs = [other for other, data in macro["pins"].items() if data["direction"] == "OUTPUT"]
            inputs = [other for other in signal_pins(macro) if macro["pins"][other]["direction"] == "INPUT"]
            if master.startswith(PASS_PREFIXES) and len(inputs) == 1 and len(outputs) == 1:
                queue.append(drivers.get((instance, outputs[0])))
            elif master.startswith(GATE_PREFIXES) and macro["pins"][pin]["use"] == "CLOCK":
                for output in outputs:
                    queue.append(drivers.get((instance, output)))
                sinks += 1
            elif "BLOCK" in macro["class"] or macro["pins"][pin]["use"] == "CLOCK":
                sinks += 1
        found[name] = sinks
    return found


def uncovered(rect, boxes):
    """Length of a wire that no box holds; a wire between two cells close together is held by both."""
    vertical = rect[3] - rect[1] >= rect[2] - rect[0]
    across, along = ((0, 2), (1, 3)) if vertical else ((1, 3), (0, 2))
    spans = sorted((box[along[0]], box[along[1]]) for box in boxes
                   if box[across[0]] <= rect[across[0]] and rect[across[1]] <= box[across[1]])
    position, end = rect[along[0]], rect[along[1]]
    for low, high in spans:
        if low > position:
            break
        position = max(position, high)
        if position >= end:
            return 0
    return end - max(position, rect[along[0]])


def check_trunks(checker, lef, layout, ports):
    nets = clock_nets(lef, layout, ports)
    trunks = sorted(name for name, sinks in nets.items() if sinks == 0)
    reach = round(PIN_ACCESS_UM * lef.units)
    outside = []
    length = 0
    for name in trunks:
        net = layout.nets[name]
        boxes = []
        for instance, pin in net["connections"]:
            if instance == "PIN":
                boxes.extend(rect for _, rect in layout.pins.get(pin, {}).get("shapes", []))
            else:
                boxes.append(cell_box(lef, layout.components[instance]))
        boxes = [[box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach] for box in boxes]
        stray = 0
        for layer, rect, _ in net["shapes"]:
            if layer in TRUNK_LAYERS or lef.layers.get(layer, {}).get("type") != "ROUTING":
                continue
            stray += uncovered(rect, boxes)
        if stray:
            outside.append(f"{name} {stray / lef.units:.2f} um")
            length += stray
    routed = sum(1 for name in trunks if layout.nets[name]["shapes"])
    checker.result("clock trunks on M6-M7", bool(trunks) and routed == len(trunks) and not outside,
                   f"{len(outside)} of {len(trunks)} trunk nets ({len(nets)} clock nets, {routed} routed) "
                   f"with {length / lef.units:.2f} um off M6-M7 beyond pin access"
                   + (f"; {'; '.join(outside[:3])}" if outside else ""))


def check_padding(checker, lef, layout):
    rows = defaultdict(list)
    for site, x0, y, x1 in layout.rows:
        rows[y].append((x0, x1))
    cells = defaultdict(list)
    for name, component in layout.components.items():
        macro = lef.macros[component["master"]]
        if macro["class"].startswith("CORE"):
            box = cell_box(lef, component)
            cells[box[1]].append((box[0], box[2], name, macro))
    for y in cells:
        cells[y].sort()

    site_width = min(width for width, _ in lef.sites.values()) if lef.sites else 0
    padded = 0
    checked = 0
    edges = 0
    holders = []
    empty = []
    for y, line in cells.items():
        starts = [item[0] for item in line]
        for x0, x1, name, macro in line:
            if not needs_padding(macro):
                continue
            padded += 1
            for low, high in ((x0 - PADDING_SITES * site_width, x0), (x1, x1 + PADDING_SITES * site_width)):
                if not any(row_low <= low and high <= row_high for row_low, row_high in rows.get(y, [])):
                    edges += 1
                    continue
                checked += 1
                index = bisect.bisect_left(starts, high)
                inside = [item for item in line[max(0, index - 8):index] if item[1] > low and item[0] < high]
                covered = sum(min(item[1], high) - max(item[0], low) for item in inside)
                others = [item[2] for item in inside if not is_fill(item[3])]
                if others:
                    holders.append(f"{name} beside {others[0]}")
                elif covered < high - low:
                    empty.append(f"{name} at ({low}, {y})")
    checker.result("padding beside cells", padded > 0 and not holders,
                   f"{len(holders)} of {checked} padding sites of {padded} cells hold a logic cell"
                   f" ({edges} at a row end)" + (f"; {'; '.join(holders[:3])}" if holders else ""))
    checker.result("padding sites filled", padded > 0 and not empty,
                   f"{len(empty)} of {checked} padding sites without filler or decap"
                   + (f"; {'; '.join(empty[:3])}" if empty else ""))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def default_lefs():
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    folder = os.path.join(platform, "lef")
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeregfile_32x46.lef"]
    return [os.path.join(folder, name) for name in names]


def main():
    parser = argparse.ArgumentParser(description="Requirement 8 report of a routed layout")
    parser.add_argument("--def", dest="layout", default="build/dsmem/final/dsmem.def")
    parser.add_argument("--lef", nargs="+", default=default_lefs())
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "pclk"])
    arguments = parser.parse_args()

    for path in [arguments.layout] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL  missing file {path}")
            return 2

    checker = Checker()
    try:
        lef = Lef()
        for path in arguments.lef:
            lef.read(path)
        layout = Def(arguments.layout, lef)
        for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if section not in layout.found:
                raise Unparsed(f"{arguments.layout}: no {section} section")
        check_reserved(checker, lef, layout)
        check_trunks(checker, lef, layout, arguments.clock_ports)
        check_padding(checker, lef, layout)
    except (Unparsed, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  unparsed input: {error}")
        return 2

    print(f"{checker.passes} passed, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
