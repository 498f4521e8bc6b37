# ----------------------------------------------------------------------
# scan.tcl
# Scan flop replacement and chain stitching by location
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------

# Scan twin of a flop master: DFFHQNx2 gives SDFHx2. The kit's scan flops
# have QN only, so a flop with Q gets an inverter behind its twin.
proc scan_twin {master_name} {
  if {![regexp {^DFF(H|L)Q(N?)x(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge qn drive kit]} {
    return {}
  }
  set twin "SDF${edge}x${drive}_$kit"
  if {[flow_master $twin] eq "NULL"} {
    return {}
  }
  return [list $twin [expr {$qn eq "" ? "Q" : "QN"}] $kit]
}

proc scan_is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [string match {*DFF*} [$master getName]]}]
}

proc scan_is_scan_flop {inst} {
  return [string match {SDF*} [[$inst getMaster] getName]]
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input through which a clock or data path crosses a cell: the clock of a
# clock gate, or the only input of a buffer or inverter
proc scan_pass_pin {inst} {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Clock port that reaches a flop, through clock gates and buffers
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set input [scan_pass_pin [$driver getInst]]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers in the fan-in of a pin, a few cells deep
proc scan_source_registers {iterm depth} {
  set sources {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $sources
  }
  set driver [scan_net_driver $net]
  if {$driver eq ""} {
    return $sources
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend sources {*}[scan_source_registers $input [expr {$depth - 1}]]
    }
  }
  return $sources
}

# First stage of a synchronizer: its data comes from a register of the
# other clock, through at most the reset gating
proc scan_is_first_stage {inst roots} {
  set root [dict get $roots $inst]
  foreach source [scan_source_registers [$inst findITerm D] 3] {
    if {[dict exists $roots $source] && [dict get $roots $source] ne $root} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Replacement, after the floorplan
# ----------------------------------------------------------------------

# Floorplan area of a flop, at its scan twin's size
proc scan_replaced_area {inst} {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight]}]
  if {![scan_is_flop $inst]} {
    return $area
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq {}} {
    return $area
  }
  lassign $twin twin_name output kit
  set scan [flow_master $twin_name]
  set area [expr {[$scan getWidth] * [$scan getHeight]}]
  if {$output eq "Q"} {
    set inverter [flow_master INVx2_$kit]
    set area [expr {$area + [$inverter getWidth] * [$inverter getHeight]}]
  }
  return $area
}

# Every flop but the reset synchronizers and the crossings' request flops
# becomes a scan flop. Those have asynchronous clears, which no scan flop of
# the kit has, so they are the flops without a twin and keep their masters.
proc scan_replace {} {
  set block       [flow_block]
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst] && ![scan_is_scan_flop $inst]} {
      lappend flops $inst
    }
  }

  set replaced  0
  set inverters 0
  foreach inst $flops {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq {}} {
      puts "scan: [$inst getName] ([[$inst getMaster] getName]) keeps its master"
      continue
    }
    lassign $twin twin_name output kit

    set name   [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set result [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [flow_master $twin_name] $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D]   connect $data
    [$flop findITerm SE]  connect $scan_enable

    # A Q output now comes from QN through an inverter, so that the flop
    # still holds the RTL register's value
    if {$output eq "Q"} {
      set inverted [odb::dbNet_create $block "${name}_inverted"]
      set inverter [odb::dbInst_create $block [flow_master INVx2_$kit] "${name}_output"]
      [$flop findITerm QN]    connect $inverted
      [$inverter findITerm A] connect $inverted
      if {$result ne "NULL"} {
        [$inverter findITerm Y] connect $result
      }
      incr inverters
    } elseif {$result ne "NULL"} {
      [$flop findITerm QN] connect $result
    }
    incr replaced
  }

  flow_figure scan_flops_replaced $replaced
  flow_figure scan_output_inverters $inverters
}

