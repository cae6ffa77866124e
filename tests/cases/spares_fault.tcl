# ==========================================================================
# spares_fault.tcl  Damaged copies of a database with spare clusters
# ==========================================================================

# FAULT names the damage: a spare output driving a functional input, a
# spare input left open, a spare input on a signal net, a spare moved into
# the keep-out, a cluster deleted that is the only one in reach of some
# flops, a tie net loaded past the fanout limit, or every spare deleted.
# The line "target ..." names what the check must report.
read_db $::env(FAULT_INPUT)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
source [file dirname [info script]]/../../eco/r12/plan.tcl
source [file dirname [info script]]/../../eco/r12/reach.tcl
set fanout $spare_tie_fanout

proc spares {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {![llength $found]} { error "no instance matches $pattern" }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc pins {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {$direction eq "in" && [$iterm isInputSignal]} { lappend result $iterm }
    if {$direction eq "out" && [$iterm isOutputSignal]} { lappend result $iterm }
  }
  return $result
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# A signal net with one driving cell pin and at least one load, none of
# them a spare
proc signal_net {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set drivers 0
    set loads {}
    set spare 0
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} { set spare 1 }
      if {[$iterm isOutputSignal]} { incr drivers }
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {!$spare && $drivers == 1 && [llength $loads]} { return [list $net [lindex $loads 0]] }
  }
  error "no signal net with a driver and a load"
}

# Spares and tie nets are dont_touch, which stops every connection change.
# The flag is cleared for the damage and set again on what is left.
set touch_insts {}
set touch_nets  {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend touch_insts [$inst getName]
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend touch_nets [$net getName]
    $net setDoNotTouch 0
  }
}

switch $::env(FAULT) {
  output {
    # A functional input moved onto a new net driven by a spare gate
    set gate [lindex [spares {^spare_c\d\d_g\d+$}] 0]
    set output [lindex [pins $gate out] 0]
    lassign [signal_net] net load
    set new_net [odb::dbNet_create $block spare_fault_net]
    $load disconnect
    $load connect $new_net
    $output connect $new_net
    puts "target [pin_name $output] on spare_fault_net"
    puts "spare fault output: [pin_name $output] drives [pin_name $load], taken from [$net getName]"
  }
  open {
    set gate [lindex [spares {^spare_c\d\d_g\d+$}] 0]
    set input [lindex [pins $gate in] 0]
    set net [$input getNet]
    $input disconnect
    puts "target [pin_name $input]"
    puts "spare fault open: [pin_name $input] taken off [$net getName]"
  }
  signal {
    set gate [lindex [spares {^spare_c\d\d_g\d+$}] end]
    set input [lindex [pins $gate in] end]
    lassign [signal_net] net load
    $input disconnect
    $input connect $net
    puts "target [pin_name $input] on [$net getName]"
    puts "spare fault signal: [pin_name $input] on [$net getName], beside [pin_name $load]"
  }
  keepout {
    set keepout ""
    foreach blockage [$block getBlockages] {
      if {[$blockage getInstance] eq "NULL"} { set keepout [$blockage getBBox] }
    }
    if {$keepout eq ""} { error "no placement blockage" }

    # The gate nearest the keep-out moves least, so its cluster's centre
    # stays put and no flop loses reach with it.
    set keepout_x [expr {([$keepout xMin] + [$keepout xMax]) / 2.0}]
    set keepout_y [expr {([$keepout yMin] + [$keepout yMax]) / 2.0}]
    set nearest Inf
    foreach inst [spares {^spare_c\d\d_g\d+$}] {
      lassign [centre $inst] x y
      set distance [expr {hypot($x - $keepout_x, $y - $keepout_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set gate $inst
      }
    }
    set x [expr {[$keepout xMin] + $dbu}]
    set y [expr {[$keepout yMin] + $dbu}]
    set status [$gate getPlacementStatus]
    $gate setPlacementStatus PLACED
    $gate setLocation $x $y
    $gate setPlacementStatus $status
    puts "target [$gate getName]"
    puts [format "spare fault keepout: %s moved to %.3f %.3f" [$gate getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  cluster {
    # Centres of every cluster, then the flops that only one cluster reaches
    set members [dict create]
    foreach inst [spares {^spare_c\d\d_}] {
      regexp {^spare_c(\d\d)_} [$inst getName] -> cluster
      dict lappend members $cluster $inst
    }
    set centres [dict create]
    dict for {cluster cells} $members {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $cells {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      dict set centres $cluster [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    }
    set channels [spare_channels $block]
    set alone [dict create]
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} continue
      if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
      lassign [centre $inst] x y
      lassign [spare_flop_reach [$inst getName] $x $y $channels] class reach
      set limit [expr {$reach * $dbu}]
      set within {}
      dict for {cluster point} $centres {
        lassign $point cluster_x cluster_y
        if {hypot($x - $cluster_x, $y - $cluster_y) <= $limit} { lappend within $cluster }
      }
      if {[llength $within] == 1} { dict incr alone [lindex $within 0] }
    }
    if {![dict size $alone]} { error "every flop is within reach of two clusters" }
    set cluster [lindex [lsort -stride 2 -index 0 $alone] 0]
    set lost    [dict get $alone $cluster]
    set nets {}
    foreach inst [dict get $members $cluster] {
      foreach iterm [pins $inst out] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
    foreach inst [dict get $members $cluster] { odb::dbInst_destroy $inst }
    foreach net [lsort -unique $nets] { odb::dbNet_destroy $net }
    puts "target : $lost, first"
    puts "spare fault cluster: c$cluster deleted ([llength [dict get $members $cluster]] cells, [llength [lsort -unique $nets]] tie nets), $lost flops lose reach"
  }
  fanout {
    # Inputs of the cluster's other tie nets moved onto its first one
    set ties [spares {^spare_c\d\d_tie\d+$}]
    set tie [lindex $ties 0]
    regexp {^spare_c(\d\d)_} [$tie getName] -> cluster
    set net [[lindex [pins $tie out] 0] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    foreach other [lrange [spares "^spare_c${cluster}_tie\\d+\$"] 1 end] {
      foreach iterm [[[lindex [pins $other out] 0] getNet] getITerms] {
        if {$loads > $fanout} break
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $net
        incr loads
      }
    }
    if {$loads <= $fanout} { error "cluster $cluster has only $loads tied inputs" }
    puts "target [$net getName] drives $loads inputs"
    puts "spare fault fanout: [$net getName] of [$tie getName] drives $loads inputs"
  }
  none {
    set nets {}
    foreach inst [spares {^spare_}] {
      foreach iterm [pins $inst out] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $nets] { odb::dbNet_destroy $net }
    puts "target no spare cell"
    puts "spare fault none: every spare and tie cell deleted"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

foreach name $touch_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
foreach name $touch_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

write_db $::env(FAULT_OUTPUT)
