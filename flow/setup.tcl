# ----------------------------------------------------------------------
# setup.tcl
# Kit, libraries and shared procedures of the layout flow
# ----------------------------------------------------------------------

# Environment, as the Makefile sets it:
#   DESIGN, BUILD, STAGE, STAGE_DIR, STAGE_INPUT
#   FUNC_SDC, SHIFT_SDC, PLATFORM_DIR, WIRE_RC, DONT_USE_CELLS
#   TECH_LEF, CELL_LEFS, MACRO_LEFS, SLOW_LIBS, FAST_LIBS, MACRO_LIBS

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set design    $::env(DESIGN)
set stage     $::env(STAGE)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

proc flow_read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

proc flow_read_design {} {
  flow_read_kit
  if {$::stage eq "floorplan"} {
    read_verilog $::env(STAGE_INPUT)
    link_design $::design
    flow_constraints
  } else {
    read_db $::env(STAGE_INPUT)
    flow_constraints
    flow_routing_layers
  }
}

proc flow_constraints {} {
  read_sdc $::env(FUNC_SDC)

  source $::env(WIRE_RC)
  set_layer_rc -layer M8 -resistance $::grid_m8_resistance
  set_layer_rc -layer M9 -resistance $::grid_m9_resistance

  flow_dont_use
}

# Scan flops and clock gates stand in the netlist from the floorplan on,
# so repair may size them; synthesis alone keeps them out
proc flow_dont_use {} {
  set dont_use {}
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ni {SDF* ICG*}} {
      lappend dont_use $pattern
    }
  }
  set_dont_use $dont_use
}

# Hold repair takes only the kit's two slowest hold buffers, which the
# dont-use list bars with the other small cells. One HB3 or HB4 delays a
# path at the fast corner as much as two to three BUFx3, so a short path
# takes one cell where it took a chain; given the others too, the repair
# takes the smallest, which is no slower than a BUFx3.
proc flow_repair_hold {margin} {
  set hold_cells  [get_lib_cells $::hold_buffer_cells]
  set other_cells [get_lib_cells $::hold_barred_cells]
  set_dont_use   $other_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin
  unset_dont_use $other_cells
  flow_dont_use
}

# Needs the tracks, so the floorplan calls it once they are made
proc flow_routing_layers {} {
  set_routing_layers -signal $::route_signal_layers -clock $::route_clock_layers
}

proc flow_write_stage {} {
  set base [file join $::stage_dir $::design]
  write_db      $base.odb
  write_def     $base.def
  write_verilog $base.v
}

# ----------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------

proc flow_block {} {
  return [ord::get_db_block]
}

proc flow_layer {name} {
  return [[[ord::get_db] getTech] findLayer $name]
}

proc flow_dbu {um} {
  return [expr {round($um * [[flow_block] getDbUnitsPerMicron])}]
}

proc flow_um {dbu} {
  return [expr {double($dbu) / [[flow_block] getDbUnitsPerMicron]}]
}

proc flow_master {name} {
  return [[ord::get_db] findMaster $name]
}

proc flow_is_horizontal {layer_name} {
  return [expr {[[flow_layer $layer_name] getDirection] eq "HORIZONTAL"}]
}

# Track centres across a layer's preferred direction, in dbu
proc flow_tracks {layer_name} {
  set grid [[flow_block] findTrackGrid [flow_layer $layer_name]]
  if {[flow_is_horizontal $layer_name]} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Every reserved_period-th track, counted from the first track of the grid
proc flow_is_reserved {layer_name index} {
  return [expr {[lsearch $::reserved_layers $layer_name] >= 0
                && $index % $::reserved_period == 0}]
}

proc flow_reserved_tracks {layer_name} {
  set reserved {}
  set index 0
  foreach track [flow_tracks $layer_name] {
    if {[flow_is_reserved $layer_name $index]} {
      lappend reserved $track
    }
    incr index
  }
  return $reserved
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

proc flow_figure {name value} {
  puts [format "%-32s %s" $name $value]
  set file [open [file join $::stage_dir figures.tsv] a]
  puts $file "$name\t$value"
  close $file
}

file delete -force [file join $stage_dir figures.tsv]
