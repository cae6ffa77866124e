# ==========================================================================
# corners.tcl  Slow and fast libraries, constraints and parasitics
# ==========================================================================

# Slow corner for setup, fast corner for hold. The macros have only a typical
# view, so the same file serves both corners, with the SDC's 10% derate.
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
set corner_tags {slow SS fast FF}

define_corners {*}[dict keys $corner_tags]
dict for {corner tag} $corner_tags {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
}

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFHQN*}]

# The SDC places the port budgets on the propagated tree once
# ::clock_tree_built is set.
set func_sdc [file normalize [file dirname [info script]]/../constraints/vdu_func.sdc]
read_sdc $func_sdc

# ASAP7 has one RC set, so both corners take the platform's figures.
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Slack by corner
# --------------------------------------------------------------------------

# Setup at the slow corner, hold at both, and the five worst paths of each
proc report_corners {stage reports} {
  foreach {corner side} {slow max slow min fast min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "%s: %-5s %-4s worst %8.1f ps  total %10.1f ps" $stage $check $corner $worst $total]
    report_checks -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_${check}_$corner.txt
  }
}
