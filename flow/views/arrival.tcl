# ==========================================================================
# arrival.tcl  Clock arrival at every register, one mode and corner
# ==========================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)

source [file dirname [info script]]/libraries.tcl
read_corner_libraries $platform $corner $::env(LIBERTY_SCRATCH)

read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# --------------------------------------------------------------------------
# Registers behind a clock gate
# --------------------------------------------------------------------------

# The kit's ICG passes no edge in OpenSTA while SE is held at 1, so in a
# shift session that holds scan_en a gated register has no clock. The table
# marks them, and the hand-off SDC takes its reference from the others.
proc behind_gate {net} {
  set name [get_full_name $net]
  if {[dict exists $::behind $name]} { return [dict get $::behind $name] }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set gated 0
  if {[llength $driver]} {
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gated 1
    } else {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set gated [behind_gate [get_nets -of_objects $input]]
    }
  }
  dict set ::behind $name $gated
  return $gated
}
set behind {}

# --------------------------------------------------------------------------
# Arrival midway between early and late
# --------------------------------------------------------------------------

set rows {}
set sum 0.0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fakeregfile* $master]} continue
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  set middle [expr {($early + $late) / 2}]
  set sum [expr {$sum + $middle}]
  set gated [behind_gate [get_nets -of_objects $pin]]
  lappend rows [list [get_full_name $pin] [format %.3f $middle] $gated]
}
set mean [expr {$sum / [llength $rows]}]

# The mean must be the one that the budgets count from.
set budget_mean [mean_clock_arrival clk]
if {abs($mean - $budget_mean) > 0.05} {
  error [format "mean arrival %.3f ps over %d registers, the SDC's mean_clock_arrival %.3f ps" \
    $mean [llength $rows] $budget_mean]
}

set channel [open $::env(VIEW_ARRIVAL) w]
puts $channel [join [list mean [format %.3f $mean] [llength $rows]] \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts [format "arrival: %d registers, %d behind a clock gate, mean %.3f ps at %s" \
  [llength $rows] [llength [lsearch -all -index 2 $rows 1]] $mean $corner]
