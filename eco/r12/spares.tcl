# ==========================================================================
# spares.tcl  Spare-cell clusters in release 1.1's free sites
# ==========================================================================

set flow [file normalize [file dirname [info script]]/../../flow]
source $flow/load.tcl
set ::clock_tree_built 1
source $flow/corners.tcl
source $flow/wires.tcl
source [file dirname [info script]]/../eco1/common.tcl
source [file dirname [info script]]/plan.tcl

set reports $build/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------

if {[info exists ::env(SPARE_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPARE_SPEF)
  }
  report_corners r12_before $reports
  report_paths r12_before
}

set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires_before [wire_signature $block]

# --------------------------------------------------------------------------
# Regions kept free of spares
# --------------------------------------------------------------------------

# The monitor keep-out is the database's placement blockage. Each macro
# keeps the 2 um halo that the tap stage cut the rows to, and the gap
# between two macros of one row is a routing channel.
set avoid {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend avoid [list keep-out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set halo [expr {2 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend avoid [list halo [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set macros [lsort -real -index 0 $macros]
foreach left $macros {
  foreach right $macros {
    lassign $left lx0 ly0 lx1 ly1
    lassign $right rx0 ry0 rx1 ry1
    if {$rx0 < $lx1 || $ry0 >= $ly1 || $ry1 <= $ly0} continue
    set between 0
    foreach other $macros {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 >= $lx1 && $ox1 <= $rx0 && $oy0 < $ly1 && $oy1 > $ly0} { set between 1 }
    }
    if {$between || $rx0 - $lx1 > $spare_channel_width * $dbu} continue
    lappend avoid [list channel [expr {$lx1 - $halo}] [expr {max($ly0, $ry0)}] \
      [expr {$rx0 + $halo}] [expr {min($ly1, $ry1)}]]
  }
}

# The hottest tiles of release 1.1's congestion map (congestion.tcl),
# summed from its gcells into tiles of 10 um
set tile 10.0
set usage {}
set capacity {}
set channel [open $::env(CONGESTION_MAP)]
foreach line [split [string trim [read $channel]] \n] {
  if {[string match #* $line]} continue
  lassign $line x0 y0 x1 y1 used available
  set key [list [expr {int(($x0 + $x1) / 2 / $tile)}] [expr {int(($y0 + $y1) / 2 / $tile)}]]
  dict set usage $key [expr {[dict exists $usage $key] ? [dict get $usage $key] + $used : $used}]
  dict set capacity $key [expr {[dict exists $capacity $key] ? [dict get $capacity $key] + $available : $available}]
}
close $channel
set ratios {}
dict for {key available} $capacity {
  if {$available > 0} { lappend ratios [list [expr {[dict get $usage $key] / $available}] {*}$key] }
}
set ratios [lsort -real -decreasing -index 0 $ratios]
set hot_count [expr {int(ceil($spare_hot_share * [llength $ratios]))}]
set channel [open $reports/r12_hot_tiles.txt w]
foreach entry [lrange $ratios 0 [expr {$hot_count - 1}]] {
  lassign $entry ratio i j
  set box [list [expr {round($i * $tile * $dbu)}] [expr {round($j * $tile * $dbu)}] \
    [expr {round(($i + 1) * $tile * $dbu)}] [expr {round(($j + 1) * $tile * $dbu)}]]
  lappend avoid [list congestion {*}$box]
  puts $channel [format "%6.1f %6.1f %6.1f %6.1f um  %.3f" [expr {$i * $tile}] [expr {$j * $tile}] \
    [expr {($i + 1) * $tile}] [expr {($j + 1) * $tile}] $ratio]
}
close $channel
puts [format "spares: the %d hottest of %d tiles avoided, %.3f to %.3f of capacity" \
  $hot_count [llength $ratios] [lindex $ratios [expr {$hot_count - 1}] 0] [lindex $ratios 0 0]]
foreach kind {keep-out halo channel congestion} {
  puts "spares: [llength [lsearch -all -index 0 $avoid $kind]] $kind boxes avoided"
}

proc avoided {x0 y0 x1 y1} {
  foreach entry $::avoid {
    lassign $entry kind ax0 ay0 ax1 ay1
    if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} { return $kind }
  }
  return ""
}

# --------------------------------------------------------------------------
# Flops and their reach
# --------------------------------------------------------------------------

# Flops of the input stage, the decoders, the tracker and the cracker,
# where fixes are likeliest, must lie closer to a cluster than the rest.
# A flop in a macro channel can only be reached from the channel's mouth,
# so it has a longer reach.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
set dense_flops 0
set channel_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set reach $spare_reach
  lassign [centre $inst] x y
  foreach entry $avoid {
    lassign $entry kind ax0 ay0 ax1 ay1
    if {$kind eq "channel" && $x > $ax0 && $x < $ax1 && $y > $ay0 && $y < $ay1} {
      set reach $spare_channel_reach
      incr channel_flops
    }
  }
  foreach pattern $spare_dense_units {
    if {$reach == $spare_reach && [string match $pattern [$inst getName]]} {
      set reach $spare_dense_reach
      incr dense_flops
      break
    }
  }
  lappend flops [concat [centre $inst] [expr {($reach - $spare_place_margin) * $dbu}] [list [$inst getName]]]
}
puts "spares: [llength $flops] flops, $dense_flops of them in the dense units and $channel_flops in macro channels"

# Free site area in bins, for the candidates' room
set bin [expr {2 * $dbu}]
set core [$block getCoreArea]
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [expr {[$box xMin] / $bin * $bin}]} {$x < [$box xMax]} {incr x $bin} {
    set key [list [expr {$x / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    set overlap [expr {min($x + $bin, [$box xMax]) - max($x, [$box xMin])}]
    dict incr free $key [expr {$overlap * ([$box yMax] - [$box yMin])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
  lassign [centre $inst] x y
  dict incr free [list [expr {$x / $bin}] [expr {$y / $bin}]] [expr {-[$master getWidth] * [$master getHeight]}]
}

proc free_area {x y half} {
  set total 0
  for {set i [expr {($x - $half) / $::bin}]} {$i <= ($x + $half) / $::bin} {incr i} {
    for {set j [expr {($y - $half) / $::bin}]} {$j <= ($y + $half) / $::bin} {incr j} {
      if {[dict exists $::free [list $i $j]]} { incr total [dict get $::free [list $i $j]] }
    }
  }
  return $total
}

# --------------------------------------------------------------------------
# Candidates
# --------------------------------------------------------------------------

# Candidate centres on a grid, each with its footprint clear of every
# avoided region and twice a cluster's area free in its sites
set masters {}
set cluster_area 0
set cluster_inputs 0
foreach {even odd count} $spare_mix {
  set area 0
  set inputs 0
  foreach type [list $even $odd] {
    set master [spare_master $type]
    dict set masters $type $master
    set area [expr {max($area, $count * [$master getWidth] * [$master getHeight])}]
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr pins }
    }
    set inputs [expr {max($inputs, $count * $pins)}]
  }
  incr cluster_area $area
  incr cluster_inputs $inputs
}
set ties_per_cluster [expr {($cluster_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set tie_master [spare_master TIELOx1]
set names {}
dict for {type master} $masters { lappend names [$master getName] }
puts "spares: masters [join [concat $names [$tie_master getName]] {, }]"
incr cluster_area [expr {$ties_per_cluster * [$tie_master getWidth] * [$tie_master getHeight]}]

set step [expr {round($spare_grid * $dbu)}]
set half [expr {round($spare_footprint * $dbu / 2)}]
set candidates {}
for {set x [expr {[$core xMin] + $half}]} {$x <= [$core xMax] - $half} {incr x $step} {
  for {set y [expr {[$core yMin] + $half}]} {$y <= [$core yMax] - $half} {incr y $step} {
    if {[avoided [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] ne ""} continue
    if {[free_area $x $y $half] < 2 * $cluster_area} continue
    lappend candidates [list $x $y]
  }
}
puts "spares: [llength $candidates] candidate centres, $cluster_inputs inputs and $ties_per_cluster ties a cluster"

# Flops in buckets of the largest reach, then each candidate's flops
set size [expr {max($spare_reach, $spare_dense_reach, $spare_channel_reach) * $dbu}]
set buckets {}
set index 0
foreach flop $flops {
  lassign $flop x y
  dict lappend buckets [list [expr {$x / $size}] [expr {$y / $size}]] $index
  incr index
}
set covers {}
set gains {}
set index 0
foreach candidate $candidates {
  lassign $candidate x y
  set list {}
  for {set i [expr {$x / $size - 1}]} {$i <= $x / $size + 1} {incr i} {
    for {set j [expr {$y / $size - 1}]} {$j <= $y / $size + 1} {incr j} {
      if {![dict exists $buckets [list $i $j]]} continue
      foreach flop [dict get $buckets [list $i $j]] {
        lassign [lindex $flops $flop] fx fy reach
        if {hypot($fx - $x, $fy - $y) <= $reach} { lappend list $flop }
      }
    }
  }
  lappend covers $list
  lappend gains [list $index [llength $list]]
  incr index
}

# --------------------------------------------------------------------------
# Demand of the sized changes
# --------------------------------------------------------------------------

# Each change is one copy of logic per dispatch slot, between the slot's
# port registers and its record registers in the input stage. A slot's
# clusters are those within reach of the mean place of those registers,
# and they must hold its copy, and both slots' clusters both copies, type
# by type with any drive strength.
proc function_of {type} {
  regexp {^([A-Z0-9]+?)(x\d+|xp\d+)?$} $type -> function
  return $function
}

set demand {}
set channel [open $::env(SPARE_DEMAND)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] change module cell per_slot slots total
  if {$cell eq "total" || $change ni $spare_changes} continue
  dict set demand $change [function_of $cell] $per_slot
}
close $channel
foreach change $spare_changes {
  if {![dict exists $demand $change]} { error "spares: no demand for $change in $::env(SPARE_DEMAND)" }
}
set supply {}
foreach {even odd count} $spare_mix {
  if {[function_of $even] ne [function_of $odd]} { error "spares: $even and $odd differ in function" }
  dict incr supply [function_of $even] $count
}

set anchors {}
foreach slot {0 1} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set member 0
    if {[regexp {^u_front\.u_input\.port_entry\\\[(\d+)\\\]} $name -> bit]} {
      set member [expr {$bit >= 201 * $slot + 136 && $bit < 201 * $slot + 168}]
    } elseif {[regexp {^u_front\.u_input\.slot_record\\\[(\d+)\\\]} $name -> bit]} {
      set member [expr {$bit / 32 == $slot}]
    }
    if {!$member} continue
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 32} { error "spares: [llength $xs] registers found for slot $slot's sources and loads" }
  dict set anchors $slot [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc reachable {slots} {
  set found {}
  foreach cluster $::clusters {
    lassign $cluster x y
    foreach slot $slots {
      lassign [dict get $::anchors $slot] ax ay
      if {hypot($x - $ax, $y - $ay) <= $::spare_reach * $::dbu} {
        lappend found $cluster
        break
      }
    }
  }
  return $found
}

proc shortfall {} {
  foreach change $::spare_changes {
    foreach slots {0 1 {0 1}} {
      set count [llength [reachable $slots]]
      dict for {function need} [dict get $::demand $change] {
        set have [expr {[dict exists $::supply $function] ? $count * [dict get $::supply $function] : 0}]
        if {$have < $need * [llength $slots]} { return [lindex $slots 0] }
      }
    }
  }
  return ""
}

# --------------------------------------------------------------------------
# Cluster places
# --------------------------------------------------------------------------

# Centres are taken first within reach of the input stage until the
# sizing holds, then anywhere until every flop is within reach, each time
# the candidate that brings the most flops within their reach and keeps
# its footprint clear of the clusters taken.
set covered {}
set clusters {}
set footprint [expr {$spare_footprint * $dbu}]

proc gain_of {index} {
  set gain 0
  foreach flop [lindex $::covers $index] {
    if {![dict exists $::covered $flop]} { incr gain }
  }
  return $gain
}

proc apart {index} {
  lassign [lindex $::candidates $index] x y
  foreach cluster $::clusters {
    lassign $cluster cx cy
    if {abs($cx - $x) < $::footprint && abs($cy - $y) < $::footprint} { return 0 }
  }
  return 1
}

proc take {index} {
  foreach flop [lindex $::covers $index] { dict set ::covered $flop 1 }
  lappend ::clusters [lindex $::candidates $index]
}

while {[set slot [shortfall]] ne ""} {
  lassign [dict get $anchors $slot] ax ay
  set best ""
  set best_gain -1
  set index 0
  foreach candidate $candidates {
    lassign $candidate x y
    if {hypot($x - $ax, $y - $ay) <= $spare_reach * $dbu && [apart $index]} {
      set gain [gain_of $index]
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
    }
    incr index
  }
  if {$best eq ""} { error "spares: no room for another cluster within reach of slot $slot" }
  take $best
}
set demand_clusters [llength $clusters]

# Lazy greedy cover: a candidate's gain only falls, so a stale gain that
# still leads after it is brought up to date is the best.
while {[dict size $covered] < [llength $flops]} {
  set gains [lsort -integer -decreasing -index 1 $gains]
  lassign [lindex $gains 0] best stale
  if {![apart $best]} {
    set gains [lrange $gains 1 end]
    continue
  }
  set gain [gain_of $best]
  if {[llength $gains] > 1 && $gain < [lindex $gains 1 1]} {
    lset gains 0 1 $gain
    continue
  }
  if {$gain == 0} {
    set missing {}
    set index 0
    foreach flop $flops {
      lassign $flop x y reach name
      if {![dict exists $covered $index]} {
        lappend missing [format "%s at %.1f %.1f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      incr index
    }
    error "spares: [llength $missing] flops out of every candidate's reach, such as [join [lrange $missing 0 5] {; }]"
  }
  take $best
  set gains [lrange $gains 1 end]
}
puts "spares: [llength $clusters] clusters, $demand_clusters of them for the demand within reach of the input stage"

set channel [open $reports/r12_demand.txt w]
foreach slot {0 1} {
  lassign [dict get $anchors $slot] ax ay
  puts $channel [format "slot %d: sources and loads at %.3f %.3f um, %d clusters within %d um" \
    $slot [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}] [llength [reachable $slot]] $spare_reach]
}
set both [llength [reachable {0 1}]]
puts $channel "cells by function: spares of the clusters within reach of either slot, and each change for both slots"
puts $channel [format "%-8s %8s %8s %8s" function spares eco1 reserved]
dict for {function count} $supply {
  set needs {}
  foreach change $spare_changes {
    lappend needs [expr {[dict exists $demand $change $function] ? 2 * [dict get $demand $change $function] : 0}]
  }
  puts $channel [format "%-8s %8d %8d %8d" $function [expr {$both * $count}] {*}$needs]
}
close $channel

# Clusters are numbered from the south-west, in rows of 20 um.
set clusters [lsort -command {apply {{a b} {
  set ra [expr {[lindex $a 1] / (20 * $::dbu)}]
  set rb [expr {[lindex $b 1] / (20 * $::dbu)}]
  if {$ra != $rb} { return [expr {$ra - $rb}] }
  return [expr {[lindex $a 0] - [lindex $b 0]}]
}}} $clusters]

# --------------------------------------------------------------------------
# Cells and tie nets
# --------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# The gates of a cluster start at its centre, and the placer legalises them
# into free sites around it while every cell of release 1.1 is locked.
proc legalise {movable} {
  set names {}
  foreach inst $movable { dict set names [$inst getName] 1 }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  foreach inst $movable { $inst setPlacementStatus FIRM }
}

# Release 1.1's router used M1 over the free sites, where fill has no pin,
# and every one of its wires is held, so a spare whose pin lands on such a
# wire is shorted to it. Every M1 shape and M1-M2 via of a signal net within
# 12 um of a cluster's centre gets a placement blockage over it, one M1
# spacing wider on each side, while the spares and ties are legalised; the
# blockages are removed afterwards.
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set m1_margin [$m1 getSpacing]

# M2 wires and the M2 ends of release 1.1's vias, in 1 um buckets, for the
# spares that carry M2 themselves (below)
set m2_buckets {}
proc m2_obstacle {box} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set i [expr {$x0 / $::dbu}]} {$i <= $x1 / $::dbu} {incr i} {
    for {set j [expr {$y0 / $::dbu}]} {$j <= $y1 / $::dbu} {incr j} {
      dict lappend ::m2_buckets [list $i $j] [list $x0 $y0 $x1 $y1]
    }
  }
}
set near [expr {12 * $dbu}]
set m1_boxes {}
set path  [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set itr [odb::new_dbWirePathItr]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      set on_m1 1
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        if {$via eq "NULL"} continue
        set bottom [$via getBottomLayer]
        if {$bottom eq $m2} { set on_m1 0 } elseif {$bottom ne $m1} continue
        if {$bottom eq $m1} { m2_obstacle $box }
      } elseif {[$box getTechLayer] eq $m2} {
        m2_obstacle $box
        continue
      } elseif {[$box getTechLayer] ne $m1} {
        continue
      }
      if {!$on_m1} { m2_obstacle $box; continue }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach cluster $clusters {
        lassign $cluster cx cy
        if {$x1 > $cx - $near && $x0 < $cx + $near && $y1 > $cy - $near && $y0 < $cy + $near} {
          lappend m1_boxes [list [expr {$x0 - $m1_margin}] $y0 [expr {$x1 + $m1_margin}] $y1]
          break
        }
      }
    }
  }
  odb::delete_dbWirePathItr $itr
}
set m1_blockages {}
foreach box $m1_boxes { lappend m1_blockages [odb::dbBlockage_create $block {*}$box] }
puts "spares: [llength $m1_blockages] placement blockages over M1 wires and vias near the clusters"

set added {}
set gates {}
set number 0
foreach cluster $clusters {
  lassign $cluster x y
  set prefix [format spare_c%02d $number]
  set gate 0
  foreach {even odd count} $spare_mix {
    set master [dict get $masters [expr {$number % 2 ? $odd : $even}]]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_g$gate]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      lappend added $inst
      dict lappend gates $number $inst
      incr gate
    }
  }
  incr number
}
legalise $added

# --------------------------------------------------------------------------
# Spares with M2 of their own
# --------------------------------------------------------------------------

# The scan flip-flops, NAND3x2, NOR3x2, XOR2x1 and XNOR2x1 carry pins and
# obstructions on M2 and V1. Release 1.1's M2 wires over a free site are
# held, so such a spare must sit where its own M2 and V1 shapes, widened by
# 0.05 um along the track and 0.005 um across it, touch no M2 wire or via
# of release 1.1. Each is moved to the nearest free site position within
# 10 um of its cluster's centre that meets this, in the row's orientation.
proc m2_geometry {master} {
  set shapes {}
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { set boxes [concat $boxes [$mpin getGeometry]] }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M2 V1}} continue
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

proc m2_clear {shapes x y orient height} {
  set along [expr {round(0.05 * $::dbu)}]
  set across [expr {round(0.005 * $::dbu)}]
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $sy1}] [expr {$height - $sy0}]] sy0 sy1
    }
    set x0 [expr {$x + $sx0 - $along}]
    set x1 [expr {$x + $sx1 + $along}]
    set y0 [expr {$y + $sy0 - $across}]
    set y1 [expr {$y + $sy1 + $across}]
    for {set i [expr {$x0 / $::dbu}]} {$i <= $x1 / $::dbu} {incr i} {
      for {set j [expr {$y0 / $::dbu}]} {$j <= $y1 / $::dbu} {incr j} {
        if {![dict exists $::m2_buckets [list $i $j]]} continue
        foreach obstacle [dict get $::m2_buckets [list $i $j]] {
          lassign $obstacle ox0 oy0 ox1 oy1
          if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} { return 0 }
        }
      }
    }
  }
  return 1
}

