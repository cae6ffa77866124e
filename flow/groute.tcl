# ==========================================================================
# groute.tcl  Global route and repair
# ==========================================================================

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

set reports $build/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Two fifths of each layer's tracks are held back. Run 06 held back a
# quarter, and its global route left M2 and M3 full for the detailed router
# while M6 and M7 carried 18% and 5%. With half held back (the platform's
# usual reserve) the route of run 09's tree was still clearing overflow
# after 29 extra iterations, and with two fifths it cleared in 4. The route
# stops on overflow.
set_global_routing_layer_adjustment $signal_layers 0.4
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

write_db $::env(VDU_OUTPUT)
