# ==========================================================================
# finish.tcl  Release 1.2's routed database, wire check and reports
# ==========================================================================

set flow [file normalize [file dirname [info script]]/../../flow]
source $flow/load.tcl
set ::clock_tree_built 1
source $flow/corners.tcl
source $flow/wires.tcl
source [file dirname [info script]]/../eco1/common.tcl

set reports $build/reports
set ours    [read_names $::env(ECO_NETS)]

# --------------------------------------------------------------------------
# Wires
# --------------------------------------------------------------------------

# Every net of release 1.1 keeps its wire, and only the tie nets are new.
set channel [open $::env(ECO_WIRES)]
set wires_before [read $channel]
close $channel

set changed {}
foreach name [compare_wires $wires_before [wire_signature $block]] {
  if {![dict exists $ours $name] || [dict exists $wires_before $name]} { lappend changed $name }
}
if {[llength $changed]} {
  error "spares: [llength $changed] wires of release 1.1 changed, such as [lrange $changed 0 4]"
}
puts "spares: [dict size $ours] tie nets routed, [dict size $wires_before] wires unchanged"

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
report_corners r12 $reports
report_paths r12
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/r12_electrical.txt

# Leakage of the spares and ties at each corner. The tie nets are constant,
# so their activity is 0, and a spare then draws leakage alone.
set spares [get_cells spare_*]
set_power_activity -pins [get_pins spare_*_tie*/L] -activity 0 -duty 0
foreach corner {slow fast} {
  set file $reports/r12_spare_power_$corner.txt
  report_power -scene $corner -instances $spares > $file
  report_power -scene $corner > $reports/r12_power_$corner.txt
  set channel [open $file]
  set leakage 0.0
  set dynamic 0.0
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+spare_\S+$} $line -> internal switching leak total]} {
      set leakage [expr {$leakage + $leak}]
      set dynamic [expr {$dynamic + $internal + $switching}]
      incr count
    }
  }
  close $channel
  if {$count != [llength $spares]} { error "spares: $file lists $count of [llength $spares] spare and tie cells" }
  puts [format "spares: %d spare and tie cells at %s: leakage %.3f uW, internal and switching %.3f uW" \
    $count $corner [expr {$leakage * 1e6}] [expr {$dynamic * 1e6}]]
}
report_design_area
