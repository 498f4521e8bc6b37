# ----------------------------------------------------------------------
# tracks.tcl
# Routing tracks and the reserved cluster tracks
# ----------------------------------------------------------------------

proc tracks_make {} {
  source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
}

# Every fifth M6 and M7 track belongs to the cluster's routing over the
# block. Each one gets a blockage of the layer's width along the whole die,
# so that no pin, supply via or signal wire of the block lands on it.
proc tracks_reserve {} {
  set block [flow_block]
  set die   [$block getDieArea]

  foreach layer_name $::reserved_layers {
    set layer [flow_layer $layer_name]
    set half  [expr {[$layer getWidth] / 2}]
    set count 0

    foreach track [flow_reserved_tracks $layer_name] {
      if {[flow_is_horizontal $layer_name]} {
        odb::dbObstruction_create $block $layer \
          [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
      } else {
        odb::dbObstruction_create $block $layer \
          [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
      }
      incr count
    }

    flow_figure "reserved_tracks_$layer_name" $count
  }
}
