# ----------------------------------------------------------------------
# grid.tcl
# Power grid: rails, M8 and M9 straps, via stacks
# ----------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. An M8 strap lies over each rail, of
# the rail's net, and the M9 straps cross them all. The M9 straps are the
# block's supply pins. Signals keep M1 to M7.
proc grid_build {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M9

  # Rails
  add_pdn_stripe -grid core -layer M1 -width $::grid_rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $::grid_rail_width -followpins
  add_pdn_connect -grid core -layers {M1 M2}

  # M8 over the rails: the rail on the core's lower edge is VSS
  set row [flow_um [[[lindex [[flow_block] getRows] 0] getSite] getHeight]]
  add_pdn_stripe -grid core -layer M8 -width $::grid_m8_width \
    -pitch [expr {2 * $row}] -spacing [expr {$row - $::grid_m8_width}] \
    -offset 0 -starts_with GROUND -extend_to_boundary -allow_out_of_core

  # M9 straps and supply pins
  add_pdn_stripe -grid core -layer M9 -width $::grid_m9_width -pitch $::grid_m9_pitch \
    -offset $::grid_m9_offset -starts_with POWER
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::grid_m8_m9_cut_pitch

  pdngen
  grid_add_stacks
}

# ----------------------------------------------------------------------
# Via stacks
# ----------------------------------------------------------------------

# The stacks keep clear of the reserved tracks: every stack stands on an
# M7 track and lands on an M6 track that are not reserved. A short jog on
# M3 (from a rail) or M5 (from a macro pin) takes the stack to that M6
# track. The kit's single-cut vias meet the spacing to a reserved track
# next to them.

proc grid_free_tracks {layer_name} {
  set free {}
  set index 0
  foreach track [flow_tracks $layer_name] {
    if {![flow_is_reserved $layer_name $index]} {
      lappend free $track
    }
    incr index
  }
  return $free
}

# Supply shapes of a net by layer, as {x0 y0 x1 y1}
proc grid_shapes {net layer_name} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# M6 tracks on which a stack of the net can land: inside an M8 strap of
# the net, with room for the top via's M8 pad
proc grid_landings {net free_m6} {
  set margin [flow_dbu 0.03]
  set landings {}
  foreach strap [grid_shapes $net M8] {
    lassign $strap x0 y0 x1 y1
    foreach y $free_m6 {
      if {$y >= $y0 + $margin && $y <= $y1 - $margin} {
        lappend landings $y
      }
    }
  }
  return [lsort -integer -unique $landings]
}

# Landing tracks grouped by M8 strap, for macro stacks that share their
# current between two straps
proc grid_strap_landings {net free_m6} {
  set margin [flow_dbu 0.03]
  set groups [dict create]
  foreach strap [grid_shapes $net M8] {
    lassign $strap x0 y0 x1 y1
    set centre [expr {($y0 + $y1) / 2}]
    if {[dict exists $groups $centre]} {
      continue
    }
    set tracks {}
    foreach y $free_m6 {
      if {$y >= $y0 + $margin && $y <= $y1 - $margin} {
        lappend tracks $y
      }
    }
    if {[llength $tracks] > 0} {
      dict set groups $centre $tracks
    }
  }
  set result {}
  foreach centre [lsort -integer [dict keys $groups]] {
    lappend result [list $centre [dict get $groups $centre]]
  }
  return $result
}

# The landing of each of the two M8 straps nearest to y, nearest first
proc grid_landing_pair {groups y} {
  set found {}
  foreach group $groups {
    lassign $group centre tracks
    if {abs($centre - $y) > [flow_dbu 1.2]} {
      continue
    }
    set track [grid_nearest $tracks $y]
    lappend found [list [expr {abs($track - $y)}] $track]
  }
  set pair {}
  foreach item [lrange [lsort -integer -index 0 $found] 0 1] {
    lappend pair [lindex $item 1]
  }
  return $pair
}

