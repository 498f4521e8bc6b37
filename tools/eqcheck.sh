#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eqcheck.sh
# eqcheck of a flow netlist against the RTL
# ----------------------------------------------------------------------

set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: eqcheck.sh NETLIST FOLDER" >&2
  exit 2
fi
netlist=$1

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with the inputs one level below
mkdir -p "$2"
work=$(realpath "$2")
inputs=$work/in
rm -rf "$inputs" "$work/report.json"
mkdir -p "$inputs"

libs=()
lib_list=""
for lib in $EQ_LIBS; do
  libs+=(--lib "$(realpath "$lib")")
  lib_list="$lib_list, '$(realpath "$lib")'"
done
parameters=()
for assignment in $EQ_PARAMETERS; do
  parameters+=(-G "$assignment")
done
removed=()
for port in $EQ_REMOVED_PORTS; do
  removed+=(--remove-port "$port")
done

# ----------------------------------------------------------------------
# Reference and netlist, both without the scan outputs
# ----------------------------------------------------------------------

gatesyn ref --top "$EQ_TOP" "${libs[@]}" "${parameters[@]}" "${removed[@]}" \
  --threads "$EQ_THREADS" --findings "$inputs/ref.found" -o "$inputs/ref.v" $EQ_FILES

python3 tools/remove_ports.py "$EQ_TOP" "$netlist" "$inputs/netlist.v" $EQ_REMOVED_PORTS

cp -r "$(realpath "$EQ_STAGES")" "$inputs/stages"

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

# An x of the reference may take any value where the findings name one
golden_x=free
if grep -Eqw '^(x|undriven|full_case|parallel_case)' "$inputs/ref.found"; then
  golden_x=dont_care
fi

clocks=""
for clock in $EQ_CLOCKS; do
  clocks="$clocks, '$clock'"
done
constants=""
for constant in $EQ_CONSTANTS; do
  constants="$constants, ${constant%%:*}: ${constant#*:}"
done
resets=""
for reset in $EQ_RESETS; do
  resets="$resets, ${reset%%:*}: ${reset#*:}"
done

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${lib_list#, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks#, }]
constants: {${constants#, }}
reset: {${resets#, }}
reset_cycles: $EQ_RESET_CYCLES
control_rule: off
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL_S
report_json: 'report.json'
log_file: 'job.log'
EOF

# ----------------------------------------------------------------------
# Proof, which passes only with exit code 0
# ----------------------------------------------------------------------

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "eqcheck: equivalent" ;;
  1) echo "eqcheck: not equivalent, see $work/report.json" ;;
  2) echo "eqcheck: no answer within the budget" ;;
  *) echo "eqcheck: refused or could not run (exit $status)" ;;
esac
exit $status
