#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_table.py
# Pin tables of a layout's DEF, as RST
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

CORE_GROUPS = ("req", "smem", "rsp")
CORE_PATTERN = re.compile(r"^c(\d+)_(%s)_" % "|".join(CORE_GROUPS))
BIT_PATTERN = re.compile(r"^(.*)\[(\d+)\]$")
SCAN_PATTERN = re.compile(r"^scan_(in|out)\[(\d+)\]$")
SIDE_GROUPS = {"apb_": "APB", "bar_": "barrier"}

# Shape (x, y) under each DEF orientation, about the pin's origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def statements(path):
    # Statements of the DEF up to the end of the PINS section
    text = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["END", "PINS"]:
                yield ["END", "PINS"]
                return
            # Section ends carry no semicolon
            if words[:1] == ["END"] and not text:
                yield words
                continue
            text.extend(words)
            if words and words[-1] == ";":
                yield text
                text = []
    raise Unparsed("no END PINS in %s" % path)


def read_pins(path):
    units = None
    die = None
    pins = []
    in_pins = False
    for words in statements(path):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                raise Unparsed("DIEAREA is not a rectangle: %s" % " ".join(words))
            die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
        elif words[0] == "PINS":
            in_pins = True
        elif words == ["END", "PINS"]:
            break
        elif words[0] == "END":
            continue
        elif in_pins and words[0] == "-":
            pins.append(read_pin(words))
        elif in_pins:
            raise Unparsed("statement in PINS: %s" % " ".join(words[:8]))
    if units is None or die is None or not in_pins:
        raise Unparsed("%s lacks UNITS, DIEAREA or PINS" % path)
    return units, die, pins


def read_pin(words):
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            index += 1
        elif word in ("NET", "DIRECTION", "USE"):
            pin[word.lower() if word != "NET" else "net"] = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word == "PORT":
            ports.append({"layers": [], "place": None})
            index += 1
        elif word == "LAYER":
            if not ports:
                ports.append({"layers": [], "place": None})
            layer = words[index + 1]
            index += 2
            if words[index] == "MASK":
                index += 2
            box = words[index:index + 8]
            if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise Unparsed("pin %s: shape on %s" % (pin["name"], layer))
            ports[-1]["layers"].append((layer, int(box[1]), int(box[2]), int(box[5]), int(box[6])))
            index += 8
        elif word in ("FIXED", "PLACED", "COVER"):
            place = words[index + 1:index + 6]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                raise Unparsed("pin %s: placement %s" % (pin["name"], " ".join(place)))
            ports[-1]["place"] = (int(place[1]), int(place[2]), place[4])
            index += 6
        else:
            raise Unparsed("pin %s: unknown keyword %s" % (pin["name"], word))

    for port in ports:
        if port["place"] is None or not port["layers"]:
            raise Unparsed("pin %s: a port without placement or shape" % pin["name"])
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["layers"]:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [x + cx for cx, cy in corners]
            ys = [y + cy for cx, cy in corners]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not pin["shapes"]:
        raise Unparsed("pin %s has no shape" % pin["name"])
    return pin


# ----------------------------------------------------------------------
# Edges and groups
# ----------------------------------------------------------------------

def edges_touched(shape, die):
    layer, x0, y0, x1, y1 = shape
    edges = []
    if x0 == die[0]:
        edges.append("west")
    if x1 == die[2]:
        edges.append("east")
    if y0 == die[1]:
        edges.append("south")
    if y1 == die[3]:
        edges.append("north")
    return edges


def edge_of(pin, die):
    if len(pin["shapes"]) != 1:
        raise Unparsed("signal pin %s has %d shapes" % (pin["name"], len(pin["shapes"])))
    edges = edges_touched(pin["shapes"][0], die)
    if len(edges) != 1:
        raise Unparsed("pin %s touches %s of the die edges" % (pin["name"], edges or "none"))
    return edges[0]


def place_signal(pin, die):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    pin["edge"] = edge_of(pin, die)
    pin["layer"] = layer
    # Position along the edge: x on north and south, y on east and west
    if pin["edge"] in ("north", "south"):
        pin["along"] = (x0 + x1) // 2
    else:
        pin["along"] = (y0 + y1) // 2


def bus_of(name):
    match = BIT_PATTERN.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bus_runs(pins, strip=""):
    # Buses in order along the edge, each with its bits as placed
    runs = []
    for pin in pins:
        bus, bit = bus_of(pin["name"])
        bus = bus[len(strip):] if bus.startswith(strip) else bus
        if runs and runs[-1][0] == bus:
            runs[-1][1].append(bit)
        else:
            runs.append((bus, [bit]))
    return runs


