# ==========================================================================
# wires.tcl  Signature of every signal net's detailed wire
# ==========================================================================

# Net name to the wire's entry and shape counts, for the nets that have a
# detailed wire. Supply nets carry special wires only and are left out.
proc wire_signature {block} {
  set signature {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set signature [$net getName] [list [$wire length] [$wire count]]
  }
  return $signature
}

# Names of the nets whose wire was lost, added or changed
proc compare_wires {before after} {
  set changed {}
  dict for {name entry} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} { lappend changed $name }
  }
  dict for {name entry} $after {
    if {![dict exists $before $name]} { lappend changed $name }
  }
  return $changed
}
