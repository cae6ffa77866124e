# ==========================================================================
# bank_slack.tcl  Read-path slack of every queue bank
# ==========================================================================

set root [file normalize [file dirname [info script]]/..]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_path   [setting BANK_SLACK_DB build/vdu/final.odb]
set spef_slow [setting BANK_SLACK_SPEF_SLOW ""]
set spef_fast [setting BANK_SLACK_SPEF_FAST ""]
set sdc_extra [setting BANK_SLACK_SDC ""]
set out       [setting BANK_SLACK_OUT build/bank_slack]
file mkdir $out

set failures {}

proc fail {reason} {
  lappend ::failures $reason
}

# A check that cannot run ends here with its reason.
proc stop {reason} {
  puts "BANK SLACK FAIL: $reason"
  exit 1
}

# --------------------------------------------------------------------------
# Bank count from the package
# --------------------------------------------------------------------------

set package $root/rtl/vdu_pkg.sv
if {[catch {open $package} channel]} { stop "cannot read $package" }
set text [read $channel]
close $channel
if {![regexp {localparam\s+int\s+NB\s*=\s*(\d+)\s*;} $text -> bank_count]} {
  stop "no NB in $package"
}

# --------------------------------------------------------------------------
# Database, libraries and constraints
# --------------------------------------------------------------------------

if {![file readable $db_path]} { stop "cannot read $db_path" }
if {[catch {read_db $db_path} message]} { stop "read_db: $message" }
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The tree is taken as built once the clock port drives no register, gate
# or macro clock pin directly.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { stop "no clk port net" }
set ::clock_tree_built 1
foreach iterm [[$clock_port getNet] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    set ::clock_tree_built 0
    break
  }
}

set platform      [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set signal_layers M2-M7
set clock_layers  M4-M7
if {[catch {source $root/flow/corners.tcl} message]} { stop "corners: $message" }

# The flow frees scan_en for chain repair. The table is of the functional
# mode, so the enable is held low again as the mode's SDC sets it.
set_case_analysis 0 [get_ports scan_en]
if {$sdc_extra ne "" && [catch {read_sdc $sdc_extra} message]} { stop "read_sdc: $message" }

# A SPEF that leaves a driver without parasitics was written for another
# netlist, so the table would be wrong.
proc check_annotation {} {
  set report $::out/annotation.txt
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "unparsed annotation report $report"
  }
  if {$missing || $partial} {
    fail "SPEF leaves $missing drivers unannotated and $partial partly annotated ($report)"
  }
}

# ASAP7 has one RC set, so the slow SPEF stands in for a missing fast one.
if {$spef_slow ne ""} {
  if {$spef_fast eq ""} { set spef_fast $spef_slow }
  foreach {corner spef} [list slow $spef_slow fast $spef_fast] {
    if {![file readable $spef]} { stop "cannot read $spef" }
    if {[catch {read_spef -corner $corner $spef} message]} { stop "read_spef $spef: $message" }
  }
  check_annotation
  set parasitics "extracted"
  set parasitic_source "SPEF $spef_slow at SS, $spef_fast at FF"
} elseif {$spef_fast ne ""} {
  stop "a fast SPEF without a slow one"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
  set parasitic_source "estimated from placement, no SPEF given"
}
set clocking [expr {$::clock_tree_built ? "propagated" : "ideal"}]

# --------------------------------------------------------------------------
# Micro-op ports
# --------------------------------------------------------------------------

