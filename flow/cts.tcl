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
# Macro clock taps
# --------------------------------------------------------------------------

# Clock gates on the free-running tree and the nets that feed them, found
# from the clock port through the tree buffers
set clock_port_net [[$block findBTerm clk] getNet]
set pending [list $clock_port_net]
set gates {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $cell]} {
      lappend gates [list $inst $net]
    }
  }
}

# Each macro gets a buffer beside its clock pins, fed from the net of the
# nearest clock gate. That point is about one gated subtree earlier than the
# flops, so every macro starts early.
set taps {}
set buffers 0
dict for {inst iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best_distance -1
  foreach gate $gates {
    lassign [[lindex $gate 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set feed [lindex $gate 1]
    }
  }
  set loads {}
  foreach iterm $iterms {
    $iterm connect $feed
    lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -net [$feed getName] -load_pins $loads \
    -buffer_cell BUFx12_ASAP7_75t_L -location $location \
    -buffer_name clkmacro_$buffers -net_name clkmacro_net_$buffers
  incr buffers
  dict set taps $inst [list [[[lindex $iterms 0] getNet] getFirstOutput] $location]
}

# Macro latency against the flops' mean at the slow corner. A macro more
# than 12 ps early gets a further buffer ahead of its tap, one round at a
# time. The port budgets are set against the built tree from here on.
set ::clock_tree_built 1
read_sdc $func_sdc
set macros {fakeregfile_64x64 fakeregfile_32x46}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies $macros] clk] {
    set total [expr {$total + [dict get $corners slow]}]
    incr count
  }
  set target [expr {$total / $count}]
  set early 0
  set report {}
  dict for {inst tap} $taps {
    set pin [get_pins [$inst getName]/rclk]
    set latency [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    lappend report [format %.0f [expr {($latency - $target) * 1e12}]]
    if {$latency > $target - 12e-12} continue
    lassign $tap driver location
    insert_buffer -load_pins [get_pins [[$driver getInst] getName]/A] \
      -buffer_cell BUFx12_ASAP7_75t_L -location $location \
      -buffer_name clkmacro_$buffers -net_name clkmacro_net_$buffers
    incr buffers
    dict set taps $inst [list [[[[$driver getInst] findITerm A] getNet] getFirstOutput] $location]
    incr early
  }
  puts [format "cts: round %d, flop mean %.1f ps, macros %s, %d delayed" $round [expr {$target * 1e12}] $report $early]
  if {!$early} break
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
report_design_area

write_db $::env(VDU_OUTPUT)
