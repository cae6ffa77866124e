# ==========================================================================
# check_floorplan.tcl  Floorplan, pin, macro and scan targets
# ==========================================================================

# The starting utilization is read from the database after scan
# replacement, everything else from the placed one.

set flow_dir [file normalize [file dirname [info script]]/../flow]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "pass  $message"
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# --------------------------------------------------------------------------
# Starting utilization
# --------------------------------------------------------------------------

set target_utilization 46.0
set tolerance          0.5
set target_aspect      1.4

set block [open_block $::env(CHECK_FLOORPLAN_DB)]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
if {abs($utilization - $target_utilization) > $tolerance} {
  fail [format "starting utilization %.2f%%, target %.1f%% within %.1f" \
    $utilization $target_utilization $tolerance]
} else {
  pass [format "starting utilization %.2f%%" $utilization]
}

set aspect [expr {[$core dy] / double([$core dx])}]
if {abs($aspect - $target_aspect) > 0.01} {
  fail [format "core aspect %.3f, target %.2f" $aspect $target_aspect]
}
set outline [list [[$block getDieArea] dx] [[$block getDieArea] dy]]

# --------------------------------------------------------------------------
# Placed design
# --------------------------------------------------------------------------

set block [open_block $::env(CHECK_PLACED_DB)]
set tech  [[$block getDataBase] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
if {[list [$die dx] [$die dy]] ne $outline} {
  fail "placed die differs from the floorplan's"
}

# Monitor keep-out
set x0 [expr {round(0.55 * [$die dx])}]
set y0 [expr {round(0.45 * [$die dy])}]
set x1 [expr {$x0 + round(12.0 * $dbu)}]
set y1 [expr {$y0 + round(12.0 * $dbu)}]
set low_layers {M1 M2 M3 M4 M5}

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { set covered 1 }
}
if {!$covered} { fail "no placement blockage covers the keep-out" }

foreach name $low_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $name} continue
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { set covered 1 }
  }
  if {!$covered} { fail "no $name routing blockage covers the keep-out" }
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} { lappend intruders [$inst getName] }
}
if {[llength $intruders]} {
  fail "[llength $intruders] instances in the keep-out, first [lindex $intruders 0]"
}

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps $sbox $x0 $y0 $x1 $y1]} continue
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      if {[lsearch -exact -all -inline $low_layers [lindex $layers 0]] ne ""} { incr shapes }
    }
  }
}
if {$shapes} {
  fail "$shapes power shapes on M1 to M5 in the keep-out"
}

# Signal and clock wires, a via counted on its lower layer
set wires 0
set iterator [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set piece    [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![overlaps $shape $x0 $y0 $x1 $y1]} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $low_layers} { incr wires }
    }
  }
}
if {$wires} {
  fail "$wires signal wire shapes on M1 to M5 in the keep-out"
}
if {![llength $intruders] && !$shapes && !$wires} {
  pass [format "keep-out at %.3f %.3f, 12 x 12 um: no instance, power shape or signal shape" \
    [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
}

# Pins by edge and prefix
set edges {disp_ west csr_ west rob_ north clk north rst_n north uop_ east seq_ east lsu_ south scan_ south}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {prefix edge} $edges {
    if {[string match $prefix* [$bterm getName]]} { set want $edge; break }
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {$side ne $want} { lappend wrong "[$bterm getName] on '$side', wants '$want'" }
    foreach layer_box [$bpin getBoxes] {
      if {[[$layer_box getTechLayer] getRoutingLevel] > 7} { lappend wrong "[$bterm getName] above M7" }
    }
  }
  incr count
}
if {[llength $wrong]} {
  fail "[llength $wrong] pins off their edge: [lrange $wrong 0 4]"
} else {
  pass "$count pins on their edges"
}

# Macro rows and orientation
set halves {}
set history {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      if {[regexp {bank\D*?(\d+).*u_(lo|hi)\W+u_macro$} $name -> bank half]} {
        dict set halves $bank $half $inst
      } else {
        fail "queue macro $name has no bank and half in its path"
      }
    }
    fakeregfile_32x46 {
      if {[regexp {(csr|flush|seq|lsu)} $name -> reader]} { dict set history $reader $inst }
    }
  }
}
set nb [dict size $halves]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set row_slack [expr {round(1.0 * $dbu)}]
set macro_faults {}
foreach bank [lsort -integer [dict keys $halves]] {
  if {![dict exists $halves $bank lo] || ![dict exists $halves $bank hi]} {
    lappend macro_faults "bank $bank lacks a half"
    continue
  }
  set lo [dict get $halves $bank lo]
  set hi [dict get $halves $bank hi]
  if {[$lo getOrient] ne "MY"} { lappend macro_faults "bank $bank lo is [$lo getOrient], not MY" }
  if {[$hi getOrient] ne "R0"} { lappend macro_faults "bank $bank hi is [$hi getOrient], not R0" }
  set lo_box [$lo getBBox]
  set hi_box [$hi getBBox]
  if {$bank < $nb / 2} {
    foreach box [list $lo_box $hi_box] {
      if {[$box yMax] < [$core yMax] - $row_slack} { lappend macro_faults "bank $bank is off the north edge" }
    }
  } else {
    foreach box [list $lo_box $hi_box] {
      if {[$box yMin] > [$core yMin] + $row_slack} { lappend macro_faults "bank $bank is off the south edge" }
    }
  }
  set gap [expr {([$hi_box xMin] - [$lo_box xMax]) / $dbu}]
  if {$gap < 7.0 || $gap > 9.0} {
    lappend macro_faults [format "bank %d channel %.2f um, not about 8" $bank $gap]
  }
}

