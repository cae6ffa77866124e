# ==========================================================================
# reach.tcl  Sources and loads of the sizing modules in a netlist
# ==========================================================================

set db_path [expr {[info exists ::env(SIZING_DB)] ? $::env(SIZING_DB) : "build/vdu/synth.odb"}]
set report  $::env(SIZING_REPORT)

if {![file exists $db_path]} {
  puts "FAIL  no database $db_path"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Netlist queries
# --------------------------------------------------------------------------

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  return $inputs
}

proc port_slot {name} {
  set widths {disp_insn 32 disp_rs1 64 disp_rs2 64 disp_tag 8 disp_config 1}
  if {[regexp {^(disp_[a-z0-9]+)\[(\d+)\]$} $name -> bus bit] && [dict exists $widths $bus]} {
    return [expr {$bit / [dict get $widths $bus]}]
  }
  return other
}

# Slot of a register whose D input comes through logic from one dispatch
# slot's ports alone, or "other"
set ::register_slot {}
proc register_slot {inst} {
  set name [$inst getName]
  if {[dict exists $::register_slot $name]} { return [dict get $::register_slot $name] }
  set slots {}
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    set slots other
  } else {
    set stack [list [$d getNet]]
    set seen {}
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend slots [port_slot [$bterm getName]] }
      }
      set driver [driver_of $net]
      if {$driver eq ""} continue
      if {[is_register [$driver getInst]]} {
        lappend slots other
        continue
      }
      foreach iterm [signal_inputs [$driver getInst]] { lappend stack [$iterm getNet] }
    }
  }
  set slots [lsort -unique $slots]
  set slot [expr {[llength $slots] == 1 ? [lindex $slots 0] : "other"}]
  dict set ::register_slot $name $slot
  return $slot
}

# s0 or s1 when every register behind a net is a port register of that
# slot, none for a constant, mixed otherwise
set ::net_support {}
proc net_support {net} {
  set name [$net getName]
  if {[dict exists $::net_support $name]} { return [dict get $::net_support $name] }
  set support none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set support mixed }
  }
  set driver [driver_of $net]
  if {$support eq "none" && $driver ne ""} {
    set inst [$driver getInst]
    if {[is_register $inst]} {
      set slot [register_slot $inst]
      set support [expr {$slot eq "other" ? "mixed" : "s$slot"}]
    } else {
      foreach iterm [signal_inputs $inst] {
        set input [net_support [$iterm getNet]]
        if {$input eq "none"} continue
        if {$support eq "none"} {
          set support $input
        } elseif {$support ne $input} {
          set support mixed
        }
      }
    }
  }
  dict set ::net_support $name $support
  return $support
}

# Registers that a net reaches through logic, as name/pin
proc reached_registers {net} {
  set stack [list $net]
  set seen {}
  set reached {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { lappend reached "port [$bterm getName]" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_register $load]} {
        lappend reached "[$load getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
      }
    }
  }
  return [lsort -unique $reached]
}