# ----------------------------------------------------------------------
# Stitching, after global placement
# ----------------------------------------------------------------------

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops along horizontal bands, alternately west to east and back.
# An even number of bands brings the chain back to the west edge, where
# its scan ports are.
proc scan_serpentine {flops} {
  set ys {}
  foreach item $flops {
    lappend ys [lindex $item 2]
  }
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set bands  [expr {2 * max(1, round(($y_high - $y_low) / (2.0 * [flow_dbu $::scan_band_height])))}]
  set band_height [expr {max(1.0, double($y_high - $y_low + 1) / $bands)}]

  set keyed {}
  foreach item $flops {
    lassign $item inst x y
    set band [expr {min($bands - 1, int(($y - $y_low) / $band_height))}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Cuts flops sorted by height into strips of equal count, one chain each
proc scan_strips {flops count} {
  set sorted [lsort -integer -index 2 $flops]
  set total  [llength $sorted]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend chains [scan_serpentine [lrange $sorted $first $last]]
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a scan port straight from a metastable flop
proc scan_move_end {chain roots} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![scan_is_first_stage [lindex $chain $index] $roots]} {
      break
    }
  }
  if {$index == $last || $index < 0} {
    return $chain
  }
  set end   [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [linsert $chain end $end]
}

proc scan_port_net {name} {
  set block [flow_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes a driver that nothing reads any more, and the ties or buffers
# before it that it leaves without a load
proc scan_drop_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_drop_unread $input
  }
}

# The RTL drives the scan outputs low until the chains exist
proc scan_free_output {name} {
  set bterm [[flow_block] findBTerm $name]
  set net   [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    scan_drop_unread $net
  }
  return $bterm
}

proc scan_stitch {} {
  set block [flow_block]

  # Scan flops by clock
  set by_clock [dict create]
  set roots    [dict create]
  foreach inst [$block getInsts] {
    if {![scan_is_scan_flop $inst]} {
      continue
    }
    set root [scan_clock_root $inst]
    if {$root eq ""} {
      error "scan: no clock port reaches [$inst getName]"
    }
    dict set roots $inst $root
    lassign [scan_centre $inst] x y
    dict lappend by_clock $root [list $inst $x $y]
  }

  # Chains per clock: the core clock takes the strips, the others the rest
  set clocks [lsort [dict keys $by_clock]]
  set main_clock ""
  foreach clock $clocks {
    if {$main_clock eq "" || [llength [dict get $by_clock $clock]] > [llength [dict get $by_clock $main_clock]]} {
      set main_clock $clock
    }
  }
  set other_chains 0
  foreach clock $clocks {
    if {$clock ne $main_clock} {
      incr other_chains [expr {int(ceil(double([llength [dict get $by_clock $clock]]) / $::scan_chain_max_length))}]
    }
  }
  set main_chains [expr {$::scan_chain_count - $other_chains}]

  set chains {}
  set chain_clocks {}
  foreach chain [scan_strips [dict get $by_clock $main_clock] $main_chains] {
    lappend chains [scan_move_end $chain $roots]
    lappend chain_clocks $main_clock
  }
  foreach clock $clocks {
    if {$clock eq $main_clock} {
      continue
    }
    set flops [dict get $by_clock $clock]
    set count [expr {int(ceil(double([llength $flops]) / $::scan_chain_max_length))}]
    foreach chain [scan_strips $flops $count] {
      lappend chains [scan_move_end $chain $roots]
      lappend chain_clocks $clock
    }
  }

  # Connections: scan_in to the first SI, each QN to the next SI, the last
  # QN to scan_out
  set report [open [file join $::stage_dir scan_chains.txt] w]
  puts $report "# chain clock length input output"
  set longest 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set clock [lindex $chain_clocks $index]
    set previous [scan_port_net "scan_in\[$index\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    [scan_free_output "scan_out\[$index\]"] connect $previous

    puts $report "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    foreach flop $chain {
      puts $report "  [$flop getName]"
    }
    set longest [expr {max($longest, [llength $chain])}]
  }
  close $report

  flow_figure scan_chains [llength $chains]
  flow_figure scan_longest_chain $longest
  if {$longest > $::scan_chain_max_length} {
    puts "scan: a chain of $longest flops is longer than $::scan_chain_max_length"
  }
}
