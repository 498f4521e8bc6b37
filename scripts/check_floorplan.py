#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan check of the placed block
# ----------------------------------------------------------------------

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

# Targets of the specification
DIE = (0.0, 0.0, 302.076, 201.420)
CORE_MARGIN = 1.08
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
RESERVED_LAYERS = {"M6", "M7"}
RESERVED_PERIOD = 5
SIGNAL_TOP_LAYER = "M7"
CHAIN_COUNT = 44
CHAIN_LENGTH = 1000
NORTH_CORES = [0, 1, 2, 3]
SOUTH_CORES = [4, 5, 6, 7]
CORE_PIN_LAYERS = {"M5", "M7"}
WEST_PIN_LAYERS = {"M4", "M6"}
PIN_TRACK_STEP = 2
MACROS = {"fakeregfile_64x64": 2, "fakeregfile_32x46": 1}
ROB_MACRO = "fakeregfile_64x64"
LEGAL_ORIENTS = {"N", "FN", "S", "FS"}
PINS_EAST = {"FN", "S"}
PINS_WEST = {"N", "FS"}


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            line = line.split(";#")[0].strip()
            match = re.match(r"set\s+(\w+)\s+(.*)$", line)
            if not match:
                continue
            name, value = match.groups()
            value = value.strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[name] = value
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Unparsed(f"layer name {name}")
    return int(match.group(1))


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.units = 1000
        self.directions = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def read(self, path):
        with open(path) as file:
            lines = [line.split("#")[0].strip() for line in file]
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.units = int(words[2])
            elif len(words) == 2 and words[0] == "LAYER":
                index = self.read_layer(lines, index, words[1])
            elif len(words) >= 2 and words[0] == "VIA":
                index = self.read_via(lines, index, words[1])
            elif len(words) == 2 and words[0] == "MACRO":
                index = self.read_macro(lines, index, words[1])
            elif len(words) == 2 and words[0] == "SITE":
                index = self.read_site(lines, index, words[1])
            index += 1

    def read_layer(self, lines, index, name):
        while not lines[index].startswith(f"END {name}"):
            match = re.match(r"DIRECTION\s+(\w+)", lines[index])
            if match:
                self.directions[name] = match.group(1)
            index += 1
        return index

    def read_via(self, lines, index, name):
        shapes = []
        layer = None
        while not lines[index].startswith(f"END {name}"):
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [self.dbu(value) for value in words[1:5]]))
            index += 1
        self.vias[name] = shapes
        return index

    def read_site(self, lines, index, name):
        while not lines[index].startswith(f"END {name}"):
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["SIZE"]:
                self.sites[name] = (self.dbu(words[1]), self.dbu(words[3]))
            index += 1
        return index

    def read_macro(self, lines, index, name):
        macro = {"class": "", "size": (0, 0), "pins": {}}
        pin = None
        layer = None
        while not lines[index].startswith(f"END {name}"):
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["CLASS"] and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[:1] == ["SIZE"]:
                macro["size"] = (self.dbu(words[1]), self.dbu(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
            elif pin and words[:1] == ["DIRECTION"]:
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[:1] == ["USE"]:
                macro["pins"][pin]["use"] = words[1]
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                macro["pins"][pin]["shapes"].append((layer, [self.dbu(value) for value in words[1:5]]))
            elif pin and words[:2] == ["END", pin]:
                pin = None
            index += 1
        self.macros[name] = macro
        return index

    def dbu(self, value):
        return round(float(value) * self.units)


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS")


class Def:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.rows = []
        self.tracks = defaultdict(list)
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.nets = {}
        self.found = set()
        self.read()

    def read(self):
        with open(self.path) as file:
            text = file.read()
        text = re.sub(r"(?m)^\s*#.*$", "", text)
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] in SECTIONS:
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] in SECTIONS:
                section = words[0]
                self.found.add(section)
                continue
            if section is None:
                self.read_header(words)
            elif words[0] == "-":
                getattr(self, "read_" + section.lower())(words)
            else:
                raise Unparsed(f"{self.path}: {section}: {' '.join(words[:6])}")
        if self.die is None:
            raise Unparsed(f"{self.path}: no DIEAREA")

    def read_header(self, words):
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            site = words[2]
            self.rows.append((site, x, y, x + count * step, step))
        elif words[0] == "TRACKS":
            axis, start, count, step, layers = words[1], int(words[2]), int(words[4]), int(words[6]), words[8:]
            for layer in layers:
                self.tracks[(layer, axis)].append((start, count, step))

    def read_vias(self, words):
        name = words[1]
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
            for layer, (ex, ey) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                shapes.append((layer, [-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey]))
        else:
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                shapes.append((match.group(1), [int(value) for value in match.groups()[1:]]))
        self.vias[name] = shapes

    def read_components(self, words):
        name, master = words[1], words[2]
        component = {"master": master, "status": None, "x": 0, "y": 0, "orient": "N", "halo": None}
        text = " ".join(words)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if placed:
            component["status"] = placed.group(1)
            component["x"], component["y"] = int(placed.group(2)), int(placed.group(3))
            component["orient"] = placed.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", text)
        if halo:
            component["halo"] = [int(value) for value in halo.groups()]
        self.components[pin_name(name)] = component

    def read_pins(self, words):
        text = " ".join(words)
        name = words[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "shape": None,
               "x": None, "y": None, "status": None}
        match = re.search(r"\+ NET (\S+)", text)
        pin["net"] = match.group(1) if match else name
        match = re.search(r"\+ DIRECTION (\S+)", text)
        pin["direction"] = match.group(1) if match else None
        match = re.search(r"\+ USE (\S+)", text)
        if match:
            pin["use"] = match.group(1)
        match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            pin["layer"] = match.group(1)
            pin["shape"] = [int(value) for value in match.groups()[1:]]
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            pin["status"] = match.group(1)
            pin["x"], pin["y"] = int(match.group(2)), int(match.group(3))
        self.pins[pin_name(name)] = pin

    def read_blockages(self, words):
        text = " ".join(words)
        match = re.search(r"- LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            self.blockages.append((match.group(1), [int(value) for value in match.groups()[1:]]))

    def read_specialnets(self, words):
        text = " ".join(words)
        layer = None
        for part in re.split(r"\+ ROUTED|NEW|\+ FIXED|\+ COVER", text)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer, width = tokens[0], int(tokens[1])
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            via = tokens[-1] if not tokens[-1].startswith(")") and not tokens[-1].isdigit() else None
            if via and via not in ("STRIPE", "FOLLOWPIN", "RING") and points:
                self.special_shapes.append(("via", via, points[-1]))
            if len(points) >= 2 and width > 0:
                (x0, y0), (x1, y1) = points[0], points[1]
                half = width // 2
                if x0 == x1:
                    box = [x0 - half, min(y0, y1), x0 + half, max(y0, y1)]
                else:
                    box = [min(x0, x1), y0 - half, max(x0, x1), y0 + half]
                self.special_shapes.append(("wire", layer, box))
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            self.special_shapes.append(("wire", match.group(1), [int(value) for value in match.groups()[1:]]))

    def read_nets(self, words):
        name = words[1]
        text = " ".join(words)
        connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        routed = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
        self.nets[name] = {"connections": connections, "layers": routed}

    def core(self, lef):
        if not self.rows:
            raise Unparsed(f"{self.path}: no rows")
        height = self.row_height(lef)
        return (min(row[1] for row in self.rows), min(row[2] for row in self.rows),
                max(row[3] for row in self.rows), max(row[2] for row in self.rows) + height)

    def row_height(self, lef):
        site = self.rows[0][0]
        if site not in lef.sites:
            raise Unparsed(f"no LEF site {site}")
        return lef.sites[site][1]

    def track_list(self, layer, axis):
        positions = []
        for start, count, step in self.tracks.get((layer, axis), []):
            positions.extend(start + index * step for index in range(count))
        return sorted(set(positions))


def pin_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# A miss listed in the pending file under floorplan_NAME, with spaces of the
# check's name as underscores, is printed as OPEN and fails nothing
PENDING_PREFIX = "floorplan_"


def read_pending(path):
    rows = {}
    with open(path) as file:
        for line in file:
            words = line.split(None, 1)
            if words and words[0].startswith(PENDING_PREFIX):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Checker:
    def __init__(self, pending=None):
        self.failures = 0
        self.passes = 0
        self.open = 0
        self.pending = pending or {}
        self.listed = set()

    def result(self, name, passed, detail=""):
        key = PENDING_PREFIX + name.replace(" ", "_")
        if passed:
            self.passes += 1
            verdict = "PASS"
        elif key in self.pending:
            self.open += 1
            self.listed.add(key)
            verdict = "OPEN"
        else:
            self.failures += 1
            verdict = "FAIL"
        print(f"{verdict}  {name:32s} {detail}")

    # A pending row under which nothing fails must be removed
    def stale_rows(self):
        for key in sorted(set(self.pending) - self.listed):
            self.failures += 1
            print(f"FAIL  pending row {key:20s} nothing fails under it")

    def info(self, name, detail):
        print(f"INFO  {name:32s} {detail}")


def check_settings(checker, settings):
    def get(name):
        if name not in settings:
            raise Unparsed(f"settings: no {name}")
        return settings[name]

    die = [float(value) for value in get("floorplan_die")]
    core = [float(value) for value in get("floorplan_core")]
    margin = float(get("floorplan_core_margin"))
    inside = [DIE[0] + margin, DIE[1] + margin, DIE[2] - margin, DIE[3] - margin]
    checker.result("settings outline",
                   len(die) == 4 and all(abs(a - b) < 5e-4 for a, b in zip(die, DIE)) and margin == CORE_MARGIN
                   and len(core) == 4 and all(abs(a - b) < 5e-4 for a, b in zip(core, inside)),
                   f"die {' '.join(get('floorplan_die'))}, core {' '.join(get('floorplan_core'))}")
    checker.result("settings aspect", float(get("floorplan_aspect")) == ASPECT, f"{get('floorplan_aspect')}")
    checker.result("settings reserved tracks",
                   set(get("reserved_layers")) == RESERVED_LAYERS and int(get("reserved_period")) == RESERVED_PERIOD,
                   f"{' '.join(get('reserved_layers'))} every {get('reserved_period')}")
    low, high = get("route_signal_layers").split("-")
    checker.result("settings signal layers",
                   layer_number(low) >= 1 and layer_number(high) <= layer_number(SIGNAL_TOP_LAYER),
                   f"{low}-{high}")
    checker.result("settings pin sides",
                   [int(core) for core in get("pins_north_cores")] == NORTH_CORES
                   and [int(core) for core in get("pins_south_cores")] == SOUTH_CORES
                   and set(get("pins_core_layers")) == CORE_PIN_LAYERS
                   and set(get("pins_west_layers")) == WEST_PIN_LAYERS,
                   "north " + " ".join(get("pins_north_cores")) + ", south " + " ".join(get("pins_south_cores")))
    checker.result("settings padding",
                   int(get("padding_sites")) >= 1 and int(get("padding_min_signal_pins")) <= 4,
                   f"{get('padding_sites')} site beside cells of {get('padding_min_signal_pins')} or more pins")
    checker.result("settings scan",
                   int(get("scan_chain_count")) == CHAIN_COUNT and int(get("scan_chain_max_length")) <= CHAIN_LENGTH,
                   f"{get('scan_chain_count')} chains of at most {get('scan_chain_max_length')}")


def cell_area(lef, master):
    if master not in lef.macros:
        raise Unparsed(f"no LEF for {master}")
    width, height = lef.macros[master]["size"]
    return width * height


def check_outline(checker, lef, floorplan, settings):
    x0, y0, x1, y1 = floorplan.die
    aspect = (x1 - x0) / (y1 - y0)
    checker.result("outline aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                   f"{(x1 - x0) / lef.units:.3f} x {(y1 - y0) / lef.units:.3f} um, {aspect:.4f}")

    # The outline stays fixed while the cell count falls between releases, so
    # the outline is held and the starting utilization only reported
    cx0, cy0, cx1, cy1 = floorplan.core(lef)
    die = tuple(lef.dbu(value) for value in DIE)
    core = tuple(lef.dbu(value) for value in settings["floorplan_core"])
    checker.result("floorplan outline", tuple(floorplan.die) == die and (cx0, cy0, cx1, cy1) == core,
                   f"die {' '.join(f'{value / lef.units:.3f}' for value in floorplan.die)}, "
                   f"core {' '.join(f'{value / lef.units:.3f}' for value in (cx0, cy0, cx1, cy1))} um")

    core_area = (cx1 - cx0) * (cy1 - cy0)
    cells = 0
    for component in floorplan.components.values():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise Unparsed(f"no LEF for {component['master']}")
        if "WELLTAP" in macro["class"] or "ENDCAP" in macro["class"]:
            continue
        cells += cell_area(lef, component["master"])
    utilization = cells / core_area
    checker.info("floorplan utilization", f"{100 * utilization:.2f}% at the start")


def reserved_tracks(placed, layer, lef):
    axis = "Y" if lef.directions.get(layer) == "HORIZONTAL" else "X"
    tracks = placed.track_list(layer, axis)
    if not tracks:
        raise Unparsed(f"{placed.path}: no {layer} tracks")
    return tracks, set(tracks[0::RESERVED_PERIOD])


def check_pins(checker, lef, placed):
    x0, y0, x1, y1 = placed.die
    slice_width = (x1 - x0) / 4
    _, reserved_m7 = reserved_tracks(placed, "M7", lef)
    _, reserved_m6 = reserved_tracks(placed, "M6", lef)

    misses = []
    extents = {}
    west = []
    by_layer_edge = defaultdict(list)
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["status"] is None or pin["layer"] is None:
            misses.append(f"{name} unplaced")
            continue
        x, y = pin["x"], pin["y"]
        core = re.match(r"c(\d+)_", name)
        if core:
            index = int(core.group(1))
            north = index in NORTH_CORES
            column = (NORTH_CORES if north else SOUTH_CORES).index(index)
            edge = y1 if north else y0
            if abs(y - edge) > 1000 or pin["layer"] not in CORE_PIN_LAYERS:
                misses.append(f"{name} on {pin['layer']} at ({x}, {y})")
            if not (x0 + column * slice_width <= x <= x0 + (column + 1) * slice_width):
                misses.append(f"{name} outside the slice of core {index}")
            if pin["layer"] == "M7" and x in reserved_m7:
                misses.append(f"{name} on a reserved M7 track")
            low, high = extents.get(index, (x, x))
            extents[index] = (min(low, x), max(high, x))
            by_layer_edge[(pin["layer"], "north" if north else "south")].append(x)
        else:
            if abs(x - x0) > 1000 or pin["layer"] not in WEST_PIN_LAYERS:
                misses.append(f"{name} on {pin['layer']} at ({x}, {y}), not west")
            if pin["layer"] == "M6" and y in reserved_m6:
                misses.append(f"{name} on a reserved M6 track")
            west.append((y, name))
            by_layer_edge[(pin["layer"], "west")].append(y)

    checker.result("pin sides", not misses, "; ".join(misses[:5]) or f"{len(placed.pins)} pins")

    order = []
    for cores in (NORTH_CORES, SOUTH_CORES):
        for left, right in zip(cores, cores[1:]):
            if left not in extents or right not in extents or extents[left][1] >= extents[right][0]:
                order.append(f"core {left} not west of core {right}")
    checker.result("pin core order", not order, "; ".join(order) or "0-3 north, 4-7 south, west to east")

    crowded = []
    for (layer, edge), positions in by_layer_edge.items():
        axis = "Y" if lef.directions.get(layer) == "HORIZONTAL" else "X"
        tracks = placed.track_list(layer, axis)
        pitch = tracks[1] - tracks[0]
        positions.sort()
        for first, second in zip(positions, positions[1:]):
            if second - first < PIN_TRACK_STEP * pitch:
                crowded.append(f"{layer} {edge} at {first} and {second}")
    checker.result("pin spacing", not crowded, "; ".join(crowded[:3]) or f"{PIN_TRACK_STEP} tracks a pin")

    west.sort()
    checker.result("clock pin", bool(west) and west[0][1] == "clk",
                   f"lowest west pin {west[0][1] if west else 'none'}")


def macro_box(lef, component):
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def transform(rect, component, size):
    width, height = size
    a, b, c, d = rect
    orient = component["orient"]
    if orient in ("FN", "S"):
        a, c = width - c, width - a
    if orient in ("FS", "S"):
        b, d = height - d, height - b
    return [component["x"] + a, component["y"] + b, component["x"] + c, component["y"] + d]


def check_macros(checker, lef, placed, settings):
    x0, y0, x1, y1 = placed.die
    cx0, cy0, _, core_top = placed.core(lef)
    mid_x, mid_y = (x0 + x1) / 2, (y0 + y1) / 2
    slice_width = (x1 - x0) / 4
    halo_x, halo_y = [lef.dbu(value) for value in settings["macro_halo"]]
    band = lef.dbu(settings["macro_port_band"])
    site = placed.rows[0][4]
    row = placed.row_height(lef)
    m4_tracks = set(placed.track_list("M4", "Y"))

    macros = {name: component for name, component in placed.components.items()
              if component["master"] in MACROS}
    counts = defaultdict(lambda: defaultdict(list))
    misses = []
    for name, component in macros.items():
        match = re.match(r"u_core\W*(\d+)", pin_name(name))
        if not match:
            misses.append(f"{name} names no core")
            continue
        counts[int(match.group(1))][component["master"]].append(name)
    for core in NORTH_CORES + SOUTH_CORES:
        for master, count in MACROS.items():
            if len(counts[core][master]) != count:
                misses.append(f"core {core} has {len(counts[core][master])} {master}")
    checker.result("macro count", not misses and len(macros) == 24, "; ".join(misses[:4]) or f"{len(macros)} macros")

    orientation = []
    position = []
    grid = []
    halos = []
    for core in NORTH_CORES + SOUTH_CORES:
        north = core in NORTH_CORES
        column = (NORTH_CORES if north else SOUTH_CORES).index(core)
        slice_low, slice_high = x0 + column * slice_width, x0 + (column + 1) * slice_width
        for master in MACROS:
            for name in counts[core][master]:
                component = macros[name]
                box = macro_box(lef, component)
                if component["orient"] not in LEGAL_ORIENTS or component["status"] not in ("FIXED", "FIRM"):
                    orientation.append(f"{name} {component['status']} {component['orient']}")
                outer = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
                if outer[0] < slice_low or outer[2] > slice_high:
                    position.append(f"{name} crosses its slice edge")
                if outer[0] < mid_x < outer[2] or outer[1] < mid_y < outer[3]:
                    position.append(f"{name} lies across a midline")
                gap = core_top - box[3] if north else box[1] - cy0
                if abs(gap - band) > 2 * lef.units:
                    position.append(f"{name} {gap / lef.units:.2f} um from its port edge")
                if (box[0] - cx0) % site or (box[1] - cy0) % row:
                    grid.append(f"{name} off the site and row grid")
                for pin, data in lef.macros[master]["pins"].items():
                    if data["use"] != "SIGNAL":
                        continue
                    for layer, rect in data["shapes"]:
                        shape = transform(rect, component, lef.macros[master]["size"])
                        if layer == "M4" and (shape[1] + shape[3]) // 2 not in m4_tracks:
                            grid.append(f"{name}/{pin} off the M4 tracks")
                            break
                if component["halo"] is None or min(component["halo"][0], component["halo"][2]) < halo_x \
                        or min(component["halo"][1], component["halo"][3]) < halo_y:
                    halos.append(f"{name} halo {component['halo']}")

        # The reorder buffer's macros face each other across their channel
        rob = sorted((macros[name]["x"], name) for name in counts[core][ROB_MACRO])
        if len(rob) == 2:
            left, right = macros[rob[0][1]], macros[rob[1][1]]
            if left["orient"] not in PINS_EAST or right["orient"] not in PINS_WEST:
                orientation.append(f"core {core} buffer pins face away ({left['orient']} {right['orient']})")

    checker.result("macro orientation", not orientation, "; ".join(orientation[:4]) or "pins of each buffer pair face")
    checker.result("macro position", not position, "; ".join(position[:4]) or "in slice, band, clear of midlines")
    checker.result("macro grid", not grid, "; ".join(grid[:4]) or "site and row grid, pins on M4 tracks")
    checker.result("macro halos", not halos, "; ".join(halos[:4]) or f"{halo_x / lef.units} x {halo_y / lef.units} um")

    # Overlaps of macros with halos, of cells and rows with those
    outers = []
    for name, component in macros.items():
        box = macro_box(lef, component)
        outers.append((name, [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]))
    overlaps = []
    for index, (name, box) in enumerate(outers):
        for other, other_box in outers[index + 1:]:
            if intersects(box, other_box):
                overlaps.append(f"{name} and {other}")
    checker.result("macro overlaps", not overlaps, "; ".join(overlaps[:3]) or "none")

    intruders = []
    for name, component in placed.components.items():
        if component["master"] in MACROS or component["status"] is None:
            continue
        width, height = lef.macros[component["master"]]["size"]
        box = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        for macro, outer in outers:
            if intersects(box, outer):
                intruders.append(f"{name} in the keep-out of {macro}")
    for site_name, rx0, ry, rx1, _ in placed.rows:
        for macro, outer in outers:
            if intersects([rx0, ry, rx1, ry + row], outer):
                intruders.append(f"row at ({rx0}, {ry}) in the keep-out of {macro}")
    checker.result("keep-outs", not intruders, "; ".join(intruders[:3]) or "no cell or row in a halo")


def intersects(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_reserved(checker, lef, placed):
    x0, y0, x1, y1 = placed.die
    for layer in sorted(RESERVED_LAYERS):
        horizontal = lef.directions.get(layer) == "HORIZONTAL"
        tracks, reserved = reserved_tracks(placed, layer, lef)
        covered = set()
        for block_layer, (a, b, c, d) in placed.blockages:
            if block_layer != layer:
                continue
            if horizontal and a <= x0 and c >= x1:
                covered.update(track for track in reserved if b <= track <= d)
            if not horizontal and b <= y0 and d >= y1:
                covered.update(track for track in reserved if a <= track <= c)
        missing = sorted(reserved - covered)
        checker.result(f"reserved {layer} blockages", not missing,
                       f"{len(missing)} of {len(reserved)} tracks open" if missing else f"{len(reserved)} tracks")

    # Supply wires, vias and pins of the block keep the layer's spacing
    # from the wire that the cluster will run on each reserved track
    half, space = 16, 32
    hits = []
    lookup = {layer: sorted(reserved_tracks(placed, layer, lef)[1]) for layer in RESERVED_LAYERS}
    shapes = []
    for kind, what, where in placed.special_shapes:
        if kind == "via":
            rects = placed.vias.get(what) or lef.vias.get(what)
            if rects is None:
                raise Unparsed(f"{placed.path}: via {what}")
            shapes.extend((layer, [rect[0] + where[0], rect[1] + where[1], rect[2] + where[0], rect[3] + where[1]])
                          for layer, rect in rects)
        else:
            shapes.append((what, where))
    for name, pin in placed.pins.items():
        if pin["layer"] in RESERVED_LAYERS and pin["x"] is not None:
            a, b, c, d = pin["shape"]
            shapes.append((pin["layer"], [pin["x"] + a, pin["y"] + b, pin["x"] + c, pin["y"] + d]))
    for layer, box in shapes:
        if layer not in RESERVED_LAYERS:
            continue
        low, high = (box[1], box[3]) if lef.directions.get(layer) == "HORIZONTAL" else (box[0], box[2])
        tracks = lookup[layer]
        index = bisect.bisect_left(tracks, low - half - space)
        if index < len(tracks) and tracks[index] - half - space < high and tracks[index] + half + space > low:
            hits.append(f"{layer} {box}")
    checker.result("reserved tracks kept clear", not hits, "; ".join(hits[:3]) or
                   f"{len(shapes)} supply and pin shapes on M1-M9")


def check_layers(checker, placed):
    high = []
    for name, pin in placed.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and \
                layer_number(pin["layer"]) > layer_number(SIGNAL_TOP_LAYER):
            high.append(f"pin {name} on {pin['layer']}")
    routed = 0
    for name, net in placed.nets.items():
        for layer in net["layers"]:
            routed += 1
            if layer_number(layer) > layer_number(SIGNAL_TOP_LAYER):
                high.append(f"net {name} on {layer}")
    supply = [name for name, pin in placed.pins.items() if pin["use"] in ("POWER", "GROUND")
              and pin["layer"] != "M9"]
    checker.result("signal layers", not high, "; ".join(high[:3]) or f"M1-{SIGNAL_TOP_LAYER}, {routed} routed layers")
    checker.result("supply pins", not supply and any(pin["use"] == "POWER" for pin in placed.pins.values()),
                   "; ".join(supply[:3]) or "M9 straps")


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, lef, placed):
        self.lef = lef
        self.placed = placed
        self.pin_net = {}
        self.driver = {}
        for net, data in placed.nets.items():
            for instance, pin in data["connections"]:
                instance = pin_name(instance)
                if instance == "PIN":
                    if placed.pins.get(pin_name(pin), {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin_name(pin))
                    continue
                self.pin_net[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        component = self.placed.components.get(instance)
        if component is None:
            raise Unparsed(f"no component {instance}")
        return component["master"]

    def direction(self, instance, pin):
        macro = self.lef.macros.get(self.master(instance))
        return macro["pins"].get(pin, {}).get("direction") if macro else None

    def inputs(self, instance):
        macro = self.lef.macros[self.master(instance)]
        return [pin for pin, data in macro["pins"].items()
                if data["direction"] == "INPUT" and data["use"] in ("SIGNAL", "CLOCK")]

    # Source of a pin's net through buffers and inverters, and through the
    # clock input of clock gates when following a clock
    def source(self, instance, pin, clock=False):
        net = self.pin_net.get((instance, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            driver, driver_pin = self.driver[net]
            if driver == "PIN":
                return ("PIN", driver_pin)
            master = self.master(driver)
            if clock and master.startswith("ICG"):
                net = self.pin_net.get((driver, "CLK"))
                continue
            inputs = self.inputs(driver)
            if not master.startswith(("BUF", "INV", "HB")) or len(inputs) != 1:
                return (driver, driver_pin)
            net = self.pin_net.get((driver, inputs[0]))
        return None


def read_chains(path):
    chains = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "input": words[4], "output": words[5], "flops": []})
            elif chains:
                chains[-1]["flops"].append(pin_name(words[0]))
            else:
                raise Unparsed(f"{path}: {line.strip()}")
    return chains


def check_chains(checker, lef, placed, chains):
    netlist = Netlist(lef, placed)
    scan_flops = {pin_name(name) for name, component in placed.components.items()
                  if component["master"].startswith("SDF")}

    lengths = [len(chain["flops"]) for chain in chains]
    checker.result("chain count", 0 < len(chains) <= CHAIN_COUNT, f"{len(chains)} chains")
    checker.result("chain length", all(0 < length <= CHAIN_LENGTH for length in lengths)
                   and all(len(chain["flops"]) == chain["length"] for chain in chains),
                   f"{min(lengths, default=0)} to {max(lengths, default=0)} flops")

    chained = [flop for chain in chains for flop in chain["flops"]]
    missing = scan_flops - set(chained)
    repeated = len(chained) - len(set(chained))
    checker.result("chain coverage", not missing and not repeated and set(chained) <= scan_flops,
                   f"{len(missing)} scan flops left out, {repeated} repeated" if missing or repeated
                   else f"{len(chained)} scan flops")

    roots = {}
    impure = []
    for chain in chains:
        clocks = set()
        for flop in chain["flops"]:
            source = netlist.source(flop, "CLK", clock=True)
            root = source[1] if source and source[0] == "PIN" else None
            roots[flop] = root
            clocks.add(root)
        if clocks != {chain["clock"]}:
            impure.append(f"chain {chain['index']} on {sorted(str(clock) for clock in clocks)}")
    checker.result("chain clocks", not impure, "; ".join(impure[:3]) or "one clock a chain")

    broken = []
    for chain in chains:
        expected = ("PIN", chain["input"])
        for flop in chain["flops"]:
            if netlist.source(flop, "SI") != expected:
                broken.append(f"chain {chain['index']} at {flop}")
                break
            expected = (flop, "QN")
        output = placed.pins.get(chain["output"])
        if output is None:
            broken.append(f"no port {chain['output']}")
            continue
        net = output["net"]
        last = netlist.driver.get(net)
        while last and last[0] != "PIN" and last != expected:
            inputs = netlist.inputs(last[0])
            if not netlist.master(last[0]).startswith(("BUF", "INV", "HB")) or len(inputs) != 1:
                break
            last = netlist.driver.get(netlist.pin_net.get((last[0], inputs[0])))
        if last != expected:
            broken.append(f"chain {chain['index']} does not reach {chain['output']}")
    checker.result("chain connections", not broken, "; ".join(broken[:3]) or "scan_in to scan_out")

    # A chain's last flop must not take its data from a register of the
    # other clock, as a synchronizer's first stage does
    ends = []
    for chain in chains:
        last = chain["flops"][-1]
        for register in source_registers(netlist, last, "D", 3):
            if register in roots and roots[register] != roots[last]:
                ends.append(f"chain {chain['index']} ends on {last}")
                break
    checker.result("chain ends", not ends, "; ".join(ends[:3]) or "no chain ends on a first stage")


def source_registers(netlist, instance, pin, depth):
    net = netlist.pin_net.get((instance, pin))
    if depth == 0 or net not in netlist.driver:
        return []
    driver, _ = netlist.driver[net]
    if driver == "PIN":
        return []
    if netlist.master(driver).startswith(("SDF", "DFF")):
        return [driver]
    registers = []
    for input_pin in netlist.inputs(driver):
        registers.extend(source_registers(netlist, driver, input_pin, depth - 1))
    return registers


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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", default="build/dsmem/floorplan/dsmem.def")
    parser.add_argument("--placed", default="build/dsmem/place/dsmem.def")
    parser.add_argument("--chains", default="build/dsmem/place/scan_chains.txt")
    parser.add_argument("--lef", nargs="+", default=default_lefs())
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    for path in [arguments.settings, arguments.floorplan, arguments.placed, arguments.chains,
                 arguments.pending] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL  missing file {path}")
            return 2

    try:
        checker = Checker(read_pending(arguments.pending))
        settings = read_settings(arguments.settings)
        lef = Lef()
        for path in arguments.lef:
            lef.read(path)
        floorplan = Def(arguments.floorplan)
        placed = Def(arguments.placed)
        for section in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            if section not in placed.found:
                raise Unparsed(f"{arguments.placed}: no {section} section")

        check_settings(checker, settings)
        check_outline(checker, lef, floorplan, settings)
        check_pins(checker, lef, placed)
        check_macros(checker, lef, placed, settings)
        check_reserved(checker, lef, placed)
        check_layers(checker, placed)
        check_chains(checker, lef, placed, read_chains(arguments.chains))
        checker.stale_rows()
    except (Unparsed, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  unparsed input: {error}")
        return 2

    print(f"{checker.passes} passed, {checker.open} open, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