def run_text(runs, widths):
    words = []
    for bus, bits in runs:
        if bits == [None]:
            words.append(bus)
        elif len(bits) == widths.get(bus, -1):
            words.append(bus)
        elif len(bits) == 1:
            words.append("%s[%d]" % (bus, bits[0]))
        else:
            words.append("%s[%d:%d]" % (bus, bits[0], bits[-1]))
    return ", ".join(words)


def side_key(name):
    match = SCAN_PATTERN.match(name)
    if match:
        return ("scan", int(match.group(2)))
    for prefix, group in SIDE_GROUPS.items():
        if name.startswith(prefix):
            return (group, None)
    return (name, None)


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def um(value, units):
    return "%.3f" % (value / units)


def pitch(positions, units):
    if len(positions) < 2:
        return "-"
    return "%.3f" % ((positions[-1] - positions[0]) / (len(positions) - 1) / units)


def core_tables(core_pins, units):
    groups = defaultdict(list)
    for pin in core_pins:
        match = CORE_PATTERN.match(pin["name"])
        groups[(int(match.group(1)), match.group(2))].append(pin)

    rows = []
    orders = {}
    for core in sorted({core for core, group in groups}):
        for group in CORE_GROUPS:
            pins = sorted(groups.get((core, group), []), key=lambda pin: pin["along"])
            if not pins:
                raise Unparsed("core %d has no %s pins" % (core, group))
            edges = {pin["edge"] for pin in pins}
            if len(edges) != 1:
                raise Unparsed("c%d %s pins lie on %s" % (core, group, sorted(edges)))
            runs = bus_runs(pins, "c%d_%s_" % (core, group))
            for bus, bits in runs:
                if None not in bits and bits != sorted(bits):
                    raise Unparsed("c%d %s_%s: bits out of order along the edge" % (core, group, bus))
            buses = [bus for bus, bits in runs]
            if len(set(buses)) != len(buses):
                raise Unparsed("c%d %s: a bus is split along the edge" % (core, group))
            order = ", ".join(buses)
            if orders.setdefault(group, order) != order:
                raise Unparsed("c%d %s: pin order differs from the other cores" % (core, group))
            positions = [pin["along"] for pin in pins]
            rows.append((edges.pop(), positions[0], "c%d %s" % (core, group), len(pins),
                         ", ".join(sorted({pin["layer"] for pin in pins})),
                         um(positions[0], units), um(positions[-1], units), pitch(positions, units)))
    rows.sort(key=lambda row: (row[0] != "north", row[1]))
    slices = table(("Group", "Edge", "Pins", "Layers", "West end (um)", "East end (um)", "Pitch (um)"),
                   [(row[2], row[0], row[3], row[4], row[5], row[6], row[7]) for row in rows])
    order = table(("Group", "Buses from west to east, bits ascending"),
                  [(group, orders[group]) for group in CORE_GROUPS])
    return slices, order


def side_table(pins, units, edge):
    pins = sorted(pins, key=lambda pin: pin["along"])
    widths = defaultdict(int)
    for pin in pins:
        widths[bus_of(pin["name"])[0]] += 1

    # Consecutive pins of one group, then consecutive scan chains
    runs = []
    for pin in pins:
        key = side_key(pin["name"])
        if runs and runs[-1]["key"] == key:
            runs[-1]["pins"].append(pin)
        else:
            runs.append({"key": key, "pins": [pin]})
    merged = []
    for run in runs:
        group, chain = run["key"]
        last = merged[-1] if merged else None
        if group == "scan" and last and last["chains"] and last["chains"][-1] == chain - 1:
            last["chains"].append(chain)
            last["pins"].extend(run["pins"])
        else:
            merged.append({"key": run["key"], "pins": list(run["pins"]),
                           "chains": [chain] if group == "scan" else []})

    forward = "south to north" if edge in ("west", "east") else "west to east"
    rows = []
    for run in merged:
        group, chain = run["key"]
        positions = [pin["along"] for pin in run["pins"]]
        layers = ", ".join(sorted({pin["layer"] for pin in run["pins"]}))
        if group == "scan":
            chains = run["chains"]
            first_ports = [pin["along"] for pin in run["pins"] if pin["name"].startswith("scan_in")]
            if len(chains) == 1:
                name = "scan chain %d" % chains[0]
            else:
                name = "scan chains %d to %d" % (chains[0], chains[-1])
            order = "scan_in, scan_out" + (" of each chain" if len(chains) > 1 else "")
            spacing = pitch(first_ports, units) if len(chains) > 1 else "-"
        elif len(run["pins"]) == 1:
            name, order, spacing = group, "-", "-"
        else:
            prefix = [key for key, value in SIDE_GROUPS.items() if value == group]
            strip = prefix[0] if prefix else ""
            name = group
            order = run_text(bus_runs(run["pins"], strip), {bus[len(strip):]: count for bus, count in widths.items()})
            spacing = pitch(positions, units)
        rows.append((name, len(run["pins"]), layers, um(positions[0], units),
                     um(positions[-1], units), spacing, order))
    low, high = ("South end", "North end") if edge in ("west", "east") else ("West end", "East end")
    text = table(("Group", "Pins", "Layers", low + " (um)", high + " (um)", "Pitch (um)",
                  "Order, " + forward), rows)
    return text


