# ==========================================================================
# netlist.tcl  Verilog netlist of a database, without physical cells
# ==========================================================================

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Taps and fillers have no signal pins and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch $physical [$master getName]] >= 0} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
