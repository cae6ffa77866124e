# ==========================================================================
# map.tcl  Map one sizing module to the spare cell types
# ==========================================================================

yosys -import

set source $::env(SIZING_SOURCE)
set top    $::env(SIZING_TOP)
set lib    $::env(SIZING_LIB)
set out    $::env(SIZING_OUT)

read_liberty -lib $lib
read_slang $source --top $top
hierarchy -check -top $top
synth -flatten -top $top

# The spare mix has no tie cells, so a constant output stops the run in
# sizing_counts.py rather than being mapped.
dfflibmap -liberty $lib
abc -liberty $lib
opt_clean -purge

check -assert
tee -q -o $out/$top.stat.json stat -json -liberty $lib
tee -o $out/$top.stat.txt stat -liberty $lib
write_verilog -noattr $out/$top.v
