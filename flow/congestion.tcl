# ==========================================================================
# congestion.tcl  Trial global route of the placed design
# ==========================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl

set reports $build/reports
file mkdir $reports

set_global_routing_layer_adjustment $signal_layers 0.4
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/place_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
