# ==========================================================================
# timing.tcl  Slow-corner libraries, constraints and parasitics
# ==========================================================================

source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# Same exclusions as synthesis, but the scan flops are allowed.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFHQN*}]

read_sdc [file normalize [file dirname [info script]]/../constraints/vdu_func.sdc]

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# One site of padding on each side of every cell, in global and detailed
# placement. Run 06's first routing pass left 31,064 violations, 11,496 of
# them end-of-line keep-outs on M2, where the pins of abutted cells are
# reached. The same padding is set in corners.tcl for the later stages.
set_placement_padding -global -left 1 -right 1
