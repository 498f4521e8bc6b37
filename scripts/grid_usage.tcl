# ----------------------------------------------------------------------
# grid_usage.tcl
# Supply metal on M4 to M7 by layer
# ----------------------------------------------------------------------

# Reads STAGE_INPUT and writes grid_usage.tsv to STAGE_DIR: per layer, the
# stacks' shapes, the tracks that they touch, and their length along the
# layer's direction, over the whole core and over the macros alone

source [file join [file dirname [info script]] .. flow setup.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)
set block [flow_block]

# Macro outlines
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc usage_over_macro {x y} {
  foreach macro $::macros {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Track index of a shape's centre line
proc usage_track {layer_name centre} {
  if {![info exists ::track_cache($layer_name)]} {
    set ::track_cache($layer_name) [flow_tracks $layer_name]
  }
  set index [lsearch -sorted -integer -bisect $::track_cache($layer_name) $centre]
  return [expr {max(0, $index)}]
}

set layers {M4 M5 M6 M7}
foreach layer_name $layers {
  foreach scope {core macros} {
    set shapes($layer_name,$scope) 0
    set length($layer_name,$scope) 0
    set touched($layer_name,$scope) [dict create]
  }
}

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ni $layers} {
        continue
      }
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[flow_is_horizontal $layer_name]} {
        set run   [expr {[$box xMax] - [$box xMin]}]
        set track [usage_track $layer_name $cy]
      } else {
        set run   [expr {[$box yMax] - [$box yMin]}]
        set track [usage_track $layer_name $cx]
      }
      set scopes {core}
      if {[usage_over_macro $cx $cy]} {
        lappend scopes macros
      }
      foreach scope $scopes {
        incr shapes($layer_name,$scope)
        incr length($layer_name,$scope) $run
        dict set touched($layer_name,$scope) $track 1
      }
    }
  }
}

# Report
set handle [open [file join $stage_dir grid_usage.tsv] w]
puts $handle "layer\tscope\tshapes\ttracks_touched\ttracks_on_layer\tlength_um"
foreach layer_name $layers {
  foreach scope {core macros} {
    set line [join [list $layer_name $scope $shapes($layer_name,$scope) \
      [dict size $touched($layer_name,$scope)] [llength [flow_tracks $layer_name]] \
      [format %.1f [flow_um $length($layer_name,$scope)]]] "\t"]
    puts $handle $line
    puts $line
  }
}
close $handle
