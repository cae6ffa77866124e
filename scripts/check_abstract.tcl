# ==========================================================================
# check_abstract.tcl  Abstract LEF against the final database
# ==========================================================================

set db_path    $::env(ABSTRACT_DB)
set lef_path   $::env(ABSTRACT_LEF)
set order_path [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pin_order.txt"}]

set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL  $reason"
}

proc stop {reason} {
  puts "ABSTRACT FAIL: $reason"
  exit 1
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# --------------------------------------------------------------------------
# Database and abstract
# --------------------------------------------------------------------------

if {[catch {read_db $db_path} message]} { stop "read_db $db_path: $message" }
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
if {$die_x0 || $die_y0} { stop "the die starts at $die_x0 $die_y0, and the abstract's origin is 0 0" }

if {![file readable $lef_path]} { stop "cannot read $lef_path" }
set channel [open $lef_path]
set first_line [gets $channel]
close $channel
if {![regexp {^# \S+\s+.*written by \S+} $first_line]} {
  fail "$lef_path does not begin with a comment naming its generator"
}

if {[catch {read_lef -library $lef_path} message]} { stop "read_lef $lef_path: $message" }
set library [[ord::get_db] findLib [file rootname [file tail $lef_path]]]
if {$library eq "NULL"} { stop "no library from $lef_path" }
set master [$library findMaster [$block getName]]
if {$master eq "NULL"} { stop "$lef_path has no macro [$block getName]" }

if {[$master getType] ne "BLOCK"} { fail "macro class [$master getType], BLOCK expected" }
if {[$master getWidth] != $die_x1 - $die_x0 || [$master getHeight] != $die_y1 - $die_y0} {
  fail [format "size %.3f x %.3f um, die %.3f x %.3f um" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [expr {($die_x1 - $die_x0) / double($dbu)}] [expr {($die_y1 - $die_y0) / double($dbu)}]]
}

# Shapes of the abstract by name and layer, in die coordinates
proc shapes_of {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
  }
  return [lsort $shapes]
}

# --------------------------------------------------------------------------
# Signal pins: layer, position and edge
# --------------------------------------------------------------------------

set edges {disp_ west csr_ west rob_ north clk north rst_n north uop_ east seq_ east lsu_ south scan_ south}

proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set found {}
  if {$x0 == $::die_x0} { lappend found west }
  if {$x1 == $::die_x1} { lappend found east }
  if {$y0 == $::die_y0} { lappend found south }
  if {$y1 == $::die_y1} { lappend found north }
  return $found
}

set signal_pins 0
set on_edge {west {} north {} east {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "pin $name is missing from the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the database"
  }

  set placed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend placed [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
  }
  set placed [lsort $placed]
  set written [shapes_of $mterm]
  if {$placed ne $written} {
    fail "pin $name is [join $written {, }] in the abstract and [join $placed {, }] in the database"
  }

  set want ""
  foreach {prefix edge} $edges {
    if {[string match $prefix* $name]} { set want $edge; break }
  }
  if {$want eq ""} {
    fail "pin $name has no edge in the specification"
    continue
  }
  foreach shape $written {
    set sides [edge_of [lrange $shape 1 end]]
    if {$want ni $sides} {
      fail "pin $name lies on [expr {[llength $sides] ? [join $sides /] : {no edge}}], the specification puts it $want"
    }
  }
  if {[llength $written]} {
    lassign [lindex $written 0] layer x0 y0 x1 y1
    set along [expr {$want in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    dict lappend on_edge $want [list $along $name]
  }
}

set extra {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[$block findBTerm [$mterm getName]] eq "NULL"} { lappend extra [$mterm getName] }
}
if {[llength $extra]} { fail "[llength $extra] pins of the abstract are not in the database, first [lindex $extra 0]" }

# --------------------------------------------------------------------------
# Supply pins: the M8 and M9 straps
# --------------------------------------------------------------------------

foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer in {M8 M9}} { lappend straps [list $layer {*}[box_of $sbox]] }
    }
  }
  set mterm [$master findMTerm [$net getName]]
  if {$mterm eq "NULL"} {
    fail "supply [$net getName] has no pin in the abstract"
    continue
  }
  if {[$mterm getSigType] ne $type} { fail "supply pin [$net getName] is [$mterm getSigType], $type expected" }
  if {[shapes_of $mterm] ne [lsort $straps]} {
    fail "supply pin [$net getName] holds [llength [shapes_of $mterm]] shapes, the database [llength $straps] M8 and M9 straps"
  }
}

# --------------------------------------------------------------------------
# Obstructions and the monitor keep-out
# --------------------------------------------------------------------------

# The keep-out is 12 um square, its lower-left corner at 55% of the die
# width and 45% of its height.
set keepout [list [expr {round(0.55 * ($die_x1 - $die_x0))}] [expr {round(0.45 * ($die_y1 - $die_y0))}]]
lappend keepout [expr {[lindex $keepout 0] + round(12.0 * $dbu)}] [expr {[lindex $keepout 1] + round(12.0 * $dbu)}]
set low_layers {M1 M2 M3 M4 M5}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [box_of $box]
}
foreach layer [dict keys $obstructions] {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { fail "obstruction on $layer, which carries only supply pins" }
}

