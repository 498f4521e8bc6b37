#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_check.sh
# Four-state reset run of the RTL or a netlist in poppy
# ----------------------------------------------------------------------

set -u -o pipefail

usage="usage: reset_check.sh (--rtl 'FILES' | --netlist FILE) --cells DIR --macros 'FILES'
                      --out DIR [--patch FILE] [--threads N] [--seed N]"

rtl=""
netlist=""
cells=""
macros=""
out=""
patch_file=""
threads=4
seed=1

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)     rtl="$2";        shift 2 ;;
    --netlist) netlist="$2";    shift 2 ;;
    --cells)   cells="$2";      shift 2 ;;
    --macros)  macros="$2";     shift 2 ;;
    --out)     out="$2";        shift 2 ;;
    --patch)   patch_file="$2"; shift 2 ;;
    --threads) threads="$2";    shift 2 ;;
    --seed)    seed="$2";       shift 2 ;;
    *) echo "$usage" >&2; echo "RESET CHECK FAIL: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "RESET CHECK FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

[ -n "$out" ] || fail "no output folder given"
if { [ -n "$rtl" ] && [ -n "$netlist" ]; } || { [ -z "$rtl" ] && [ -z "$netlist" ]; }; then
  fail "give either --rtl or --netlist"
fi
[ -z "$netlist" ] || [ -s "$netlist" ] || fail "missing netlist '${netlist}'"
[ -z "$patch_file" ] || [ -n "$rtl" ] || fail "a patch applies to the RTL only"
[ -z "$patch_file" ] || [ -s "$patch_file" ] || fail "missing patch '${patch_file}'"
[ -d "$cells" ] || fail "missing cell model folder '${cells}'"
for file in $rtl $macros; do
  [ -s "$file" ] || fail "missing input '${file}'"
done

here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
rm -rf "$out/files.f" "$out/netlist.v" "$out/sim.log" "$out/patched"

# The kit's dff.v redefines flops of the model files and is left out.
# The RTL needs the models for its clock gate cells.
models=$(ls "$cells"/asap7sc7p5t_*.v 2>/dev/null)
[ -n "$models" ] && [ -s "$cells/empty.v" ] || fail "no cell models in '${cells}'"
printf '%s\n' $models "$cells/empty.v" > "$out/files.f"

# ----------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------

# A patch (a test input) changes copies of the RTL files, never the files
if [ -n "$rtl" ]; then
  sources="$rtl"
  if [ -n "$patch_file" ]; then
    mkdir -p "$out/patched"
    for file in $rtl; do
      mkdir -p "$out/patched/$(dirname "$file")"
      cp "$file" "$out/patched/$file"
    done
    patch -p1 -d "$out/patched" < "$patch_file" || fail "patch '${patch_file}' does not apply"
    sources=$(for file in $rtl; do echo "$out/patched/$file"; done)
  fi
  printf '%s\n' $sources >> "$out/files.f"
fi

# The kit's models are of the RVT cells, and the other flavours have the
# same function, so a copy of the netlist names the RVT cells
if [ -n "$netlist" ]; then
  sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /g' "$netlist" > "$out/netlist.v" || fail "cannot copy '${netlist}'"
  echo "$out/netlist.v" >> "$out/files.f"
fi

printf '%s\n' $macros "$here/tb/dsmem_reset_tb.sv" >> "$out/files.f"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# Every register starts unknown; a netlist runs with zero delays
echo "reset_check: poppy on ${netlist:-the RTL${patch_file:+ with $patch_file}}, log in $out/sim.log"
poppy sim -f "$out/files.f" --top dsmem_reset_tb --seed "$seed" -nospecify \
  --threads "$threads" --build-threads "$threads" > "$out/sim.log" 2>&1
status=$?

grep -E '^(ERROR|error)' "$out/sim.log" | head -20
verdict=$(grep -E '^RESET CHECK (PASS|FAIL)' "$out/sim.log" | tail -1)
if [ $status -eq 0 ] && [[ "$verdict" == "RESET CHECK PASS"* ]]; then
  echo "$verdict"
  exit 0
fi
[ -n "$verdict" ] || verdict="RESET CHECK FAIL: the simulation ended without a verdict (exit $status)"
[[ "$verdict" == "RESET CHECK FAIL"* ]] || verdict="RESET CHECK FAIL: simulator exit $status after '$verdict'"
echo "$verdict"
exit 1
