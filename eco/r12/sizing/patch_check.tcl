# ==========================================================================
# patch_check.tcl  ECO 1 sizing module against the patched predecode
# ==========================================================================

yosys -import

set patched $::env(SIZING_PATCHED)
set class   $::env(SIZING_CLASS)
set sizing  [file dirname [info script]]

# Release 1.1 predecode, from ECO 1's RTL patch
read_slang $patched --top vdu_predecode
hierarchy -check -top vdu_predecode
yosys proc
memory
flatten
opt_clean
yosys rename vdu_predecode gold
setattr -mod -unset top gold

# Release 1.0 predecode followed by the sizing module
read_slang rtl/vdu_predecode.sv $class $sizing/sizing_eco1_predecode.sv --top sizing_eco1_predecode
yosys proc
memory
flatten sizing_eco1_predecode
opt_clean
yosys rename sizing_eco1_predecode gate

# Every encoding and vsetvl operand
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
flatten
opt_clean
sat -verify -prove-asserts -show-ports miter
