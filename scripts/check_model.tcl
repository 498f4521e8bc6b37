# ----------------------------------------------------------------------
# check_model.tcl
# Liberty models against the block's own port timing
# ----------------------------------------------------------------------

# Environment: CHECK_SIDE (block or model), CHECK_CORNER (slow or fast),
# CHECK_DIR, CHECK_SDC, and for the block CHECK_DB and CHECK_SPEF, for the
# model CHECK_MODEL; SLOW_LIBS, FAST_LIBS and MACRO_LIBS as the flow sets
# them. The block side writes its slacks to CHECK_DIR, and the model side
# compares its own with them.

# Each arc is the worst slack through one port, with the budgets of the
# functional constraints counted from the clock port's edge. The model holds
# the clock tree's insertion delay inside its arcs, while the sign-off
# budgets count from the registers' mean clock arrival, so the mean-arrival
# reference is left out on both sides (::clock_tree_built stays unset while
# the constraints are read, and the clocks are then propagated).
#
# The wrapper keeps the constraints' derates, as the cluster keeps its own.
# The model's clock-to-output arcs are written without them, so that the
# cluster's cell derate on the block scales them as the block's own derates
# did, and its setup and hold arcs already hold them.
#
# Tolerance. The model interpolates its tables at the driven slews (13 to
# 25 ps, between index points 5 to 20 ps apart) and sees each port's net as a
# lumped pin capacitance. That left every arc below within 0.8 ps of the
# block. The tolerance of 3 ps leaves room for ports with steeper tables,
# and lies far below the smallest error of a model written without the
# derates (14 ps, hold at the fast corner).
set tolerance_ps 3.0

# name            port                 path  corner
set arcs {
  request_setup   c0_req_tag[0]        max   slow
  request_valid   c5_req_valid         max   slow
  response_out    c0_rsp_valid         max   slow
  smem_in_setup   c3_smem_rdata[5]     max   slow
  smem_out        c3_smem_rd_valid     max   slow
  apb_in_setup    apb_psel             max   slow
  apb_out         apb_pready           max   slow
  request_hold    c0_req_tag[0]        min   fast
  smem_in_hold    c3_smem_rdata[5]     min   fast
  response_min    c0_rsp_valid         min   fast
}

set result_width 16
source [file join [file dirname [info script]] check_report.tcl]

# A check that cannot run fails
require_environment {CHECK_SIDE CHECK_CORNER CHECK_DIR CHECK_SDC SLOW_LIBS FAST_LIBS MACRO_LIBS}
set side   $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_DIR)
set needed [expr {$side eq "block" ? {CHECK_DB CHECK_SPEF} : {CHECK_MODEL}}]
foreach name $needed {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    result inputs 0 "$name is not set or names no file"
    verdict
  }
}
if {![file exists $::env(CHECK_SDC)] || $corner ni {slow fast} || $side ni {block model}} {
  result inputs 0 "bad side $side, corner $corner or constraints $::env(CHECK_SDC)"
  verdict
}
file mkdir $folder

# ----------------------------------------------------------------------
# Worst slack through a port
# ----------------------------------------------------------------------

proc port_slack {port path_delay} {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set ends [find_timing_paths -from $object -path_delay $path_delay]
  } else {
    set ends [find_timing_paths -to $object -path_delay $path_delay]
  }
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  return [list [get_property $end slack] $startpoint $endpoint]
}

# ----------------------------------------------------------------------
# Design at the corner
# ----------------------------------------------------------------------

set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}

if {$side eq "block"} {
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_MODEL)
  set model_cell [get_lib_cells */dsmem]
  if {[llength $model_cell] != 1} {
    result inputs 0 "$::env(CHECK_MODEL) holds no cell dsmem"
    verdict
  }

  # Wrapper with every port of the model wired straight to its pin
  set buses {}
  foreach pin [get_lib_pins -of_objects $model_cell] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] direction low high
        dict set buses $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      } else {
        dict set buses $base [list $direction $bit $bit]
      }
    } else {
      dict set buses $name [list $direction {} {}]
    }
  }
  set wrapper [file join $folder wrapper_$corner.v]
  set handle [open $wrapper w]
  puts $handle "module dsmem_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name shape} $buses {
    lassign $shape direction low high
    set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    puts $handle "  $direction $range$name;"
  }
  set connections [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}]
  puts $handle "  dsmem u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design dsmem_wrapper
}

# The budgets count from the clock port's edge, see above
unset -nocomplain ::clock_tree_built
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Block side: slacks for the model side
# ----------------------------------------------------------------------

set figures [file join $folder block_$corner.tsv]
if {$side eq "block"} {
  set handle [open $figures w]
  foreach {name port path_delay arc_corner} $arcs {
    if {$arc_corner ne $corner} {
      continue
    }
    set found [port_slack $port $path_delay]
    if {$found eq {}} {
      result $name 0 "no $path_delay path through $port"
      continue
    }
    lassign $found slack startpoint endpoint
    puts $handle [join [list $name $slack $startpoint $endpoint] "\t"]
    result $name 1 [format "%s %s slack %.2f ps, %s to %s" $port $path_delay $slack $startpoint $endpoint]
  }
  close $handle
  verdict
}

# ----------------------------------------------------------------------
# Model side: comparison
# ----------------------------------------------------------------------

if {![file exists $figures]} {
  result inputs 0 "missing $figures of the block side"
  verdict
}
set block_slacks {}
set handle [open $figures]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] name slack startpoint endpoint
  dict set block_slacks $name [list $slack $startpoint $endpoint]
}
close $handle

set report [open [file join $folder model_$corner.rpt] w]
puts $report [format "%-16s %-20s %-4s %10s %10s %8s  %s" \
  arc port path block_ps model_ps diff_ps "block register"]
foreach {name port path_delay arc_corner} $arcs {
  if {$arc_corner ne $corner} {
    continue
  }
  if {![dict exists $block_slacks $name]} {
    result $name 0 "no block slack for $port"
    continue
  }
  lassign [dict get $block_slacks $name] block_slack startpoint endpoint
  set found [port_slack $port $path_delay]
  if {$found eq {}} {
    result $name 0 "no $path_delay arc through $port in the model"
    continue
  }
  set model_slack [lindex $found 0]
  set difference [expr {$model_slack - $block_slack}]
  set register [expr {[get_property [get_ports $port] direction] eq "input" ? $endpoint : $startpoint}]
  puts $report [format "%-16s %-20s %-4s %10.2f %10.2f %8.2f  %s" \
    $name $port $path_delay $block_slack $model_slack $difference $register]
  result $name [expr {abs($difference) <= $tolerance_ps}] \
    [format "%s %s: block %.2f ps, model %.2f ps, difference %.2f ps (tolerance %.1f)" \
       $port $path_delay $block_slack $model_slack $difference $tolerance_ps]
}
puts $report "model $::env(CHECK_MODEL), tolerance $tolerance_ps ps"
close $report
verdict
