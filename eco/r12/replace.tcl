# ==========================================================================
# replace.tcl  Moves a spare or tie whose marker outlived a routing round
# ==========================================================================

# A marker that the check finds at the same place after two rounds, each
# with a blockage over it, sits where release 1.1's held wires leave no
# clean access to a spare's or tie's pin. The cell under it is moved: a
# placement blockage over its site and 0.5 um around sends the placer, with
# every other cell locked, to the nearest other free site, and the global
# router gives its nets new guides. ECO_MOVED_MARKERS is the last check's
# markers with one line more for each tie net of a moved cell, at the die's
# corner, so that the next round routes those nets afresh too.

source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/../eco1/common.tcl

set ours [read_names $::env(ECO_NETS)]

proc read_markers {path} {
  set channel [open $path]
  set markers [split [string trim [read $channel]] \n]
  close $channel
  return $markers
}
set last     [read_markers $::env(ECO_LAST)]
set previous [read_markers $::env(ECO_PREVIOUS)]

set near [expr {0.2 * $dbu}]
set cells {}
foreach marker $last {
  lassign $marker type layer x0 y0 x1 y1 nets
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set again 0
  foreach old $previous {
    lassign $old otype olayer ox0 oy0 ox1 oy1
    if {$olayer eq $layer && round($ox0 * $dbu) < $x1 + $near && round($ox1 * $dbu) > $x0 - $near \
        && round($oy0 * $dbu) < $y1 + $near && round($oy1 * $dbu) > $y0 - $near} { set again 1 }
  }
  if {!$again} continue
  # The spare or tie of a named tie net whose box holds the marker
  foreach name $nets {
    if {![dict exists $ours $name]} continue
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
        dict set cells [$inst getName] $inst
      }
    }
  }
}
puts "spares: [dict size $cells] cells under markers that outlived a round: [dict keys $cells]"

set moved_nets {}
if {[dict size $cells]} {
  remove_fillers
  global_route -start_incremental
  set blockages {}
  set margin [expr {round(0.5 * $dbu)}]
  dict for {name inst} $cells {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [$box yMin] \
      [expr {[$box xMax] + $margin}] [$box yMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $ours [$net getName]]} { dict set moved_nets [$net getName] 1 }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  dict for {name inst} $cells {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "spares: %s moved to %.3f %.3f" $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  check_placement
  global_route -end_incremental
}

set channel [open $::env(ECO_MOVED_MARKERS) w]
foreach marker $last { puts $channel $marker }
dict for {name flag} $moved_nets { puts $channel [list moved M2 0 0 0 0 [list $name]] }
close $channel
puts "spares: [dict size $moved_nets] tie nets of moved cells to route again"
write_db $::env(VDU_OUTPUT)
