# ----------------------------------------------------------------------
# check_clock.tcl
# Clock tree, SLVT share and utilization of a routed layout
# ----------------------------------------------------------------------

# Environment: CHECK_DEF (routed layout), CHECK_SDC, CHECK_SPEF (optional;
# without it the layout's wires are extracted), TECH_LEF, CELL_LEFS,
# MACRO_LEFS, SLOW_LIBS, MACRO_LIBS, PLATFORM_DIR

# Targets of the specification, at the slow corner with its derates
set insertion_limit_ps 350.0
set skew_limit_ps      80.0
set slvt_limit_pct     32.0
set slvt_suffix        _SL

source [file join [file dirname [info script]] check_report.tcl]

# A check that cannot run fails
foreach name {CHECK_DEF CHECK_SDC TECH_LEF CELL_LEFS SLOW_LIBS PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    result inputs 0 "$name is not set"
    verdict
  }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_SDC)] {
  if {![file exists $path]} {
    result inputs 0 "missing file $path"
    verdict
  }
}

# ----------------------------------------------------------------------
# Layout, constraints and parasitics at the slow corner
# ----------------------------------------------------------------------

set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $macro_libs] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    result inputs 0 "missing file $::env(CHECK_SPEF)"
    verdict
  }
  read_spef $::env(CHECK_SPEF)
} elseif {[catch {extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]} message]} {
  result parasitics 0 "extraction failed: $message"
  verdict
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Clock pins of registers and macros reached from a clock's source port
# through buffers, inverters and clock gates
proc clock_sinks {port} {
  set sinks {}
  set queue [list [[$::block findBTerm $port] getNet]]
  set seen  [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

set clocks 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    if {[$block findBTerm $port] eq "NULL"} {
      continue
    }
    incr clocks
    set sinks  [clock_sinks $port]
    set latest ""
    set first  ""
    foreach name $sinks {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} {
        continue
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
      }
      if {$first eq "" || $arrival < [lindex $first 0]} {
        set first [list $arrival $name]
      }
    }
    set clock_name [get_name $clock]
    if {$latest eq ""} {
      result "$clock_name tree" 0 "no timed clock pin of a register or macro"
      continue
    }
    lassign $latest late late_pin
    lassign $first early early_pin
    result "$clock_name insertion delay" [expr {$late <= $insertion_limit_ps}] \
      [format "%.1f ps at %s (limit %.0f), %d sinks" $late $late_pin $insertion_limit_ps [llength $sinks]]
    result "$clock_name skew" [expr {$late - $early <= $skew_limit_ps}] \
      [format "%.1f ps, %.1f to %.1f ps from %s (limit %.0f)" [expr {$late - $early}] $early $late \
         $early_pin $skew_limit_ps]
  }
}
if {$clocks == 0} {
  result "clock trees" 0 "no clock has a source port"
}

# ----------------------------------------------------------------------
# SLVT share and utilization
# ----------------------------------------------------------------------

# Cells are the placed standard cells with a function: fillers and taps
# (classes spacer and welltap) are left out
set cells      0
set slvt       0
set cell_area  0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *$slvt_suffix [$master getName]]} {
      incr slvt
    }
  }
}
if {$cells == 0} {
  result "SLVT share" 0 "no standard cell"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  result "SLVT share" [expr {$share <= $slvt_limit_pct}] \
    [format "%.1f%% (%d of %d cells, limit %.0f%%)" $share $slvt $cells $slvt_limit_pct]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "%-5s %-28s %.1f%% (cells, taps and macros over the core)" INFO utilization \
  [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]

verdict
