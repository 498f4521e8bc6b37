# ----------------------------------------------------------------------
# picture.tcl
# Pictures of a placed layout and its route congestion
# ----------------------------------------------------------------------

# Runs in the GUI without a display (QT_QPA_PLATFORM=offscreen). PICTURE_DEF
# names the layout, PICTURE_MARKERS the congestion report of the global
# route trial, PICTURE_DIR the folder of the pictures.

# An error must end the session, which the GUI would otherwise keep open
set status [catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)

  set dir   $::env(PICTURE_DIR)

  # Micrometres a pixel; the README's picture takes a coarser one
  set resolution 0.12
  if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
  }
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area  [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]

  # Cells, macros and pins; the supply mesh on M8 and M9 would hide them
  foreach layer {M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -resolution $resolution -area $area [file join $dir placed.png]

  # Congestion of the trial route over the placed cells
  if {[info exists ::env(PICTURE_MARKERS)] && [file exists $::env(PICTURE_MARKERS)]} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(PICTURE_MARKERS)]
    gui::select_marker_category $markers
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -resolution $resolution -area $area [file join $dir congestion.png]
  }
} message]
if {$status} {
  puts "picture: $message"
}
exit $status
