# ==========================================================================
# bank_slack_fault.tcl  Damaged queue banks for the read-path slack check
# ==========================================================================

# FAULT names the damage: bank 6 without its macros, bank 1 with its read
# data unconnected, a constraint that bank 3's read data cannot meet, or a
# SPEF without the net of bank 2's first read-data bit. The last two write
# an SDC or a SPEF to FAULT_OUTPUT, the others a database.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

proc bank_macros {bank} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    if {[regexp "u_bank$bank\\W" [$inst getName]]} { lappend macros $inst }
  }
  if {[llength $macros] != 2} { error "bank $bank has [llength $macros] macros" }
  return $macros
}

switch $::env(FAULT) {
  macro {
    foreach inst [bank_macros 6] { odb::dbInst_destroy $inst }
  }
  rdata {
    foreach inst [bank_macros 1] {
      foreach iterm [$inst getITerms] {
        if {[string match rdata_out* [[$iterm getMTerm] getName]]} { $iterm disconnect }
      }
    }
  }
  late {
    # 150 ps is below the macro's own clock-to-output delay.
    set pins {}
    foreach inst [bank_macros 3] { lappend pins "[$inst getName]/rdata_out*" }
    set channel [open $::env(FAULT_OUTPUT) w]
    puts $channel "set_max_delay 150 -through \[get_pins {$pins}\]"
    close $channel
    puts "bank slack fault late: [join $pins { }] within 150 ps"
    exit
  }
  spef {
    # Estimated parasitics of the whole database, less the net of bank 2's
    # first read-data bit, as a SPEF written for another netlist would be
    set root          [file normalize [file dirname [info script]]/../..]
    set platform      $::env(PLATFORM_DIR)
    set signal_layers M2-M7
    set clock_layers  M4-M7
    source $root/flow/corners.tcl

    # With two corners the estimate writes a SPEF for each, under names of
    # its own, so they go to a folder of their own.
    set folder $::env(FAULT_OUTPUT).estimate
    file delete -force $folder
    file mkdir $folder
    estimate_parasitics -placement -spef_file $folder/estimate.spef
    set clean [glob -nocomplain -directory $folder *slow*]
    if {[llength $clean] != 1} { error "no single slow SPEF in $folder: [glob -nocomplain -directory $folder *]" }

    set iterm [[lindex [bank_macros 2] 0] findITerm rdata_out\[0\]]
    set dropped [string map {\\ {}} [[$iterm getNet] getName]]
    set input  [open $clean]
    set output [open $::env(FAULT_OUTPUT) w]
    set names {}
    set found 0
    set skip 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
        dict set names *$number [string map {\\ {}} $name]
      }
      if {[regexp {^\*D_NET (\S+) } $line -> key]} {
        set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
        if {$name eq $dropped} { set skip 1; incr found }
      }
      if {!$skip} { puts $output $line }
      if {$skip && $line eq "*END"} { set skip 0 }
    }
    close $input
    close $output
    if {$found != 1} { error "net $dropped is in $clean $found times" }
    puts "bank slack fault spef: net $dropped left out of $::env(FAULT_OUTPUT)"
    puts "driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    exit
  }
  default { error "unknown fault $::env(FAULT)" }
}

puts "bank slack fault $::env(FAULT) written to $::env(FAULT_OUTPUT)"
write_db $::env(FAULT_OUTPUT)
