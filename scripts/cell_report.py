#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_report.py
# Cell, flop and area counts of a flat netlist by unit
# ----------------------------------------------------------------------

import argparse
import collections
import gzip
import re
import sys

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    cells = {}
    starts = list(CELL_START.finditer(text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = AREA.search(body)
        if re.search(r"\bff\s*\(", body):
            kind = "flop"
        elif "clock_gating_integrated_cell" in body:
            kind = "clock gate"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        else:
            kind = "logic"
        cells[match.group(1)] = (float(area.group(1)) if area else 0.0, kind)
    return cells


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith(suffix):
            return name
    return "other"


# u_core[N].u_rob.x goes to u_core[N].u_rob, u_barrier.x to u_barrier and
# cells of the top itself to (top). Instances inside a per-core unit, such as
# u_core[N].u_target.u_alu, are counted again on their own rows.
def unit_of(instance):
    parts = instance.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(top)", None
    if parts[0].startswith("u_core[") and len(parts) > 2:
        unit = ".".join(parts[:2])
        inner = ".".join(parts[:3]) if len(parts) > 3 and parts[2].startswith("u_") else None
        return unit, inner
    return parts[0], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = {}
    for path in arguments.libs:
        library.update(read_liberty(path))
    for path in arguments.macro_libs:
        for name, (area, _) in read_liberty(path).items():
            library[name] = (area, "macro")

    units = collections.defaultdict(collections.Counter)
    inner_units = collections.defaultdict(collections.Counter)
    flavours = collections.Counter()
    unknown = collections.Counter()

    with open(arguments.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, instance = match.groups()
            if cell not in library:
                unknown[cell] += 1
                continue
            area, kind = library[cell]
            unit, inner = unit_of(instance)
            for table, key in ((units, unit), (inner_units, inner)):
                if key is None:
                    continue
                table[key]["area"] += area
                if kind == "macro":
                    table[key]["macros"] += 1
                else:
                    table[key]["cells"] += 1
                    table[key]["flops"] += kind == "flop"
                    table[key]["clock gates"] += kind == "clock gate"
            if kind != "macro":
                flavours[flavour(cell)] += 1

    if unknown:
        sys.exit("cell_report.py: cells without Liberty: " + ", ".join(sorted(unknown)))

    # Copies of one per-core unit are summed under u_core[*]
    kinds = collections.defaultdict(collections.Counter)
    for table in (units, inner_units):
        for unit, counts in table.items():
            kinds[re.sub(r"^u_core\[\d+\]", "u_core[*]", unit)].update(counts)
            kinds[re.sub(r"^u_core\[\d+\]", "u_core[*]", unit)]["copies"] += 1

    total = collections.Counter()
    for counts in units.values():
        total.update(counts)

    sys.stdout = open(arguments.output, "w")

    header = f"{'unit':34} {'copies':>6} {'cells':>8} {'flops':>8} {'gates':>6} {'macros':>6} {'area um2':>10} {'cells/copy':>10}"
    print(header)
    print("-" * len(header))
    for unit in sorted(kinds):
        counts = kinds[unit]
        print(f"{unit:34} {counts['copies']:6d} {counts['cells']:8d} {counts['flops']:8d} "
              f"{counts['clock gates']:6d} {counts['macros']:6d} {counts['area']:10.1f} "
              f"{counts['cells'] / counts['copies']:10.0f}")
    print("-" * len(header))
    print(f"{'total':34} {'':6} {total['cells']:8d} {total['flops']:8d} "
          f"{total['clock gates']:6d} {total['macros']:6d} {total['area']:10.1f}")
    print()

    cells = sum(flavours.values())
    print("Standard cells by threshold voltage:")
    for name in ("LVT", "RVT", "SLVT", "other"):
        if flavours[name]:
            print(f"  {name:6} {flavours[name]:8d} {100.0 * flavours[name] / cells:6.1f}%")


if __name__ == "__main__":
    main()
