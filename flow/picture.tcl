# ----------------------------------------------------------------------
# picture.tcl
# Pictures of the placed and the final layout
# ----------------------------------------------------------------------

# Runs in the GUI without a display (QT_QPA_PLATFORM=offscreen). PICTURE_DEF
# names the layout and PICTURE_DIR the folder of the pictures. Without
# PICTURE_LAYOUT it draws the placed cells and, with PICTURE_MARKERS, the
# congestion report of the global route trial. PICTURE_LAYOUT names one
# picture of the units, macros, port bands and clock trunk of the layout.

# An error must end the session, which the GUI would otherwise keep open
set status [catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)

  set dir   $::env(PICTURE_DIR)
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area  [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]

  # The supply mesh on M8 and M9 would hide the cells
  foreach layer {M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  if {![info exists ::env(PICTURE_LAYOUT)]} {

    # ------------------------------------------------------------------
    # Placed cells and congestion
    # ------------------------------------------------------------------

    # Micrometres a pixel
    set resolution 0.12
    if {[info exists ::env(PICTURE_RESOLUTION)]} {
      set resolution $::env(PICTURE_RESOLUTION)
    }
    save_image -resolution $resolution -area $area [file join $dir placed.png]

    if {[info exists ::env(PICTURE_MARKERS)] && [file exists $::env(PICTURE_MARKERS)]} {
      set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(PICTURE_MARKERS)]
      gui::select_marker_category $markers
      gui::set_display_controls "Instances/StdCells/*" visible false
      save_image -resolution $resolution -area $area [file join $dir congestion.png]
    }

  } else {

    # ------------------------------------------------------------------
    # Units, macros, port bands and clock trunk
    # ------------------------------------------------------------------

    source [file join [file dirname [info script]] settings.tcl]

    set width_px 1200
    set legend   16.0
    set x0 [expr {[$die xMin] / $units}]
    set y0 [expr {[$die yMin] / $units}]
    set x1 [expr {[$die xMax] / $units}]
    set y1 [expr {[$die yMax] / $units}]
    set cx0 [expr {[$core xMin] / $units}]
    set cy0 [expr {[$core yMin] / $units}]
    set cx1 [expr {[$core xMax] / $units}]
    set cy1 [expr {[$core yMax] / $units}]

    # Logic cells only: fill and decap cells cover more than half the rows
    gui::set_display_controls "Instances/Physical/*" visible false

    # Highlight groups of the GUI, each of its own colour, which the legend
    # repeats. There are eight, so the slices share four of them, each pair
    # diagonally apart, and no two slices that touch along an edge share one.
    set group_colours {0 #40e040 1 #e0e040 2 #40e0e0 3 #e040e0 4 #f04040 5 #50a050 6 #b050b0 7 #4848f0}
    set slice_groups  {0 2 3 7 7 0 2 3}
    set prefixes {}
    for {set index 0} {$index < 8} {incr index} {
      lappend prefixes "u_core\[$index\]." [lindex $slice_groups $index] "core $index"
    }
    lappend prefixes u_request_xbar.   4 "request crossbar"
    lappend prefixes u_response_xbar.  5 "response crossbar"
    lappend prefixes u_barrier.        1 barrier
    foreach prefix {u_apb. u_error_log. u_error_cdc. u_membership_cdc. u_pclk_reset.} {
      lappend prefixes $prefix 6 "APB"
    }

    # Cells by unit, with the sums of their centres for the labels
    set macros {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend macros $inst
        continue
      }
      if {[$master getType] ne "CORE"} {
        continue
      }
      set name [string map {\\ {}} [$inst getName]]
      foreach {prefix group unit} $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
          gui::highlight_inst [$inst getName] $group
          set box [$inst getBBox]
          if {![info exists count($unit)]} {
            set count($unit) 0
            set sum_x($unit) 0
            set sum_y($unit) 0
          }
          incr count($unit)
          incr sum_x($unit) [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y($unit) [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
    }

    # Unit names at the mean position of their cells
    foreach unit [array names count] {
      set x [expr {$sum_x($unit) / $count($unit) / $units}]
      set y [expr {$sum_y($unit) / $count($unit) / $units}]
      add_label -position [list $x $y] -color white -size 11 $unit
    }

    # Macros keep their own outline and fill, with a short name
    set short_names {u_rob.u_data_low "ROB lo" u_rob.u_data_high "ROB hi" u_reqtab.u_table "table"}
    foreach inst $macros {
      set box  [$inst getBBox]
      set name [string map {\\ {}} [$inst getName]]
      set text [[$inst getMaster] getName]
      foreach {part short} $short_names {
        if {[string first .$part. $name] >= 0} {
          set text $short
        }
      }
      add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2 / $units}] \
                                [expr {([$box yMin] + [$box yMax]) / 2 / $units}]] \
        -color black -size 7 $text
    }

    # Port bands along the north and south core edges, drawn as a region
    # of the session's database, which is not written back
    set band  [expr {round($macro_port_band * $units)}]
    set bands [odb::dbRegion_create $block port_bands]
    odb::dbBox_create $bands [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]
    odb::dbBox_create $bands [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]
    gui::set_display_controls "Misc/Regions" visible true
    foreach y [list [expr {$cy1 - $macro_port_band / 2}] [expr {$cy0 + $macro_port_band / 2}]] {
      add_label -position [list [expr {($cx0 + $cx1) / 2}] $y] -color white -size 9 "port band"
    }

    # Clock trunk and H-tree: the clk net and the nets of the trunk's
    # buffers, which cts.tcl names clock_trunk_*, up to the tree builder's
    # root buffers. Only these nets are drawn, with the port pins, and
    # they are selected, which draws them wider.
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Blockages/*" visible false
    foreach net [$block getNets] {
      if {[$net getName] eq "clk" || [string match clock_trunk_* [$net getName]]} {
        focus_net [$net getName]
        gui::selection_add_net [$net getName]
      }
    }
    set pin [[$block findBTerm clk] getBBox]
    add_label -position [list [expr {$cx0 + 4.0}] [expr {[$pin yMax] / $units + 3.0}]] -color yellow -size 9 clk

    # Legend below the die, the entries spaced by their length
    set entries {}
    foreach group [lsort -unique $slice_groups] {
      set cores [lsearch -all $slice_groups $group]
      lappend entries "cores [join $cores {, }]" [dict get $group_colours $group]
    }
    foreach {unit group} {"request crossbar" 4 "response crossbar" 5 barrier 1 APB 6} {
      lappend entries $unit [dict get $group_colours $group]
    }
    lappend entries "other cells" #a0a0a0 "port pins" #f05090 "clk trunk" #ffff00
    set letters 0
    foreach {text colour} $entries {
      incr letters [expr {[string length $text] + 4}]
    }
    set x [expr {$x0 + 1.0}]
    foreach {text colour} $entries {
      set span [expr {($x1 - $x0 - 2.0) * ([string length $text] + 4) / $letters}]
      add_label -position [list [expr {$x + $span / 2}] [expr {$y0 - $legend / 2}]] -color $colour -size 10 $text
      set x [expr {$x + $span}]
    }

    set resolution [expr {($x1 - $x0) / $width_px}]
    save_image -resolution $resolution -area [list $x0 [expr {$y0 - $legend}] $x1 [expr {$y1 + 3.0}]] \
      $::env(PICTURE_LAYOUT)
  }
} message]
if {$status} {
  puts "picture: $message"
}
exit $status
