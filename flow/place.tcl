# ==========================================================================
# place.tcl  Electrical and timing repair, detailed placement
# ==========================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl

set reports $build/reports
file mkdir $reports

estimate_parasitics -placement

# Slew, capacitance and fanout first. repair_design leaves nets held by case
# analysis alone, so scan_en is freed for it to buffer the enable's tree of
# about 9,000 loads.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Setup at the slow corner in functional mode. Global routing read up to
# 60 ps worse than placement on the worst paths, hence the margin.
repair_timing -setup -setup_margin 30 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_design_area

write_db $::env(VDU_OUTPUT)
