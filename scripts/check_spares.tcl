# ==========================================================================
# check_spares.tcl  Spare-cell clusters, their ties and flop reach
# ==========================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The plan's reach, fanout and mix (specification section 11)
source [file dirname [info script]]/../eco/r12/plan.tcl
source [file dirname [info script]]/../eco/r12/reach.tcl

set db_path       [setting SPARE_DB build/r12/final.odb]
set reach         $spare_reach
set dense_reach   $spare_dense_reach
set channel_reach $spare_channel_reach
set fanout_limit  $spare_tie_fanout
set failures      0

set mix_types {}
foreach {even odd count} $spare_mix {
  dict set mix_types $even 1
  dict set mix_types $odd 1
}

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "pass  $message"
}

# A check that cannot run ends here with its reason.
proc stop {reason} {
  puts "FAIL  $reason"
  puts "check_spares: stopped"
  exit 1
}

# Count and the first few of a list of findings
proc first {items} {
  set text "[llength $items], first [join [lrange $items 0 2] {, }]"
  if {[llength $items] > 3} { append text ", ..." }
  return $text
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc is_flop {master} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master
}

proc signal_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend result $iterm
  }
  return $result
}

if {![string is double -strict $reach] || $reach <= 0} {
  stop "reach '$reach' is not a distance in um"
}
if {![string is integer -strict $fanout_limit] || $fanout_limit < 1} {
  stop "fanout limit '$fanout_limit' is not a pin count"
}
if {![file readable $db_path]} {
  stop "cannot read $db_path"
}
if {[catch {read_db $db_path} message]} {
  stop "cannot read $db_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$db_path holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check_spares: $db_path, reach $reach um ($dense_reach um in the dense units, $channel_reach um in macro channels), tie fanout limit $fanout_limit"

# --------------------------------------------------------------------------
# Spares by cluster
# --------------------------------------------------------------------------

set clusters [dict create]
set flops    {}
set misnamed {}
set wrong_master {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name]} {
    if {[is_flop $master]} { lappend flops $inst }
    continue
  }
  if {![regexp {^spare_c(\d\d)_(g|tie)\d+$} $name -> cluster kind]} {
    lappend misnamed $name
    continue
  }
  if {$kind eq "tie"} {
    set type tie
    if {![string match TIELOx1_ASAP7_75t_* $master]} { lappend wrong_master "$name is $master, not TIELOx1" }
  } elseif {[is_flop $master]} {
    set type flop
  } else {
    set type gate
  }
  if {$type ne "tie" && ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base] || ($type ne "tie" && ![dict exists $mix_types $base])} {
    lappend wrong_master "$name is $master, not a type of the mix"
  }
  if {$type eq "gate"} {
    set outputs 0
    foreach iterm [signal_iterms $inst] {
      if {[$iterm isOutputSignal]} { incr outputs }
    }
    if {[regexp {^(ICG|TIE)} $master] || [[$inst getMaster] isBlock] || !$outputs} {
      lappend wrong_master "$name is $master, not a combinational gate"
    }
  }
  if {![dict exists $clusters $cluster]} { dict set clusters $cluster {gate {} flop {} tie {}} }
  dict set clusters $cluster $type [concat [dict get $clusters $cluster $type] [list $inst]]
}

if {![dict size $clusters]} {
  stop "no spare cell (spare_c<NN>_g<k> or spare_c<NN>_tie<k>) in $db_path"
}
if {[llength $misnamed]} {
  fail "spare names outside spare_c<NN>_g<k> and spare_c<NN>_tie<k>: [first $misnamed]"
}
if {[llength $wrong_master]} {
  fail "spare masters: [first $wrong_master]"
}

# --------------------------------------------------------------------------
# Pins and tie nets
# --------------------------------------------------------------------------

set driven_outputs {}
set floating       {}
set foreign        {}
set tie_faults     {}
set fanouts        {}
set over_limit     {}
set loads          0
set tie_nets       [dict create]

