# ==========================================================================
# check.tcl  Mapped netlist against its source module
# ==========================================================================

yosys -import

set source  $::env(SIZING_SOURCE)
set top     $::env(SIZING_TOP)
set lib     $::env(SIZING_LIB)
set netlist $::env(SIZING_NETLIST)

# Source module
read_slang $source --top $top
hierarchy -check -top $top
yosys proc
flatten
opt_clean
yosys rename $top gold

# Mapped netlist, with the cells' functions from the Liberty
read_liberty -ignore_miss_func $lib
read_verilog $netlist
yosys rename $top gate

# Every input pattern, since the logic holds no state
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
flatten
opt_clean
sat -verify -prove-asserts -show-ports miter
