# ----------------------------------------------------------------------
# route_trial.tcl
# Global-route trial of the placed block, midline congestion
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

flow_read_design

set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route -congestion_report_file [file join $stage_dir congestion.rpt] \
  -allow_congestion -verbose

# ----------------------------------------------------------------------
# Slice borders and midlines
# ----------------------------------------------------------------------

# A net crosses a border on a layer where one of its guides on that layer
# reaches half a gcell past the line on both sides. The free tracks are
# those of the layer along the line, less the reserved ones. The borders
# are at a quarter, half and three quarters of the width and at half the
# height, between the eight core slices.
proc trial_cut {direction fraction name} {
  set block [flow_block]
  set die   [$block getDieArea]
  if {$direction eq "vertical"} {
    set line [expr {round([$die xMin] + $fraction * [$die dx])}]
  } else {
    set line [expr {round([$die yMin] + $fraction * [$die dy])}]
  }

  set crossings [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$direction eq "vertical"} {
        set low [$box xMin]; set high [$box xMax]; set gcell [$box dy]
      } else {
        set low [$box yMin]; set high [$box yMax]; set gcell [$box dx]
      }
      if {$low < $line - $gcell / 2 && $high > $line + $gcell / 2} {
        dict lappend crossings [[$guide getLayer] getName] $net
      }
    }
  }

  set total_demand 0
  set total_tracks 0
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    # A horizontal layer crosses a vertical line, and the other way round
    if {[flow_is_horizontal $layer_name] != ($direction eq "vertical")} {
      continue
    }
    set demand 0
    if {[dict exists $crossings $layer_name]} {
      set demand [llength [lsort -unique [dict get $crossings $layer_name]]]
    }
    set tracks [expr {[llength [flow_tracks $layer_name]] - [llength [flow_reserved_tracks $layer_name]]}]
    set share  [expr {$tracks > 0 ? 100.0 * $demand / $tracks : 0.0}]
    flow_figure "cut_${name}_$layer_name" [format "%d nets on %d tracks (%.0f%%)" $demand $tracks $share]
    incr total_demand $demand
    incr total_tracks $tracks
  }
  flow_figure "cut_${name}_all" [format "%d nets on %d tracks (%.0f%%)" \
    $total_demand $total_tracks [expr {100.0 * $total_demand / max(1, $total_tracks)}]]
}

trial_cut vertical   0.25 west_quarter
trial_cut vertical   0.50 vertical
trial_cut vertical   0.75 east_quarter
trial_cut horizontal 0.50 horizontal

write_guides [file join $stage_dir $design.guide]
write_def [file join $stage_dir $design.def]
