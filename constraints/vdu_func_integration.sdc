# ==========================================================================
# vdu_func_integration.sdc  Functional mode for the core (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan_en is held low in functional operation, so no shift path is timed
# here. The shift mode times them.
set_case_analysis 0 [get_ports scan_en]

# OCV and macro derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so they take twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# --------------------------------------------------------------------------
# Port slew and load
# --------------------------------------------------------------------------

# The core's own cells drive the ports, so no driving cell is set: the
# timing model would count its delay into every arc. The slews are near
# those that the block's sign-off driver (BUFx4) gives at SS.
set_input_transition 15 [all_inputs -no_clocks]
set_input_transition 60 [get_ports clk]

set_load 5  [get_ports -filter "direction == output" {disp_* csr_* uop_* seq_*}]
set_load 10 [get_ports -filter "direction == output" {lsu_* scan_out*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# --------------------------------------------------------------------------
# West: dispatch link and CSR read-back
# --------------------------------------------------------------------------

set west_in  [get_ports -filter "direction == input"  disp_*]
set west_out [get_ports -filter "direction == output" {disp_* csr_*}]

set_input_delay  {*}$outside -max 500 $west_in
set_input_delay  {*}$outside -min 0   $west_in
set_output_delay {*}$outside -max 500 $west_out
set_output_delay {*}$outside -min 0   $west_out

# --------------------------------------------------------------------------
# North: flush, retire and reset
# --------------------------------------------------------------------------

set north_in [get_ports {rob_* rst_n}]

set_input_delay  {*}$outside -max 625 $north_in
set_input_delay  {*}$outside -min 0   $north_in

# --------------------------------------------------------------------------
# East: micro-ops, credits and lane sequencer reads
# --------------------------------------------------------------------------

set east_in  [get_ports -filter "direction == input"  {uop_* seq_*}]
set east_out [get_ports -filter "direction == output" {uop_* seq_*}]

set_input_delay  {*}$outside -max 560 $east_in
set_input_delay  {*}$outside -min 0   $east_in
set_output_delay {*}$outside -max 560 $east_out
set_output_delay {*}$outside -min 0   $east_out

# --------------------------------------------------------------------------
# South: load-store unit reads and scan ports
# --------------------------------------------------------------------------

set south_in  [get_ports -filter "direction == input"  {lsu_* scan_en scan_in*}]
set south_out [get_ports -filter "direction == output" {lsu_* scan_out*}]

set_input_delay  {*}$outside -max 625 $south_in
set_input_delay  {*}$outside -min 0   $south_in
set_output_delay {*}$outside -max 625 $south_out
set_output_delay {*}$outside -min 0   $south_out
