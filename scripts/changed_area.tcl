# ==========================================================================
# changed_area.tcl  Boxes of what a layout change touched
# ==========================================================================
# Compares a final database (CHANGED_FINAL) with the database it started
# from (CHANGED_START) and writes one line a changed object to
# CHANGED_BOXES, in um:
#   cell NAME MASTER x0 y0 x1 y1    added, moved or resized instance
#   gone NAME MASTER x0 y0 x1 y1    instance of the start that is gone
#   wire NAME - x0 y0 x1 y1         signal net whose detailed wire differs
#   die x0 y0 x1 y1                 the final die, first
# Fill and other cells count as instances. The file feeds
# scripts/drc_windows.py, which says which sign-off DRC windows hold a
# changed object.

foreach name {CHANGED_START CHANGED_FINAL CHANGED_BOXES} {
  if {![info exists ::env($name)]} { error "changed_area: $name is not set" }
}
source [file dirname [info script]]/../flow/wires.tcl

proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} { error "changed_area: $path holds no block" }
  return $block
}

proc instance_table {block} {
  set table {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set table [$inst getName] [list [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $table
}

set start [load_block $::env(CHANGED_START)]
set final [load_block $::env(CHANGED_FINAL)]
set dbu   [$final getDbUnitsPerMicron]

set before [instance_table $start]
set after  [instance_table $final]
set die   [$final getDieArea]
set lines [list "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]\
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"]
set counts [dict create cell 0 gone 0 wire 0]

dict for {name entry} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
    lappend lines "cell $name $entry"
    dict incr counts cell
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend lines "gone $name $entry"
    dict incr counts gone
  }
}

# A wire's box from its decoded path shapes
proc wire_box {wire dbu} {
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  if {$x0 == Inf} { return {} }
  return [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

foreach name [compare_wires [wire_signature $start] [wire_signature $final]] {
  set net [$final findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    # A net whose wire is gone: its box in the start database
    set net [$start findNet $name]
    set box [wire_box [$net getWire] $dbu]
  } else {
    set box [wire_box [$net getWire] $dbu]
  }
  if {![llength $box]} { error "changed_area: net $name has a wire with no shape" }
  lappend lines "wire $name - $box"
  dict incr counts wire
}

set channel [open $::env(CHANGED_BOXES) w]
puts $channel [join $lines \n]
close $channel
puts "changed_area: [dict get $counts cell] cells added, moved or resized,\
  [dict get $counts gone] removed, [dict get $counts wire] wires changed"
