# ----------------------------------------------------------------------
# reports.tcl
# Timing reports of a stage at the slow corner
# ----------------------------------------------------------------------

# Output pins of the arbiters' grant logic: the cells both fed by the
# arbiters' registers and feeding them back. The netlist keeps the names
# of registers only, so the logic is found by its connections.
proc report_grant_pins {} {
  set registers [get_cells -quiet $::place_grant_registers]
  if {[llength $registers] == 0} {
    return {}
  }
  set outputs [get_pins -quiet -of_objects $registers -filter "direction == output"]
  set inputs  {}
  foreach pin [get_pins -quiet -of_objects $registers -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      lappend inputs $pin
    }
  }
  set fed [dict create]
  foreach cell [get_fanout -from $outputs -only_cells] {
    dict set fed [get_full_name $cell] 1
  }
  set pins {}
  foreach cell [get_fanin -to $inputs -only_cells] {
    set name [get_full_name $cell]
    if {$name ne "" && [dict exists $fed $name]
        && ![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
  }
  return $pins
}

# Worst and total negative slack of the ends of a path group, in ns
proc report_group_slack {group} {
  set worst ""
  set total 0.0
  set ends  0
  foreach path_end [find_timing_paths -path_group $group -path_delay max -corner slow \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    incr ends
  }
  if {$worst eq ""} {
    return [list none 0.0 0]
  }
  return [list [format %.3f $worst] [format %.3f $total] $ends]
}

# Worst slews at the loads and buffer inputs of the scan enable, slow
# corner, in ps. Both modes hold scan_en constant, so it switches for the
# reading.
proc report_scan_enable {} {
  lassign [scan_tree_network] nets cells loads
  unset_case_analysis [get_ports $::scan_enable_port]
  set slews {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend slews [list $name [get_property [get_pins $name] slew_max]]
      }
    }
  }
  set_case_analysis 0 [get_ports $::scan_enable_port]

  set slews  [lsort -real -decreasing -index 1 $slews]
  set handle [open [file join $::stage_dir scan_enable.rpt] w]
  puts $handle [format "%-64s %10s" "Pin of the scan enable" "Slew (ps)"]
  foreach item [lrange $slews 0 19] {
    puts $handle [format "%-64s %10.1f" {*}$item]
  }
  close $handle
  flow_figure scan_enable_cells [llength $cells]
  flow_figure scan_enable_worst_slew_ps [format %.1f [lindex $slews 0 1]]
  flow_figure scan_enable_worst_slew_pin [lindex $slews 0 0]
}

proc report_stage_timing {} {
  set dir $::stage_dir

  # The grant paths of both crossbars form their own group
  set pins [report_grant_pins]
  flow_figure grant_arbiter_pins [llength $pins]
  if {[llength $pins] > 0} {
    group_path -name grant -through $pins
  }

  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $dir/setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $dir/hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt

  set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  flow_figure setup_wns_ns [format %.3f [expr {min(0.0, $worst)}]]
  flow_figure setup_tns_ns [format %.3f $total]
  flow_figure setup_worst_slack_ns [format %.3f $worst]
  flow_figure hold_worst_slack_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]

  if {[llength $pins] > 0} {
    report_checks -path_delay max -corner slow -path_group grant -group_path_count 10 \
      -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      > $dir/grant.rpt
    lassign [report_group_slack grant] worst total ends
    flow_figure grant_worst_slack_ns $worst
    flow_figure grant_tns_ns $total
    flow_figure grant_endpoints $ends
  }

  set area 0.0
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  flow_figure cell_area_um2 [format %.1f [expr {$area / double([[flow_block] getDbUnitsPerMicron]) ** 2}]]
  flow_figure instances [llength [[flow_block] getInsts]]

  report_scan_enable
}
