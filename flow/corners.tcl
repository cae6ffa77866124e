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
#
# The flow frees scan_en, which the functional SDC holds low, so the chain
# paths (SI pins) get hold repair beside the functional ones. Hold does not
# depend on the period. Setup from scan_en is timed in the shift mode, with
# its 5 ns budget in the 10 ns period, so the flow drops it. Sign-off times
# each mode with its own SDC.
set ::func_sdc [file normalize [file dirname [info script]]/../constraints/vdu_func.sdc]
proc read_flow_sdc {} {
  read_sdc $::func_sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
read_flow_sdc

# ASAP7 has one RC set, so both corners take the platform's figures.
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The placement padding of timing.tcl, for every legalisation after the tree
set_placement_padding -global -left 1 -right 1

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

# --------------------------------------------------------------------------
# Clock arrival at the port registers
# --------------------------------------------------------------------------

# Flops that the ports of the given patterns reach, or that reach them,
# through logic alone
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set match 1 }
    }
    if {$match && [$bterm getNet] ne "NULL"} { lappend pending [list [$bterm getNet] [$bterm getIoType]] }
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net direction
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName],$direction]} continue
    dict set seen [$net getName],$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set type [$iterm getIoType]
      if {$direction eq "INPUT" ? $type ne "INPUT" : $type ne "OUTPUT"} continue
      if {[string match SDF* [$master getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
        if {$direction eq "INPUT" && [$other getIoType] eq "OUTPUT"} { lappend pending [list [$other getNet] INPUT] }
        if {$direction eq "OUTPUT" && [$other getIoType] eq "INPUT"} { lappend pending [list [$other getNet] OUTPUT] }
      }
    }
  }
  return [dict keys $found]
}

# Registers that a port reaches or that reach a port, by edge, with their
# clock latency against the mean of every register, at each corner
proc report_port_registers {stage reports} {
  set edges {west {disp_* csr_*} north {rob_* rst_n} east {uop_* seq_*} south {lsu_*}}
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set out [open $reports/${stage}_port_registers.txt w]
  puts $out [format "%-6s %6s  %-6s %9s %9s %9s %9s" edge count corner min max mean "off mean"]
  dict for {edge patterns} $edges {
    set pins {}
    foreach name [port_registers $patterns] {
      lappend pins [get_pins $name/CLK]
    }
    foreach corner {slow fast} {
      set values {}
      foreach pin $pins {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival clk $corner]} { lappend values [expr {[dict get $arrival clk $corner] * 1e12}] }
      }
      if {![llength $values]} {
        puts $out [format "%-6s %6d  %-6s no clocked register" $edge 0 $corner]
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst 0.0
      foreach value $values { set worst [expr {max($worst, abs($value - [dict get $means $corner]))}] }
      puts $out [format "%-6s %6d  %-6s %9.1f %9.1f %9.1f %9.1f" $edge [llength $values] $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $worst]
    }
  }
  foreach corner {slow fast} {
    puts $out [format "registers' mean at %s: %.1f ps" $corner [dict get $means $corner]]
  }
  close $out
  puts "$stage: port registers in $reports/${stage}_port_registers.txt"
}
