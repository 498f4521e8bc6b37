# ----------------------------------------------------------------------
# macros.tcl
# Register-file macros of each core slice
# ----------------------------------------------------------------------

# Macros of one core, found by master and by the core index in the name
proc macros_of_core {core master_name} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp {^u_core\W*(\d+)} [$inst getName] -> index] && $index == $core} {
      lappend found $inst
    }
  }
  return [lsort -command macros_by_name $found]
}

proc macros_by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# All signal pins of a placed macro lie on M4 tracks
proc macros_pins_on_track {inst} {
  set tracks [flow_tracks M4]
  set first  [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $first}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($y - $first) % $pitch != 0} {
      return 0
    }
  }
  return 1
}

# Places a macro on the site grid in x and the row grid in y, at the row
# nearest the wanted height that puts its pins on M4 tracks
proc macros_place_one {inst x y orient} {
  set core  [[flow_block] getCoreArea]
  set site  [[lindex [[flow_block] getRows] 0] getSite]
  set width [$site getWidth]
  set row   [$site getHeight]

  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $width) * $width}]
  set k [expr {round(double($y - [$core yMin]) / $row)}]
  $inst setOrient $orient
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    $inst setLocation $x [expr {[$core yMin] + ($k + $step) * $row}]
    if {[macros_pins_on_track $inst]} {
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "macros: no row puts the pins of [$inst getName] on M4 tracks"
}

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# West to east in the middle of the slice: the request table with its pins
# to the west, then the two reorder-buffer macros with their pins facing
# each other across the channel for the buffer's control. The macro band
# lies below the port band in north slices and above it in south slices.
# South slices keep the north orientations, since a mirrored 64x64 macro
# cannot have both its origin on a row and its pins on M4 tracks.
proc macros_place_core {core edge column} {
  set block [flow_block]
  set die   [$block getDieArea]
  set core_area [$block getCoreArea]
  set slice [expr {[$die dx] / 4}]

  set rob   [macros_of_core $core $::macro_rob_master]
  set table [macros_of_core $core $::macro_table_master]
  if {[llength $rob] != 2 || [llength $table] != 1} {
    error "macros: core $core has [llength $rob] $::macro_rob_master and [llength $table] $::macro_table_master"
  }
  set rob_master   [[lindex $rob 0] getMaster]
  set table_master [[lindex $table 0] getMaster]
  set rob_width    [$rob_master getWidth]
  set table_width  [$table_master getWidth]
  set gap          [flow_dbu $::macro_table_gap]
  set channel      [flow_dbu $::macro_rob_channel]

  set group [expr {$table_width + $gap + 2 * $rob_width + $channel}]
  set x0    [expr {[$die xMin] + $column * $slice + ($slice - $group) / 2}]
  set band  [flow_dbu $::macro_port_band]

  set places [list \
    [list [lindex $table 0] $x0                                              R0 $table_master] \
    [list [lindex $rob 0]   [expr {$x0 + $table_width + $gap}]               MY $rob_master] \
    [list [lindex $rob 1]   [expr {$x0 + $table_width + $gap + $rob_width + $channel}] R0 $rob_master]]
  foreach place $places {
    lassign $place inst x orient master
    if {$edge eq "north"} {
      set y [expr {[$core_area yMax] - $band - [$master getHeight]}]
    } else {
      set y [expr {[$core_area yMin] + $band}]
    }
    macros_place_one $inst $x $y $orient
  }
}

# ----------------------------------------------------------------------
# Halos and checks
# ----------------------------------------------------------------------

proc macros_set_halos {} {
  lassign $::macro_halo halo_x halo_y
  set dx [flow_dbu $halo_x]
  set dy [flow_dbu $halo_y]
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      odb::dbBox_create $inst $dx $dy $dx $dy
    }
  }
}

# Macros with their halos must lie in the core, clear of each other and
# of the die's midlines
proc macros_check {} {
  set block [flow_block]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]
  set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
  lassign $::macro_halo halo_x halo_y
  set dx [flow_dbu $halo_x]
  set dy [flow_dbu $halo_y]

  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set outer [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    lassign $outer x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macros: [$inst getName] and its halo leave the core"
    }
    if {($x0 < $mid_x && $x1 > $mid_x) || ($y0 < $mid_y && $y1 > $mid_y)} {
      error "macros: [$inst getName] lies across a midline"
    }
    foreach other $boxes {
      lassign $other name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macros: [$inst getName] and $name overlap with their halos"
      }
    }
    lappend boxes [list [$inst getName] {*}$outer]
  }
  flow_figure macros_placed [llength $boxes]
}

proc macros_place {} {
  set column 0
  foreach core $::pins_north_cores {
    macros_place_core $core north $column
    incr column
  }
  set column 0
  foreach core $::pins_south_cores {
    macros_place_core $core south $column
    incr column
  }
  macros_set_halos
  macros_check
}
