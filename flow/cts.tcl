# ==========================================================================
# cts.tcl  Clock tree, macro clock taps and timing repair
# ==========================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

set reports $build/reports
file mkdir $reports

# Clock wires are estimated on M5, where the tree's trunks run. The
# platform's figure for clocks (51 ohm/um) is 2.7 times M5's.
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Macro clock pins off the tree
# --------------------------------------------------------------------------

# The tree builder would put the macros on the clock gates' tree, whose
# pins are clocked about 175 ps before the flops here. The macro clock pins
# are taken off the net and tapped from the built tree instead.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] eq "NULL"} continue
    dict lappend macro_pins $inst $iterm
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_pins] macros taken off the clock net"

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# Dummy loads are off because the builder chose an SLVT inverter for them
# and stopped with CTS-0118.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# --------------------------------------------------------------------------
# Chains in clock order
# --------------------------------------------------------------------------

# Neighbours on a chain are joined QN to SI with nothing between them, so a
# pair on different clock leaves needs hold buffers (5,461 in run 06). Each
# chain keeps its flops and its order of first visits, but the flops of one
# clock leaf now follow each other.
set reordered 0
for {set k 0} {$k < 16} {incr k} {
  # From scan_in through its buffers to the net at the first flop's SI
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set pins [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }]
    if {"SI" in $pins} break
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set net [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
  }
  set first_si $net
  set chain {}
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  # The load on the last QN net that leads through buffers to scan_out.
  # Where the chain's last flop also drives logic, repair may have put
  # scan_out behind buffers that the logic shares. The output buffer's own
  # input then moves to the new last flop, and the shared buffers stay.
  set out_pin {}
  set pending {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend pending [list $iterm $iterm 1] }
  }
  while {[llength $pending] && $out_pin eq ""} {
    lassign [lindex $pending 0] head iterm own
    set pending [lrange $pending 1 end]
    set inst [$iterm getInst]
    if {[$inst getName] eq "scan_out_buf$k"} {
      set out_pin [expr {$own ? $head : $iterm}]
      break
    }
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
    foreach load $loads {
      lappend pending [list $head $load [expr {$own && [llength $loads] == 1}]]
    }
  }
  if {$out_pin eq ""} { error "cts: chain $k does not reach scan_out_buf$k" }

  set groups {}
  foreach flop $chain {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $groups]]

  set previous $first_si
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $out_pin disconnect
  $out_pin connect $previous
  incr reordered [llength $chain]
  puts "cts: chain $k, [llength $chain] flops on [dict size $groups] clock leaves"
}
puts "cts: $reordered flops in clock order"

# --------------------------------------------------------------------------
# Propagated clock and the free-running tree
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

set macros {fakeregfile_64x64 fakeregfile_32x46}
proc flop_mean {macros corner} {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies $macros] clk] {
    set total [expr {$total + [dict get $corners $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc arrival {pin corner} {
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
}
proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Nets of the free-running tree, found from the clock port through the tree
# buffers, each as {net slow fast x y} with the arrival at its driver.
# Gated nets are left out.
proc free_feeds {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm clk] getNet]]
  set feeds {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set slow 0.0
      set fast 0.0
      lassign [[$block findBTerm clk] getFirstPinLocation] found x y
    } else {
      set slow [arrival [iterm_pin $driver] slow]
      set fast [arrival [iterm_pin $driver] fast]
      lassign [[$driver getInst] getLocation] x y
    }
    lappend feeds [list $net $slow $fast $x $y]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $feeds
}

# The feed nearest to (x0, y0) whose arrival at the given corner lies
# between low and high, or NULL
proc nearest_feed {feeds corner x0 y0 low high} {
  set index [dict get {slow 1 fast 2} $corner]
  set best_distance -1
  set chosen NULL
  foreach feed $feeds {
    set latency [lindex $feed $index]
    lassign [lrange $feed 3 4] x y
    if {$latency < $low || $latency > $high} continue
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set chosen [lindex $feed 0]
    }
  }
  return $chosen
}

# --------------------------------------------------------------------------
# Clock gates aligned to the free-running flops
# --------------------------------------------------------------------------

# The builder balances each gate's subtree on its own, and left the gated
# groups from 307 to 410 ps at SS against 388 ps for the free-running flops
# (run 08). The port registers then lay up to 44 ps from the registers'
# mean. Sign-off's clock check allows 5% of the period (62.5 ps), and an
# early port register takes its offset off the port's budget.
# A gate whose flops come early gets a buffer ahead of its clock pin, one a
# round, until its flops' mean lies within 10 ps of the free-running
# flops' mean at SS. Moving gates to later tree nets instead did not settle
# within eight rounds, since the wire to a distant net added an unknown
# delay. Late gates stay where they are.

# Flop clock pins under each gate, through the tree's buffers
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [iterm_pin $iterm]
      }
    }
  }
  if {[llength $sinks]} { dict set gates $inst $sinks }
}

