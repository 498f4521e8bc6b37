#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation of a layout netlist in poppy
# ----------------------------------------------------------------------

set -u -o pipefail

usage="usage: scan_shift.sh --netlist FILE --chains FILE --cells DIR --macros 'FILES'
                     --out DIR [--edit FILE] [--threads N] [--seed N]"

netlist=""
chains=""
cells=""
macros=""
out=""
edit=""
threads=4
seed=1

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --chains)  chains="$2";  shift 2 ;;
    --cells)   cells="$2";   shift 2 ;;
    --macros)  macros="$2";  shift 2 ;;
    --out)     out="$2";     shift 2 ;;
    --edit)    edit="$2";    shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    --seed)    seed="$2";    shift 2 ;;
    *) echo "$usage" >&2; echo "SCAN SHIFT FAIL: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

[ -n "$out" ] || fail "no output folder given"
for input in "$netlist" "$chains"; do
  [ -n "$input" ] && [ -s "$input" ] || fail "missing input '${input}'"
done
[ -d "$cells" ] || fail "missing cell model folder '${cells}'"
[ -z "$edit" ] || [ -s "$edit" ] || fail "missing edit file '${edit}'"
for model in $macros; do
  [ -s "$model" ] || fail "missing macro model '${model}'"
done

here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
rm -f "$out/dsmem_scan_chains.sv" "$out/files.f" "$out/netlist.v" "$out/inputs.log" "$out/sim.log"

# ----------------------------------------------------------------------
# Chain table, netlist copy and file list
# ----------------------------------------------------------------------

# The chain list is checked against the netlist: every flop listed once,
# present, and a scan flop of the kit, which has QN only, and every scan
# flop of the netlist listed. An edit file
# (a test input) first changes a copy of the chain list or of the netlist.
python3 - "$netlist" "$chains" "$cells" "$out" "$edit" <<'PYTHON' | tee "$out/inputs.log"
import glob
import os
import re
import sys

netlist_path, chains_path, cells, out, edit_path = sys.argv[1:6]


