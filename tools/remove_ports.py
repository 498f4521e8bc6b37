#!/usr/bin/env python3
# ----------------------------------------------------------------------
# remove_ports.py
# Turns output ports of a netlist's top into wires
# ----------------------------------------------------------------------

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py TOP INPUT OUTPUT PORT..")
    top, source, target = sys.argv[1:4]
    ports = set(sys.argv[4:])

    with open(source) as handle:
        text = handle.read()

    header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_ports.py: no module {top} in {source}")

    # Port list
    names = [name.strip() for name in match.group(2).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports.py: {top} has no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    start = match.start(2)
    end_module = text.find("endmodule", match.end())
    body = text[match.end():end_module]

    # Declarations, kept as wires unless the netlist declares the wire too
    for port in ports:
        name = r"\\?" + re.escape(port) + r"(?=[\s;])"
        output = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"(\s*;)", re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;", re.M)
        replacement = "" if wire.search(body) else r"\1wire\2" + port + r"\3"
        body, count = output.subn(replacement, body)
        if count != 1:
            sys.exit(f"remove_ports.py: no single output declaration of {port}")

    with open(target, "w") as handle:
        handle.write(text[:start] + kept + text[match.end(2):match.end()] + body + text[end_module:])


if __name__ == "__main__":
    main()
