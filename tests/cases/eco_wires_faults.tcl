# ==========================================================================
# eco_wires_faults.tcl  The ECO stage's wire comparison on a routed database
# ==========================================================================

# Usage: ECO_WIRES_DB=build/vdu/route.odb openroad -exit tests/cases/eco_wires_faults.tcl
# A flavour swap made as the ECO stage makes it must leave every wire as it
# was, and a destroyed wire, as the global router's incremental close left
# on 25 nets of run 11's first ECO, must be named.
source [file dirname [info script]]/../../flow/wires.tcl

read_db $::env(ECO_WIRES_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set before [wire_signature $block]
if {[dict size $before] == 0} { error "ECO WIRES FAIL: the database has no routed net" }

# Clean case: one cell swapped to its neighbouring flavour
set swapped ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]L]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  set swapped [$inst getName]
  break
}
if {$swapped eq ""} { error "ECO WIRES FAIL: no cell to swap" }
set changed [compare_wires $before [wire_signature $block]]
if {[llength $changed]} {
  error "ECO WIRES FAIL: a flavour swap of $swapped changed the wires of $changed"
}

# Fault: one routed net loses its wire
set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set victim [$net getName]
  odb::dbWire_destroy [$net getWire]
  break
}
set changed [compare_wires $before [wire_signature $block]]
if {$changed ne [list $victim]} {
  error "ECO WIRES FAIL: the destroyed wire of $victim was reported as '$changed'"
}
puts "eco wires: the swap of $swapped left [dict size $before] wires as they were, and the destroyed wire of $victim was caught"