# Read data leaves at the uop_ outputs on the east edge, so the distance
# runs to their mean location.
set port_count 0
set port_x 0.0
set port_y 0.0
foreach bterm [$block getBTerms] {
  if {![string match uop_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  if {![llength [$bterm getBPins]]} continue
  set box [$bterm getBBox]
  set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr port_count
}
if {!$port_count} { stop "no placed uop_ output port" }
set port_x [expr {$port_x / $port_count}]
set port_y [expr {$port_y / $port_count}]

# --------------------------------------------------------------------------
# Queue macros by bank
# --------------------------------------------------------------------------

set banks [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
  set name [get_full_name $cell]
  if {![regexp {u_bank(\d+)\W+u_(?:lo|hi)\W+u_macro$} $name -> bank]} {
    fail "queue macro $name has no bank and half in its name"
    continue
  }
  dict lappend banks $bank $cell
}

for {set bank 0} {$bank < $bank_count} {incr bank} {
  if {![dict exists $banks $bank]} {
    fail "bank $bank has no macro"
  } elseif {[llength [dict get $banks $bank]] != 2} {
    fail "bank $bank has [llength [dict get $banks $bank]] macros, 2 expected"
  }
}
if {[dict size $banks] != $bank_count} {
  fail "[dict size $banks] banks found, vdu_pkg::NB is $bank_count"
}

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------

# Tcl reads INF as a number, so an untimed slack needs its own test.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# One path to each endpoint, so the count is the number of timed endpoints.
# Path ends die with the next search, so only their names are kept.
proc worst_path {side corner direction pins} {
  if {![llength $pins]} { return {0 {} none} }
  set ends [find_timing_paths $direction $pins -path_delay $side -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst {}
  set worst_end {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![finite $slack]} {
      stop "unreadable slack '$slack' on a path to [get_full_name [get_property $end endpoint]]"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $end
    }
  }
  set route none
  if {$worst_end ne ""} {
    set route "[get_full_name [get_property $worst_end startpoint]] -> [get_full_name [get_property $worst_end endpoint]]"
  }
  return [list [llength $ends] $worst $route]
}

proc untimed {pins} {
  set count 0
  foreach pin $pins {
    if {![finite [get_property $pin slack_max]]} { incr count }
  }
  return $count
}

set path_file $out/bank_slack_paths.txt
file delete $path_file

set rows {}
set farthest_bank ""
set farthest_distance -1
foreach bank [lsort -integer [dict keys $banks]] {
  set macros    [dict get $banks $bank]
  set address   {}
  set read_data {}
  set distance  0.0

  foreach cell $macros {
    foreach pin [get_pins -of_objects $cell] {
      set lib_pin [get_property $pin lib_pin_name]
      if {[regexp {^(raddr_in|ren_in)} $lib_pin]} { lappend address $pin }
      if {[regexp {^rdata_out} $lib_pin]} { lappend read_data $pin }
    }

    # Distance from the mean of the read-data pins, the farther half counting
    set inst [sta::sta_to_db_inst $cell]
    set pin_count 0
    set pin_x 0.0
    set pin_y 0.0
    foreach iterm [$inst getITerms] {
      if {![string match rdata_out* [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr pin_count
    }
    if {!$pin_count} { stop "[get_full_name $cell] has no rdata_out pin" }
    set reach [expr {abs($port_x - $pin_x / $pin_count) + abs($port_y - $pin_y / $pin_count)}]
    if {$reach > $distance} { set distance $reach }
  }
  if {$distance > $farthest_distance} {
    set farthest_distance $distance
    set farthest_bank $bank
  }

  # Worst path of each kind, listed in full beside the table
  set results [dict create]
  foreach {kind side corner direction pins} [list \
      address_setup max slow -to      $address \
      data_setup    max slow -through $read_data \
      address_hold  min fast -to      $address \
      data_hold     min fast -through $read_data] {
    dict set results $kind [worst_path $side $corner $direction $pins]
    if {![llength $pins]} continue
    set channel [open $path_file a]
    puts $channel "\n=== bank $bank $kind ($corner) ==="
    close $channel
    report_checks $direction $pins -path_delay $side -scenes $corner \
      -fields {slew cap fanout} -digits 1 >> $path_file
  }
  lassign [dict get $results address_setup] address_paths address_setup address_end
  lassign [dict get $results data_setup]    data_paths data_setup data_end
  lassign [dict get $results address_hold]  address_hold_paths address_hold
  lassign [dict get $results data_hold]     data_hold_paths data_hold

  if {!$address_paths} { fail "bank $bank has no timed read-address path" }
  if {!$data_paths} { fail "bank $bank has no timed read-data path" }
  set lost_address [untimed $address]
  set lost_data    [untimed $read_data]
  if {$lost_address} { fail "bank $bank has $lost_address read-address pins without a timed path" }
  if {$lost_data} { fail "bank $bank has $lost_data read-data pins without a timed path" }

  set hold {}
  foreach slack [list $address_hold $data_hold] {
    if {$slack ne "" && ($hold eq "" || $slack < $hold)} { set hold $slack }
  }
  foreach {label slack} [list "read-address setup" $address_setup "read-data setup" $data_setup "hold at FF" $hold] {
    if {$slack ne "" && $slack < 0} { fail [format "bank %d %s slack %.1f ps" $bank $label $slack] }
  }

  lappend rows [list $bank [llength $macros] $distance \
    $address_paths $address_setup $data_paths $data_setup $hold \
    $address_end $data_end]
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

proc slack_text {slack} {
  if {$slack eq ""} { return "-" }
  return [format "%.1f" $slack]
}

# Columns padded to width, numbers to the right in text and to the left in
# the reStructuredText table
proc aligned {values widths flag} {
  set fields {}
  foreach value $values width $widths { lappend fields [format "%${flag}*s" $width $value] }
  return [string trimright [join $fields "  "]]
}

set header [list bank macros "distance (um)" "address paths" "address setup (ps)" \
  "data paths" "data setup (ps)" "hold FF (ps)" farthest]
set lines {}
foreach row $rows {
  lassign $row bank macros distance address_paths address_setup data_paths data_setup hold
  lappend lines [list $bank $macros [format "%.1f" $distance] $address_paths \
    [slack_text $address_setup] $data_paths [slack_text $data_setup] [slack_text $hold] \
    [expr {$bank eq $farthest_bank ? "yes" : ""}]]
}

set widths {}
set dashes {}
set equals {}
foreach column $header {
  set width [string length $column]
  foreach line $lines {
    set value [lindex $line [llength $widths]]
    if {[string length $value] > $width} { set width [string length $value] }
  }
  lappend widths $width
  lappend dashes [string repeat - $width]
  lappend equals [string repeat = $width]
}

set title "Read-path slack per queue bank, setup at SS and hold at FF"
set text [list $title "" \
  "database    $db_path" \
  "parasitics  $parasitic_source" \
  "clock       $clocking" \
  [format "uop ports   %d outputs, mean at (%.1f, %.1f) um" $port_count $port_x $port_y] \
  "" [aligned $header $widths ""] [aligned $dashes $widths ""]]
foreach line $lines { lappend text [aligned $line $widths ""] }
lappend text "" "Worst setup paths"
foreach row $rows {
  lappend text "  bank [lindex $row 0] address  [lindex $row 8]"
  lappend text "  bank [lindex $row 0] data     [lindex $row 9]"
}

set rst [list ".. table:: $title ([file tail $db_path], $parasitics parasitics, $clocking clock)" "" \
  "   [aligned $equals $widths -]" "   [aligned $header $widths -]" "   [aligned $equals $widths -]"]
foreach line $lines { lappend rst "   [aligned $line $widths -]" }
lappend rst "   [aligned $equals $widths -]"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$farthest_bank eq ""} { fail "no bank to mark as farthest" }
if {[llength $failures]} {
  set verdict "BANK SLACK FAIL: [join $failures {; }]"
} else {
  set verdict "BANK SLACK PASS"
}
lappend text "" $verdict

set channel [open $out/bank_slack.txt w]
puts $channel [join $text \n]
close $channel
set channel [open $out/bank_slack.rst w]
puts $channel [join $rst \n]
close $channel

puts ""
puts [join $text \n]
exit [expr {[llength $failures] ? 1 : 0}]