set gate_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_buffers 0
for {set round 0} {$round < 8} {incr round} {
  if {$round} {
    detailed_placement
    estimate_parasitics -placement
  }
  set free_nets [lmap feed [free_feeds] { [lindex $feed 0] getName }]
  set free_arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $macros] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[[$inst findITerm CLK] getNet] getName] in $free_nets} { lappend free_arrivals [dict get $corners slow] }
  }
  set goal [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
  set early 0
  set late 0
  dict for {gate sinks} $gates {
    set total 0.0
    foreach pin $sinks { set total [expr {$total + [arrival $pin slow]}] }
    set offset [expr {$total / [llength $sinks] - $goal}]
    if {$offset > 10e-12} { incr late }
    if {$offset >= -10e-12} continue
    set clock_pin [$gate findITerm CLK]
    set delayed [odb::dbNet_create $block clkgate_delay_$gate_buffers]
    $delayed setSigType CLOCK
    set buffer [odb::dbInst_create $block $gate_buffer_master clkgate_buffer_$gate_buffers]
    incr gate_buffers
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $delayed
    $clock_pin disconnect
    $clock_pin connect $delayed
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr early
  }
  puts [format "cts: round %d, free-running mean %.1f ps at SS, %d gates early, %d late" \
    $round [expr {$goal * 1e12}] $early $late]
  if {!$early} break
}
puts "cts: [dict size $gates] clock gates, $gate_buffers gate clock buffers"

# --------------------------------------------------------------------------
# Macro clock taps
# --------------------------------------------------------------------------

# The macros need 50 ps of hold on every input at every corner, and give
# read data 218 ps after their clock. Clocked at the flops' mean, nearly
# every input needed hold buffers (about 4,000 of 4,643 in run 05). Clocked
# earlier by more than that hold, the inputs meet hold from the flops'
# clock-to-output alone, the read data still arrive far past the flops'
# hold, and the inputs keep most of their setup slack (over 400 ps in run
# 05). The lead is set at the fast corner, where hold binds, and the slow
# corner's lead is then larger.
set macro_lead 55e-12

detailed_placement
estimate_parasitics -placement
set target [expr {[flop_mean $macros fast] - $macro_lead}]
set feeds [free_feeds]

# Each macro gets a buffer beside its clock pins, fed at first from the
# nearest tree net whose arrival lies 12 to 45 ps ahead of the macro's
# target. Buffers are made in the database, because insert_buffer stops
# (EST-0104) once nets have changed under estimated parasitics.
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set buffers 0
proc macro_buffer {input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master clkmacro_$::buffers]
  incr ::buffers
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set taps {}
dict for {inst iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set feed [nearest_feed $feeds fast $pin_x $pin_y [expr {$target - 45e-12}] [expr {$target - 12e-12}]]
  if {$feed eq "NULL"} { set feed [nearest_feed $feeds fast $pin_x $pin_y -1 [expr {$target - 12e-12}]] }
  if {$feed eq "NULL"} { error "cts: no tree net ahead of [$inst getName]" }
  set clock_net [odb::dbNet_create $block clkmacro_net_[$inst getName]]
  $clock_net setSigType CLOCK
  foreach iterm $iterms { $iterm connect $clock_net }
  set tap [macro_buffer $feed $clock_net $pin_x $pin_y]
  dict set taps $inst [list $tap [$feed getName]]
}

# Rounds against the target: a macro more than 10 ps late moves its tap to
# the nearest tree net earlier by its lateness, and one more than 10 ps early
# gets a further buffer ahead of its tap.
for {set round 0} {$round < 6} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set target [expr {[flop_mean $macros fast] - $macro_lead}]
  set moved 0
  set report {}
  dict for {inst tap} $taps {
    lassign $tap buffer feed_name
    set offset [expr {[arrival [get_pins [$inst getName]/rclk] fast] - $target}]
    lappend report [format %.0f [expr {$offset * 1e12}]]
    set input [$buffer findITerm A]
    set feed [$input getNet]
    lassign [$buffer getLocation] x y
    if {$offset > 10e-12} {
      set latency [lindex [lsearch -inline -index 0 $feeds $feed] 2]
      set ahead [expr {$target - $latency + $offset}]
      set earlier [nearest_feed $feeds fast $x $y [expr {$target - $ahead - 30e-12}] [expr {$target - $ahead}]]
      if {$earlier eq "NULL"} continue
      $input disconnect
      $input connect $earlier
      incr moved
    } elseif {$offset < -10e-12} {
      set delayed [odb::dbNet_create $block clkmacro_delay_$::buffers]
      $delayed setSigType CLOCK
      $input disconnect
      $input connect $delayed
      macro_buffer $feed $delayed $x $y
      incr moved
    }
  }
  puts [format "cts: round %d, macro target %.1f ps at FF, macros against it %s, %d moved" \
    $round [expr {$target * 1e12}] $report $moved]
  if {!$moved} break
}
puts "cts: $buffers macro clock buffers"

detailed_placement

# --------------------------------------------------------------------------
# Propagated clock and repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency > $reports/cts_latency.txt
report_corners cts_unrepaired $reports

repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.txt
report_clock_skew -setup
report_clock_skew -hold
report_corners cts $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_port_registers cts $reports
report_design_area

write_db $::env(VDU_OUTPUT)