def supply_table(supply_pins, die, units):
    rows = []
    notes = []
    for pin in sorted(supply_pins, key=lambda pin: pin["name"]):
        straps = sorted(shape for shape in pin["shapes"] if shape[0] == "M9")
        if not straps:
            raise Unparsed("supply pin %s has no M9 strap" % pin["name"])
        centres = [(shape[1] + shape[3]) // 2 for shape in straps]
        widths = {shape[3] - shape[1] for shape in straps}
        spans = {(shape[2], shape[4]) for shape in straps}
        if len(widths) != 1 or len(spans) != 1:
            raise Unparsed("supply pin %s: M9 straps differ in width or length" % pin["name"])
        span = spans.pop()
        rows.append((pin["name"], "M9", len(straps), um(widths.pop(), units),
                     um(centres[0], units), um(centres[-1], units), pitch(centres, units),
                     "%s to %s" % (um(span[0], units), um(span[1], units))))
        others = defaultdict(lambda: [0, set()])
        for shape in pin["shapes"]:
            if shape[0] != "M9":
                others[shape[0]][0] += 1
                others[shape[0]][1].update(edges_touched(shape, die))
        for layer in sorted(others):
            count, edges = others[layer]
            where = " and ".join(sorted(edges)) + " edges" if edges else "inside the die"
            notes.append("%s also has %d short %s pin shapes on the %s." % (pin["name"], count, layer, where))
    text = table(("Net", "Layer", "Straps", "Width (um)", "West centre (um)", "East centre (um)",
                  "Pitch (um)", "Span in y (um)"), rows)
    return text, notes


def pin_sizes(signal_pins, units):
    sizes = defaultdict(int)
    for pin in signal_pins:
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        across, along = (x1 - x0, y1 - y0) if pin["edge"] in ("north", "south") else (y1 - y0, x1 - x0)
        sizes[(layer, across, along)] += 1
    rows = [(layer, um(across, units), um(along, units), "{:,}".format(count))
            for (layer, across, along), count in sorted(sizes.items())]
    return table(("Layer", "Width (um)", "Depth (um)", "Pins"), rows)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin tables of a DEF, as RST")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="folder for signal_pins.rst and supply_pins.rst")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_pins(arguments.def_path)
        signal = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        supply = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        if not signal or not supply:
            raise Unparsed("no signal or no supply pins")
        for pin in signal:
            place_signal(pin, die)

        core = [pin for pin in signal if CORE_PATTERN.match(pin["name"])]
        side = defaultdict(list)
        for pin in signal:
            if not CORE_PATTERN.match(pin["name"]):
                side[pin["edge"]].append(pin)
        if not core:
            raise Unparsed("no core port pins")
        slices, order = core_tables(core, units)
        straps, notes = supply_table(supply, die, units)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        sys.exit("pin_table: %s" % error)

    counts = defaultdict(int)
    for pin in signal:
        counts[pin["edge"]] += 1
    edge_counts = ["{:,} on the {} edge".format(counts[edge], edge)
                   for edge in ("north", "south", "west", "east") if counts[edge]]
    if len(edge_counts) > 1:
        edge_counts[-1] = "and " + edge_counts[-1]
    edge_counts = ", ".join(edge_counts)
    source = os.path.relpath(arguments.def_path)
    banner = ".. Generated by scripts/pin_table.py from %s. Edit the generator, not this text." % source

    signal_parts = [
        banner,
        "",
        textwrap.fill("The layout has {:,} signal pins, {}. The pin groups of the core slices are "
                      "listed below.".format(len(signal), edge_counts), 100),
        "",
        slices,
        "",
        "Inside each group the buses follow the order below, the same in every slice.",
        "",
        order,
    ]
    for edge in ("west", "east", "north", "south"):
        if side.get(edge):
            signal_parts += ["", "The pins of the %s edge are listed below." % edge, "",
                             side_table(side[edge], units, edge)]
    signal_parts += ["", "The signal pin shapes are listed below by layer.", "", pin_sizes(signal, units)]

    supply_parts = [banner, "", "The supply straps on M9 are listed below.", "", straps]
    if notes:
        supply_parts += ["", textwrap.fill(" ".join(notes), 100)]

    os.makedirs(arguments.out, exist_ok=True)
    for name, parts in (("signal_pins.rst", signal_parts), ("supply_pins.rst", supply_parts)):
        with open(os.path.join(arguments.out, name), "w") as file:
            file.write("\n".join(parts) + "\n")
    print("pin_table: %d pins from %s to %s" % (len(pins), source, arguments.out))


if __name__ == "__main__":
    main()