proc location {inst} {
  if {[$inst getPlacementStatus] eq "NONE"} { return "unplaced" }
  lassign [$inst getLocation] x y
  return [format "%.3f %.3f um" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

set lines {}
lappend lines "Database $db_path"

# --------------------------------------------------------------------------
# Sources: instruction bits in the port registers
# --------------------------------------------------------------------------

# Port register of instruction bit b of slot s is port_entry[201 s + 136 + b].
set read_bits {
  sizing_eco1_class        {31 30 29 28 27 26 25 19 14 13 12}
  sizing_reserved_all      {31 30 29 28 27 26 25 24 23 22 21 20 19 18 17 16 15 14 13 12 6 5 4 3 2 1 0}
  sizing_reserved_accepted {31 30 29 28 27 26 25 24 23 22 21 20 19 18 17 16 15 14 13 12 6 5 4 3 2 1 0}
}

lappend lines "" "Sources: port registers of the instruction bits, one per bit and slot"
foreach slot {0 1} {
  for {set bit 31} {$bit >= 0} {incr bit -1} {
    set users {}
    dict for {module bits} $read_bits {
      if {$bit in $bits} { lappend users $module }
    }
    if {![llength $users]} continue
    set name [format {u_front.u_input.port_entry\[%d\]$_DFF_P_} [expr {201 * $slot + 136 + $bit}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no port register $name"
      continue
    }
    if {[register_slot $inst] ne $slot} { fail "$name is not a port register of slot $slot" }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs "[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
      }
    }
    lappend lines [format "  slot %d insn\[%2d\]  %-44s %-18s %-22s %s  (%s)" $slot $bit [string map {\\ {}} $name] \
      [regsub {_ASAP7_75t_.$} [[$inst getMaster] getName] {}] [location $inst] [join $outputs {, }] [join $users {, }]]
  }
}

# --------------------------------------------------------------------------
# Loads: the nets that carry a slot's record bits into the skid entries
# --------------------------------------------------------------------------

# Record bits 23 to 26 hold the class and bit 11 the memory shape. Entries
# 0 and 1 are the stage D slots (slot_record), entries 2 to 5 the rest.
proc record_registers {bits} {
  set names {}
  foreach bit $bits {
    lappend names [format {u_front.u_input.slot_record\[%d\]$_DFF_P_} $bit]
    lappend names [format {u_front.u_input.slot_record\[%d\]$_DFF_P_} [expr {32 + $bit}]]
    for {set entry 2} {$entry < 6} {incr entry} {
      lappend names [format {u_front.u_input.g_entry\[%d\].stored\[%d\]$_DFF_P_} $entry [expr {169 + $bit}]]
    }
  }
  return $names
}

foreach {field bits users} {
  class      {23 24 25 26} {sizing_eco1_class, sizing_reserved_all, sizing_reserved_accepted}
  mem_shape  {11}          {sizing_reserved_all, sizing_reserved_accepted}
} {
  set registers [record_registers $bits]
  set cuts {}
  foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no record register $name"
      continue
    }
    set stack [list [[$inst findITerm D] getNet]]
    set seen {}
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set support [net_support $net]
      if {$support in {s0 s1}} {
        dict set cuts [$net getName] [string index $support 1]
        continue
      }
      if {$support eq "none"} continue
      set driver [driver_of $net]
      if {$driver eq "" || [is_register [$driver getInst]]} continue
      foreach iterm [signal_inputs [$driver getInst]] { lappend stack [$iterm getNet] }
    }
  }

  # A cut net driven only from other cut nets follows them.
  dict for {name slot} $cuts {
    set inputs [signal_inputs [[driver_of [$block findNet $name]] getInst]]
    set derived [expr {[llength $inputs] > 0}]
    foreach iterm $inputs {
      if {![dict exists $cuts [[$iterm getNet] getName]]} { set derived 0 }
    }
    if {$derived} { set cuts [dict remove $cuts $name] }
  }
  if {![dict size $cuts]} { fail "no cut net for the $field bits" }

  lappend lines "" "Loads: $field cut nets ($users), the record registers each reaches"
  set targets {}
  foreach name $registers { dict set targets "[string map {\\ {}} $name]/D" 1 }
  foreach slot {0 1} {
    dict for {name cut_slot} $cuts {
      if {$cut_slot ne $slot} continue
      set driver [driver_of [$block findNet $name]]
      set driver_inst [$driver getInst]
      set reached [reached_registers [$block findNet $name]]
      set inside {}
      set outside {}
      foreach pin $reached {
        if {[dict exists $targets [string map {\\ {}} $pin]]} {
          regexp {(slot_record|stored)\\?\[(\d+)\\?\]} $pin -> kind index
          lappend inside [expr {$kind eq "stored" ? $index - 169 : $index % 32}]
        } else {
          lappend outside $pin
        }
      }
      lappend lines [format "  slot %d  net %-12s driver %-36s %-12s %-22s record bits %s, %d registers" $slot $name \
        "[string map {\\ {}} [$driver_inst getName]]/[[$driver getMTerm] getName]" \
        [regsub {_ASAP7_75t_.$} [[$driver_inst getMaster] getName] {}] [location $driver_inst] \
        [join [lsort -unique -integer $inside] {, }] [expr {[llength $reached] - [llength $outside]}]]
      if {[llength $outside]} {
        lappend lines "          also reaches [llength $outside] other register pins, such as [lrange $outside 0 2]"
      }
    }
  }
}

# --------------------------------------------------------------------------
# ECO 1 cells, where the database holds them
# --------------------------------------------------------------------------

set eco1 {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} { lappend eco1 $inst }
}
lappend lines "" "ECO 1 cells in the database: [llength $eco1]"
foreach inst $eco1 {
  lappend lines [format "  %-24s %-10s %s" [$inst getName] [regsub {_ASAP7_75t_.$} [[$inst getMaster] getName] {}] [location $inst]]
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$failures} {
  puts "REACH FAIL  $failures findings"
  exit 1
}
puts "REACH PASS"
