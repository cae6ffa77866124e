# ==========================================================================
# check_timing_model.tcl  Timing model against the block's flat timing
# ==========================================================================

# The flat half runs in openroad on the routed block and writes every
# port's slack to a table. The model half runs in sta on the model and
# compares. Both read the integration SDC against the ideal clock edge and
# then time every port with zero port delay and zero uncertainty, so that
# each slack is the period less a setup constraint or clock-to-output, or
# a negated hold constraint or the early clock-to-output.
#
# An arc may differ from the flat figure by at most 2 ps. That is a quarter
# of the 8 ps hold uncertainty, and well below the 15 to 20 ps by which the
# block's OCV moves an arc or the 25 ps of a driving cell on clk, the faults
# that the view flow has to keep out. Outputs are compared at each port's
# SDC load and at both ends of the stated load range, because a table that
# is exact at one load only can leave out the output wire's resistance
# elsewhere (uop_valid[0] was 3.2 ps off at 10 fF in run 11).
set tolerance 2.0
source [file dirname [info script]]/../flow/views/loads.tcl
set loads [list sdc {} low [lindex $output_load_range 0] high [lindex $output_load_range 1]]

set part     $::env(TIMING_MODEL_PART)
set corner   $::env(TIMING_MODEL_CORNER)
set sdc      $::env(TIMING_MODEL_SDC)
set table    $::env(TIMING_MODEL_TABLE)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set role     [dict get {SS late FF early} $corner]

proc stop {reason} {
  puts "TIMING MODEL FAIL: $reason"
  exit 1
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc read_constraints {sdc} {
  set ::clock_tree_built 0
  if {[catch {read_sdc $sdc} message]} { stop "read_sdc $sdc: $message" }
  set_input_delay  0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  set_clock_uncertainty 0 [get_clocks clk]
}

# Slacks of every signal port, rise and fall, setup and hold
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk VDD VSS}} continue
    set values [list [get_property $port direction]]
    set held [expr {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}}]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $port $property]
      if {$held} {
        lappend values constant
      } else {
        lappend values [expr {[finite $value] ? [format %.3f $value] : "untimed"}]
      }
    }
    dict set slacks $name $values
  }
  return $slacks
}

# --------------------------------------------------------------------------
# Flat half
# --------------------------------------------------------------------------

if {$part eq "flat"} {
  source [file dirname [info script]]/../flow/views/libraries.tcl
  read_corner_libraries $platform $corner $::env(LIBERTY_SCRATCH)
  if {[catch {read_db $::env(TIMING_MODEL_DB)} message]} { stop "read_db: $message" }
  if {[catch {read_spef $::env(TIMING_MODEL_SPEF)} message]} { stop "read_spef: $message" }
  read_constraints $sdc
  set_propagated_clock [all_clocks]

  # A load set after timing counts only once the parasitics are read again.
  set channel [open $table w]
  dict for {label load} $::loads {
    if {$load ne ""} {
      set_load $load [all_outputs]
      if {[catch {read_spef $::env(TIMING_MODEL_SPEF)} message]} { stop "read_spef: $message" }
    }
    set slacks [port_slacks]
    dict for {name values} $slacks {
      puts $channel [join [list $name $label {*}$values] \t]
    }
  }

  # Load on the clock port: pins and wire
  set report [file rootname $table].clk
  report_net clk > $report
  set text [read [set net_channel [open $report]]]
  close $net_channel
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    stop "unparsed net report $report"
  }
  puts $channel [join [list clk capacitance [expr {$high eq "" ? $low : $high}]] \t]
  close $channel
  puts "flat timing of [dict size $slacks] ports written to $table"
  exit 0
}

if {$part ne "model"} { stop "TIMING_MODEL_PART is '$part', not flat or model" }

# --------------------------------------------------------------------------
# Model half
# --------------------------------------------------------------------------

if {![file readable $table]} { stop "no flat table $table" }
set flat {}
set flat_clock ""
set channel [open $table]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  set fields [split $line \t]
  if {[lindex $fields 0] eq "clk" && [llength $fields] == 3} {
    set flat_clock [lindex $fields 2]
  } elseif {[llength $fields] == 7 && [dict exists $loads [lindex $fields 1]]} {
    dict set flat [lindex $fields 1] [lindex $fields 0] [lrange $fields 2 end]
  } else {
    stop "unparsed line '$line' in $table"
  }
}
close $channel
if {$flat_clock eq "" || ![dict size $flat]} { stop "$table holds no ports or no clock load" }

# The model stands alone under a top of the same ports, taken from the
# block's netlist.
set netlist $::env(TIMING_MODEL_NETLIST)
set declarations {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations]} {
    break
  }
}
close $channel
if {![llength $declarations]} { stop "no port declarations in $netlist" }

set top [file rootname $table]_top.v
set channel [open $top w]
puts $channel "module vdu_model_top ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
foreach port $declarations {
  lassign $port direction range name
  puts $channel "  $direction $range $name;"
}
puts $channel "  vdu u_vdu ([join [lmap port $declarations { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $channel "endmodule"
close $channel

set model $::env(TIMING_MODEL_LIB)
if {[catch {read_liberty $model} message]} { stop "read_liberty $model: $message" }
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
read_verilog $top
if {[catch {link_design vdu_model_top} message]} { stop "link_design: $message" }
read_constraints $sdc

# The core times the model with its clock tree built. With an ideal clock,
# OpenSTA would take the model's clock tree arcs as the latency of clk.
set_propagated_clock [all_clocks]

# The model carries the block's OCV, so the core's derates stay off it here.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

# A model has no parasitics, so a later load counts at once.
set model_slacks {}
dict for {label load} $loads {
  if {$load ne ""} { set_load $load [all_outputs] }
  dict set model_slacks $label [port_slacks]
}

