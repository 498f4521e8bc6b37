# ----------------------------------------------------------------------
# final.tcl
# Fill, final database, netlist and merged GDS
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Decap and plain fillers of each threshold flavour, largest first, so that
# a gap takes the implant of its neighbours. The decaps cut the fill to a
# quarter of the instances and the database by a third, so that sign-off
# can time three sessions side by side. Signal routing starts at M2, so
# their M1 meets no wire.
set fill_masters    {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$flavour
  }
}

# Macros that the kit ships without layout; they stay empty cells in the
# GDS, as black boxes
set gds_allow_empty {fakeregfile_*}

set ::clock_tree_built 1
flow_read_design

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

set fillers 0
foreach inst [[flow_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    incr fillers
  }
}
flow_figure fill_cells $fillers

flow_write_stage

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The layout is read from the DEF with the platform's layer map, each
# cell's layout is merged in from the kit's GDS by name, and the cells
# stay instances. Any cell left empty must be one of gds_allow_empty.
set merge_script {
import fnmatch
import os
import sys

import pya

top_name = os.environ["GDS_TOP"]
allowed = os.environ["GDS_ALLOW_EMPTY"].split()

technology = pya.Technology()
technology.load(os.environ["GDS_TECHNOLOGY"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
for path in os.environ["GDS_CELL_LIBRARIES"].split():
    layout.read(path)

top = layout.cell(top_name)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
            empty.append(cell.name)
        cell.ghost_cell = False
if empty:
    sys.exit("gds: cells without layout: " + " ".join(sorted(empty)[:10]))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(os.environ["GDS_OUTPUT"], save)
print("gds: wrote %s with %d cells" % (os.environ["GDS_OUTPUT"], len(top.called_cells()) + 1))
}

set base   [file join $stage_dir $design]
set script $base.gds.py
set handle [open $script w]
puts $handle [string trimleft $merge_script]
close $handle

set ::env(GDS_TOP)            $design
set ::env(GDS_DEF)            $base.def
set ::env(GDS_OUTPUT)         $base.gds
set ::env(GDS_ALLOW_EMPTY)    $gds_allow_empty
set ::env(GDS_TECHNOLOGY)     [file join $::env(PLATFORM_DIR) KLayout asap7.lyt]
set ::env(GDS_LEFS)           [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
set ::env(GDS_CELL_LIBRARIES) [lsort [glob [file join $::env(PLATFORM_DIR) gds *.gds]]]
file delete -force $base.gds
exec {*}$::env(GDS_MERGE) $script >@ stdout 2>@ stderr
if {![file exists $base.gds]} {
  error "gds: $base.gds was not written"
}
