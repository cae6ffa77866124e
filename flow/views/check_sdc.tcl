# ==========================================================================
# check_sdc.tcl  Hand-off SDC read alone in OpenSTA
# ==========================================================================

set sdc     $::env(CHECK_SDC)
set corner  $::env(CHECK_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc stop {reason} {
  puts "VIEW SDC FAIL: $reason"
  exit 1
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# A view that sources a file works only where that file exists.
set channel [open $sdc]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[regexp {^\s*(source|package|load)\s} $line]} { stop "$sdc runs '[string trim $line]'" }
}

# --------------------------------------------------------------------------
# Netlist, the kit's Liberty as shipped, parasitics
# --------------------------------------------------------------------------

# OpenSTA passes no edge through the kit's ICG while SE is held at 1, so
# the SEQ libraries are read from copies without that condition
# (flow/views/libraries.tcl), as an integrator whose shift SDC holds
# scan_en must do too.
set seq_dir [expr {[info exists ::env(CHECK_SEQ_DIR)] ? $::env(CHECK_SEQ_DIR) : $lib_dir}]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [lindex [lsort [glob $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
read_verilog $::env(CHECK_NETLIST)
link_design vdu
read_spef $::env(CHECK_SPEF)

# --------------------------------------------------------------------------
# The SDC, with every message it raises
# --------------------------------------------------------------------------

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
if {$failed} { stop "read_sdc: $message" }
set complaints [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $report]
if {[llength $complaints]} { stop "read_sdc: [join $complaints {; }]" }

# --------------------------------------------------------------------------
# Every port timed or held
# --------------------------------------------------------------------------

set held 0
set timed 0
set missing {}
set worst {setup 1e30 hold 1e30}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  if {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} {
    incr held
    continue
  }
  foreach {check side} {setup max hold min} {
    set slacks [lmap edge {rise fall} { get_property $port slack_${side}_$edge }]
    set slacks [lsearch -all -inline -not -exact [lmap slack $slacks { expr {[finite $slack] ? $slack : ""} }] ""]
    if {![llength $slacks]} {
      lappend missing "$name $check"
      continue
    }
    dict set worst $check [expr {min([dict get $worst $check], [tcl::mathfunc::min {*}$slacks])}]
  }
  incr timed
}

puts "View SDC [file tail $sdc] at $corner: $timed ports timed, $held held by case analysis"
puts [format "worst port slack: setup %.1f ps, hold %.1f ps" [dict get $worst setup] [dict get $worst hold]]
if {[llength $missing]} {
  stop "[llength $missing] unconstrained, first [join [lrange $missing 0 4] {; }]"
}
puts "VIEW SDC PASS"
