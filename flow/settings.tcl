# ----------------------------------------------------------------------
# settings.tcl
# Layout settings of the dsmem block by stage
# ----------------------------------------------------------------------

# Lengths in um unless a name says otherwise

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Cells after scan replacement plus macros, over the core area
set floorplan_utilization   0.46
set floorplan_aspect        1.5
set floorplan_core_margin   1.08
set floorplan_site          asap7sc7p5t

# Fixed die and core {x0 y0 x1 y1} from RTL freeze on (commit 2aede16),
# as the utilization and aspect above derived them in run r03
set floorplan_die           {0 0 302.076 201.420}
set floorplan_core          {1.08 1.08 300.996 200.340}

# ----------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------

set reserved_layers         {M6 M7}
set reserved_period         5

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pins_north_cores        {0 1 2 3}
set pins_south_cores        {4 5 6 7}
set pins_core_layers        {M5 M7}
set pins_west_layers        {M4 M6}
set pins_track_step         2
set pins_length             0.192
set pins_slice_margin       0.5
set pins_west_margin        1.0

# Port groups of a core slice, west to east
set pins_core_groups        {req smem rsp}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macro_rob_master        fakeregfile_64x64
set macro_table_master      fakeregfile_32x46
set macro_port_band         10.0
set macro_rob_channel       10.8
set macro_table_gap         4.32
set macro_halo              {1.08 1.08}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_master              TAPCELL_ASAP7_75t_R
set tap_distance            25

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set grid_rail_width         0.018
set grid_m8_width           0.224
set grid_m9_width           1.6
set grid_m9_pitch           20.0
set grid_m9_offset          6.0
set grid_m8_m9_cut_pitch    0.114

# Via stacks from rails and macro pins to the M8 straps: columns under
# each M9 strap, columns between straps every step (um), and columns
# across each supply stripe of a 64x64 and of a 32x46 macro, shared by
# the two nets
set grid_stack_columns      2
set grid_rail_stack_step    4.0
set grid_macro_columns      16
set grid_table_columns      32

# M8 straps over each macro stripe that its stacks land on, one or two
set grid_macro_straps       2

# The platform leaves M8 and M9 without resistance (ohm per um)
set grid_m8_resistance      8.4e-3
set grid_m9_resistance      8.9e-3

# ----------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------

set padding_sites           1
set padding_min_signal_pins 4

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chain_count        44
set scan_chain_max_length   1000
set scan_enable_port        scan_en
set scan_band_height        2.16

# Scan enable tree of the clock tree stage: pins and span (um) of a group
# at each level from the loads up, buffer sizes from the smallest, the
# slew that sizing aims at (ps, slow corner, placement estimate) and the
# longest branch without a repeater (um)
set scan_tree_levels        {{40 20} {12 60} {12 150}}
set scan_tree_buffers       {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                             BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set scan_tree_slew_target   120
set scan_tree_segment       80

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density           0.62
set place_routability       1
set place_seed              1

# Registers of both crossbars' arbiters, for the grant path group
set place_grant_registers   {u_request_xbar.g_arbiter* u_response_xbar.g_arbiter*}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

set hold_buffer_cells       {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set hold_barred_cells       {*/BUF* */HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_signal_layers     M2-M7
set route_clock_layers      M4-M7
set route_adjustment        0.25
