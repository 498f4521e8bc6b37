# ----------------------------------------------------------------------
# check_stage.tcl
# Constraint, macro, placement and supply checks of a stage
# ----------------------------------------------------------------------

set design    $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set sdc       $::env(CHECK_SDC)
set mode      [file rootname [file tail $sdc]]
set report    [file join $stage_dir check_$mode.rpt]

set failures {}
set lines    {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc note {text} {
  lappend ::lines $text
  puts $text
}

# ----------------------------------------------------------------------
# Kit and database
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db [file join $stage_dir $design.odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Constraints: every name matches, every endpoint is timed
# ----------------------------------------------------------------------

# Each pattern of a query must match on its own, whatever the filter keeps
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::check_original_$query
  proc $query {args} [string map [list QUERY $query] {
    set flags    {}
    set patterns {}
    set single   1
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word eq "-filter"} {
        incr index
      } elseif {$word eq "-of_objects"} {
        incr index
        set single 0
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    set result [::check_original_QUERY {*}$args]
    if {"-quiet" ni $flags} {
      if {$single} {
        foreach pattern $patterns {
          if {[llength [::check_original_QUERY -quiet {*}$flags $pattern]] == 0} {
            fail "QUERY $pattern matches nothing"
          }
        }
      }
      if {[llength $result] == 0} {
        fail "QUERY $args matches nothing"
      }
    }
    return $result
  }]
}

# Inputs bounded by set_max_delay -from are asynchronous and have no input delay
set asynchronous_inputs {}
rename set_max_delay ::check_original_set_max_delay
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach object [lindex $args [expr {$from + 1}]] {
      if {![catch {get_full_name $object} name]
          && [llength [get_ports -quiet $name]] && ![llength [get_clocks -quiet $name]]} {
        lappend ::asynchronous_inputs $name
      }
    }
  }
  ::check_original_set_max_delay {*}$args
}

# The constraints take the tree into account from the clock tree stage on
set ::clock_tree_built [expr {$::env(STAGE) ni {floorplan place}}]
read_sdc $sdc
note "constraints $sdc read"

foreach query $queries {
  rename $query {}
  rename ::check_original_$query $query
}

# check_setup lists the names under each warning, indented
proc setup_warnings {option} {
  set file [file join $::stage_dir check_setup.tmp]
  check_setup -verbose $option > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file

  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S.*)$} $line -> name]} {
      lappend names [string trim $name]
    } elseif {[regexp {^Warning} $line]} {
      lappend names $line
    }
  }
  return $names
}

# The chains are stitched after global placement, so the floorplan's scan
# inputs are still open and untimed
proc stitched_ends {names} {
  if {$::env(STAGE) ne "floorplan"} {
    return $names
  }
  set kept {}
  foreach name $names {
    if {![string match */SI $name] && ![string match Warning* $name]} {
      lappend kept $name
    }
  }
  return $kept
}

# An input port that drives nothing is no path's end; the timer lists such
# ports once repair has removed their dangling port buffers
proc unread_inputs {names} {
  set kept {}
  set unread 0
  foreach name $names {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      incr unread
      continue
    }
    lappend kept $name
  }
  if {$unread} {
    note "unread inputs left out of the unconstrained ends: $unread"
    set kept [lsearch -all -inline -not $kept Warning*]
  }
  return $kept
}

foreach option {-no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} {
  set names [setup_warnings $option]
  if {$option eq "-unconstrained_endpoints"} {
    set names [unread_inputs [stitched_ends $names]]
  }
  if {[llength $names]} {
    fail "check_setup $option: [lrange $names 0 9]"
  } else {
    note "check_setup $option: clean"
  }
}

set missing {}
foreach name [setup_warnings -no_input_delay] {
  if {![string match Warning* $name] && $name ni $asynchronous_inputs} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "inputs without delay or bound: [lrange $missing 0 9]"
} else {
  note "check_setup -no_input_delay: clean but for the bounded inputs $asynchronous_inputs"
}

# ----------------------------------------------------------------------
# Macros: placed, fixed, inside the core, upright and apart
# ----------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set boxes  {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    continue
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$grid > 0 && ($origin_x % $grid || $origin_y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other ox0 oy0 ox1 oy1} $boxes {
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name $x0 $y0 $x1 $y1
}
note "macros checked: $macros"

# ----------------------------------------------------------------------
# Placement, once standard cells are placed
# ----------------------------------------------------------------------

if {$::env(CHECK_PLACEMENT)} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  } else {
    note "check_placement: clean"
  }
}

# ----------------------------------------------------------------------
# Supplies: every supply pin on a supply net, every supply net one grid
# ----------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
note "unconnected supply pins: $open_pins"

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "check_power_grid [$net getName]: $message"
  } else {
    note "check_power_grid [$net getName]: clean"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set handle [open $report w]
foreach line $lines {
  puts $handle $line
}
foreach failure $failures {
  puts $handle "FAIL $failure"
}
close $handle

if {[llength $failures]} {
  puts "[llength $failures] checks failed; see $report"
  exit 1
}
puts "all checks passed"
