# ==========================================================================
# congestion.tcl  Trial global route of the placed design
# ==========================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl

set reports $build/reports
file mkdir $reports

# Same reserve as the global route stage
set_global_routing_layer_adjustment M2 0.8
set_global_routing_layer_adjustment M3 0.6
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/place_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
