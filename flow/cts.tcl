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
  # The load on the last QN net that leads through buffers to scan_out
  set out_pin {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    while {[string match BUF* [[$inst getMaster] getName]] && [$inst getName] ne "scan_out_buf$k"} {
      set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
    }
    if {[$inst getName] eq "scan_out_buf$k"} { set out_pin $iterm }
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
set target [expr {[flop_mean $macros fast] - $macro_lead}]

# Nets of the free-running tree, with the fast arrival at their driver,
# found from the clock port through the tree buffers. Gated nets are left
# out, since the macros run on the free clock.
set clock_port_net [[$block findBTerm clk] getNet]
set pending [list $clock_port_net]
set feeds {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set latency 0.0
    lassign [[$block findBTerm clk] getFirstPinLocation] found x y
  } else {
    set latency [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] fast]
    lassign [[$driver getInst] getLocation] x y
  }
  lappend feeds [list $net $latency $x $y]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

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

proc nearest_feed {feeds x0 y0 low high} {
  set best_distance -1
  set chosen NULL
  foreach feed $feeds {
    lassign $feed net latency x y
    set ahead [expr {$::target - $latency}]
    if {$ahead < $low || $ahead > $high} continue
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set chosen $net
    }
  }
  return $chosen
}

set taps {}
dict for {inst iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set feed [nearest_feed $feeds $pin_x $pin_y 12e-12 45e-12]
  if {$feed eq "NULL"} { set feed [nearest_feed $feeds $pin_x $pin_y 12e-12 1] }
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
      set latency [lindex [lsearch -inline -index 0 $feeds $feed] 1]
      set ahead [expr {$target - $latency + $offset}]
      set earlier [nearest_feed $feeds $x $y $ahead [expr {$ahead + 30e-12}]]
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
