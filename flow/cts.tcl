# ----------------------------------------------------------------------
# cts.tcl
# Clock trunk, H-tree, leaf trees and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
foreach part {padding reports scan_tree} {
  source [file join $flow_dir $part.tcl]
}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Trunk and H-tree: strong SLVT buffers, a repeater at least every
# trunk_segment um, and the trunk's vertical run trunk_inset um inside the
# west core edge, clear of the south macro band
set trunk_master      BUFx16f_ASAP7_75t_SL
set trunk_tap_master  BUFx12f_ASAP7_75t_SL
set trunk_segment     125.0
set trunk_inset       3.0
set trunk_layers      M6-M7
set trunk_prefix      clock_trunk

# Leaf trees below the taps
set leaf_buffers      {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set leaf_cluster_size 40
set leaf_diameter     60
set leaf_wire_layer   M5
set leaf_distance     60

# Clock gates: copies of each gate for groups of nearby registers
set gate_master       ICGx4_ASAP7_75t_SL
set gate_group_size   24
set gate_group_span   20

# Driver of each macro's clock pins
set macro_clock_master BUFx16f_ASAP7_75t_SL

# pclk's tree follows clk's insertion delay within pclk_tolerance ps
set pclk_delay_master BUFx2_ASAP7_75t_R
set pclk_tolerance    10
set pclk_chain_limit  40

# Repair after the tree; the macros' inputs need hold at every corner
set repair_setup_margin 5
set repair_hold_margin  10

flow_read_design
set block [flow_block]

# The trunk layers hold every clock net that reaches no register or macro
set_routing_layers -signal $route_signal_layers -clock $trunk_layers
set_wire_rc -clock -layer $leaf_wire_layer

# ----------------------------------------------------------------------
# Trunk and H-tree buffers
# ----------------------------------------------------------------------

# A buffer of the tree at (x, y) um, snapped to the site grid and rows;
# the detailed placement below makes it legal
proc trunk_buffer {name master_name x y input} {
  set block  [flow_block]
  set core   [$block getCoreArea]
  set row    [lindex [$block getRows] 0]
  set site   [$row getSite]
  set master [flow_master $master_name]

  set x [expr {[flow_dbu $x] - [$master getWidth] / 2}]
  set y [expr {[flow_dbu $y] - [$master getHeight] / 2}]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]

  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # A net may not share its driver's name in the written netlist
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set core [$block getCoreArea]
set x0   [flow_um [$core xMin]]
set y0   [flow_um [$core yMin]]
set x1   [flow_um [$core xMax]]
set y1   [flow_um [$core yMax]]
set mx   [expr {($x0 + $x1) / 2}]
set my   [expr {($y0 + $y1) / 2}]

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set pin_box    [$clock_port getBBox]
set pin_y      [flow_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# Trunk from the clk pin at the south-west corner: north along the west
# edge to the midline, then east to the die centre, with repeaters spread
# evenly over its length
set trunk_x  [expr {$x0 + $trunk_inset}]
set rise     [expr {$my - $pin_y}]
set length   [expr {$rise + ($mx - $trunk_x)}]
set segments [expr {int(ceil($length / $trunk_segment))}]

set net [trunk_buffer ${trunk_prefix}_root $trunk_master $trunk_x $pin_y $clock_net]
for {set index 1} {$index < $segments} {incr index} {
  set along [expr {$index * $length / $segments}]
  if {$along <= $rise} {
    set point [list $trunk_x [expr {$pin_y + $along}]]
  } else {
    set point [list [expr {$trunk_x + $along - $rise}] $my]
  }
  set net [trunk_buffer ${trunk_prefix}_repeater_$index $trunk_master {*}$point $net]
}
flow_figure clock_trunk_um [format %.1f $length]
flow_figure clock_trunk_repeaters [expr {$segments - 1}]

# Two levels of H, so that the sixteen taps sit at the centres of a four by
# four grid of the core. At the centre of each H two buffers share the
# arriving net, one for the corners on each side, which halves the load of
# the long H wires on each driver.
proc trunk_h_level {nodes half_width half_height} {
  set corners {}
  foreach node $nodes {
    lassign $node x y net name
    foreach side {w e} {
      set half [trunk_buffer ${name}_$side $::trunk_master $x $y $net]
      set cx   [expr {$side eq "w" ? $x - $half_width : $x + $half_width}]
      foreach vertical {s n} {
        set cy [expr {$vertical eq "s" ? $y - $half_height : $y + $half_height}]
        lappend corners [list $cx $cy $half ${name}_$side$vertical]
      }
    }
  }
  return $corners
}

set width  [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set nodes  [list [list $mx $my $net ${trunk_prefix}_h]]
set nodes  [trunk_h_level $nodes [expr {$width / 4}] [expr {$height / 4}]]
set nodes  [trunk_h_level $nodes [expr {$width / 8}] [expr {$height / 8}]]
set taps   {}
foreach node $nodes {
  lassign $node x y net name
  lappend taps [list $x $y [trunk_buffer ${name}_tap $trunk_tap_master $x $y $net]]
}
flow_figure clock_taps [llength $taps]

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# Registers of a gate split in halves across their longer spread until
# each group holds at most gate_group_size and spans at most
# gate_group_span um
proc gate_groups {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $::gate_group_size
                                  && max($dx, $dy) <= [flow_dbu $::gate_group_span])} {
    return [list $iterms]
  }
  set axis   [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [gate_groups [lrange $sorted $half end]]]
}

# Synthesis gives each enable one gate of the smallest size, up to 185
# registers on it, which would take three buffer levels behind the gate.
# Each gate is copied once for every group of nearby registers, so that a
# copy of the given size drives its group with no buffer. The copies share
# the enable and the test enable, so the registers see the same clock. The
# scan enable tree below takes their test enables by location.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  $gate swapMaster [flow_master $gate_master]
  set output [[$gate findITerm GCLK] getNet]
  set loads  {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [gate_groups $loads]

  # The gate keeps the first group and moves to it, each copy takes one of
  # the others; each stands at the centre of its registers
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set cell $gate
    } else {
      set name "[$gate getName]_copy_$index"
      set cell [odb::dbInst_create $block [flow_master $gate_master] $name]
      foreach pin {CLK ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    $cell setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $cell setPlacementStatus PLACED
    incr index
  }
}
flow_figure clock_gates [llength $gates]
flow_figure clock_gate_copies $copies

# ----------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------

# Nets and cells of both clocks' networks, from their ports through
# buffers, inverters and clock gates
proc clock_network {{ports {clk pclk}}} {
  set block [flow_block]
  set nets  {}
  set cells {}
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output GCLK
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output Y
      } else {
        continue
      }
      lappend cells $inst
      lappend queue [[$inst findITerm $output] getNet]
    }
  }
  return [list $nets $cells]
}

