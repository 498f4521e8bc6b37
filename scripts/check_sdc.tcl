# ----------------------------------------------------------------------
# check_sdc.tcl
# The written constraints of a mode against the project's own
# ----------------------------------------------------------------------

# Environment: CHECK_SIDE (project or view), CHECK_MODE (func or shift),
# CHECK_CORNER (slow, typical or fast), CHECK_DIR, CHECK_SDC, CHECK_DB,
# CHECK_SPEF;
# SLOW_LIBS, TYPICAL_LIBS, FAST_LIBS and MACRO_LIBS as the flow sets them. The project
# side times the final layout with the project's constraints, which read the
# sign-off's helper file, and writes its slacks to CHECK_DIR. The view side
# times the same layout with the written plain SDC alone and compares.
#
# Setup is compared at the slow corner, hold at the fast one and both at the
# typical one, at:
# - every signal port: the worst slack of the paths that start at an input
#   or end at an output, which carries the port budgets that the written
#   file holds as resolved numbers;
# - the worst endpoints of each path group on either side, at most
#   endpoint_count of them, each at its slack on both sides;
# - the counts of the constraint check (unconstrained endpoints, unclocked
#   registers and the rest).
#
# Tolerance. The written file gives times to four decimals of a ps and the
# budgets' reference arrivals as numbers, so equivalent constraints differ
# by rounding only. The tolerance of 0.1 ps leaves room for that and lies
# far below any budget or uncertainty that the constraints set.
set tolerance_ps   0.1
set endpoint_count 2000

set result_width 24
source [file join [file dirname [info script]] check_report.tcl]

# A check that cannot run fails
require_environment {CHECK_SIDE CHECK_MODE CHECK_CORNER CHECK_DIR CHECK_SDC CHECK_DB CHECK_SPEF
                     SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS}
set side   $::env(CHECK_SIDE)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_DIR)
if {$side ni {project view} || $mode ni {func shift} || $corner ni {slow typical fast}} {
  result inputs 0 "bad side $side, mode $mode or corner $corner"
  verdict
}
foreach name {CHECK_SDC CHECK_DB CHECK_SPEF} {
  if {![file exists $::env($name)]} {
    result inputs 0 "$name names no file: $::env($name)"
    verdict
  }
}
file mkdir $folder
puts "sdc_check: $side side, $mode mode, $corner corner, $::env(CHECK_SDC)"
set path_delays [dict get {slow max typical {max min} fast min} $corner]
set tag        ${mode}_$corner

# ----------------------------------------------------------------------
# Layout, parasitics and constraints
# ----------------------------------------------------------------------

set libs $::env([dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner])
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# The project's constraints choose the port budgets' reference registers
# from the routed clock arrivals, so the parasitics come first, as in the
# sign-off. They are read again after the constraints, whose set_load would
# otherwise not reach the reduced nets. The written file is read as the
# cluster would read it, with nothing set ahead of it.
read_spef $::env(CHECK_SPEF)
if {$side eq "project"} {
  set ::clock_tree_built 1
} else {
  unset -nocomplain ::clock_tree_built
}
read_sdc $::env(CHECK_SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------
# Figures of one side
# ----------------------------------------------------------------------

# Worst slack of the paths that start at an input port or end at an output
# port, or "none"
proc port_slack {port} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $::path_delay]
  } else {
    set paths [find_timing_paths -to $port -path_delay $::path_delay]
  }
  if {![llength $paths]} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst slack at an endpoint pin or port, or "none"
proc endpoint_slack {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    return missing
  }
  set paths [find_timing_paths -to $object -path_delay $::path_delay]
  if {![llength $paths]} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

# The worst endpoints of each path group, name and slack
proc worst_endpoints {} {
  set found {}
  foreach path [find_timing_paths -path_delay $::path_delay -sort_by_slack \
                  -group_path_count $::endpoint_count -endpoint_path_count 1] {
    # An endpoint may lie in more than one group: keep its worst slack
    set name  [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# Counts of the constraint check, by the text of each warning
proc setup_counts {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
      -generated_clocks
  }
  set counts {}
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.+?)\.?$} [string trim $line] -> count what]} {
      dict set counts $what $count
    } elseif {[string match Warning:* [string trim $line]]} {
      error "unparsed line of check_setup: $line"
    }
  }
  return $counts
}

proc difference_of {first second} {
  if {$first eq $second} {
    return 0.0
  }
  if {![string is double -strict $first] || ![string is double -strict $second]} {
    return inf
  }
  return [expr {abs($first - $second)}]
}

