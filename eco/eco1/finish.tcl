# ==========================================================================
# finish.tcl  ECO 1's routed database, wire comparison and reports
# ==========================================================================

set flow [file normalize [file dirname [info script]]/../../flow]
source $flow/load.tcl
set ::clock_tree_built 1
source $flow/corners.tcl
source $flow/wires.tcl
source [file dirname [info script]]/common.tcl

set reports $build/reports
set ours    [read_names $::env(ECO_NETS)]

# --------------------------------------------------------------------------
# Wires
# --------------------------------------------------------------------------

# Every net that the ECO did not route keeps the wire of release 1.0.
set channel [open $::env(ECO_WIRES)]
set wires_before [read $channel]
close $channel

set changed {}
foreach name [compare_wires $wires_before [wire_signature $block]] {
  if {![dict exists $ours $name]} { lappend changed $name }
}
if {[llength $changed]} {
  error "eco1: [llength $changed] untouched nets' wires changed, such as [lrange $changed 0 4]"
}
set new_nets 0
dict for {name flag} $ours {
  if {![dict exists $wires_before $name]} { incr new_nets }
}
set rewired [expr {[dict size $ours] - $new_nets}]
puts "eco1: $rewired rewired and $new_nets new nets routed, [expr {[dict size $wires_before] - $rewired}] wires unchanged"

write_db $::env(VDU_OUTPUT)

# --------------------------------------------------------------------------
# Reports on extracted parasitics
# --------------------------------------------------------------------------

# Extraction reorders the wires in memory, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(VDU_OUTPUT)].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners eco1 $reports
report_paths eco1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_electrical.txt
report_design_area
