# ----------------------------------------------------------------------
# eco.tcl
# Setup, hold and slew repair on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
foreach part {padding reports scan_tree} {
  source [file join $flow_dir $part.tcl]
}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

set trunk_layers         M6-M7
# The sign-off extracts its own parasitics and takes its own reference
# register for the port budgets, so hold is repaired up to a margin beyond
# the 3 ps by which the two differed at the fast corner in run r05
set eco_setup_margin     2
set eco_hold_margin      10
set eco_end_iterations   64
set eco_rules            [file join $::env(PLATFORM_DIR) rcx_patterns.rules]

set ::clock_tree_built 1
flow_read_design
set block [flow_block]
set_routing_layers -signal $route_signal_layers -clock $trunk_layers

# Both modes are timed here, each at both corners: in scan shift clk and
# pclk share the tester's edge, so the crossings are timed there too
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
set eco_scenes {slow fast shift_slow shift_fast}

# Parasitics of the routed wires, the same file for every scene. The
# database is written first, since extraction drops the router's patches
# from the session.
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::eco_rules
  set spef [file join $::stage_dir $name.spef]
  write_spef $spef
  read_spef $spef
}

# Ends and pins that miss in any scene
proc eco_misses {prefix} {
  set misses 0
  foreach scene $::eco_scenes {
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    flow_figure ${prefix}_setup_wns_${scene}_ns [format %.3f [expr {min(0.0, $setup) * 1e-3}]]
    flow_figure ${prefix}_setup_tns_${scene}_ns [format %.3f [expr {[total_negative_slack -max -scene $scene] * 1e-3}]]
    flow_figure ${prefix}_hold_wns_${scene}_ns  [format %.3f [expr {min(0.0, $hold) * 1e-3}]]
    flow_figure ${prefix}_hold_tns_${scene}_ns  [format %.3f [expr {[total_negative_slack -min -scene $scene] * 1e-3}]]
    if {$setup < 0 || $hold < $::eco_hold_margin} {
      set misses 1
    }
  }
  # Both modes hold scan_en constant; its tree is judged as if it switched
  unset_case_analysis [get_ports $::scan_enable_port]
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  set fans [sta::max_fanout_violation_count]
  set_case_analysis 0 [get_ports $::scan_enable_port]
  flow_figure ${prefix}_slew_misses   $slew
  flow_figure ${prefix}_load_misses   $load
  flow_figure ${prefix}_fanout_misses $fans
  return [expr {$misses || $slew + $load + $fans > 0}]
}

# Instances and the pins of every signal net, to find what a repair changed
proc eco_snapshot {} {
  set nets [dict create]
  foreach net [[flow_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# ----------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------

# A round repairs only the kinds of miss that it finds, and reroutes only
# the nets that it changed; the placer moves new and resized cells and
# the few neighbours that make room for them
proc eco_round {} {
  set block  [flow_block]
  set before [eco_snapshot]

  set setup 0
  set hold  0
  foreach scene $::eco_scenes {
    if {[worst_slack -max -scene $scene] < 0} {
      set setup 1
    }
    if {[worst_slack -min -scene $scene] < $::eco_hold_margin} {
      set hold 1
    }
  }
  unset_case_analysis [get_ports $::scan_enable_port]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                        + [sta::max_fanout_violation_count]}]

  remove_fillers
  global_route -start_incremental
  if {$electrical} {
    repair_design
  }
  set_case_analysis 0 [get_ports $::scan_enable_port]
  if {$setup} {
    repair_timing -setup -setup_margin $::eco_setup_margin
  }
  if {$hold} {
    flow_repair_hold $::eco_hold_margin
  }
  padding_apply
  detailed_placement
  check_placement -verbose

  # Nets whose pins were added, removed, resized or moved lose their wires
  set after    [eco_snapshot]
  set rerouted 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  flow_figure eco_nets_rerouted $rerouted

  global_route -end_incremental -congestion_report_file [file join $::stage_dir congestion.rpt]
  set report [file join $::stage_dir drc.rpt]
  detailed_route -output_drc $report -droute_end_iter $::eco_end_iterations -verbose 1

  # One block each with its box in the router's report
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
  flow_figure router_violations $count
}

# The route stage's own extraction times the input
set input_spef [file rootname $::env(STAGE_INPUT)].spef
read_spef $input_spef
if {[eco_misses before]} {
  eco_round
  flow_write_stage
  eco_extract $design
  eco_misses after
} else {
  flow_figure eco_nets_rerouted 0
  flow_write_stage
  file copy -force $input_spef [file join $stage_dir $design.spef]
}

report_stage_timing
