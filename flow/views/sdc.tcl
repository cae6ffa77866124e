# ==========================================================================
# sdc.tcl  Hand-off SDC of one mode, in plain commands
# ==========================================================================

set platform $::env(PLATFORM_DIR)
set mode     $::env(VIEW_MODE)
set source   $::env(VIEW_SDC)
set target   $::env(VIEW_SDC_OUT)

# --------------------------------------------------------------------------
# Budget reference
# --------------------------------------------------------------------------

# Sign-off picks the register nearest the mean arrival in each corner's own
# session, so SS and FF can name different registers. The view names one,
# the free-running register whose arrival lies nearest the mean at both
# corners.
set offsets {}
set means {}
foreach corner {SS FF} {
  set channel [open $::env(VIEW_ARRIVAL_$corner)]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  lassign [split [lindex $lines 0] \t] word mean count
  if {$word ne "mean" || $count != [llength $lines] - 1} { error "$::env(VIEW_ARRIVAL_$corner) is not an arrival table" }
  dict set means $corner $mean
  foreach line [lrange $lines 1 end] {
    lassign [split $line \t] pin middle gated
    if {$gated} continue
    dict set offsets $pin $corner $middle
  }
}

set reference ""
set best 1e9
foreach pin [lsort [dict keys $offsets]] {
  if {[dict size [dict get $offsets $pin]] != 2} continue
  set worst 0.0
  foreach corner {SS FF} {
    set worst [expr {max($worst, abs([dict get $offsets $pin $corner] - [dict get $means $corner]))}]
  }
  if {$worst < $best} {
    set best $worst
    set reference $pin
  }
}
if {$reference eq ""} { error "no free-running register in both arrival tables" }

# --------------------------------------------------------------------------
# Design for the object queries
# --------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl
read_corner_libraries $platform SS $::env(LIBERTY_SCRATCH)
read_db $::env(VIEW_DB)

set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} { dict incr bus_width $bus }
}

# Ports as written: a whole bus as NAME[*], other bits one by one
proc port_names {ports} {
  set bits {}
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    } else {
      lappend names $name
    }
  }
  dict for {bus members} $bits {
    if {[llength [lsort -unique $members]] == [dict get $::bus_width $bus]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  lsort -dictionary -unique $names
}

# One argument as plain SDC text
proc written {argument} {
  if {[llength $argument] && [regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $argument 0] -> type]} {
    switch $type {
      Port        { set names [port_names $argument] }
      Pin         { set names [lmap pin $argument { get_full_name $pin }] }
      Clock       { set names [lmap clock $argument { get_name $clock }] }
      LibertyCell { set names [lmap cell $argument { format */%s [get_name $cell] }] }
      default     { error "no SDC text for a $type argument" }
    }
    set query [dict get {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells} $type]
    return "\[$query {[join [lsort -unique $names] { }]}\]"
  }
  if {[regexp {^[-\w.*]+$} $argument]} { return $argument }
  return "{$argument}"
}

# --------------------------------------------------------------------------
# Constraint commands that record what they set
# --------------------------------------------------------------------------

set recorded {}
set commands {
  create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
  set_timing_derate set_input_transition set_load set_input_delay set_output_delay
}
foreach command $commands {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    ::original_COMMAND {*}$args
    set words [concat COMMAND [lmap argument $args { written $argument }]]
    set line [join $words " "]
    if {[string length $line] > 100} {
      set line "[join [lrange $words 0 end-1] { }] \\\n    [lindex $words end]"
    }
    lappend ::recorded $line
  }]
}

# The budgets' at_mean_arrival is answered with the chosen register, once
# the SDC has sourced it.
proc take_reference {} {
  if {[info commands ::at_mean_arrival] eq "" || [info commands ::signoff_at_mean_arrival] ne ""} return
  rename ::at_mean_arrival ::signoff_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    lassign [lmap corner {SS FF} { format %.1f [dict get $::offsets $::reference $corner] }] slow fast
    lassign [lmap corner {SS FF} { format %.1f [dict get $::means $corner] }] slow_mean fast_mean
    lappend ::recorded \
      "# The reference is the clock pin of a free-running register, reached" \
      "# $slow ps after clk at SS and $fast ps at FF, against the registers'" \
      "# mean of $slow_mean and $fast_mean ps."
    list -clock $clock -reference_pin [get_pins $::reference]
  }
}

# --------------------------------------------------------------------------
# Integration SDC, command by command
# --------------------------------------------------------------------------

set ::clock_tree_built 1
set channel [open $source]
set text [read $channel]
close $channel

set output [list \
  "# [string repeat = 74]" \
  "# [file tail $target]  Written by flow/views/sdc.tcl, do not edit" \
  "# [string repeat = 74]" \
  "" \
  "# Resolved from [file tail $source] on the final database, in ps and fF"]
set pending ""
set banner 1
foreach line [split $text \n] {
  if {$banner} {
    if {[string match #* $line]} continue
    set banner 0
  }
  append pending $line \n
  if {![info complete $pending]} continue
  set chunk [string trim $pending]
  set pending ""
  if {$chunk eq "" || [string match #* $chunk]} {
    lappend output $chunk
    continue
  }
  regexp {^\S+} $chunk word
  if {$word ni [concat $commands set source if]} { error "$source: $word is not a command that the view writer knows" }
  set ::recorded {}
  uplevel #0 $chunk
  take_reference
  lappend output {*}$::recorded
}
if {[string trim $pending] ne ""} { error "$source ends inside a command" }

# Blank lines left where variables were set are merged.
set lines {}
foreach line $output {
  if {$line eq "" && [lindex $lines end] eq ""} continue
  lappend lines $line
}
set channel [open $target w]
puts $channel [string trimright [join $lines \n]]
close $channel
puts "view SDC $target: reference $reference, [format %.2f $best] ps from the mean at worst"