# Mean late insertion delay at the registers of one clock, in ps
proc clock_mean {port} {
  lassign [clock_network $port] nets cells
  set total 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        set pin   [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$total / max(1, $count)}]
}

# ----------------------------------------------------------------------
# Sinks on the taps
# ----------------------------------------------------------------------

# Every register and clock gate on clk moves to the nearest tap. The
# macros' clock pins come off the clock for now: on a tap the tree builder
# would give them a tree of their own, clocked well ahead of the registers.
set macro_pins {}
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ${trunk_prefix}_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
    $iterm disconnect
    continue
  }
  lassign [$inst getLocation] ix iy
  set best ""
  foreach tap $taps {
    lassign $tap tx ty tap_net
    set distance [expr {abs([flow_um $ix] - $tx) + abs([flow_um $iy] - $ty)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set target $tap_net
    }
  }
  $iterm disconnect
  $iterm connect $target
  incr moved
}
flow_figure clock_sinks_on_taps $moved
flow_figure clock_macro_pins [llength $macro_pins]
global_connect

# The trunk keeps its buffers and wires; the tap nets are left to the
# tree builder
set tap_nets {}
foreach tap $taps {
  lappend tap_nets [[lindex $tap 2] getName]
}
foreach net [$block getNets] {
  if {[string match ${trunk_prefix}_* [$net getName]] && [$net getName] ni $tap_nets} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match ${trunk_prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Trunk buffers to legal sites before the leaf trees are placed around them
padding_apply
detailed_placement
foreach inst [$block getInsts] {
  if {[string match ${trunk_prefix}_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------

# Trees are built on pclk and on the tap nets. Each clock gate drives its
# group of registers itself, and counts as a sink of its tap. The tap's
# tree is balanced at the pins: padding every register on a tap up to the
# gates' own delay would cost another buffer level on most paths and more
# insertion delay than the skew it saves.
set leaf_options [list -buf_list $leaf_buffers -root_buf [lindex $leaf_buffers end] \
  -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_diameter \
  -distance_between_buffers $leaf_distance -apply_ndr none]
clock_tree_synthesis -clk_nets [[[$block findBTerm pclk] getNet] getName] {*}$leaf_options
clock_tree_synthesis -clk_nets $tap_nets {*}$leaf_options -no_insertion_delay

# The tree builder puts a root buffer of its own beside each tap, so a tap
# buffer drives that one cell and adds a stage to every path. The tap
# buffers are taken out, and the H-tree wire runs to the root buffers.
set h_nets {}
foreach tap $taps {
  set tap_net  [lindex $tap 2]
  set tap_inst ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_inst [$iterm getInst]
    }
  }
  set h_net [[$tap_inst findITerm A] getNet]
  $h_net setDoNotTouch 0
  foreach iterm [$tap_net getITerms] {
    if {[$iterm getInst] ne $tap_inst} {
      $iterm disconnect
      $iterm connect $h_net
    }
  }
  $tap_inst setDoNotTouch 0
  odb::dbInst_destroy $tap_inst
  odb::dbNet_destroy $tap_net
  $h_net setDoNotTouch 1
  if {[$h_net getName] ni $h_nets} {
    lappend h_nets [$h_net getName]
  }
}
set tap_nets $h_nets

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# Net at the foot of a tree: a builder's buffer under a tap, with no clock
# gate between the tap and it, that drives register clock pins
proc leaf_is_free {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[lsearch -exact $::tap_nets [$net getName]] >= 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni [concat $::leaf_buffers $::trunk_tap_master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $leaf_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && [leaf_is_free $net]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $inst]
  }
}

# A macro's clock pins load a net as much as 80 registers do, so each
# macro gets a buffer of its own beside the nearest leaf buffer, on that
# buffer's input net: the macro is clocked at the level of the registers
# around it
set macros [dict create]
foreach iterm $macro_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
dict for {name pins} $macros {
  set px 0
  set py 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr px [expr {([$box xMin] + [$box xMax]) / 2}]
    incr py [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set px [expr {$px / [llength $pins]}]
  set py [expr {$py / [llength $pins]}]

  set best ""
  foreach leaf $leaves {
    lassign $leaf x y inst
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best} {
      set best   $distance
      set parent [[$inst findITerm A] getNet]
    }
  }
  set buffer_name "clock_macro_[regsub -all {\W+} $name _]"
  set net [trunk_buffer $buffer_name $macro_clock_master [flow_um $px] [flow_um $py] $parent]
  foreach iterm $pins {
    $iterm connect $net
  }
  [$block findInst $buffer_name] setPlacementStatus PLACED
}
global_connect
flow_figure clock_leaf_nets [llength $leaves]

# ----------------------------------------------------------------------
# pclk insertion delay
# ----------------------------------------------------------------------

# In scan shift the tester drives clk and pclk on one edge, and data
# crosses between them at the crossings and at the end of the pclk chain.
# Buffers are added at the root of pclk's small tree until its mean
# insertion delay comes within pclk_tolerance of clk's.
estimate_parasitics -placement
set clock_mean_clk [clock_mean clk]
set pclk_net  [[$block findBTerm pclk] getNet]
set pclk_box  [[$block findBTerm pclk] getBBox]
set pclk_x    [flow_um [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2}]]
set pclk_y    [flow_um [expr {([$pclk_box yMin] + [$pclk_box yMax]) / 2}]]
set added     0
while {$clock_mean_clk - [clock_mean pclk] > $pclk_tolerance && $added < $pclk_chain_limit} {
  set loads {}
  foreach iterm [$pclk_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  incr added
  set net [trunk_buffer clock_pclk_delay_$added $pclk_delay_master [expr {$pclk_x + 1.0}] $pclk_y $pclk_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
}
global_connect
flow_figure clock_pclk_delay_buffers $added
flow_figure clock_mean_clk_ps [format %.1f $clock_mean_clk]
flow_figure clock_mean_pclk_ps [format %.1f [clock_mean pclk]]

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# The placement's repair buffers scan_en with no plan, and the gate copies
# add their test enables to it. The tree is built anew over every pin that
# the port reaches: a buffer at the centre of each group of nearby pins,
# the same a level up, and a root buffer at the port.
lassign [scan_tree_network] scan_nets scan_cells scan_loads
flow_figure scan_enable_loads [llength $scan_loads]
flow_figure scan_enable_cells_removed [llength $scan_cells]
scan_tree_clear $scan_nets $scan_cells $scan_loads
set scan_buffers [scan_tree_build $scan_loads]

# The constraints hold scan_en constant, which leaves its nets without
# wire estimates and slews, so it switches while the tree is sized
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
flow_figure scan_enable_sizing_rounds [scan_tree_size $scan_buffers]
set_case_analysis 0 [get_ports $scan_enable_port]
flow_figure scan_enable_buffers [llength $scan_buffers]

# Repair would fold the tree into its own buffering
foreach inst $scan_buffers {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
[[$block findBTerm $scan_enable_port] getNet] setDoNotTouch 1
global_connect

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The tree stays as built: its buffers and nets, the clock gates and the
# nets behind them are kept out of repair
lassign [clock_network] clock_nets clock_cells
foreach item [concat $clock_nets $clock_cells] {
  $item setDoNotTouch 1
}
flow_figure clock_nets [llength $clock_nets]
flow_figure clock_cells [llength $clock_cells]

# Port buffers stay as placed: repair would fold some into the logic behind
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set cell [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$cell getMaster] getName]]} {
    $cell setDoNotTouch 1
  }
}

# Port budgets count from the mean clock arrival, which the constraints
# take from the built tree
set ::clock_tree_built 1

# Repair sees both modes, each at both corners. In scan shift clk and pclk
# share the tester's edge, so the crossings between them need hold repair
# in that mode only.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $repair_setup_margin
flow_repair_hold $repair_hold_margin

padding_apply
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing
report_clock_skew -clock clk -corner slow > $stage_dir/skew.rpt
report_clock_latency -clock clk -corner slow >> $stage_dir/skew.rpt

flow_write_stage
