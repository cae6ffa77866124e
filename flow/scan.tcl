# ==========================================================================
# scan.tcl  Scan flop replacement
# ==========================================================================

source [file dirname [info script]]/load.tcl

# OpenROAD's scan_replace fails on this kit, so each DFFHQN flop is rebuilt
# as the SDFH flop of the same drive and Vt, under the same name. SDFH with
# SE low is DFFHQN, QN for QN. Until the chains are stitched, SI takes the
# flop's own QN, which loads QN as a chain neighbour will.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$flop findITerm SI] connect [dict get $nets QN]
  } else {
    [$flop findITerm SI] connect $scan_enable
  }
  incr replaced
}

global_connect
puts "scan: $replaced flops replaced"

write_db $::env(VDU_OUTPUT)
