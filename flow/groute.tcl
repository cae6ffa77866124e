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

# Each layer's reserve. Run 09's first routing pass met most of its markers
# on M2 and M3, at the pins of AO221x1, OA211x2, AO32x1 and the scan flops,
# where global routing had put 214,000 um of M2. Holding back most of M2 and
# M3 leaves their tracks over the cells for pin access and moves the long
# wires up. On run 09's tree this cut M2 demand by 65% and M3 by 34%,
# cleared in 4 extra iterations, and gave 10 ps more setup before repair.
set_global_routing_layer_adjustment M2 0.8
set_global_routing_layer_adjustment M3 0.6
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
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
