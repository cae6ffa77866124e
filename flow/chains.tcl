# ==========================================================================
# chains.tcl  Scan chains stitched by location after global placement
# ==========================================================================

source [file dirname [info script]]/load.tcl

# Sixteen chains, one a vertical strip of the core. The strips hold equal
# numbers of flops, so chain lengths differ by one at most. Each chain runs
# up the west half of its strip and down the east half, since its scan_in
# and scan_out ports both sit in the south edge's central gap.
#
# SDFH has only QN, so each flop inverts: a chain of L flops gives at
# scan_out the value shifted in L cycles earlier, inverted when L is odd.

set chain_count 16

# --------------------------------------------------------------------------
# Flops by location
# --------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set total [llength $flops]
if {$total < $chain_count} { error "chains: only $total scan flops" }

set flops [lsort -real -index 1 $flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {($k * $total) / $chain_count}]
  set last  [expr {(($k + 1) * $total) / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set west  [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east  [lsort -real -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap flop [concat $west $east] { lindex $flop 0 }]
}

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

# A buffer placed at the given location, between two nets
proc place_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set inst  [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  # Inside the core, where detailed placement legalises it
  set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, round($x * $dbu)))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, round($y * $dbu)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The RTL ties scan_out low; synthesis left a buffer, and placement a tie
# cell, behind each. Both go, and a tie cell that still drives a load stays.
proc free_output_port {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set driver [$iterm getInst]
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other getIoType] eq "INPUT" && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getITerms]] != 1 || [llength [$input getBTerms]]} continue
      set tie [[lindex [$input getITerms] 0] getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} { error "chains: [$bterm getName] is driven by logic" }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $input
    }
  }
  if {[llength [$net getITerms]]} { error "chains: [$bterm getName] still has loads or drivers" }
  return $net
}

# QN net of a flop; a flop whose QN drives nothing gets a net of its own
proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_qn_[$inst getName]]
    $iterm connect $net
  }
  return $net
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set in_port  [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "chains: no port for chain $k" }

  # scan_in through a buffer beside the port to the first flop
  lassign [$in_port getFirstPinLocation] found px py
  set first_si [odb::dbNet_create $block scan_chain${k}_in]
  place_buffer scan_in_buf$k $buffer_master [$in_port getNet] $first_si \
    [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]

  set previous $first_si
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [qn_net $flop]
  }

  # Last flop through a buffer beside the port to scan_out
  set out_net [free_output_port $out_port]
  lassign [$out_port getFirstPinLocation] found px py
  place_buffer scan_out_buf$k $buffer_master $previous $out_net \
    [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]

  lappend lengths [llength $chain]
}

# A flop's SI left on its own QN (the placeholder of scan.tcl) is not on a chain
set unstitched 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { incr unstitched }
}
if {$unstitched} { error "chains: $unstitched flops left off the chains" }

puts "chains: $total flops in $chain_count chains of [join $lengths { }]"

write_db $::env(VDU_OUTPUT)
