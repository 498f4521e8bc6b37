# ----------------------------------------------------------------------
# synth.tcl
# gatesyn script of the dsmem block
# ----------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Standard cells first, since the first library sets the units
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Registers keep their RTL names and values, so that equivalence and the
# floorplan scripts find them by hierarchical name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay as groups of cells for the counts by unit; logic is still
# optimised across their borders and the netlist is written flat
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are ideal here and the tree adds nothing to the port paths
set_clock_latency 0 [all_clocks]

# Clock gates of the RTL stay, enabled or not
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# High effort also builds at medium and keeps the better: 110,685 against
# 113,709 cells on the same RTL, and a later estimated path
synthesize -effort high -stages $out_dir/stages

report_results                 > $out_dir/results.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_checks -path_count 20   > $out_dir/timing.rpt
report_cell_usage              > $out_dir/cells.rpt
report_memories                > $out_dir/memories.rpt
report_check_types -violators  > $out_dir/electrical.rpt

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
