# ==========================================================================
# route.tcl  Global route, repair, detailed route
# ==========================================================================

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

set reports $build/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Same reserve as the trial route after placement, which closed with no
# overflow. The route stops on overflow.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
report_corners groute_unrepaired $reports

# --------------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners groute $reports

# The technology LEF has no antenna rules, so this check finds nothing to
# repair unless the rules are added.
check_antennas -report_file $reports/route_antennas.txt

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# The router's result depends on its thread count, so the count is fixed
# here and a rerun gives the same wires.
set_thread_count 4
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Extraction drops the router's patches, so the database is written first.
write_db $::env(VDU_OUTPUT)

# --------------------------------------------------------------------------
# Reports on extracted parasitics
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners route $reports
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
report_design_area