# One comparison: counts a miss beyond the tolerance into ::misses, with a
# line in the report, and keeps the largest difference in ::worst
proc compare {what name project view} {
  set difference [difference_of $project $view]
  if {$difference > $::tolerance_ps} {
    incr ::misses
    puts $::report "$what $name: project $project, view $view"
  }
  if {$difference > $::worst || $::worst_name eq ""} {
    set ::worst      $difference
    set ::worst_name $name
  }
}

set ports [lsort [lmap port [get_ports *] {
  if {[get_property $port direction] ni {input output}} { continue }
  get_full_name $port
}]]


# ----------------------------------------------------------------------
# Project side: figures for the view side
# ----------------------------------------------------------------------

set figures [file join $folder project_$tag.tsv]
if {$side eq "project"} {
  set handle [open $figures.part w]
  foreach path_delay $path_delays {
    foreach name $ports {
      puts $handle [join [list port $path_delay $name [port_slack [get_ports $name]]] \t]
    }
    dict for {name slack} [worst_endpoints] {
      puts $handle [join [list endpoint $path_delay $name $slack] \t]
    }
  }
  dict for {what count} [setup_counts] {
    puts $handle [join [list count - $what $count] \t]
  }
  close $handle
  file rename -force $figures.part $figures
  result project 1 "$mode, $corner corner, [join $path_delays { and }] paths of [llength $ports] ports written to $figures"
  verdict
}

# ----------------------------------------------------------------------
# View side: comparison
# ----------------------------------------------------------------------

if {![file exists $figures]} {
  result inputs 0 "missing $figures of the project side"
  verdict
}
set project_ports  {}
set project_ends   {}
set project_counts {}
set handle [open $figures]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] kind path_delay name value
  switch -- $kind {
    port     { dict set project_ports $path_delay $name $value }
    endpoint { dict set project_ends $path_delay $name $value }
    count    { dict set project_counts $name $value }
    default  { result inputs 0 "unparsed line of $figures: $line"; verdict }
  }
}
close $handle

set report [open [file join $folder view_$tag.rpt] w]
puts $report "constraints $::env(CHECK_SDC), $mode mode, $corner corner, tolerance $tolerance_ps ps"

foreach path_delay $path_delays {
  set check [expr {$path_delay eq "max" ? "setup" : "hold"}]

  # Ports
  set worst 0.0
  set worst_name ""
  set misses 0
  if {![dict exists $project_ports $path_delay]
      || [lsort [dict keys [dict get $project_ports $path_delay]]] ne $ports} {
    result "ports, $check" 0 "the project side timed other ports"
  } else {
    foreach name $ports {
      compare "$check port" $name [dict get $project_ports $path_delay $name] \
        [port_slack [get_ports $name]]
    }
    result "ports, $check" [expr {$misses == 0}] \
      [format "%d ports, %d beyond %.1f ps; largest difference %.3f ps at %s" \
         [llength $ports] $misses $tolerance_ps $worst $worst_name]
  }

  # Worst endpoints of either side
  if {![dict exists $project_ends $path_delay]} {
    result "endpoints, $check" 0 "the project side listed no endpoint"
    continue
  }
  set ends      [dict get $project_ends $path_delay]
  set view_ends [worst_endpoints]
  set last      [tcl::mathfunc::max {*}[dict values $ends]]
  set names     [lsort -unique [concat [dict keys $ends] [dict keys $view_ends]]]
  set worst 0.0
  set worst_name ""
  set misses 0
  set only_view 0
  foreach name $names {
    set view [endpoint_slack $name]
    if {![dict exists $ends $name]} {
      # Among the view's worst but not among the project's: its project
      # slack lies at or above the project's last listed slack, so the
      # view slack must too
      incr only_view
      if {![string is double -strict $view] || $view < $last - $tolerance_ps} {
        incr misses
        puts $report "$check endpoint $name: view $view, below the project's last listed slack $last"
      }
      continue
    }
    compare "$check endpoint" $name [dict get $ends $name] $view
  }
  result "endpoints, $check" [expr {$misses == 0}] \
    [format "%d endpoints (%d listed by the view only), %d beyond %.1f ps; largest difference %.3f ps at %s" \
       [llength $names] $only_view $misses $tolerance_ps $worst $worst_name]
}

# Counts of the constraint check
set view_counts [setup_counts]
set differ {}
foreach what [lsort -unique [concat [dict keys $project_counts] [dict keys $view_counts]]] {
  set project [expr {[dict exists $project_counts $what] ? [dict get $project_counts $what] : 0}]
  set view    [expr {[dict exists $view_counts $what] ? [dict get $view_counts $what] : 0}]
  puts $report "count $what: project $project, view $view"
  if {$project != $view} {
    lappend differ "$what ($project against $view)"
  }
}
result counts [expr {![llength $differ]}] \
  [expr {[llength $differ] ? "differ: [join $differ {; }]" : "equal, [dict size $view_counts] kinds of warning"}]
close $report
verdict
