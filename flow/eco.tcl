# ==========================================================================
# eco.tcl  Slew and timing repair by flavour swaps after routing
# ==========================================================================

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

set reports $build/reports
file mkdir $reports

# The three threshold flavours of an ASAP7 cell share its outline, pins and
# metal, so swapping one for another leaves every wire as routed. A repair
# that inserted or moved cells would need the detailed router again, which
# on this block costs about as much as the first route, so the stage only
# swaps flavours and stops if any cell was added, removed or moved.

# --------------------------------------------------------------------------
# Extracted slack
# --------------------------------------------------------------------------

# The route stage's extraction of the same wires. Extraction here would
# reorder the wires in the database that this stage writes, which drops the
# router's patches and gives short end segments the full end extension: run
# 11's first ECO database so broke corner and end-of-line spacing in 5,500
# places that the router had left clean. A flavour swap keeps every pin's
# shape, so the parasitics hold after it.
set spef $build/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners eco_before $reports

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}

# Every signal net's wire, to be compared after the swaps. The global
# router is left closed: opened incrementally, it takes a swapped cell's
# nets as changed and, on closing, destroys their detailed wires (run 11's
# first ECO left 25 nets open so).
source [file dirname [info script]]/wires.tcl
set wires_before [wire_signature $block]

# --------------------------------------------------------------------------
# Flavour swaps
# --------------------------------------------------------------------------

# Neighbouring flavour of a cell, towards slow or fast
proc swap_master {name direction} {
  set steps [expr {$direction eq "slow" ? {_SL _L _L _R} : {_R _L _L _SL}}]
  foreach {from to} $steps {
    if {[string match *_ASAP7_75t$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc worst {check} {
  if {$check eq "setup"} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  }
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

# One round for the given check: every path under its margin gets one cell
# swapped a flavour step, the first from the endpoint back to the launching
# register that can step. A swap that takes the other check below its
# margin, or below the slack that it had before the round, is taken back.
# Returns the number of swaps.
# The cell is swapped in the database, which keeps its wires; the timer
# follows the database.
proc swap_cell {inst master} {
  [sta::sta_to_db_inst $inst] swapMaster [$::db findMaster $master]
}

# A swap can drop the parasitics of the cell's nets in the timer, so the
# extraction is read again before every judgement.
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}

proc swap_round {check margin other_margin} {
  read_extraction
  set other [expr {$check eq "setup" ? "hold" : "setup"}]
  set floor [expr {min([worst $other], $other_margin)}]

  # Any other timing query frees the path objects, so every path is read
  # before the first swap. The path's pins run from the endpoint back to
  # the clock source. The slack limit is in the SDC's unit (ps), the path's
  # slack in seconds.
  if {$check eq "setup"} {
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max $margin \
      -group_path_count 2000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
      -group_path_count 2000 -endpoint_path_count 1]
  }
  set candidates {}
  foreach path_end $paths {
    if {[$path_end slack] * 1e12 >= $margin} continue
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set pin_name [get_full_name $pin]
      set slash [string last / $pin_name]
      if {$slash < 0} break
      set inst [sta::find_instance [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst ni $cells} { lappend cells $inst }
      if {[string match {SDF*} [get_property $inst ref_name]]} break
    }
    lappend candidates $cells
  }

  set direction [expr {$check eq "setup" ? "fast" : "slow"}]
  set swaps 0
  foreach cells $candidates {
    foreach inst $cells {
      set original [get_property $inst ref_name]
      set next [swap_master $original $direction]
      if {$next eq ""} continue
      swap_cell $inst $next
      read_extraction
      if {[worst $other] < $floor} {
        swap_cell $inst $original
        read_extraction
        continue
      }
      incr swaps
      break
    }
  }
  puts "eco: $check round, [llength $candidates] endpoints under $margin ps, $swaps swaps"
  return $swaps
}

# Clock slew. Sign-off limits the slew at the registers' clock pins to 60 ps
# at TT, and the stage times SS and FF only. A clock pin's slew at TT lies
# below its slew at SS, so every net with a register clock pin over the
# limit at SS gets its driver one flavour faster, up to SLVT. Run 11's one
# such net, a long leaf of a tracker version's gated clock, read 66.3 ps at
# SS and 61.1 ps at TT at three flops, and 59.5 ps at TT with an SLVT driver.
# The hold and setup rounds below then repair what the earlier clock moved.
proc clock_slew_round {limit} {
  read_extraction
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    if {$inst ni $drivers} { lappend drivers $inst }
  }
  set swaps 0
  foreach inst $drivers {
    set next [swap_master [get_property $inst ref_name] fast]
    if {$next eq ""} continue
    swap_cell $inst $next
    incr swaps
  }
  puts "eco: clock slew round, [llength $drivers] clock nets over $limit ps at SS, $swaps swaps"
  return $swaps
}

proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# Signal slew. Sign-off holds every pin to the Liberty's 320 ps at SS, and
# every net with a pin over 310 ps gets its driver one flavour faster. Run
# 15's one such net, the end of scan chain 0 from a skid-buffer flop to the
# south edge, read 326.9 ps at SS, and 284.0 ps with an SLVT flop.
proc signal_slew_round {limit} {
  read_extraction
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    if {$inst ni $drivers} { lappend drivers $inst }
  }
  set swaps 0
  foreach inst $drivers {
    set next [swap_master [get_property $inst ref_name] fast]
    if {$next eq ""} continue
    swap_cell $inst $next
    incr swaps
  }
  puts "eco: signal slew round, [llength $drivers] nets over $limit ps at SS, $swaps swaps"
  return $swaps
}

set signal_slew_limit 310.0
for {set round 1} {$round <= 2} {incr round} {
  if {![signal_slew_round $signal_slew_limit]} break
}

set clock_slew_limit 60.0
for {set round 1} {$round <= 2} {incr round} {
  if {![clock_slew_round $clock_slew_limit]} break
}
read_extraction
puts "eco: worst register clock slew at SS [format %.1f [worst_clock_slew]] ps"

# Hold at FF first, then setup at SS, each for up to eight rounds
set setup_margin 5.0
set hold_margin  3.0
foreach {check margin other_margin} [list hold $hold_margin $setup_margin setup $setup_margin $hold_margin] {
  for {set round 1} {$round <= 8} {incr round} {
    if {![swap_round $check $margin $other_margin]} break
  }
}

# The extraction is read again for the reports, and the stage stops if any
# wire differs from the routed one.
read_extraction
set changed [compare_wires $wires_before [wire_signature $block]]
if {[llength $changed]} {
  error "eco: [llength $changed] nets' wires changed, such as [lrange $changed 0 4]"
}
puts "eco: [dict size $wires_before] routed nets, wires unchanged"

# --------------------------------------------------------------------------
# Check and write
# --------------------------------------------------------------------------

# A flavour swap keeps the cell's name up to its flavour suffix.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set footprint [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
  if {![dict exists $before $name] || [dict get $before $name] ne [list $footprint [$inst getLocation]]} { incr moved }
}
if {$moved || [dict size $before] != [llength [$block getInsts]]} {
  error "eco: $moved cells were added or moved, and their wires would need the router"
}

report_corners eco $reports
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_port_registers eco $reports
report_design_area

write_db $::env(VDU_OUTPUT)