# Each row leaves its central gap free
foreach row {north south} {
  set boxes {}
  dict for {bank pair} $halves {
    if {($bank < $nb / 2) == ($row eq "north")} {
      foreach inst [dict values $pair] { lappend boxes [$inst getBBox] }
    }
  }
  foreach box $boxes {
    if {[$box xMin] < $mid_x && [$box xMax] > $mid_x} { lappend macro_faults "$row row covers its centre" }
  }
}

# History copies at their readers
if {[dict size $history] != 4} {
  lappend macro_faults "found [dict size $history] history copies, not 4"
} else {
  set centre {}
  dict for {reader inst} $history {
    if {[$inst getOrient] ni {R0 MY}} { lappend macro_faults "history $reader is rotated" }
    set box [$inst getBBox]
    dict set centre $reader [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [dict get $centre csr]   csr_x   csr_y
  lassign [dict get $centre flush] flush_x flush_y
  lassign [dict get $centre seq]   seq_x   seq_y
  lassign [dict get $centre lsu]   lsu_x   lsu_y
  set quarter [expr {[$core dx] / 4}]
  if {$csr_x > [$core xMin] + $quarter} { lappend macro_faults "csr copy is not at the west" }
  if {$seq_x < [$core xMax] - $quarter} { lappend macro_faults "seq copy is not at the east" }
  if {$flush_x >= $mid_x || $flush_x <= $csr_x} { lappend macro_faults "flush copy is not west of centre" }
  if {$lsu_y >= $mid_y || abs($lsu_x - $mid_x) > $quarter} { lappend macro_faults "lsu copy is not above the south gap" }
}
if {$nb < 6 || $nb > 8} {
  lappend macro_faults "found $nb banks, 6 to 8 accepted"
}
if {[llength $macro_faults]} {
  fail "macros: [join $macro_faults {; }]"
} else {
  pass "$nb banks in two rows of facing pairs, 4 history copies at their readers"
}

# Routing layers from the flow's settings
set settings [open $flow_dir/load.tcl]
set text [read $settings]
close $settings
if {![regexp {set signal_layers\s+M(\d+)-M(\d+)} $text -> bottom top] || $bottom < 1 || $top != 7} {
  fail "flow routes signals outside M1 to M7"
} else {
  pass "signal routing layers M$bottom to M$top, nothing above M7"
}
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} { lappend high [$net getName] }
}
if {[llength $high]} { fail "signal nets with special wiring: [lrange $high 0 4]" }

# Scan flops. Spare flops (spare_*) are tied off and on no chain, so they
# are counted apart from the chains' flops.
set flops 0
set spare_flops {}
set plain {}
set unconnected {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    lappend plain [$inst getName]
  }
  if {[string match SDF* $name] && [string match spare_* [$inst getName]]} {
    lappend spare_flops [$inst getName]
  } elseif {[string match SDF* $name]} {
    incr flops
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend unconnected "[$inst getName]/$pin" }
    }
  }
}
set spare_count [llength $spare_flops]
if {[llength $plain] || [llength $unconnected] || !$flops} {
  fail "scan: $flops scan flops, [llength $plain] plain ([lrange $plain 0 2]), [llength $unconnected] open SE or SI"
} else {
  pass "scan: all $flops chain flops are scan flops, $spare_count spare flops counted apart"
}

# Scan chains: from each scan_in through buffers and flops to its scan_out
set chain_count 16
proc chain_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set on_chain [dict create]
set lengths {}
set chain_faults {}
for {set k 0} {$k < $chain_count} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_faults "scan_in\[$k\] missing"; continue }
  set net [$port getNet]
  set length 0
  while 1 {
    set next [chain_next $net]
    set spare ""
    foreach found $next {
      lassign $found kind object
      if {$kind eq "flop" && [string match spare_* [$object getName]]} { set spare [$object getName] }
    }
    if {$spare ne ""} { lappend chain_faults "chain $k reaches spare flop $spare after $length flops"; break }
    if {[llength $next] != 1} { lappend chain_faults "chain $k forks or ends after $length flops"; break }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$k\]"} { lappend chain_faults "chain $k ends at [$object getName]" }
      break
    }
    if {[dict exists $on_chain [$object getName]]} { lappend chain_faults "chain $k meets [$object getName] again"; break }
    dict set on_chain [$object getName] $k
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} { lappend chain_faults "chain $k ends at an open QN"; break }
  }
  lappend lengths $length
}
set off_chain [expr {$flops - [dict size $on_chain]}]
if {$off_chain} { lappend chain_faults "$off_chain chain flops on no chain" }
if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_faults "lengths $lengths differ by more than one"
}
if {[llength $chain_faults]} {
  fail "chains: [join [lrange $chain_faults 0 3] {; }]"
} else {
  pass "chains: $chain_count chains of [join [lsort -unique -integer $lengths] { or }] flops cover all $flops, $spare_count spare flops on none"
}

# SLVT share of the standard cells
set slvt_limit 32.0
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > $slvt_limit} {
  fail [format "SLVT: %d of %d cells (%.1f%%), over %.0f%%" $slvt $cells $share $slvt_limit]
} else {
  pass [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells $share]
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
