# ----------------------------------------------------------------------
# ir_probe.tcl
# Static IR drop estimate of a placed grid
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join $flow_dir grid.tcl]

# Supply, activity and the spacing of the source points on each M9 pin
set probe_volts       0.7
set probe_activity    0.1
set probe_source_step 2.0

flow_read_design

# A grid setting under trial, such as "set grid_m9_pitch 20.0", rebuilds
# the grid on the placed cells
if {[info exists ::env(PROBE_SETTINGS)] && $::env(PROBE_SETTINGS) ne ""} {
  foreach net_name {VDD VSS} {
    set net [[flow_block] findNet $net_name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  eval $::env(PROBE_SETTINGS)
  grid_build
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
set_power_activity -global -activity $::probe_activity
set_power_activity -input -activity $::probe_activity
estimate_parasitics -placement
report_power -corner slow

# ----------------------------------------------------------------------
# Sources on the M9 pins, as sign-off feeds the block
# ----------------------------------------------------------------------

proc probe_sources {net_name file_name} {
  set step [flow_dbu $::probe_source_step]
  set out  [open $file_name w]
  foreach strap [grid_shapes [[flow_block] findNet $net_name] M9] {
    lassign $strap x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
      puts $out [format "%.3f, %.3f, %.3f, %.3f" [flow_um $x] [flow_um $y] \
                   [flow_um [expr {$x1 - $x0}]] [expr {$net_name eq "VDD" ? $::probe_volts : 0.0}]]
    }
  }
  close $out
}

foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $::probe_volts : 0.0}] -corner slow
  probe_sources $net_name [file join $stage_dir $net_name.vsrc]
  analyze_power_grid -net $net_name -corner slow \
    -vsrc [file join $stage_dir $net_name.vsrc] \
    -voltage_file [file join $stage_dir $net_name.voltage.csv]
}
