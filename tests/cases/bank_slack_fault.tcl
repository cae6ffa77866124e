# ==========================================================================
# bank_slack_fault.tcl  Damaged queue banks for the read-path slack check
# ==========================================================================

# FAULT names the damage: bank 6 without its macros, bank 1 with its read
# data unconnected, or a constraint that bank 3's read data cannot meet.
# The last one writes an SDC to FAULT_OUTPUT, the others a database.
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
  default { error "unknown fault $::env(FAULT)" }
}

puts "bank slack fault $::env(FAULT) written to $::env(FAULT_OUTPUT)"
write_db $::env(FAULT_OUTPUT)
