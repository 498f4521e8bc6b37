# ----------------------------------------------------------------------
# check_report.tcl
# Pass and fail lines of the project's checks
# ----------------------------------------------------------------------

set passes   0
set failures 0

# Width of the name column
if {![info exists ::result_width]} {
  set ::result_width 28
}

proc result {name passed detail} {
  puts [format "%-5s %-${::result_width}s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {$passed} {
    incr ::passes
  } else {
    incr ::failures
  }
}

proc verdict {} {
  puts "$::passes passed, $::failures failed"
  exit [expr {$::failures > 0}]
}

# A check that cannot run fails: each named environment variable must be set
proc require_environment {names} {
  foreach name $names {
    if {![info exists ::env($name)]} {
      result inputs 0 "$name is not set"
      verdict
    }
  }
}
