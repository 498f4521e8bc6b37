#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_netlist.py
# The hand-off netlists against the final layout's DEF
# ----------------------------------------------------------------------
"""Compares a written Verilog netlist with the DEF of the same layout.

The sign-off's LVS traces the GDS to the cell pins of the layout. This check
closes the step from the layout to the netlists that the cluster receives:
the ports, every instance and its cell, every signal connection of every
instance pin, and, for the physical netlist, the supply pins of every
instance. A name is compared without its escapes. Cells whose names match
--leave-out are expected in the DEF only (the plain fillers, and for the
functional netlist the taps and decaps too).

Each check prints a PASS or FAIL line; the exit status is 1 on any failure
or on a line of either file that cannot be read.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter

SUPPLIES = ("VDD", "VSS")


def plain(name):
    """A name without its escapes, as both files spell it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def section(text, name):
    start = re.search(r"^%s \d+ ;\s*$" % name, text, re.M)
    end = re.search(r"^END %s\s*$" % name, text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError("DEF has no %s section" % name)
    return text[start.end():end.start()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M):
        cells[plain(match.group(1))] = match.group(2)
    pins = set()
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)", section(text, "PINS"), re.M):
        pins.add(plain(match.group(1)))
    connections = {}
    port_nets = {}
    nets = section(text, "NETS")
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", nets, re.M):
        net = plain(match.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if instance == "PIN":
                port_nets[plain(pin)] = net
            else:
                connections[(plain(instance), plain(pin))] = net
    return cells, pins, connections, port_nets


# An instance: cell name, instance name and its connection list
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0",
            "supply1"}


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        raise ValueError("%s has no module header" % path)
    body = text[header.end():]
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(.*?);",
                                              body, re.M | re.S):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(bit) for bit in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add("%s[%d]" % (name, bit))
            else:
                ports.add(name)
    if re.search(r"^\s*assign\s", body, re.M):
        raise ValueError("%s holds assign statements, which this check does not follow" % path)
    cells = {}
    connections = {}
    for match in INSTANCE.finditer(body):
        cell, instance, pins = match.group(1), plain(match.group(2)), match.group(3)
        if cell in KEYWORDS:
            continue
        if instance in cells:
            raise ValueError("instance %s appears twice" % instance)
        cells[instance] = cell
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [plain(part) for part in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if bit:
                        connections[(instance, "%s[%d]" % (pin, len(bits) - 1 - index))] = bit
            else:
                connections[(instance, pin)] = plain(net)
    # Every instance of the body must have been read: count the lines that
    # open an instance
    opened = sum(1 for line in body.splitlines()
                 if re.match(r"^ [A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
                 and line.split()[0] not in KEYWORDS)
    if opened != len(cells):
        raise ValueError("%s: %d instance lines, %d instances read" % (path, opened, len(cells)))
    return ports, cells, connections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kind", choices=("physical", "functional"), required=True)
    parser.add_argument("--leave-out", nargs="*", default=[],
                        help="cell name patterns expected in the DEF only")
    args = parser.parse_args()

    failures = 0

    def result(name, passed, detail):
        nonlocal failures
        print("%-5s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        failures += 0 if passed else 1

    try:
        def_cells, def_pins, def_connections, port_nets = read_def(args.def_path)
        ports, cells, connections = read_verilog(args.netlist)
    except (OSError, ValueError) as error:
        result("inputs", False, str(error))
        return 1
    print("check_netlist: %s netlist %s against %s" % (args.kind, args.netlist, args.def_path))

    def left_out(cell):
        return any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.leave_out)

    # Ports
    supply_ports = {port for port in ports if port in SUPPLIES}
    signal_ports = ports - supply_ports
    def_signal_pins = def_pins - set(SUPPLIES)
    missing = sorted(def_signal_pins - signal_ports)
    extra = sorted(signal_ports - def_signal_pins)
    detail = "%d signal ports" % len(signal_ports)
    if args.kind == "physical":
        detail += ", supply ports %s" % (" and ".join(sorted(supply_ports)) or "none")
    passed = not missing and not extra and (args.kind == "functional" or supply_ports == set(SUPPLIES))
    result("ports", passed, detail + (", missing %s" % missing[:5] if missing else "")
           + (", not in the layout %s" % extra[:5] if extra else ""))

    # Instances and their cells
    expected = {name: cell for name, cell in def_cells.items() if not left_out(cell)}
    missing = sorted(set(expected) - set(cells))
    extra = sorted(set(cells) - set(expected))
    other = sorted(name for name in set(cells) & set(expected) if cells[name] != expected[name])
    kinds = Counter(cell.split("_ASAP7")[0] for cell in cells.values())
    result("instances", not missing and not extra and not other,
           "%d of the layout's %d, %d left out as %s; missing %d, extra %d, other cell %d%s"
           % (len(cells), len(def_cells), len(def_cells) - len(expected), " ".join(args.leave_out) or "none",
              len(missing), len(extra), len(other),
              "; e.g. %s" % (missing + extra + other)[:3] if missing or extra or other else ""))

    # Signal connections, both ways
    signal = {key: net for key, net in connections.items() if key[1] not in SUPPLIES}
    layout = {key: net for key, net in def_connections.items() if key[0] in expected}
    wrong = sorted(key for key in set(signal) & set(layout) if signal[key] != layout[key])
    only_netlist = sorted(set(signal) - set(layout))
    only_layout = sorted(set(layout) - set(signal))
    examples = ["%s/%s: netlist %s, layout %s" % (key[0], key[1], signal.get(key), layout.get(key))
                for key in (wrong + only_netlist + only_layout)[:3]]
    result("connections", not wrong and not only_netlist and not only_layout,
           "%d instance pins; other net %d, netlist only %d, layout only %d%s"
           % (len(signal), len(wrong), len(only_netlist), len(only_layout),
              "; " + "; ".join(examples) if examples else ""))

    # Port nets: a net on a port carries the port's name in both files
    renamed = sorted(pin for pin, net in port_nets.items() if net != pin)
    result("port nets", not renamed,
           "%d ports on nets of their own name%s" % (len(port_nets) - len(renamed),
                                                     ", other names at %s" % renamed[:3] if renamed else ""))

    # Supplies of every instance
    if args.kind == "physical":
        bad = sorted(instance for instance in cells
                     if any(connections.get((instance, supply)) != supply for supply in SUPPLIES))
        result("supplies", not bad,
               "%d of %d instances with VDD on VDD and VSS on VSS%s; cells %s"
               % (len(cells) - len(bad), len(cells), ", not %s" % bad[:3] if bad else "",
                  ", ".join("%s %d" % item for item in sorted(kinds.items())
                            if item[0].startswith(("TAPCELL", "DECAP", "fakeregfile")))))
    else:
        supplied = sorted(key[0] for key in connections if key[1] in SUPPLIES)
        result("supplies", not supplied,
               "no supply pin in the functional netlist" if not supplied
               else "supply pins at %s" % supplied[:3])

    print("%d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