# Occupied stretches of each row, every cell but fill, and the M1
# blockages, in 1 um buckets
proc bucket {dictname key x0 x1 entry} {
  upvar #0 $dictname buckets
  for {set i [expr {$x0 / $::dbu}]} {$i <= $x1 / $::dbu} {incr i} {
    dict lappend buckets [concat $key $i] $entry
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $rows]]
set occupied {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y >= [$box yMax]} break
    if {$y >= [$box yMin]} { bucket occupied $y [$box xMin] [$box xMax] [list [$box xMin] [$box xMax] [$inst getName]] }
  }
}
set m1_buckets {}
foreach box $m1_boxes {
  lassign $box bx0 by0 bx1 by1
  for {set j [expr {$by0 / $dbu}]} {$j <= $by1 / $dbu} {incr j} {
    bucket m1_buckets $j $bx0 $bx1 $box
  }
}

proc site_free {y x0 x1 self} {
  set inside 0
  foreach segment [dict get $::rows $y] {
    lassign $segment rx0 rx1
    if {$x0 >= $rx0 && $x1 <= $rx1} { set inside 1 }
  }
  if {!$inside} { return 0 }
  # Every cell keeps the placement padding of one site on each side
  # (flow/corners.tcl), so two cells stand two sites apart.
  set px0 [expr {$x0 - 2 * $::site_width}]
  set px1 [expr {$x1 + 2 * $::site_width}]
  for {set i [expr {$px0 / $::dbu}]} {$i <= $px1 / $::dbu} {incr i} {
    if {[dict exists $::occupied [list $y $i]]} {
      foreach stretch [dict get $::occupied [list $y $i]] {
        lassign $stretch ox0 ox1 name
        if {$name ne $self && $px0 < $ox1 && $px1 > $ox0} { return 0 }
      }
    }
    for {set j [expr {$y / $::dbu}]} {$j <= ($y + $::row_height) / $::dbu} {incr j} {
      if {![dict exists $::m1_buckets [list $j $i]]} continue
      foreach box [dict get $::m1_buckets [list $j $i]] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y + $::row_height > $by0} { return 0 }
      }
    }
  }
  foreach entry $::avoid {
    lassign $entry kind ax0 ay0 ax1 ay1
    if {$x0 < $ax1 && $x1 > $ax0 && $y < $ay1 && $y + $::row_height > $ay0} { return 0 }
  }
  return 1
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set m2_moved 0
set m2_farthest 0.0
dict for {number members} $gates {
  lassign [lindex $clusters $number] cx cy
  foreach inst $members {
    set master [$inst getMaster]
    set shapes [m2_geometry $master]
    if {![llength $shapes]} continue
    set width [$master getWidth]
    set height [$master getHeight]
    set name [$inst getName]
    set limit [expr {10 * $dbu}]
    set candidates_here {}
    foreach y $row_ys {
      if {abs($y + $height / 2 - $cy) > $limit} continue
      foreach segment [dict get $rows $y] {
        lassign $segment rx0 rx1 orient site
        set start [expr {$rx0 + max(0, ($cx - $limit - $rx0) / $site) * $site}]
        for {set x $start} {$x + $width <= min($rx1, $cx + $limit)} {incr x $site} {
          set distance [expr {hypot($x + $width / 2 - $cx, $y + $height / 2 - $cy)}]
          if {$distance <= $limit} { lappend candidates_here [list $distance $x $y $orient] }
        }
      }
    }
    set best ""
    set taken 0
    set crossed 0
    foreach candidate [lsort -real -index 0 $candidates_here] {
      lassign $candidate distance x y orient
      if {![site_free $y $x [expr {$x + $width}] $name]} { incr taken; continue }
      if {![m2_clear $shapes $x $y $orient $height]} { incr crossed; continue }
      set best [list $x $y $orient]
      set best_distance $distance
      break
    }
    if {$best eq ""} {
      error "spares: no free site for $name ([$master getName]) clear of M2 within 10 um of its cluster:\
        [llength $candidates_here] positions, $taken taken or avoided, $crossed crossing M2"
    }
    lassign $best x y orient
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $dbu}]} {$i <= [$box xMax] / $dbu} {incr i} {
      set key [list [$box yMin] $i]
      dict set occupied $key [lsearch -all -inline -not -index 2 [dict get $occupied $key] $name]
    }
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    bucket occupied $y $x [expr {$x + $width}] [list $x [expr {$x + $width}] $name]
    incr m2_moved
    set m2_farthest [expr {max($m2_farthest, $best_distance)}]
  }
}
puts [format "spares: %d spares with M2 of their own placed clear of release 1.1's M2, at most %.2f um from their cluster's centre" \
  $m2_moved [expr {$m2_farthest / $dbu}]]

