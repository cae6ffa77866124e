# ==========================================================================
# loads.tcl  Output load range of the timing models
# ==========================================================================

# Every output group may see 0.5 to 20 fF, from one receiver pin at an
# abutting edge to a receiver behind 100 um of M4 or M5 (integration notes,
# section 9). The table points hold both SDC loads, 5 and 10 fF.
set output_load_range {0.5 20}
set output_load_index {0.5 2 5 10 20}
