# ==========================================================================
# layout_window.tcl  Boxes around the cells of a change, with their wires
# ==========================================================================

read_db $::env(PICTURE_DB)
set block  [ord::get_db_block]
set prefix $::env(PICTURE_PREFIX)
set margin [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

# --------------------------------------------------------------------------
# Window: the changed cells and a margin
# --------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} { lappend changed $inst }
}
if {![llength $changed]} { error "no cell named $prefix*" }

set box [[lindex $changed 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
foreach inst $changed {
  set box [$inst getBBox]
  set left   [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right  [expr {max($right, [$box xMax])}]
  set top    [expr {max($top, [$box yMax])}]
}
set left   [expr {$left - $margin}]
set bottom [expr {$bottom - $margin}]
set right  [expr {$right + $margin}]
set top    [expr {$top + $margin}]

proc inside {box} {
  return [expr {[$box xMax] > $::left && [$box xMin] < $::right && [$box yMax] > $::bottom && [$box yMin] < $::top}]
}

set out [open $::env(PICTURE_BOXES) w]
puts $out "die $left $bottom $right $top"

# --------------------------------------------------------------------------
# Cells, the changed ones apart
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![inside $box]} continue
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  set kind cell
  if {[string match $prefix* [$inst getName]]} {
    set kind eco
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[string match SDF* $master]} {
    set kind flop
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# --------------------------------------------------------------------------
# Wires of the nets that touch a changed cell
# --------------------------------------------------------------------------

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
set path  [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set itr [odb::new_dbWirePathItr]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      puts $out "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  odb::delete_dbWirePathItr $itr
}
close $out
puts "window [expr {($right - $left) / 1000.0}] x [expr {($top - $bottom) / 1000.0}] um, [llength $changed] cells, [dict size $nets] nets"
