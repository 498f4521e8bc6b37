# ----------------------------------------------------------------------
# views.tcl
# Hand-off views: abstract, parasitics, netlist, constraints, Liberty
# ----------------------------------------------------------------------

# VIEW names the session: abstract, a mode (func, shift) whose constraints
# are written at the slow corner, a mode and another corner (func_typical,
# func_fast, shift_typical, shift_fast) whose constraints are written at that
# corner, or one corner (slow, typical, fast) whose Liberty model is written
# from the files of the abstract session. VIEW_SDC and VIEW_SPEF
# replace the model's constraints and parasitics of a corner session.

source [file join [file dirname [info script]] setup.tcl]

set view        $::env(VIEW)
set view_rules  [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set view_libs   [dict create slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS]
set base        [file join $stage_dir $design]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# The port budgets name the register at the mean clock arrival of the
# corner, so a mode's constraints are written once a corner
set mode ""
if {[regexp {^(func|shift)(?:_(typical|fast))?$} $view -> mode mode_corner]} {
  set corner [expr {$mode_corner eq "" ? "slow" : $mode_corner}]
} else {
  set corner [expr {$view eq "abstract" ? "slow" : $view}]
}
foreach lib [concat $::env([dict get $view_libs $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set block [flow_block]

# ----------------------------------------------------------------------
# Abstract, parasitics, netlist and constraints
# ----------------------------------------------------------------------

# Every layer in use is blocked over the whole die, except that M6 and M7
# stay open along each reserved track, with the layer's spacing on both
# sides, for the cluster's own routing over the block
proc view_open_strips {layer_name} {
  set layer  [flow_layer $layer_name]
  set die    [[flow_block] getDieArea]
  set keep   [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set strips {}
  if {[flow_is_horizontal $layer_name]} {
    set low [$die yMin]
    foreach track [flow_reserved_tracks $layer_name] {
      lappend strips [list [$die xMin] $low [$die xMax] [expr {$track - $keep}]]
      set low [expr {$track + $keep}]
    }
    lappend strips [list [$die xMin] $low [$die xMax] [$die yMax]]
  } else {
    set low [$die xMin]
    foreach track [flow_reserved_tracks $layer_name] {
      lappend strips [list $low [$die yMin] [expr {$track - $keep}] [$die yMax]]
      set low [expr {$track + $keep}]
    }
    lappend strips [list $low [$die yMin] [$die xMax] [$die yMax]]
  }
  set rects {}
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend rects [format "     RECT  %.4f %.4f %.4f %.4f ;" \
        [flow_um $x0] [flow_um $y0] [flow_um $x1] [flow_um $y1]]
    }
  }
  return $rects
}

proc view_abstract {path} {
  write_abstract_lef -bloat_occupied_layers $path.full
  set handle [open $path.full]
  set lines  [split [read $handle] "\n"]
  close $handle
  file delete $path.full

  set output {}
  set layer  ""
  set open   0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set open 1
    } elseif {$open && [regexp {^\s*END\s*$} $line]} {
      set open 0
    }
    if {$open && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend output $line
      if {$layer in $::reserved_layers} {
        lappend output {*}[view_open_strips $layer]
      }
      continue
    }
    if {$open && $layer in $::reserved_layers && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    lappend output $line
  }
  set handle [open $path w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
}

# The models take no driving cell at the clock port, which would count
# into every arc of the block
proc view_model_constraints {path} {
  set handle [open $::env(FUNC_SDC)]
  set lines  [split [read $handle] "\n"]
  close $handle
  set handle [open $path w]
  foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $handle $line
    }
  }
  close $handle
}

# A mode's constraints go to the cluster as they are, so the written file
# must hold plain SDC commands only, without the helpers that the project's
# constraints source
proc view_check_constraints {path} {
  set handle [open $path]
  set text   [read $handle]
  close $handle
  set command ""
  foreach line [split $text "\n"] {
    append command $line
    if {[string index $line end] eq "\\"} {
      continue
    }
    set plain [regsub -all {\{[^{}]*\}} $command ""]
    set word  [lindex [split [string trim $plain]] 0]
    set command ""
    if {$word eq "" || [string index $word 0] eq "#"} {
      continue
    }
    if {$word in {source proc set unset if foreach for while namespace package uplevel upvar}
        || [string first "\$" $plain] >= 0} {
      error "views: $path holds a command that is no plain SDC: $plain"
    }
  }
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set ::clock_tree_built 1

# The abstract session writes the layout's views and the files that each
# corner's session reads
if {$view eq "abstract"} {
  view_abstract $base.lef
  view_model_constraints ${base}_model.sdc

  read_sdc $::env(FUNC_SDC)
  write_sdc $base.sdc

  # The netlist leaves out fillers and taps, which have no function
  set physical {}
  set fillers  {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
      if {[string match FILLER* [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $base.v

  # The physical netlist for the cluster's LVS keeps taps and decaps with
  # their supply pins. The plain fillers hold no device and have no
  # subcircuit in the kit's cell netlists, so they are left out.
  write_verilog -include_pwr_gnd -remove_cells $fillers ${base}_physical.v

  extract_parasitics -ext_model_file $view_rules
  write_spef $base.spef
} elseif {$mode ne ""} {
  # The reference pins of the port budgets are chosen on the extracted
  # parasitics at the session's corner, as sign-off chooses them
  read_spef $base.spef
  read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
  write_sdc ${base}_$view.sdc
  view_check_constraints ${base}_$view.sdc
} else {
  set model_sdc  [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "${base}_model.sdc"}]
  set model_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$base.spef"}]
  read_sdc $model_sdc
  read_spef $model_spef
  write_timing_model -library_name ${design}_$view -cell_name $design ${base}_$view.lib
}