# Each cluster's inputs are split, row by row from the south-west, into
# as few groups as the fanout limit allows, of equal size, so that a tie
# net joins neighbouring pins. Each group's tie starts at the group's mean
# place and is legalised with every other cell locked.
set tie_nets {}
set ties {}
dict for {number members} $gates {
  set prefix [format spare_c%02d $number]
  set inputs {}
  foreach inst $members {
    lassign [centre $inst] cx cy
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs [list $cy $cx $iterm] }
    }
  }
  # lsort is a merge sort, so the second sort keeps the order by x within a row.
  set inputs [lsort -integer -index 1 $inputs]
  set inputs [lsort -integer -index 0 $inputs]
  set groups [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set size [expr {([llength $inputs] + $groups - 1) / $groups}]
  for {set tie 0} {$tie < $groups} {incr tie} {
    set group [lrange $inputs [expr {$tie * $size}] [expr {($tie + 1) * $size - 1}]]
    set sx 0
    set sy 0
    foreach entry $group {
      lassign $entry cy cx
      incr sx $cx
      incr sy $cy
    }
    set inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
    $inst setLocation [expr {$sx / [llength $group] - [$tie_master getWidth] / 2}] \
      [expr {$sy / [llength $group] - [$tie_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    lappend ties $inst
    set net [odb::dbNet_create $block ${prefix}_lo$tie]
    $net setSigType SIGNAL
    [$inst findITerm L] connect $net
    foreach entry $group { [lindex $entry 2] connect $net }
    $net setDoNotTouch 1
    lappend tie_nets [$net getName]
  }
}
legalise $ties

# The placer must have kept every spare and tie off the M1 wires.
set on_m1 {}
foreach inst $added {
  set box [$inst getBBox]
  foreach m1_box $m1_boxes {
    lassign $m1_box x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend on_m1 [$inst getName]
      break
    }
  }
}
if {[llength $on_m1]} { error "spares: [llength $on_m1] spares or ties over an M1 wire, such as [lrange $on_m1 0 4]" }
foreach blockage $m1_blockages { odb::dbBlockage_destroy $blockage }

# Half-perimeter length of the tie nets between cell centres, for the record
set lengths {}
foreach name $tie_nets {
  set xs {}
  set ys {}
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [centre [$iterm getInst]] cx cy
    lappend xs $cx
    lappend ys $cy
  }
  lappend lengths [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}
puts [format "spares: tie nets' half-perimeter %.1f um in all, %.1f um at most" \
  [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
global_connect
foreach inst $added { $inst setDoNotTouch 1 }
puts "spares: [llength $added] cells added ([expr {[llength $added] - [llength $tie_nets]}] spares, [llength $tie_nets] ties)"
check_placement -verbose

set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_names $name]} continue
  if {![dict exists $placed_before $name]} { error "spares: unknown cell $name" }
  lassign [dict get $placed_before $name] master location orient
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getName] ne $master} { lappend moved $name }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
}
if {[llength $moved]} { error "spares: [llength $moved] cells of release 1.1 moved or changed, such as [lrange $moved 0 4]" }