proc grid_nearest {sorted value} {
  set index [lsearch -sorted -integer -bisect $sorted $value]
  set best ""
  foreach candidate [lrange $sorted [expr {max(0, $index)}] [expr {$index + 1}]] {
    if {$best eq "" || abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

# Columns of stacks inside [low, high], on free M7 tracks, spread evenly
proc grid_columns {free_m7 low high count} {
  set inside {}
  foreach x $free_m7 {
    if {$x >= $low && $x <= $high} {
      lappend inside $x
    }
  }
  set columns {}
  if {[llength $inside] == 0} {
    return $columns
  }
  for {set index 0} {$index < $count} {incr index} {
    set wanted [expr {$low + ($index + 1) * ($high - $low) / ($count + 1)}]
    lappend columns [grid_nearest $inside $wanted]
  }
  return [lsort -integer -unique $columns]
}

proc grid_via {swire name x y} {
  odb::dbSBox_create $swire [[[ord::get_db] getTech] findVia $name] $x $y STRIPE
}

proc grid_jog {swire layer_name x y0 y1 width} {
  set half [expr {$width / 2}]
  set low  [expr {min($y0, $y1) - [flow_dbu 0.017]}]
  set high [expr {max($y0, $y1) + [flow_dbu 0.017]}]
  odb::dbSBox_create $swire [flow_layer $layer_name] \
    [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
}

# A single-cut via leaves pads under the layer's least area, so each pad
# of a stack gets a patch of the layer's width along its direction
proc grid_patch {swire layer_name x y} {
  set layer  [flow_layer $layer_name]
  set width  [$layer getWidth]
  set length [expr {2 * int(ceil((double([$layer getArea]) / $width + 4) / 2.0))}]
  if {[flow_is_horizontal $layer_name]} {
    set dx [expr {$length / 2}]; set dy [expr {$width / 2}]
  } else {
    set dx [expr {$width / 2}]; set dy [expr {$length / 2}]
  }
  odb::dbSBox_create $swire $layer [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
}

# Stack from a rail (M2) or a macro pin (M4) up to the M8 strap
proc grid_stack {swire base x y landing} {
  if {$base eq "M2"} {
    grid_via $swire VIA23 $x $y
    grid_patch $swire M3 $x $y
    if {$landing != $y} {
      grid_jog $swire M3 $x $y $landing [flow_dbu 0.018]
    }
    grid_via $swire VIA34 $x $landing
    grid_patch $swire M4 $x $landing
  } else {
    grid_via $swire VIA45 $x $y
    if {$landing != $y} {
      grid_jog $swire M5 $x $y $landing [flow_dbu 0.024]
    }
  }
  foreach via {VIA45 VIA56 VIA67 VIA78} {
    if {$base eq "M4" && $via eq "VIA45"} {
      continue
    }
    grid_via $swire $via $x $landing
  }
  foreach layer_name {M5 M6 M7} {
    grid_patch $swire $layer_name $x $landing
  }
}

# Columns between the straps, every grid_rail_stack_step, VSS half a step
# after VDD so that the two nets never share an M7 track. A column that
# falls next to a strap column of the net is left out.
proc grid_rail_columns {net_name free_m7 strap_columns} {
  if {$::grid_rail_stack_step <= 0} {
    return $strap_columns
  }
  set core  [[flow_block] getCoreArea]
  set step  [flow_dbu $::grid_rail_stack_step]
  set phase [flow_dbu [expr {$::grid_m9_offset + ($net_name eq "VSS" ? $::grid_rail_stack_step / 2.0 : 0.0)}]]
  set near  [expr {$step / 3}]
  set columns $strap_columns
  for {set x [expr {[$core xMin] + $phase % $step}]} {$x < [$core xMax]} {incr x $step} {
    set track [grid_nearest $free_m7 $x]
    set strap [grid_nearest $strap_columns $track]
    if {$strap ne "" && abs($strap - $track) < $near} {
      continue
    }
    lappend columns $track
  }
  return [lsort -integer -unique $columns]
}

proc grid_add_stacks {} {
  set block   [flow_block]
  set free_m6 [grid_free_tracks M6]
  set free_m7 [grid_free_tracks M7]
  set edge    [flow_dbu 0.1]

  foreach net_name {VDD VSS} {
    set net      [$block findNet $net_name]
    set swire    [lindex [$net getSWires] 0]
    set landings [grid_landings $net $free_m6]
    set rails    [lsort -integer -index 1 [grid_shapes $net M2]]
    set straps   [lsort -integer -index 0 [grid_shapes $net M9]]

    # Rails, in columns under the M9 straps of their net and in columns
    # between them; a rail piece between macros that crosses no column
    # gets a stack at its middle
    set columns {}
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      lappend columns {*}[grid_columns $free_m7 [expr {$sx0 + $edge}] [expr {$sx1 - $edge}] $::grid_stack_columns]
    }
    set columns [grid_rail_columns $net_name $free_m7 [lsort -integer -unique $columns]]
    set rail_stacks 0
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      set y       [expr {($ry0 + $ry1) / 2}]
      set landing [grid_nearest $landings $y]
      set placed  0
      if {abs($landing - $y) > [flow_dbu 0.2]} {
        continue
      }
      foreach x $columns {
        if {$x - $edge >= $rx0 && $x + $edge <= $rx1} {
          grid_stack $swire M2 $x $y $landing
          incr placed
          incr rail_stacks
        }
      }
      if {$placed == 0} {
        foreach x [grid_columns $free_m7 [expr {$rx0 + $edge}] [expr {$rx1 - $edge}] 1] {
          grid_stack $swire M2 $x $y $landing
          incr rail_stacks
        }
      }
    }

    # Macro pins on M4, in columns across each pin stripe; VDD and VSS
    # take alternate columns so that their jogs never meet. A stripe's
    # stacks land on the two nearest M8 straps of the net in turn, since
    # the current along one strap to the M9 straps outweighs the stacks.
    set macro_stacks 0
    set parity [expr {$net_name eq "VDD" ? 0 : 1}]
    set groups [grid_strap_landings $net $free_m6]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach stripe [grid_macro_stripes $inst $net_name] {
        lassign $stripe px0 py0 px1 py1
        set y [expr {($py0 + $py1) / 2}]
        set pair [grid_landing_pair $groups $y]
        if {[llength $pair] == 0 || abs([lindex $pair 0] - $y) > [flow_dbu 0.4]} {
          continue
        }
        if {$::grid_macro_straps < 2 || [llength $pair] < 2 || abs([lindex $pair 1] - $y) > [flow_dbu 0.8]} {
          set pair [lrange $pair 0 0]
        }
        set count   [grid_macro_column_count $inst]
        set columns [grid_columns $free_m7 [expr {$px0 + $edge}] [expr {$px1 - $edge}] $count]
        if {[llength $columns] != $count} {
          error "grid: [$inst getName] stripe at y [flow_um $y] takes [llength $columns] of $count columns"
        }
        set column_index 0
        foreach x $columns {
          if {$column_index % 2 == $parity} {
            set landing [lindex $pair [expr {($column_index / 2) % [llength $pair]}]]
            grid_stack $swire M4 $x $y $landing
            incr macro_stacks
          }
          incr column_index
        }
      }
    }

    flow_figure "grid_rail_stacks_$net_name" $rail_stacks
    flow_figure "grid_macro_stacks_$net_name" $macro_stacks
  }
}

# Stack columns across each supply stripe of a macro: the request tables'
# 32x46 register files have their own count
proc grid_macro_column_count {inst} {
  if {[[$inst getMaster] getName] eq $::macro_table_master} {
    return $::grid_table_columns
  }
  return $::grid_macro_columns
}

# Supply pin stripes of a macro on M4, in die coordinates
proc grid_macro_stripes {inst net_name} {
  set stripes {}
  set master [$inst getMaster]
  set transform [$inst getTransform]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend stripes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $stripes
}
