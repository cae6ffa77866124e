# ==========================================================================
# common.tcl  Queries, held wires and path reports shared by ECO 1's steps
# ==========================================================================

# The timer's pin for a database instance and port
proc sta_pin {inst port} {
  set instance [sta::find_instance [string map {\\ {}} [$inst getName]]]
  return [$instance find_pin $port]
}

# Class registers: entries 0 and 1 of the skid queue are the stage D slots,
# and each entry holds the class in bits 23 to 26 of its predecode record.
set class_registers {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend class_registers [format {u_front.u_input.slot_record\[%d\]$_DFF_P_} [expr {23 + $bit}]]
  lappend class_registers [format {u_front.u_input.slot_record\[%d\]$_DFF_P_} [expr {55 + $bit}]]
  for {set entry 2} {$entry < 6} {incr entry} {
    lappend class_registers [format {u_front.u_input.g_entry\[%d\].stored\[%d\]$_DFF_P_} $entry [expr {192 + $bit}]]
  }
}

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------

# Setup and hold at the class registers, the worst setup path of slot 1's
# stage D registers (the slot-1 decode path, which stays one cycle) and the
# worst of the block
proc class_registers_d {} {
  set pins {}
  foreach name $::class_registers {
    lappend pins [sta_pin [$::block findInst $name] D]
  }
  return $pins
}

proc slot1_registers {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[regexp {^u_front\.u_input\.slot_(record|insn)\\\[(\d+)\\\]} [$inst getName] -> field bit] && $bit >= 32} {
      lappend pins [sta_pin $inst CLK]
    }
  }
  return $pins
}

proc report_paths {stage} {
  set class_d [class_registers_d]
  set slot1 [slot1_registers]
  set file $::reports/${stage}_paths.txt
  report_checks -path_delay max -scenes slow -to $class_d -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -scenes fast -to $class_d -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay max -scenes slow -from $slot1 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $file
  set through {}
  foreach inst [$::block getInsts] {
    if {[string match eco1_* [$inst getName]]} { lappend through [sta_pin $inst Y] }
  }
  if {[llength $through]} {
    report_checks -path_delay max -scenes slow -through $through -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes fast -through $through -fields {slew cap fanout} -digits 1 >> $file
    foreach {label side scene} {"new gates, setup SS       " max slow "new gates, hold FF        " min fast} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -through $through] 0]
      puts [format "%s: %s worst %7.1f ps, end %s" $stage $label [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
  }
  foreach {label side scene from to} [list \
      "class registers, setup SS" max slow {} $class_d \
      "class registers, hold FF " min fast {} $class_d \
      "slot-1 decode, setup SS  " max slow $slot1 {} \
      "block, setup SS          " max slow {} {} \
      "block, hold FF           " min fast {} {}] {
    set args [list -path_delay $side -scenes $scene -group_path_count 1]
    if {[llength $from]} { lappend args -from $from }
    if {[llength $to]} { lappend args -to $to }
    set path [lindex [find_timing_paths {*}$args] 0]
    puts [format "%s: %s worst %7.1f ps, end %s" $stage $label [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}

# --------------------------------------------------------------------------
# Held wires
# --------------------------------------------------------------------------

# The router also reroutes nets next to the ones it routes, and any net
# whose wires it finds in a violation. So every other net's wire is copied
# into special wiring, which the router keeps as fixed shapes, and detached
# while it runs, and its route guides are set aside, since the router reads
# a special net's guides as a net to route. Each wire and guide is attached
# again afterwards, unchanged.
proc hold_wires {block names_free} {
  set held {}
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $names_free [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::new_dbWirePathItr]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getVia] }
          lassign [$box getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    odb::delete_dbWirePathItr $itr
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $wire $swire $guides]
  }
  return $held
}

proc release_wires {block held} {
  dict for {name entry} $held {
    lassign $entry wire swire guides
    set net [$block findNet $name]
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach entry $guides {
      lassign $entry layer via_layer box congested connected jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $connected
      $guide setIsJumper $jumper
    }
  }
}

# Names of the nets that the ECO routes, one a line
proc read_names {file} {
  set channel [open $file]
  set names {}
  foreach name [split [string trim [read $channel]] \n] { dict set names $name 1 }
  close $channel
  return $names
}
