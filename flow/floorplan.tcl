# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, scan flops, pins, macros, taps and power grid
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
foreach part {scan tracks pins macros grid} {
  source [file join $flow_dir $part.tcl]
}

flow_read_design
set block [flow_block]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Standard cells count at their size after scan replacement
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
  } else {
    set cell_area [expr {$cell_area + [scan_replaced_area $inst]}]
  }
}
set unit       [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area  [expr {$cell_area / $unit}]
set macro_area [expr {$macro_area / $unit}]

foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $floorplan_site]] ne "NULL"} {
    set site $found
  }
}
set site_width [flow_um [$site getWidth]]
set row_height [flow_um [$site getHeight]]

# Die of the given aspect whose core, one margin inside, has the area that
# the utilization asks for; core snapped to whole sites and rows
if {[llength $floorplan_die] == 4} {
  set die  $floorplan_die
  set core $floorplan_core
} else {
  set margin    $floorplan_core_margin
  set core_need [expr {($cell_area + $macro_area) / $floorplan_utilization}]
  set a         $floorplan_aspect
  set b         [expr {-2.0 * $margin * ($a + 1)}]
  set c         [expr {4.0 * $margin * $margin - $core_need}]
  set height    [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set core_w    [expr {round(($a * $height - 2 * $margin) / $site_width) * $site_width}]
  set core_h    [expr {round(($height - 2 * $margin) / $row_height) * $row_height}]
  set die  [list 0 0 [expr {$core_w + 2 * $margin}] [expr {$core_h + 2 * $margin}]]
  set core [list $margin $margin [expr {$core_w + $margin}] [expr {$core_h + $margin}]]
}

initialize_floorplan -die_area $die -core_area $core -site $floorplan_site

lassign $die  dx0 dy0 dx1 dy1
lassign $core cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
flow_figure floorplan_cell_area_um2  [format %.1f $cell_area]
flow_figure floorplan_macro_area_um2 [format %.1f $macro_area]
flow_figure floorplan_die_um         [format "%.3f x %.3f" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}]]
flow_figure floorplan_core_um        [format "%.3f x %.3f" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]
flow_figure floorplan_aspect         [format %.4f [expr {($dx1 - $dx0) / ($dy1 - $dy0)}]]
flow_figure floorplan_utilization    [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------
# Tracks, scan flops, pins and macros
# ----------------------------------------------------------------------

tracks_make
flow_routing_layers
tracks_reserve

scan_replace

pins_place

macros_place

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Rows are cut around the macros at their halos; the tap cell also ends
# every row, so short rows beside the macros have taps too
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

grid_build
check_power_grid -net VDD
check_power_grid -net VSS

flow_write_stage
