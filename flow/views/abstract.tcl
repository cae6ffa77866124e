# ==========================================================================
# abstract.tcl  Abstract LEF of the final database
# ==========================================================================

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set lef   $::env(VIEW_LEF)

# OpenROAD's abstract gives the outline and the signal pins as placed. Its
# obstructions cover every used layer over the whole die, the keep-out and
# M8 and M9 included, and its supply pins hold the M9 straps alone, so both
# are written again below.
set raw $lef.raw
write_abstract_lef -bloat_occupied_layers $raw

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc rect_line {x0 y0 x1 y1} {
  return "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Pieces of each rectangle that lie outside a hole
proc subtract {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend pieces $rect
      continue
    }
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set low  [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
  }
  return $pieces
}

# --------------------------------------------------------------------------
# Outline and signal pins from OpenROAD's abstract
# --------------------------------------------------------------------------

set channel [open $raw]
set raw_lines [split [read $channel] \n]
close $channel
file delete $raw

set kept {}
set pin {}
set section outside
foreach line $raw_lines {
  switch -regexp -- $line {
    {^  PIN }     { set section pin; set pin [list $line] }
    {^  END }     { lappend pin $line; set section macro
                    if {![regexp {USE (POWER|GROUND) ;} [join $pin \n]]} { lappend kept {*}$pin } }
    {^  OBS}      { set section obstruction }
    {^END vdu}    { set section done; set tail $line }
    {^END LIBRARY} { if {$section ne "done"} { error "END LIBRARY inside the macro" } }
    default {
      switch $section {
        pin         { lappend pin $line }
        obstruction { if {[regexp {^\s+(LAYER|RECT)\s} $line] || $line eq "  END"} continue
                      error "unexpected line in the obstructions: $line" }
        done        { if {[string trim $line] ne ""} { error "unexpected line after the macro: $line" } }
        default     { lappend kept $line }
      }
    }
  }
}
if {![info exists tail]} { error "no END of the macro in OpenROAD's abstract" }

# --------------------------------------------------------------------------
# Supply pins: the M8 and M9 straps
# --------------------------------------------------------------------------

set top_layers {M8 M9}
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $top_layers} continue
      dict lappend shapes $layer [rect_line [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  foreach layer $top_layers {
    if {![dict exists $shapes $layer]} { error "[$net getName] has no $layer strap" }
  }
  set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  lappend supplies "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer $top_layers {
    lappend supplies "      LAYER $layer ;" {*}[lsort -dictionary [dict get $shapes $layer]]
  }
  lappend supplies "    END" "  END [$net getName]"
}

# --------------------------------------------------------------------------
# Obstructions on M1 to M7
# --------------------------------------------------------------------------

# The block's own routing obstructions (the monitor keep-out on M1 to M5)
# hold none of its shapes, so they are left open for the core.
set holes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend holes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  if {[dict exists $holes $layer]} {
    foreach hole [dict get $holes $layer] { set rects [subtract $rects $hole] }
  }
  lappend obstructions "    LAYER $layer ;"
  foreach rect $rects { lappend obstructions [rect_line {*}$rect] }
}
lappend obstructions "  END"

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

set channel [open $lef w]
puts $channel "# [file tail $lef]  abstract of the VDU block, written by flow/views/abstract.tcl"
puts $channel [join [concat $kept $supplies $obstructions [list $tail "END LIBRARY"]] \n]
close $channel
puts "abstract: [llength $supplies] supply lines, holes on [lsort [dict keys $holes]]"
