# ----------------------------------------------------------------------
# scan_tree.tcl
# Buffer tree of the scan enable
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Network of the port
# ----------------------------------------------------------------------

# Nets, buffers and inverters that the scan enable port reaches, and the
# pins that they load. A pin behind an odd number of inverters would need
# the inverted enable, which the tree does not give, so it stops the flow.
proc scan_tree_network {} {
  set port  [[flow_block] findBTerm $::scan_enable_port]
  set queue [list [list [$port getNet] 0]]
  set nets  {}
  set cells {}
  set loads {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend cells $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
      } elseif {$inverted} {
        error "scan tree: [$inst getName]/[[$iterm getMTerm] getName] takes the inverted enable"
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $nets $cells $loads]
}

# Takes the buffers and inverters out and leaves every load unconnected
proc scan_tree_clear {nets cells loads} {
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------
# Groups and levels
# ----------------------------------------------------------------------

# Items {iterm x y} split across their longer spread until each group
# holds at most size items and spans at most span um. A cut for the count
# alone falls in proportion to the full groups needed on each side, so
# that the groups come out nearly full.
proc scan_tree_groups {items size span} {
  set count [llength $items]
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count <= 1 || ($count <= $size && max($dx, $dy) <= [flow_dbu $span])} {
    return [list $items]
  }
  set parts  [expr {max(2, ($count + $size - 1) / $size)}]
  set first  [expr {$count * ($parts / 2) / $parts}]
  set axis   [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  return [concat [scan_tree_groups [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
                 [scan_tree_groups [lrange $sorted $first end] $size $span]]
}

# A buffer of the smallest size with its centre at (x, y) dbu, inside the
# core; the detailed placement makes it legal
proc scan_tree_buffer {name x y} {
  set block  [flow_block]
  set core   [$block getCoreArea]
  set master [flow_master [lindex $::scan_tree_buffers 0]]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]

  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $net
  lappend ::scan_tree_cells $inst
  return $inst
}

# An item of the level below joins the net of a buffer at (x, y) dbu
# through repeaters at most scan_tree_segment um apart, placed on the
# straight line between the two
proc scan_tree_branch {net x y item} {
  lassign $item iterm item_x item_y
  set length   [expr {abs($item_x - $x) + abs($item_y - $y)}]
  set segments [expr {max(1, int(ceil([flow_um $length] / $::scan_tree_segment)))}]
  for {set index 1} {$index < $segments} {incr index} {
    set name "scan_enable_repeater_[incr ::scan_tree_repeaters]"
    set repeater [scan_tree_buffer $name \
                    [expr {$x + ($item_x - $x) * $index / $segments}] \
                    [expr {$y + ($item_y - $y) * $index / $segments}]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  $iterm connect $net
}

# One buffer a group, at the centroid of its pins and driving them. The
# buffers' inputs are the items of the level above.
proc scan_tree_level {groups level} {
  set inputs {}
  set index  0
  foreach group $groups {
    set sx 0
    set sy 0
    foreach item $group {
      incr sx [lindex $item 1]
      incr sy [lindex $item 2]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    set inst [scan_tree_buffer scan_enable_l${level}_$index $x $y]
    foreach item $group {
      scan_tree_branch [[$inst findITerm Y] getNet] $x $y $item
    }
    lappend inputs [list [$inst findITerm A] $x $y]
    incr index
  }
  return $inputs
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# Levels from the loads up as scan_tree_levels gives them, then one buffer
# over what is left, driven by a root buffer at the port. Returns every
# buffer of the tree.
proc scan_tree_build {loads} {
  set block [flow_block]
  set items {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set ::scan_tree_cells {}
  set ::scan_tree_repeaters 0
  set level 0
  foreach limits $::scan_tree_levels {
    lassign $limits size span
    incr level
    set items [scan_tree_level [scan_tree_groups $items $size $span] $level]
  }
  if {[llength $items] > 1} {
    incr level
    set items [scan_tree_level [list $items] $level]
  }

  set port [$block findBTerm $::scan_enable_port]
  set box  [$port getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [scan_tree_buffer scan_enable_root $x $y]
  [$root findITerm A] connect [$port getNet]
  scan_tree_branch [[$root findITerm Y] getNet] $x $y [lindex $items 0]

  flow_figure scan_enable_levels [expr {$level + 1}]
  flow_figure scan_enable_repeaters $::scan_tree_repeaters
  return $::scan_tree_cells
}

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

# Worst slew at the loads of a buffer, in ps
proc scan_tree_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin   [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Every round takes each buffer whose loads see more than
# scan_tree_slew_target one size up, until none does. Returns the rounds.
proc scan_tree_size {buffers} {
  set largest [expr {[llength $::scan_tree_buffers] - 1}]
  for {set round 1} {$round <= $largest} {incr round} {
    set resized 0
    foreach inst $buffers {
      set index [lsearch -exact $::scan_tree_buffers [[$inst getMaster] getName]]
      if {$index < $largest && [scan_tree_slew $inst] > $::scan_tree_slew_target} {
        replace_cell [$inst getName] [lindex $::scan_tree_buffers [expr {$index + 1}]]
        incr resized
      }
    }
    if {$resized == 0} {
      break
    }
  }
  return $round
}
