# ==========================================================================
# pins.tcl  Pin placement by edge and prefix
# ==========================================================================

source [file dirname [info script]]/load.tcl

# --------------------------------------------------------------------------
# Free stretches of each edge
# --------------------------------------------------------------------------

# North and south pins go in the central gap of their macro row, east and
# west pins along the middle band between the rows.
set north_row {}
set south_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [[$block getCoreArea] yCenter]} {
    lappend north_row $box
  } else {
    lappend south_row $box
  }
}

# Widest gap between the macros of a row
proc row_gap {boxes dbu} {
  set edges [lsort -integer -index 0 [lmap box $boxes { list [$box xMin] [$box xMax] }]]
  set best {0 0}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > [lindex $best 1] - [lindex $best 0]} {
      set best [list [lindex $left 1] [lindex $right 0]]
    }
  }
  return [lmap edge $best { expr {$edge / double($dbu)} }]
}

set margin 1.0
lassign [row_gap $north_row $dbu] north_x0 north_x1
lassign [row_gap $south_row $dbu] south_x0 south_x1
set band_y0 [expr {[[lindex $south_row 0] yMax] / double($dbu) + $margin}]
set band_y1 [expr {[[lindex $north_row 0] yMin] / double($dbu) - $margin}]
set north_x0 [expr {$north_x0 + $margin}]
set north_x1 [expr {$north_x1 - $margin}]
set south_x0 [expr {$south_x0 + $margin}]
set south_x1 [expr {$south_x1 - $margin}]

# --------------------------------------------------------------------------
# Edges by prefix
# --------------------------------------------------------------------------

# Ports of the given prefixes, in bus order
proc ports_with {prefixes} {
  set names {}
  foreach prefix $prefixes {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $prefix* [$bterm getName]]} { lappend group [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set west  [ports_with {disp_ csr_}]
set north [ports_with {rob_ clk rst_n}]
set east  [ports_with {uop_ seq_}]
set south [ports_with {lsu_ scan_}]

set placed [concat $west $north $east $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no edge" }
}

set_io_pin_constraint -pin_names $west  -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $east  -region right:$band_y0-$band_y1
set_io_pin_constraint -pin_names $north -region top:$north_x0-$north_x1
set_io_pin_constraint -pin_names $south -region bottom:$south_x0-$south_x1

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

puts [format "pins: west %d and east %d from y %.2f to %.2f" [llength $west] [llength $east] $band_y0 $band_y1]
puts [format "pins: north %d from x %.2f to %.2f, south %d from x %.2f to %.2f" \
  [llength $north] $north_x0 $north_x1 [llength $south] $south_x0 $south_x1]

write_db $::env(VDU_OUTPUT)
