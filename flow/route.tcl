# ----------------------------------------------------------------------
# route.tcl
# Global route, repair, detailed route and extracted timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
foreach part {padding reports scan_tree} {
  source [file join $flow_dir $part.tcl]
}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

set trunk_layers          M6-M7

# Detailed routing starts only on a global route without overflow whose
# setup and hold misses stay within these bounds (ps)
set route_setup_bound     -20
set route_hold_bound      -5

set route_setup_margin    5
set route_hold_margin     10
set route_end_iterations  64
set route_rules           [file join $::env(PLATFORM_DIR) rcx_patterns.rules]

# The constraints see the built tree from here on
set ::clock_tree_built 1
flow_read_design
set block [flow_block]
set_routing_layers -signal $route_signal_layers -clock $trunk_layers

# Both modes, each at both corners, as after the tree
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
set route_scenes {slow fast shift_slow shift_fast}

# Violations in the router's report, one block each with its box
proc route_violations {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*bbox\s*=} $line]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}

# Whole-stage figures in ns for the stage's figures file
proc route_figures {prefix} {
  foreach scene $::route_scenes {
    foreach check {max min} {
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      set worst [expr {[worst_slack -$check -scene $scene] * 1e-3}]
      set total [expr {[total_negative_slack -$check -scene $scene] * 1e-3}]
      flow_figure ${prefix}_${kind}_wns_${scene}_ns [format %.3f [expr {min(0.0, $worst)}]]
      flow_figure ${prefix}_${kind}_tns_${scene}_ns [format %.3f $total]
    }
  }
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# An overflow stops the stage here, with the route kept for a look
proc route_global {report} {
  if {[catch {global_route -congestion_report_file $report -verbose} message]} {
    set base [file join $::stage_dir $::design]_global
    write_db  $base.odb
    write_def $base.def
    error "global route overflows: $message"
  }
}
route_global [file join $stage_dir congestion.rpt]

estimate_parasitics -global_routing
route_figures global

# ----------------------------------------------------------------------
# Repair on the global route
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
flow_repair_hold $route_hold_margin
padding_apply
detailed_placement
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion_repaired.rpt]
check_placement -verbose

estimate_parasitics -global_routing
route_figures repaired

set base [file join $stage_dir $design]_global
write_db  $base.odb
write_def $base.def

set setup_miss 0.0
set hold_miss  0.0
foreach scene $route_scenes {
  set setup_miss [expr {min($setup_miss, [worst_slack -max -scene $scene])}]
  set hold_miss  [expr {min($hold_miss, [worst_slack -min -scene $scene])}]
}
if {$setup_miss < $route_setup_bound || $hold_miss < $route_hold_bound} {
  error "global route misses timing (setup [format %.1f $setup_miss] ps, hold [format %.1f $hold_miss] ps)"
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# Diodes only where the kit has antenna rules; ASAP7 has none
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
flow_figure antenna_rules $antenna_rules
if {$antenna_rules} {
  repair_antennas
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set drc_report [file join $stage_dir drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iterations -verbose 1

flow_figure router_violations [route_violations $drc_report]

# The database and DEF come first, since extraction drops the router's
# patches from the session
flow_write_stage

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $route_rules
write_spef [file join $stage_dir $design.spef]
read_spef [file join $stage_dir $design.spef]

route_figures routed
report_stage_timing
report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > [file join $stage_dir hold_slow.rpt]
report_checks -path_delay max -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > [file join $stage_dir setup_fast.rpt]
report_clock_skew -clock clk -corner slow > [file join $stage_dir skew.rpt]
report_clock_latency -clock clk -corner slow >> [file join $stage_dir skew.rpt]
