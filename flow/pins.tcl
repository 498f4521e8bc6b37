# ----------------------------------------------------------------------
# pins.tcl
# Pin placement: core ports north and south, the rest west
# ----------------------------------------------------------------------

# Pin sites of one edge on the given layers, sorted along the edge. A site
# is a track at least pins_track_step tracks from the last one kept, and
# never a reserved track.
proc pins_sites {layers low high} {
  set sites {}
  foreach layer_name $layers {
    set index 0
    set kept -$::pins_track_step
    foreach track [flow_tracks $layer_name] {
      if {![flow_is_reserved $layer_name $index] && $index - $kept >= $::pins_track_step} {
        set kept $index
        if {$track >= $low && $track <= $high} {
          lappend sites [list $track $layer_name]
        }
      }
      incr index
    }
  }
  return [lsort -integer -index 0 $sites]
}

# Bus bits in port order, then by bit
proc pins_sort {names} {
  set keyed {}
  set order [dict create]
  foreach name $names {
    set base $name
    set bit  0
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    if {![dict exists $order $base]} {
      dict set order $base [dict size $order]
    }
    lappend keyed [list [dict get $order $base] $bit $name]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# A pin of the layer's width and pins_length long, inward from the edge
# point (x, y) that lies on its track
proc pins_place_one {name layer x y} {
  set die    [[flow_block] getDieArea]
  set width  [flow_um [[flow_layer $layer] getWidth]]
  set half   [expr {$::pins_length / 2}]
  set x      [flow_um $x]
  set y      [flow_um $y]
  if {[flow_is_horizontal $layer]} {
    set x    [expr {$x == [flow_um [$die xMin]] ? $x + $half : $x - $half}]
    set size [list $::pins_length $width]
  } else {
    set y    [expr {$y == [flow_um [$die yMin]] ? $y + $half : $y - $half}]
    set size [list $width $::pins_length]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# ----------------------------------------------------------------------
# Core slices
# ----------------------------------------------------------------------

# A quarter of the die width per core, cores in order west to east. The
# pins of a core spread evenly over the free sites of its slice.
proc pins_place_core {core edge column} {
  set block [flow_block]
  set die   [$block getDieArea]
  set slice [expr {[$die dx] / 4}]
  set low   [expr {[$die xMin] + $column * $slice + [flow_dbu $::pins_slice_margin]}]
  set high  [expr {[$die xMin] + ($column + 1) * $slice - [flow_dbu $::pins_slice_margin]}]
  set y     [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]

  set names {}
  foreach group $::pins_core_groups {
    set group_names {}
    foreach bterm [$block getBTerms] {
      if {[string match "c${core}_${group}_*" [$bterm getName]]} {
        lappend group_names [$bterm getName]
      }
    }
    lappend names {*}[pins_sort $group_names]
  }

  set sites [pins_sites $::pins_core_layers $low $high]
  set count [llength $names]
  if {$count == 0 || $count > [llength $sites]} {
    error "pins: core $core has $count pins for [llength $sites] sites"
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $sites [expr {$index * [llength $sites] / $count}]] x layer
    pins_place_one [lindex $names $index] $layer $x $y
  }
  flow_figure "pins_core_$core" "$count on $edge, [llength $sites] sites"
}

# ----------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------

# From south to north: the clock at the corner, then resets and scan
# controls. Each clk scan chain has its ports beside its strip of the die,
# and APB, barrier and pclk ports sit together at mid-height.
proc pins_place_west {} {
  set block [flow_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set low   [expr {[$die yMin] + [flow_dbu $::pins_west_margin]}]
  set high  [expr {[$die yMax] - [flow_dbu $::pins_west_margin]}]
  set sites [pins_sites $::pins_west_layers $low $high]

  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^c\d+_} $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }

  # Wanted height of each pin
  set clock_chains [expr {$::scan_chain_count - 1}]
  set middle  [expr {([$die yMin] + [$die yMax]) / 2}]
  set bottom  {clk rst_n scan_en test_mode}
  set wanted  {}
  set grouped {}
  foreach name [pins_sort $names] {
    if {[set rank [lsearch $bottom $name]] >= 0} {
      lappend wanted [list [expr {$low + $rank}] $name]
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain] && $chain < $clock_chains} {
      set y [expr {[$core yMin] + ($chain + 0.5) * [$core dy] / $clock_chains}]
      lappend wanted [list [expr {round($y) + ($kind eq "out")}] $name]
    } else {
      lappend grouped $name
    }
  }
  set spacing [expr {($high - $low) / [llength $sites]}]
  set start   [expr {$middle - [llength $grouped] * $spacing / 2}]
  for {set index 0} {$index < [llength $grouped]} {incr index} {
    lappend wanted [list [expr {$start + $index * $spacing}] [lindex $grouped $index]]
  }

  # The clock takes the lowest M6 site, so that its trunk starts on M6
  set clock_site -1
  for {set index 0} {$index < [llength $sites]} {incr index} {
    if {[lindex $sites $index 1] eq "M6"} {
      set clock_site $index
      break
    }
  }

  # First free site at or above the wanted height
  set next [expr {$clock_site + 1}]
  foreach item [lsort -integer -index 0 $wanted] {
    lassign $item y name
    if {$name eq "clk"} {
      lassign [lindex $sites $clock_site] y layer
      pins_place_one clk $layer 0 $y
      continue
    }
    while {$next < [llength $sites] && [lindex $sites $next 0] < $y} {
      incr next
    }
    if {$next >= [llength $sites]} {
      error "pins: west edge is full at $name"
    }
    lassign [lindex $sites $next] site_y layer
    pins_place_one $name $layer 0 $site_y
    incr next
  }
  flow_figure pins_west "[llength $names] on west, [llength $sites] sites"
}

proc pins_place {} {
  set column 0
  foreach core $::pins_north_cores {
    pins_place_core $core north $column
    incr column
  }
  set column 0
  foreach core $::pins_south_cores {
    pins_place_core $core south $column
    incr column
  }
  pins_place_west
}
