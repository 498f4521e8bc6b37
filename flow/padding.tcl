# ----------------------------------------------------------------------
# padding.tcl
# One free site beside flops, clock gates and wide cells
# ----------------------------------------------------------------------

# Masters of the loaded libraries that need padding: sequential cells
# (flops, latches and clock gates) and cells with padding_min_signal_pins
# or more signal pins
proc padding_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signals
        }
      }
      if {[$master isSequential] || $signals >= $::padding_min_signal_pins} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Called before every legalization
proc padding_apply {} {
  set masters [padding_masters]
  set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
  return [llength $masters]
}
