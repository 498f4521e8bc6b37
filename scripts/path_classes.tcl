# ----------------------------------------------------------------------
# path_classes.tcl
# Worst timing path of each path class
# ----------------------------------------------------------------------

# Environment: PATH_CORNER (SS, TT or FF, or table to join the corners'
# rows), PATH_DIR, and for a corner PATH_DB, PATH_SPEF, FUNC_SDC,
# TECH_LEF, CELL_LEFS, MACRO_LEFS, MACRO_LIBS and that corner's libraries

set corner $::env(PATH_CORNER)
set folder $::env(PATH_DIR)
file mkdir $folder

set columns {class check corner slack_ps startpoint endpoint}

# ----------------------------------------------------------------------
# Table of both corners
# ----------------------------------------------------------------------

# The corners' rows in one TSV and one RST table, setup ahead of hold
proc join_corners {folder} {
  set rows {}
  foreach part {SS TT FF} {
    set file [file join $folder $part.tsv]
    if {![file exists $file]} {
      continue
    }
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
      lappend rows [split $line \t]
    }
    close $handle
  }
  if {![llength $rows]} {
    error "no corner rows in $folder"
  }

  set handle [open [file join $folder path_classes.tsv] w]
  puts $handle [join $::columns \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle

  set header {Class Check Corner {Slack (ps)} Startpoint Endpoint}
  set cells  [list $header]
  foreach row $rows {
    lassign $row class check corner slack start end
    if {$slack eq "none"} {
      lappend cells [list $class $check $corner "no path" "" ""]
    } else {
      lappend cells [list $class $check $corner [format %+.1f $slack] "``$start``" "``$end``"]
    }
  }
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    lappend widths [tcl::mathfunc::max {*}[lmap row $cells {string length [lindex $row $column]}]]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row $cells {
    set fields {}
    foreach text $row width $widths {
      lappend fields [format %-*s $width $text]
    }
    lappend lines [string trimright [join $fields "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule

  set handle [open [file join $folder path_classes.rst] w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

if {$corner eq "table"} {
  join_corners $folder
  exit 0
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one
set checks    {SS setup TT setup FF hold}
set libraries {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS}
if {![dict exists $checks $corner]} {
  error "PATH_CORNER $corner is none of [dict keys $checks] or table"
}
set check [dict get $checks $corner]
set side  [expr {$check eq "setup" ? "max" : "min"}]

foreach name [list PATH_DB PATH_SPEF FUNC_SDC TECH_LEF CELL_LEFS [dict get $libraries $corner] MACRO_LIBS] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach path [concat $::env(PATH_DB) $::env(PATH_SPEF) $::env(FUNC_SDC)] {
  if {![file exists $path]} {
    error "missing file $path"
  }
}

# ----------------------------------------------------------------------
# Layout, libraries, constraints and parasitics of the corner
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env([dict get $libraries $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(PATH_DB)
set block [ord::get_db_block]

# The constraints pick the port budgets' reference register from the
# routed clock arrivals, so the parasitics come first. They are read again
# after the constraints, whose set_load would otherwise not reach the
# reduced nets.
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(PATH_SPEF)

# A layout that does not match the parasitics must not pass as timed.
# Drivers of nets without loads (unused macro outputs, unread inputs) have
# no wires and stay unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "unreadable parasitic annotation report"
}
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  if {![llength $driver]} {
    error "unannotated driver $name is not in the layout"
  }
  set net   [get_nets -quiet -of_objects $driver]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend loaded $name
  }
}
puts "unannotated drivers: $unannotated, of which with loads: [llength $loaded]"
if {[llength $loaded]} {
  error "[llength $loaded] loaded drivers have no parasitics from $::env(PATH_SPEF): [lrange $loaded 0 9]"
}

# ----------------------------------------------------------------------
# Groups of pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

# Registers whose instance name, without escapes, starts with one of the
# prefixes or matches one of the patterns
proc registers_named {prefixes {patterns {}}} {
  set found {}
  foreach cell $::registers {
    set name [string map {\\ {}} [get_full_name $cell]]
    set keep 0
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set keep 1
      }
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {$keep} {
      lappend found $cell
    }
  }
  return $found
}

proc clock_pins {cells} {
  return [get_pins -quiet -of_objects $cells -filter "is_clock == 1"]
}

# Inputs of the cells that carry a setup or hold check
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    if {[info exists ::checked([get_full_name $pin])]} {
      lappend pins $pin
    }
  }
  return $pins
}

foreach pin [all_registers -data_pins] {
  set checked([get_full_name $pin]) 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
set registers {}
foreach cell [all_registers -edge_triggered] {
  if {![get_property $cell is_macro]} {
    lappend registers $cell
  }
}
puts "registers [llength $registers], macros [llength $macros]"

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set clk     [get_clocks clk]
set pclk    [get_clocks pclk]

# ----------------------------------------------------------------------
# Worst path of a class
# ----------------------------------------------------------------------

# Worst path end of the selection whose launch and capture clocks are
# the ones named (any when empty), as {slack end}, or empty
proc worst {selection {launch ""} {capture ""}} {
  set ends [find_timing_paths {*}$selection -path_delay $::side \
              -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  set best {}
  foreach end $ends {
    set start_clock [get_property $end startpoint_clock]
    set end_clock   [get_property $end endpoint_clock]
    if {$launch ne "" && ($start_clock eq "" || [get_name $start_clock] ne $launch)} {
      continue
    }
    if {$capture ne "" && ($end_clock eq "" || [get_name $end_clock] ne $capture)} {
      continue
    }
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {![llength $best] || $slack < [lindex $best 0]} {
      set best [list $slack $end]
    }
  }
  return $best
}

# A class with no timed path gets the slack "none"
set rows {}
proc add_row {class best} {
  if {![llength $best]} {
    set row [list $class $::check $::corner none "" ""]
  } else {
    lassign $best slack end
    set row [list $class $::check $::corner [format %.1f $slack] \
               [get_full_name [get_property $end startpoint]] \
               [get_full_name [get_property $end endpoint]]]
  }
  puts [join $row \t]
  lappend ::rows $row
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

set overall [worst {}]
add_row "all paths" $overall

add_row "input to register"  [worst [list -from $inputs -to [data_pins $registers]] clk clk]
add_row "register to output" [worst [list -from [clock_pins $registers] -to $outputs] clk clk]

# Within one slice, the worst of the eight
set slice_worst {}
for {set index 0} {$index < 8} {incr index} {
  set cells [registers_named [list "u_core\[$index\]."]]
  set best  [worst [list -from [clock_pins $cells] -to [data_pins $cells]] clk clk]
  if {[llength $best] && (![llength $slice_worst] || [lindex $best 0] < [lindex $slice_worst 0])} {
    set slice_worst $best
  }
}
add_row "register to register in a slice" $slice_worst

# Crossbars and their arbiters' grant registers
set crossbar [registers_named {u_request_xbar. u_response_xbar.}]
set grant    [registers_named {} $place_grant_registers]
puts "crossbar registers [llength $crossbar], grant registers [llength $grant]"
add_row "into crossbar registers"   [worst [list -to [data_pins $crossbar]] clk clk]
add_row "out of crossbar registers" [worst [list -from [clock_pins $crossbar]] clk clk]
add_row "into grant registers"      [worst [list -to [data_pins $grant]] clk clk]
add_row "out of grant registers"    [worst [list -from [clock_pins $grant]] clk clk]

# Register-file macros
add_row "into macro pins"   [worst [list -to $macros]]
add_row "out of macro pins" [worst [list -from $macros]]

# pclk and the crossings, of all paths and of register to register ones
set clk_registers  {}
set pclk_registers {}
foreach cell [all_registers -clock pclk -edge_triggered] {
  if {![get_property $cell is_macro]} {
    lappend pclk_registers $cell
  }
}
foreach cell [all_registers -clock clk -edge_triggered] {
  if {![get_property $cell is_macro]} {
    lappend clk_registers $cell
  }
}
add_row "pclk domain" [worst [list -from $pclk -to $pclk]]
add_row "clk to pclk" [worst [list -from $clk -to $pclk]]
add_row "pclk to clk" [worst [list -from $pclk -to $clk]]
add_row "clk to pclk, registers" \
  [worst [list -from [clock_pins $clk_registers] -to [data_pins $pclk_registers]] clk pclk]
add_row "pclk to clk, registers" \
  [worst [list -from [clock_pins $pclk_registers] -to [data_pins $clk_registers]] pclk clk]

# ----------------------------------------------------------------------
# Rows and the worst path in full
# ----------------------------------------------------------------------

set handle [open [file join $folder $corner.tsv] w]
puts $handle [join $columns \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle

set report [file join $folder ${corner}_$check.rpt]
if {[llength $overall]} {
  set end [lindex $overall 1]
  report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $report
}
