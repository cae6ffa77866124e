# ==========================================================================
# route.tcl  Detailed route
# ==========================================================================

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

set reports $build/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# The router's result depends on its thread count, so the count is fixed
# here and a rerun gives the same wires. At 8 threads run 09's first pass
# took 55 minutes and 23 GB. Twelve threads leave the machine's memory
# room for one route at a time.
set_thread_count 12
set end_iteration [expr {[info exists ::env(VDU_DROUTE_END_ITER)] ? $::env(VDU_DROUTE_END_ITER) : 64}]
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1

# Extraction drops the router's patches, so the database is written first.
write_db $::env(VDU_OUTPUT)

# --------------------------------------------------------------------------
# Reports on extracted parasitics
# --------------------------------------------------------------------------

# The timer takes extracted parasitics only through SPEF. Run 09's route
# reports read none and timed bare wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
report_corners route $reports
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
report_port_registers route $reports
report_design_area
