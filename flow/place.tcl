# ----------------------------------------------------------------------
# place.tcl
# Global placement, scan chains, repair and detailed placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
foreach part {scan scan_tree padding} {
  source [file join $flow_dir $part.tcl]
}

flow_read_design

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

flow_figure padded_masters [padding_apply]

set options [list -timing_driven -density $place_density -random_seed $place_seed]
if {$place_routability} {
  lappend options -routability_driven
}
global_placement {*}$options

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

scan_stitch

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

padding_apply
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
source [file join $flow_dir reports.tcl]
report_stage_timing

flow_write_stage
