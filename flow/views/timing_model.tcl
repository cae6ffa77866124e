# ==========================================================================
# timing_model.tcl  Liberty timing model of one mode and corner
# ==========================================================================

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output. The slow view gives the late clock-to-output, for setup
# at the core, and the fast view the early one, for hold.
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set lib_file $::env(VIEW_LIB)
set role     [dict get {SS late FF early} $corner]

source [file dirname [info script]]/libraries.tcl
read_corner_libraries $platform $corner $::env(LIBERTY_SCRATCH)

read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The budgets are read against the ideal clock edge, so that the port
# delays can be set to zero below. The model's figures do not depend on them.
set ::clock_tree_built 0
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Flat figures of every port
# --------------------------------------------------------------------------

# write_timing_model leaves out set_timing_derate, so the arcs it writes
# lack the block's OCV. Each arc is taken instead from the flat timing with
# the port delays and the uncertainty at zero: a setup constraint is then
# the period less the setup slack, a hold constraint the negated hold slack,
# and a clock-to-output the period less the setup slack (late) or the hold
# slack (early).
source [file dirname [info script]]/loads.tcl
set_input_delay  0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# The SDC's loads must be table points, where the model is exact.
set channel [open $::env(VIEW_SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_load\s+(\S+)\s} $line -> value] && [lsearch -real $output_load_index $value] < 0} {
    error "SDC load $value fF is not a table point of $output_load_index"
  }
}
close $channel

set flat {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set setup [get_property $port slack_max_$edge]
    set hold  [get_property $port slack_min_$edge]
    if {[finite $setup]} { dict set flat $name setup_rising $edge [expr {$period - $setup}] }
    if {[finite $hold]}  { dict set flat $name hold_rising $edge [expr {-$hold}] }
  }
}

# Output tables are timed flat at each of their points, with the output
# wire's resistance in every figure. (With a table shifted onto the flat
# figure at 5 fF, uop_valid[0] was 3.2 ps off at 10 fF in run 11.) OpenSTA
# keeps the delays of a load set after timing until the parasitics are read
# again, so the SPEF is read anew at every load.
set outputs [all_outputs]
foreach load $output_load_index {
  set_load $load $outputs
  read_spef $::env(VIEW_SPEF)
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set value [expr {$role eq "late" ? $period - [get_property $port slack_max_$edge] : [get_property $port slack_min_$edge]}]
      if {![finite $value]} continue
      set key rising_edge_$edge
      set values [expr {[dict exists $flat $name $key] ? [dict get $flat $name $key] : {}}]
      dict set flat $name $key [concat $values $value]
    }
  }
}

# Clock latency at the registers, early and late, from each edge of the
# clock at the port
set edge_times [list rise 0.0 fall [sta::time_sta_ui [[sta::find_clock clk] time fall]]]
set latency {}
foreach pin [all_registers -clock_pins] {
  foreach {edge edge_time} $edge_times {
    foreach {side pick} {min min max max} {
      set value [get_property $pin arrival_${side}_$edge]
      if {![finite $value]} continue
      set value [expr {$value - $edge_time}]
      set key ${side}_clock_tree_path,$edge
      if {![dict exists $latency $key]} {
        dict set latency $key $value
      } else {
        dict set latency $key [expr "${pick}([dict get $latency $key], $value)"]
      }
    }
  }
}

# --------------------------------------------------------------------------
# OpenSTA's model
# --------------------------------------------------------------------------

# The flat figures are read first, because write_timing_model leaves the
# output nets without their parasitics.
set raw $lib_file.raw
write_timing_model -library_name vdu_${mode}_$corner -cell_name vdu $raw
set channel [open $raw]
set raw_lines [split [read $channel] \n]
close $channel
file delete $raw

# Leakage of the whole block, in the model's unit of 1 pW
set report [file rootname $lib_file].power
report_power > $report
set channel [open $report]
set power_text [read $channel]
close $channel
file delete $report
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power_text -> leakage]} {
  error "no total in the power report"
}
set leakage [format %.1f [expr {$leakage * 1e12}]]

set die  [$block getDieArea]
set area [format %.3f [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]]

# --------------------------------------------------------------------------
# Model with the flat figures
# --------------------------------------------------------------------------

proc numbers {text} {
  lmap value [split $text ,] { string trim $value }
}

proc joined {values} {
  join [lmap value $values { format %.5f $value }] ,
}

set lines [list "/* [file tail $lib_file]  VDU timing model, $mode mode at $corner, written by flow/views/timing_model.tcl */"]
set pin ""
set direction ""
set arc ""
set table ""
set skip 0
set replaced 0
foreach line $raw_lines {
  if {$skip} {
    if {[regexp {^    \}} $line]} { set skip 0 }
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    if {$pin in {VDD VSS}} {
      set type [expr {$pin eq "VDD" ? "primary_power" : "primary_ground"}]
      lappend lines "    pg_pin(\"$pin\") \{" "      voltage_name : $pin;" "      pg_type : $type;" "    \}"
      set skip 1
      continue
    }
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {^(\s*)capacitance : } $line -> indent] && $direction eq "output"} {
    # An output's own capacitance would be added to the external load that
    # indexes its tables, and the flat figures already hold it.
    set line "${indent}capacitance : 0.0000;"
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> arc]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^(\s*)index_1\(} $line -> indent]} {
    if {$arc eq "rising_edge" && $table in {cell_rise cell_fall}} {
      set line "${indent}index_1(\"[joined $output_load_index]\");"
    }
  } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
    set edge [dict get {cell_rise rise cell_fall fall rise_constraint rise fall_constraint fall \
      rise_transition - fall_transition -} $table]
    if {$edge ne "-"} {
      set values [numbers $values]
      switch $arc {
        setup_rising - hold_rising {
          if {![dict exists $flat $pin $arc $edge]} { error "$pin has a $arc arc and no flat $edge figure" }
          set values [list [dict get $flat $pin $arc $edge]]
        }
        rising_edge {
          if {![dict exists $flat $pin ${arc}_$edge]} { error "$pin has a $arc arc and no flat $edge figure" }
          set values [dict get $flat $pin ${arc}_$edge]
          if {[llength $values] != [llength $output_load_index]} { error "$pin is untimed at some load" }
        }
        min_clock_tree_path - max_clock_tree_path {
          if {![dict exists $latency $arc,$edge]} { error "no register latency for $arc" }
          set values [list [dict get $latency $arc,$edge]]
        }
        default { error "$pin has a $arc arc, which the model does not expect" }
      }
      set line "${indent}values(\"[joined $values]\");"
      incr replaced
    }
  } elseif {[regexp {^(\s*)area : } $line -> indent]} {
    lappend lines "${indent}area : $area;" "${indent}cell_leakage_power : $leakage;"
    continue
  } elseif {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+);} $line -> indent volts]} {
    lappend lines $line "${indent}voltage_map (VDD, $volts);" "${indent}voltage_map (VSS, 0.0);"
    continue
  }
  lappend lines $line
}

set channel [open $lib_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "timing model: $replaced tables from the flat $role figures, area $area um2, leakage $leakage pW"
