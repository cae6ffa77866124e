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

# A SPEF that leaves a loaded net without parasitics was written for
# another netlist, so the table would be wrong. Extraction writes no net
# that has only its driver (unused macro read-data bits), and such a net is
# on no path, so it is counted and left out.
# Instance names keep their escaped brackets in the database, and port
# and pin names do not.
proc net_of {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} { stop "annotation report names $name, which is no pin or port" }
    return [list [$bterm getNet] $bterm]
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { stop "annotation report names $name, whose instance is not in the database" }
  set iterm [$inst findITerm [string map {\\ {}} [string range $name [expr {$slash + 1}] end]]]
  if {$iterm eq "NULL"} { stop "annotation report names $name, whose pin is not in the database" }
  return [list [$iterm getNet] $iterm]
}

proc load_count {net driver} {
  if {$net eq "NULL"} { return 0 }
  set count 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm getIoType] in {INPUT INOUT}} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm ne $driver && [$bterm getIoType] in {OUTPUT INOUT}} { incr count }
  }
  return $count
}

proc check_annotation {} {
  set report $::out/annotation.txt
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel

  set section ""
  set seen {}
  set listed {missing {} partial {}}
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section missing
      dict set seen missing $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set seen partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      dict lappend listed $section $name
    } elseif {[string trim $line] ne ""} {
      stop "unparsed line '$line' in $report"
    }
  }
  foreach section {missing partial} {
    if {![dict exists $seen $section]} { stop "no $section count in $report" }
    if {[llength [dict get $listed $section]] != [dict get $seen $section]} {
      stop "$report lists [llength [dict get $listed $section]] $section drivers and counts [dict get $seen $section]"
    }
  }

  set unloaded 0
  set loaded {}
  set channel [open $::out/unannotated.txt w]
  foreach name [dict get $listed missing] {
    lassign [net_of $name] net driver
    if {[load_count $net $driver]} {
      lappend loaded $name
      puts $channel "loaded    $name"
    } else {
      incr unloaded
      puts $channel "unloaded  $name"
    }
  }
  close $channel
  set partial [dict get $listed partial]
  set ::unloaded_drivers $unloaded
  if {[llength $loaded]} {
    fail "SPEF leaves [llength $loaded] loaded nets unannotated, first [lindex $loaded 0] ($::out/unannotated.txt)"
  }
  if {[llength $partial]} {
    fail "SPEF annotates [llength $partial] nets in part, first [lindex $partial 0] ($report)"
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
  set parasitic_source "SPEF $spef_slow at SS, $spef_fast at FF, $::unloaded_drivers unloaded driver pins left out"
} elseif {$spef_fast ne ""} {
  stop "a fast SPEF without a slow one"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
  set parasitic_source "estimated from placement, no SPEF given"
}
set clocking [expr {$::clock_tree_built ? "propagated" : "ideal"}]

# --------------------------------------------------------------------------
# Output registers
# --------------------------------------------------------------------------

# Read data ends in the uop_data output registers at the east edge, so the
# distance runs to their mean location. Each is found from its port through
# the port buffer.
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { return $inst }
      if {$type ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set register_count 0
set register_x 0.0
set register_y 0.0
foreach bterm [$block getBTerms] {
  if {![string match uop_data* [$bterm getName]]} continue
  set inst [port_register $bterm]
  if {$inst eq ""} { stop "no register behind port [$bterm getName]" }
  set box [$inst getBBox]
  set register_x [expr {$register_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set register_y [expr {$register_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr register_count
}
if {!$register_count} { stop "no uop_data output register" }
set register_x [expr {$register_x / $register_count}]
set register_y [expr {$register_y / $register_count}]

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

# Pins of each read-path kind, by the macro's pin name
set kinds {
  address raddr_in  -to      read-address
  enable  ren_in    -to      read-enable
  data    rdata_out -through read-data
}

set rows {}
set farthest_bank ""
set farthest_distance -1
foreach bank [lsort -integer [dict keys $banks]] {
  set macros   [dict get $banks $bank]
  set pins     {address {} enable {} data {}}
  set distance 0.0

  foreach cell $macros {
    foreach pin [get_pins -of_objects $cell] {
      set lib_pin [get_property $pin lib_pin_name]
      foreach {kind prefix direction label} $kinds {
        if {[string match $prefix* $lib_pin]} { dict lappend pins $kind $pin }
      }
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
    set reach [expr {abs($register_x - $pin_x / $pin_count) + abs($register_y - $pin_y / $pin_count)}]
    if {$reach > $distance} { set distance $reach }
  }
  if {$distance > $farthest_distance} {
    set farthest_distance $distance
    set farthest_bank $bank
  }

  # Setup at SS and hold at FF of each kind, listed in full beside the table
  set row [list $bank $distance]
  set counts {}
  set routes {}
  foreach {kind prefix direction label} $kinds {
    set kind_pins [dict get $pins $kind]
    foreach {check side corner} {setup max slow hold min fast} {
      lassign [worst_path $side $corner $direction $kind_pins] count slack route
      lappend row $slack
      if {$check eq "setup"} {
        lappend counts $count
        lappend routes $kind $route
        if {!$count} { fail "bank $bank has no timed $label path" }
      }
      if {$slack ne "" && $slack < 0} {
        fail [format "bank %d %s %s slack %.1f ps" $bank $label $check $slack]
      }
      if {![llength $kind_pins]} continue
      set channel [open $path_file a]
      puts $channel "\n=== bank $bank $kind $check ($corner) ==="
      close $channel
      report_checks $direction $kind_pins -path_delay $side -scenes $corner \
        -fields {slew cap fanout} -digits 1 >> $path_file
    }
    set lost [untimed $kind_pins]
    if {$lost} { fail "bank $bank has $lost $label pins without a timed path" }
  }
  lappend rows [list {*}$row [join $counts /] $routes]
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

set header [list bank "distance (um)" "address setup (ps)" "address hold (ps)" \
  "enable setup (ps)" "enable hold (ps)" "data setup (ps)" "data hold (ps)" paths farthest]
set lines {}
foreach row $rows {
  lassign $row bank distance
  set line [list $bank [format "%.1f" $distance]]
  foreach slack [lrange $row 2 7] { lappend line [slack_text $slack] }
  lappend line [lindex $row 8] [expr {$bank eq $farthest_bank ? "yes" : ""}]
  lappend lines $line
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
  [format "registers   %d uop_data output registers, mean at (%.1f, %.1f) um" \
    $register_count $register_x $register_y] \
  "paths       timed endpoints of the address, enable and read-data pins" \
  "" [aligned $header $widths ""] [aligned $dashes $widths ""]]
foreach line $lines { lappend text [aligned $line $widths ""] }
lappend text "" "Worst setup paths"
foreach row $rows {
  foreach {kind route} [lindex $row 9] {
    lappend text [format "  bank %d %-8s %s" [lindex $row 0] $kind $route]
  }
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