# Each layer is cut into cells on the edges of its rectangles, and every
# cell must be covered, except those in the keep-out on M1 to M5, which
# must be open.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set xs [list $die_x0 $die_x1 [lindex $keepout 0] [lindex $keepout 2]]
  set ys [list $die_y0 $die_y1 [lindex $keepout 1] [lindex $keepout 3]]
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
    lappend ys [lindex $rect 1] [lindex $rect 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0
  set blocked 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    if {$x0 < $die_x0 || $x1 > $die_x1} continue
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      if {$y0 < $die_y0 || $y1 > $die_y1} continue
      set cell [list $x0 $y0 $x1 $y1]
      set covered 0
      foreach rect $rects { if {[overlaps $cell $rect]} { set covered 1; break } }
      set inside [expr {$layer in $low_layers && [overlaps $cell $keepout]}]
      if {$inside && $covered} { incr blocked }
      if {!$inside && !$covered} { incr open }
    }
  }
  if {$blocked} { fail "$layer is obstructed inside the keep-out" }
  if {$open} { fail "$layer is open outside the keep-out on $open pieces of the die" }
}

# The opening is true only while the block has no shape there.
set intruders 0
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $keepout]} { incr intruders }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps [box_of $sbox] $keepout]} continue
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer in $low_layers} { incr intruders }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set piece    [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout]} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $low_layers} { incr intruders }
    }
  }
}
if {$intruders} { fail "the database has $intruders cells or M1 to M5 shapes in the keep-out" }

# --------------------------------------------------------------------------
# Pin order along each edge
# --------------------------------------------------------------------------

# The pin stage's table lists each edge's pins in order, west and east from
# north to south, north and south from west to east, one row a port or a
# range NAME[a:b] of bits a to b, with its layer.
set order {}
dict for {edge entries} $on_edge {
  set sorted [lsort -integer -index 0 $entries]
  if {$edge in {west east}} { set sorted [lreverse $sorted] }
  dict set order $edge [lmap entry $sorted { lindex $entry 1 }]
}

if {[file exists $order_path]} {
  set source "table $order_path"
  set expected {west {} north {} east {} south {}}
  set layers {}
  set channel [open $order_path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
    if {[lindex $fields 0] eq "pitch" && [llength $fields] == 3} continue
    if {[llength $fields] != 4 || [lindex $fields 0] ni {west north east south}} {
      stop "$order_path:$number: unparsed line '$line'"
    }
    lassign $fields edge position ports layer
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $ports -> bus from to]} {
      set step [expr {$from <= $to ? 1 : -1}]
      set names {}
      for {set bit $from} {$bit != $to + $step} {incr bit $step} { lappend names "$bus\[$bit\]" }
    } elseif {[regexp {^\w+(\[\d+\])?$} $ports]} {
      set names [list $ports]
    } else {
      stop "$order_path:$number: unparsed port range '$ports'"
    }
    foreach name $names {
      dict lappend expected $edge $name
      dict set layers $name $layer
    }
  }
  close $channel

  foreach edge {west north east south} {
    set wanted [dict get $expected $edge]
    set found  [dict get $order $edge]
    if {$wanted ne $found} {
      set at 0
      while {[lindex $wanted $at] eq [lindex $found $at]} { incr at }
      fail "$edge edge departs from the table at position $at: [lindex $found $at] in the abstract, [lindex $wanted $at] in the table"
    }
  }
  dict for {name layer} $layers {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} continue
    set drawn [lsort -unique [lmap shape [shapes_of $mterm] { lindex $shape 0 }]]
    if {$drawn ne $layer} { fail "pin $name is on $drawn, the table puts it on $layer" }
  }
} else {
  set source "database, no table at $order_path"
}

# The database's order in the table's form, one row a pin
if {[info exists ::env(PIN_ORDER_OUT)]} {
  set channel [open $::env(PIN_ORDER_OUT) w]
  foreach edge {west north east south} {
    set position 0
    foreach name [dict get $order $edge] {
      set layer [lindex [shapes_of [$master findMTerm $name]] 0 0]
      puts $channel [format "%-7s %-6d %-24s %s" $edge [incr position] $name $layer]
    }
  }
  close $channel
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

puts [format "abstract %s: %d signal pins (west %d, north %d, east %d, south %d), order from the %s" \
  [file tail $lef_path] $signal_pins \
  [llength [dict get $order west]] [llength [dict get $order north]] \
  [llength [dict get $order east]] [llength [dict get $order south]] $source]
puts [format "keep-out %.3f %.3f to %.3f %.3f um, open on M1 to M5, %d database shapes in it" \
  {*}[lmap value $keepout { expr {$value / double($dbu)} }] $intruders]
if {[llength $failures]} {
  puts "ABSTRACT FAIL: [llength $failures] findings"
  exit 1
}
puts "ABSTRACT PASS"