dict for {cluster kinds} $clusters {
  set own_ties {}
  foreach tie [dict get $kinds tie] { lappend own_ties [$tie getName] }

  # Gate and flop pins
  foreach inst [concat [dict get $kinds gate] [dict get $kinds flop]] {
    foreach iterm [signal_iterms $inst] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { lappend driven_outputs "$pin on [$net getName]" }
        continue
      }
      if {$net eq "NULL"} {
        lappend floating $pin
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend drivers "[[$other getInst] getName]/[[$other getMTerm] getName]" }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} { lappend drivers "port [$bterm getName]" }
      }
      set driver_inst [lindex [split [lindex $drivers 0] /] 0]
      if {[llength $drivers] != 1 || $driver_inst ni $own_ties} {
        lappend foreign "$pin on [$net getName] driven by [expr {[llength $drivers] ? [join $drivers { and }] : {nothing}}]"
      }
    }
  }

  # Tie nets of the cluster
  foreach tie [dict get $kinds tie] {
    foreach iterm [signal_iterms $tie] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set name [$net getName]
      if {![regexp "^spare_c${cluster}_lo\\d+\$" $name]} { lappend tie_faults "[$tie getName] drives $name, not spare_c${cluster}_lo<k>" }
      if {[llength [$net getBTerms]]} { lappend tie_faults "$name reaches a port" }
      set count 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} continue
        incr count
        set load [[$other getInst] getName]
        if {![regexp "^spare_c${cluster}_g\\d+\$" $load]} {
          lappend tie_faults "$name drives $load/[[$other getMTerm] getName], not a spare of cluster $cluster"
        }
      }
      dict set tie_nets $name $count
      lappend fanouts $count
      incr loads $count
      if {$count > $fanout_limit} { lappend over_limit "$name drives $count inputs" }
    }
  }
}

if {[llength $driven_outputs]} {
  fail "spare outputs on a net: [first $driven_outputs]"
} else {
  pass "every spare output is unconnected"
}
if {[llength $floating]} {
  fail "spare inputs floating: [first $floating]"
}
if {[llength $foreign]} {
  fail "spare inputs not tied by their own cluster: [first $foreign]"
}
if {![llength $floating] && ![llength $foreign]} {
  pass "every spare input is on a tie net of its own cluster ($loads inputs)"
}
if {[llength $tie_faults]} {
  fail "tie nets: [first $tie_faults]"
}
if {[llength $over_limit]} {
  fail "tie nets over the fanout limit of $fanout_limit: [first $over_limit]"
} elseif {[llength $fanouts]} {
  pass "[dict size $tie_nets] tie nets, at most [tcl::mathfunc::max {*}$fanouts] inputs each (limit $fanout_limit)"
}

# --------------------------------------------------------------------------
# Placement and the monitor keep-out
# --------------------------------------------------------------------------

set unplaced  {}
set loose     {}
set touchable {}
set intruders {}

set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} continue
  lappend keepouts [$blockage getBBox]
}
if {![llength $keepouts]} {
  fail "no placement blockage in $db_path, so the keep-out cannot be checked"
}