set misplaced {}
foreach inst $added {
  set box [$inst getBBox]
  set kind [avoided [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$kind ne ""} { lappend misplaced "[$inst getName] in $kind" }
}
if {[llength $misplaced]} { error "spares: [llength $misplaced] spares in avoided regions, such as [lrange $misplaced 0 4]" }

# Cluster table
set channel [open $reports/r12_clusters.txt w]
puts $channel [format "%-10s %9s %9s %9s %6s" cluster x_um y_um spread_um cells]
set number 0
foreach cluster $clusters {
  set prefix [format spare_c%02d $number]
  set xs {}
  set ys {}
  foreach inst $added {
    if {![string match ${prefix}_* [$inst getName]]} continue
    lassign [centre $inst] cx cy
    lappend xs $cx
    lappend ys $cy
  }
  set mx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set my [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set spread 0
  foreach cx $xs cy $ys { set spread [expr {max($spread, hypot($cx - $mx, $cy - $my))}] }
  puts $channel [format "%-10s %9.3f %9.3f %9.3f %6d" $prefix [expr {$mx / $dbu}] [expr {$my / $dbu}] \
    [expr {$spread / $dbu}] [llength $xs]]
  incr number
}
close $channel

# --------------------------------------------------------------------------
# Guides for the tie nets
# --------------------------------------------------------------------------

global_route -end_incremental

set output [file rootname $::env(VDU_OUTPUT)]
write_db $::env(VDU_OUTPUT)

set channel [open ${output}_nets.txt w]
puts $channel [join $tie_nets \n]
close $channel

set channel [open ${output}_wires.txt w]
puts $channel $wires_before
close $channel
