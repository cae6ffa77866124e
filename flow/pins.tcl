# ==========================================================================
# pins.tcl  Pin placement from the pin order table
# ==========================================================================

source [file dirname [info script]]/load.tcl

# --------------------------------------------------------------------------
# Pin order table
# --------------------------------------------------------------------------

# VDU_PIN_ORDER points the fault cases at a damaged copy.
set table [expr {[info exists ::env(VDU_PIN_ORDER)] ? $::env(VDU_PIN_ORDER) : "[file dirname [info script]]/pin_order.txt"}]
set pitch [dict create]
set order [dict create]
set groups [dict create]
set layer_of [dict create]
set file [open $table]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "pitch" && [llength $fields] == 3} {
    dict set pitch [lindex $fields 1] [lindex $fields 2]
    continue
  }
  if {[llength $fields] != 4} { error "$table:$line_number: cannot read '$line'" }
  lassign $fields edge position ports layer
  if {$edge ni {west north east south}} { error "$table:$line_number: unknown edge $edge" }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $ports -> bus first last]} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
  } elseif {[regexp {^\w+(\[\d+\])?$} $ports]} {
    set names [list $ports]
  } else {
    error "$table:$line_number: cannot read port range '$ports'"
  }
  dict lappend groups $edge $ports
  if {$position != [llength [dict get $groups $edge]]} {
    error "$table:$line_number: $edge rows out of order at $position"
  }
  foreach name $names {
    if {[dict exists $layer_of $name]} { error "$table:$line_number: $name listed twice" }
    dict set layer_of $name $layer
    dict lappend order $edge $name
  }
}
close $file

# Every signal port in the table, and nothing else
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $layer_of [$bterm getName]]} { error "port [$bterm getName] is missing from $table" }
}
dict for {name layer} $layer_of {
  if {[$block findBTerm $name] eq "NULL"} { error "$table lists $name, which is no port" }
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Positions are snapped to the layer's tracks. A pin is a minimum-width
# stub 84 nm deep.
proc track_position {layer coordinate} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {[$::tech findLayer $layer] ne "NULL" && [[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(($coordinate * $::dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($::dbu)}]
}

set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set depth  0.084
set stub   0.024

foreach edge {west north east south} {
  set pins [dict get $order $edge]
  set step [dict get $pitch $edge]
  set span [expr {([llength $pins] - 1) * $step}]
  foreach name $pins {
    set layer [dict get $layer_of $name]
    set index [lsearch -exact $pins $name]
    switch $edge {
      west  { set x [expr {$depth / 2}];           set y [expr {$height / 2 + $span / 2 - $index * $step}] }
      east  { set x [expr {$width - $depth / 2}];  set y [expr {$height / 2 + $span / 2 - $index * $step}] }
      north { set y [expr {$height - $depth / 2}]; set x [expr {$width / 2 - $span / 2 + $index * $step}] }
      south { set y [expr {$depth / 2}];           set x [expr {$width / 2 - $span / 2 + $index * $step}] }
    }
    if {$edge in {west east}} {
      set y [track_position $layer $y]
      set size [list $depth $stub]
    } else {
      set x [track_position $layer $x]
      set size [list $stub $depth]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  }
}

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

# Every pin on its edge and layer, in table order, clear of the macros
# along that edge
foreach edge {west north east south} {
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set distance [switch $edge {
      west  { expr {[$box xMin] - [$die xMin]} }
      east  { expr {[$die xMax] - [$box xMax]} }
      north { expr {[$die yMax] - [$box yMax]} }
      south { expr {[$box yMin] - [$die yMin]} }
    }]
    if {$distance < 3 * $dbu} { lappend macro_boxes $box }
  }
  set previous ""
  foreach name [dict get $order $edge] {
    set bpins [[$block findBTerm $name] getBPins]
    if {[llength $bpins] != 1} { error "$name has [llength $bpins] pins" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne [dict get $layer_of $name]} { error "$name is not on [dict get $layer_of $name]" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on_edge [switch $edge {
      west  { expr {[$box xMin] == [$die xMin]} }
      east  { expr {[$box xMax] == [$die xMax]} }
      north { expr {[$box yMax] == [$die yMax]} }
      south { expr {[$box yMin] == [$die yMin]} }
    }]
    if {!$on_edge} { error "$name is not on the $edge edge" }
    set along [expr {$edge in {west east} ? -$y : $x}]
    if {$previous ne "" && $along <= $previous} { error "$name is out of order on the $edge edge" }
    set previous $along
    foreach macro $macro_boxes {
      set clear [expr {$edge in {west east} ? ($y < [$macro yMin] || $y > [$macro yMax]) : ($x < [$macro xMin] || $x > [$macro xMax])}]
      if {!$clear} { error "$name lies beside a macro" }
    }
  }
  set first [lindex [dict get $order $edge] 0]
  set last  [lindex [dict get $order $edge] end]
  puts [format "pins: %-5s %3d pins, %s to %s" $edge [llength [dict get $order $edge]] $first $last]
}

write_db $::env(VDU_OUTPUT)