def stop(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


# Chain list: "chain INDEX CLOCK LENGTH scan_in[INDEX] scan_out[INDEX]"
# followed by one flop name a line, with Tcl escapes
chains = []
with open(chains_path) as chain_file:
    for number, line in enumerate(chain_file, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if fields[0] == "chain":
            if len(fields) != 6 or not fields[1].isdigit() or not fields[3].isdigit():
                stop(f"{chains_path}:{number}: unparsable chain line")
            index = int(fields[1])
            if index != len(chains):
                stop(f"{chains_path}:{number}: chain {index} out of order")
            if fields[4] != f"scan_in[{index}]" or fields[5] != f"scan_out[{index}]":
                stop(f"{chains_path}:{number}: chain {index} names ports {fields[4]} and {fields[5]}")
            chains.append({"clock": fields[2], "length": int(fields[3]), "flops": []})
        elif len(fields) == 1 and chains:
            chains[-1]["flops"].append(fields[0].replace("\\", ""))
        else:
            stop(f"{chains_path}:{number}: unparsable line")
if not chains:
    stop(f"{chains_path}: no chain")

seen = set()
for index, chain in enumerate(chains):
    if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
        stop(f"chain {index}: length {chain['length']} but {len(chain['flops'])} flops listed")
    for flop in chain["flops"]:
        if flop in seen:
            stop(f"chain {index}: {flop} listed twice")
        seen.add(flop)

with open(netlist_path) as netlist_file:
    netlist = netlist_file.read()

instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
masters = {}
starts = {}


def index_instances():
    for match in instance_pattern.finditer(netlist):
        name = match.group(2).lstrip("\\")
        masters[name] = match.group(1)
        starts[name] = match.start()


index_instances()

width = re.search(r"output\s*\[(\d+):0\]\s*scan_out\s*;", netlist)
if not width:
    stop(f"{netlist_path}: no scan_out bus")
if int(width.group(1)) + 1 != len(chains):
    stop(f"{len(chains)} chains listed for {int(width.group(1)) + 1} scan outputs")

scan_flop = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
for index, chain in enumerate(chains):
    for flop in chain["flops"]:
        if flop not in masters:
            stop(f"chain {index}: {flop} is not in the netlist")
        if not scan_flop.match(masters[flop]):
            stop(f"chain {index}: {flop} is a {masters[flop]}, not a scan flop with QN")
unlisted = sorted(name for name, master in masters.items() if scan_flop.match(master) and name not in seen)
if unlisted:
    stop(f"{len(unlisted)} scan flops of the netlist in no chain, such as {unlisted[0]}")


# Edits of the test inputs: "swap CHAIN POSITION POSITION" exchanges two
# flops of the chain list; "bypass CHAIN POSITION" feeds the next flop's
# SI from this flop's SI net in the netlist, so the flop drops out
def scan_input(name):
    start = starts[name]
    end = netlist.index(";", start)
    match = re.search(r"\.SI\(\s*(\\\S+ |[A-Za-z_][\w.]*(?:\s*\[\d+\])?)\s*\)", netlist[start:end])
    if not match:
        stop(f"{name} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


if edit_path:
    with open(edit_path) as edit_file:
        for number, line in enumerate(edit_file, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            try:
                values = [int(value) for value in fields[1:]]
                chain = chains[values[0]]
                if fields[0] == "swap" and len(values) == 3:
                    first, second = values[1], values[2]
                    flops = chain["flops"]
                    flops[first], flops[second] = flops[second], flops[first]
                    print(f"scan_shift: edit: chain {values[0]} positions {first} and {second} swapped in the chain list")
                elif fields[0] == "bypass" and len(values) == 2:
                    position = values[1]
                    source = scan_input(chain["flops"][position])[2]
                    begin, end, old = scan_input(chain["flops"][position + 1])
                    netlist = netlist[:begin] + source + netlist[end:]
                    index_instances()
                    print(f"scan_shift: edit: chain {values[0]} flop {position} bypassed in the netlist, "
                          f"SI of flop {position + 1} moved from {old.strip()} to {source.strip()}")
                else:
                    raise ValueError
            except (ValueError, IndexError):
                stop(f"{edit_path}:{number}: unusable edit")

# The kit's models are of the RVT cells, and the other flavours have the
# same function, so a copy of the netlist names the RVT cells
with open(os.path.join(out, "netlist.v"), "w") as netlist_file:
    netlist_file.write(re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", netlist))

# Chain table for the testbench
lines = [
    "// Written by scan_shift.sh from " + chains_path,
    "",
    "module dsmem_scan_chains;",
    "",
    f"  localparam int CHAINS  = {len(chains)};",
    f"  localparam int LONGEST = {max(chain['length'] for chain in chains)};",
    "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
    "  localparam string CLOCK [CHAINS] = '{" + ", ".join(f'"{chain["clock"]}"' for chain in chains) + "};",
    "",
    "  wire   [LONGEST-1:0] flop_qn   [CHAINS];",
    "  string               flop_names [CHAINS][LONGEST];",
    "",
]
for index, chain in enumerate(chains):
    for position, flop in enumerate(chain["flops"]):
        lines.append(f"  assign flop_qn[{index}][{position}] = dsmem_scan_tb.dut.\\{flop} .QN;")
lines.append("")
lines.append("  initial begin")
for index, chain in enumerate(chains):
    for position, flop in enumerate(chain["flops"]):
        name = flop.replace("\\", "\\\\").replace('"', '\\"')
        lines.append(f'    flop_names[{index}][{position}] = "{name}";')
lines += [
    "  end",
    "",
    "  function automatic int chain_count();",
    "    return CHAINS;",
    "  endfunction",
    "",
    "  function automatic int chain_length(input int chain);",
    "    return LENGTH[chain];",
    "  endfunction",
    "",
    "  function automatic string chain_clock(input int chain);",
    "    return CLOCK[chain];",
    "  endfunction",
    "",
    "  function automatic logic flop_output(input int chain, input int position);",
    "    return flop_qn[chain][position];",
    "  endfunction",
    "",
    "  function automatic string flop_name(input int chain, input int position);",
    "    return flop_names[chain][position];",
    "  endfunction",
    "",
    "endmodule",
]
with open(os.path.join(out, "dsmem_scan_chains.sv"), "w") as table:
    table.write("\n".join(lines) + "\n")

print(f"scan_shift: {len(chains)} chains, {len(seen)} flops, netlist {netlist_path}")

# The kit's dff.v redefines flops of the model files and is left out
model_files = sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*.v"))) + [os.path.join(cells, "empty.v")]
if not all(os.path.isfile(model_file) for model_file in model_files) or len(model_files) < 2:
    stop(f"{cells}: cell models missing")
with open(os.path.join(out, "files.f"), "w") as files:
    for model_file in model_files:
        files.write(model_file + "\n")
    files.write(os.path.join(out, "netlist.v") + "\n")
    files.write(os.path.join(out, "dsmem_scan_chains.sv") + "\n")
PYTHON
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "$(tail -1 "$out/inputs.log" | sed 's/^scan_shift: //')"

for model in $macros; do
  echo "$model" >> "$out/files.f"
done
echo "$here/tb/dsmem_scan_tb.sv" >> "$out/files.f"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# Zero-delay run from X: the kit's specify blocks are left out
echo "scan_shift: poppy, log in $out/sim.log"
poppy sim -f "$out/files.f" --top dsmem_scan_tb --seed "$seed" -nospecify \
  --threads "$threads" --build-threads "$threads" > "$out/sim.log" 2>&1
status=$?

grep -E '^chain +[0-9]+ ' "$out/sim.log"
grep -E '^(ERROR|error)' "$out/sim.log" | head -20
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/sim.log" | tail -1)
if [ $status -eq 0 ] && [[ "$verdict" == "SCAN SHIFT PASS"* ]]; then
  echo "$verdict"
  exit 0
fi
[ -n "$verdict" ] || verdict="SCAN SHIFT FAIL: the simulation ended without a verdict (exit $status)"
[[ "$verdict" == "SCAN SHIFT FAIL"* ]] || verdict="SCAN SHIFT FAIL: simulator exit $status after '$verdict'"
echo "$verdict"
exit 1
