# ==========================================================================
# global.tcl  Tie cells, port buffers and global placement
# ==========================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing.tcl

# One tie cell a load, placed beside it
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# A buffer at every switching port. buffer_ports skips inputs held by case
# analysis, so the hold on scan_en is lifted around it.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]

# The target density is 0.50. At 0.60 (run 06) the cells gathered in dense
# blocks round the crossbar with empty rows at the sides, and the router
# met most of its violations in the dense blocks. The standard cells fill
# about 40% of the area that the macros leave, 48% with the padding.
global_placement -timing_driven -routability_driven -density 0.50

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(VDU_OUTPUT)