dict for {cluster kinds} $clusters {
  foreach inst [concat {*}[dict values $kinds]] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend unplaced $name
      continue
    }
    if {![$inst isFixed]} { lappend loose "$name [$inst getPlacementStatus]" }
    if {![$inst isDoNotTouch]} { lappend touchable $name }
    foreach box $keepouts {
      if {[overlaps [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders [format "%s at %.3f %.3f" $name \
          [expr {[[$inst getBBox] xMin] / $dbu}] [expr {[[$inst getBBox] yMin] / $dbu}]]
      }
    }
  }
}
if {[llength $unplaced]} {
  fail "spares not placed: [first $unplaced]"
}
if {[llength $loose]} {
  fail "spares neither FIRM nor fixed: [first $loose]"
}
if {[llength $touchable]} {
  fail "spares without dont_touch: [first $touchable]"
}
if {![llength $unplaced] && ![llength $loose] && ![llength $touchable]} {
  pass "every spare placed FIRM or fixed, and dont_touch"
}
if {[llength $intruders]} {
  fail "spares in the keep-out: [first $intruders]"
} elseif {[llength $keepouts]} {
  set box [lindex $keepouts 0]
  pass [format "no spare in the keep-out at %.3f %.3f to %.3f %.3f" \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# --------------------------------------------------------------------------
# Cluster centres and flop reach
# --------------------------------------------------------------------------

set centres [dict create]
dict for {cluster kinds} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  set cells [concat {*}[dict values $kinds]]
  foreach inst $cells {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# Each flop's reach by its class (eco/r12/reach.tcl)
set channels [spare_channels $block]

set outside  {}
set classes  {}
foreach flop $flops {
  lassign [centre $flop] x y
  lassign [spare_flop_reach [$flop getName] $x $y $channels] class limit
  set nearest ""
  set distance Inf
  dict for {cluster point} $centres {
    lassign $point cluster_x cluster_y
    set span [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
    if {$span < $distance} {
      set distance $span
      set nearest $cluster
    }
  }
  if {$distance > $limit * $dbu} {
    lappend outside [format "%s %.1f um from c%s (%s, %s um)" [$flop getName] [expr {$distance / $dbu}] $nearest $class $limit]
  }
  dict incr classes $class
  if {![dict exists $classes ${class}_far] || $distance > [lindex [dict get $classes ${class}_far] 0]} {
    dict set classes ${class}_far [list $distance [$flop getName] $nearest]
  }
}
if {![llength $flops]} {
  fail "no flop outside the spares, so reach cannot be checked"
} elseif {[llength $outside]} {
  fail "flops out of reach of every cluster: [first $outside]"
} else {
  foreach {class limit} [list dense $dense_reach other $reach channel $channel_reach] {
    if {![dict exists $classes $class]} continue
    lassign [dict get $classes ${class}_far] distance name nearest
    pass [format "%d %s flops within %s um of a cluster, farthest %.1f um, %s (c%s)" \
      [dict get $classes $class] $class $limit [expr {$distance / $dbu}] $name $nearest]
  }
}
set spare_flops 0
dict for {cluster kinds} $clusters {
  incr spare_flops [llength [dict get $kinds flop]]
}
if {$spare_flops} {
  pass "$spare_flops spare flops counted apart, with no reach of their own"
}

# --------------------------------------------------------------------------
# Spare table
# --------------------------------------------------------------------------

proc aligned {values widths} {
  set line ""
  foreach value $values width $widths {
    append line [format "%*s  " $width $value]
  }
  return [string trimright $line]
}

set header {cluster "x (um)" "y (um)" gates flops ties inputs}
set widths {7 8 8 5 5 4 6}
set totals [dict create gate 0 flop 0 tie 0]
set masters [dict create]
puts ""
puts "Spares by cluster, centre at the mean of the cell centres"
puts ""
puts [aligned $header $widths]
dict for {cluster kinds} [lsort -stride 2 -index 0 $clusters] {
  lassign [dict get $centres $cluster] x y
  set inputs 0
  foreach tie [dict get $kinds tie] {
    foreach iterm [signal_iterms $tie] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $tie_nets [$net getName]]} { incr inputs [dict get $tie_nets [$net getName]] }
    }
  }
  set row [list c$cluster [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]]
  foreach type {gate flop tie} {
    lappend row [llength [dict get $kinds $type]]
    dict incr totals $type [llength [dict get $kinds $type]]
    foreach inst [dict get $kinds $type] {
      dict incr masters [list $type [[$inst getMaster] getName]]
    }
  }
  lappend row $inputs
  puts [aligned $row $widths]
}
puts [aligned [list total "" "" [dict get $totals gate] [dict get $totals flop] [dict get $totals tie] $loads] $widths]

set cluster_count [dict size $clusters]
puts ""
puts "Spare cells by master, over $cluster_count clusters"
puts ""
puts [format "%-5s  %-24s  %5s  %11s" type master cells "per cluster"]
foreach type {gate flop tie} {
  foreach key [lsort -index 1 [dict keys $masters [list $type *]]] {
    set count [dict get $masters $key]
    puts [format "%-5s  %-24s  %5d  %11.2f" $type [lindex $key 1] $count [expr {double($count) / $cluster_count}]]
  }
}
puts [format "%-5s  %-24s  %5d" total "" [expr {[dict get $totals gate] + [dict get $totals flop] + [dict get $totals tie]}]]
puts ""

if {$failures} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: all passed"
