# ==========================================================================
# congestion.tcl  Global-route congestion map of release 1.1
# ==========================================================================

source [file dirname [info script]]/../../flow/load.tcl

# The routed database keeps no global-route usage, so the map comes from
# a fresh global route with the reserves of the global route stage
# (flow/groute.tcl). Nothing is written back.
set_global_routing_layer_adjustment M2 0.8
set_global_routing_layer_adjustment M3 0.6
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
global_route -allow_congestion -verbose

# --------------------------------------------------------------------------
# Usage over capacity per gcell, M2 to M7
# --------------------------------------------------------------------------

set grid   [$block getGCellGrid]
set xs     [$grid getGridX]
set ys     [$grid getGridY]
set die    [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} { lappend layers [$tech findLayer $name] }

set channel [open $::env(CONGESTION_MAP) w]
puts $channel "# x0 y0 x1 y1 (um) usage capacity, M2 to M7, from eco/r12/congestion.tcl"
set tiles 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set usage 0.0
    set capacity 0.0
    foreach layer $layers {
      set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
      set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
    }
    puts $channel [format "%.3f %.3f %.3f %.3f %.1f %.1f" \
      [expr {double([lindex $xs $i]) / $dbu}] [expr {double([lindex $ys $j]) / $dbu}] \
      [expr {double([lindex $xs [expr {$i + 1}]]) / $dbu}] [expr {double([lindex $ys [expr {$j + 1}]]) / $dbu}] \
      $usage $capacity]
    incr tiles
  }
}
close $channel
puts "congestion: $tiles gcells written to $::env(CONGESTION_MAP)"
