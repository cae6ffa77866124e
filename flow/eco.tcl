# ==========================================================================
# eco.tcl  Timing repair on the routed database
# ==========================================================================

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

set reports $build/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Extracted slack
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_corners eco_before $reports

# Cells as routed, to find what the repair moves or resizes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Same thread count as the route stage
set_thread_count 8
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(VDU_OUTPUT)

# --------------------------------------------------------------------------
# Reports on extracted parasitics
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_corners eco $reports
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_port_registers eco $reports
report_design_area