# --------------------------------------------------------------------------
# Comparison by port group
# --------------------------------------------------------------------------

set groups {
  "disp_ in"        input  disp_*
  "disp_ready out"  output disp_ready
  "csr_ out"        output csr_*
  "rob_ in"         input  rob_*
  "uop_ out"        output uop_*
  "uop_credit in"   input  uop_credit*
  "seq_ in"         input  seq_*
  "seq_ out"        output seq_*
  "lsu_ in"         input  lsu_*
  "lsu_ out"        output lsu_*
  "rst_n in"        input  rst_n
  "scan_ out"       output scan_out*
  "scan_ in"        input  {scan_in* scan_en}
}

# Which slacks an arc is compared by: setup and hold at inputs, and at
# outputs the late clock-to-output at SS and the early one at FF
set columns {max_rise 1 max_fall 2 min_rise 3 min_fall 4}
set output_side [dict get {late max early min} $role]

# A slack back to the figure that the model gives
set period [get_property [get_clocks clk] period]
proc figure {check side slack} {
  if {$check eq "hold" || ($check eq "clock-to-output" && $side eq "min")} {
    return [expr {$check eq "hold" ? -$slack : $slack}]
  }
  return [expr {$::period - $slack}]
}

set failures {}
set rows {}
dict for {label load} $loads {
  set seen {}
  set at [expr {$label eq "sdc" ? "SDC load" : "$load fF"}]
  set flat_slacks [dict get $flat $label]
  set model_at [dict get $model_slacks $label]
  foreach {group direction patterns} $groups {
    # Inputs do not depend on the output load.
    if {$direction eq "input" && $label ne "sdc"} continue
    set ports 0
    set timed 0
    set worst {}
    set extreme {}
    foreach name [lsort -dictionary [dict keys $flat_slacks]] {
      set flat_values [dict get $flat_slacks $name]
      if {[lindex $flat_values 0] ne $direction} continue
      set match 0
      foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
      if {!$match || [dict exists $seen $name]} continue
      dict set seen $name 1
      incr ports
      if {![dict exists $model_at $name]} {
        lappend failures "$name is not a pin of the model"
        continue
      }
      set model_values [dict get $model_at $name]
      foreach {column index} $columns {
        set side [lindex [split $column _] 0]
        set check [expr {$direction eq "input" ? ($side eq "max" ? "setup" : "hold") : "clock-to-output"}]
        if {$direction eq "output" && $side ne $output_side} continue
        set flat_slack  [lindex $flat_values $index]
        set model_slack [lindex $model_values $index]
        if {$flat_slack eq $model_slack && ![string is double -strict $flat_slack]} continue
        if {![string is double -strict $flat_slack] || ![string is double -strict $model_slack]} {
          lappend failures "$name $check [lindex [split $column _] 1] at $at: flat $flat_slack, model $model_slack"
          continue
        }
        incr timed
        set difference [expr {$model_slack - $flat_slack}]
        if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
          dict set worst $check [list $difference $name]
        }

        # The group's governing figure: the largest constraint or late
        # clock-to-output, the smallest early clock-to-output
        set flat_figure  [figure $check $side $flat_slack]
        set model_figure [figure $check $side $model_slack]
        set sign [expr {$check eq "clock-to-output" && $side eq "min" ? -1 : 1}]
        if {![dict exists $extreme $check] || $sign * $flat_figure > $sign * [lindex [dict get $extreme $check] 0]} {
          dict set extreme $check [list $flat_figure $model_figure]
        }
        if {abs($difference) > $tolerance} {
          lappend failures [format "%s %s %s at %s: model %.1f ps from flat" \
            $name $check [lindex [split $column _] 1] $at $difference]
        }
      }
    }
    if {!$ports} { lappend failures "no port in group $group" }
    foreach check {setup hold clock-to-output} {
      if {![dict exists $worst $check]} continue
      lassign [dict get $worst $check] difference name
      lassign [dict get $extreme $check] flat_figure model_figure
      lappend rows [format "%-15s %-8s %5d  %-16s %9.1f %9.1f %9.2f  %s" \
        $group $at $ports $check $flat_figure $model_figure $difference $name]
    }
    if {$direction eq "output" && $group ne "scan_ out" && ![dict exists $worst clock-to-output]} {
      lappend failures "group $group has no timed clock-to-output at $at"
    }
    if {$direction eq "input" && $group ne "scan_ in" && ![dict exists $worst setup]} {
      lappend failures "group $group has no timed setup"
    }
  }
  foreach name [dict keys $flat_slacks] {
    set direction [lindex [dict get $flat_slacks $name] 0]
    if {![dict exists $seen $name] && ($direction eq "output" || $label eq "sdc")} {
      lappend failures "port $name is in no group"
    }
  }
}

# Clock pin load
set clock_pin [get_lib_pins */vdu/clk]
set model_clock [get_property $clock_pin capacitance]
if {![finite $model_clock] || abs($model_clock - $flat_clock) > 0.01 * $flat_clock} {
  lappend failures [format "clk capacitance %s fF in the model, %.2f fF flat" $model_clock $flat_clock]
}

puts "Timing model against flat timing, $corner, [file tail $model]"
puts ""
puts [format "%-15s %-8s %5s  %-16s %9s %9s %9s  %s" group load ports check "flat ps" "model ps" "diff ps" "port of largest difference"]
puts [join $rows \n]
puts ""
puts [format "clk capacitance: model %.2f fF, flat %.2f fF" $model_clock $flat_clock]
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL  $failure" }
  puts "TIMING MODEL FAIL: [llength $failures] findings, first [join [lrange $failures 0 2] {; }]"
  exit 1
}
puts "TIMING MODEL PASS"
exit 0
