# ==========================================================================
# dequeue_stages.tcl  Register stages of the dequeue path per bank
# ==========================================================================

# Reads DEQUEUE_DB, else build/vdu/place.odb, and never writes it.
if {[info exists ::env(DEQUEUE_DB)]} {
  set db_path $::env(DEQUEUE_DB)
} else {
  set db_path build/vdu/place.odb
}
read_db $db_path
set block [ord::get_db_block]

set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# --------------------------------------------------------------------------
# Cell classes
# --------------------------------------------------------------------------

set queue_macro fakeregfile_64x64

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [master_of $inst]
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

# Every ASAP7 scan flip-flop has only a QN output, so an inverter counts as
# a buffer on the way to a port.
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [master_of $inst]
}

proc signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm getNet] eq "NULL"} continue
    if {$direction eq "in" && [$iterm isInputSignal]} { lappend result $iterm }
    if {$direction eq "out" && [$iterm isOutputSignal]} { lappend result $iterm }
  }
  return $result
}

# --------------------------------------------------------------------------
# Cone walks
# --------------------------------------------------------------------------

# Backward through combinational cells from a list of input pins. The result
# holds the flops, macros and ports that start the cone.
proc fan_in {iterms} {
  set found [dict create flop {} macro {} port {}]
  set seen [dict create]
  set work $iterms
  while {[llength $work]} {
    set iterm [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { dict lappend found port [$bterm getName] }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[is_macro $inst]} {
        dict lappend found macro [$inst getName]
      } elseif {[is_flop $inst]} {
        dict lappend found flop $inst
      } else {
        lappend work {*}[signal_iterms $inst in]
      }
    }
  }
  foreach key {flop macro port} { dict set found $key [lsort -unique [dict get $found $key]] }
  return $found
}

# Forward through combinational cells from a list of output pins. Flops are
# kept by the pin that the cone reaches, since D is a stage and the scan
# pins are not.
proc fan_out {iterms {from_flops 0}} {
  set found [dict create flop {} scan {} macro {} port {}]
  set seen [dict create]
  set work $iterms
  while {[llength $work]} {
    set iterm [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    # The last flop of a chain reaches scan_out through its port buffer,
    # which is the chain's exit and no stage.
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      if {$from_flops && [string match scan_out* [$bterm getName]]} {
        dict lappend found scan [$bterm getName]
      } else {
        dict lappend found port [$bterm getName]
      }
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      set pin  [[$sink getMTerm] getName]
      if {[is_macro $inst]} {
        dict lappend found macro [$inst getName]
      } elseif {[is_flop $inst]} {
        if {$pin eq "D"} {
          dict lappend found flop $inst
        } else {
          dict lappend found scan $inst
        }
      } else {
        lappend work {*}[signal_iterms $inst out]
      }
    }
  }
  foreach key {flop scan macro port} { dict set found $key [lsort -unique [dict get $found $key]] }
  return $found
}

proc flop_outputs {flops} {
  set result {}
  foreach flop $flops { lappend result {*}[signal_iterms $flop out] }
  return $result
}

proc flop_data_pin {flop} {
  foreach iterm [signal_iterms $flop in] {
    if {[[$iterm getMTerm] getName] eq "D"} { return $iterm }
  }
  return ""
}

# A flop whose D pin is fed by one flop through buffers alone only delays
# that flop, so in front of a macro it is one more stage.
proc copy_source {flop} {
  set iterm [flop_data_pin $flop]
  if {$iterm eq ""} { return "" }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return "" }
    set drivers {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { lappend drivers $candidate }
    }
    if {[llength $drivers] != 1} { return "" }
    set inst [[lindex $drivers 0] getInst]
    if {[is_flop $inst]} { return $inst }
    if {[is_macro $inst] || ![is_buffer $inst]} { return "" }
    set inputs [signal_iterms $inst in]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# --------------------------------------------------------------------------
# Output registers: flops that drive uop_data through buffers alone
# --------------------------------------------------------------------------

set output_flops [dict create]
set data_ports 0
foreach bterm [$block getBTerms] {
  if {![string match {uop_data\[*\]} [$bterm getName]]} continue
  incr data_ports
  set net  [$bterm getNet]
  set flop ""
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      set flop $inst
      break
    }
    if {[is_macro $inst] || ![is_buffer $inst]} {
      fail "[$bterm getName] is driven through [master_of $inst] [$inst getName]"
      break
    }
    set net [[lindex [signal_iterms $inst in] 0] getNet]
  }
  if {$flop eq ""} {
    fail "no output register found behind [$bterm getName]"
  } else {
    dict set output_flops $flop 1
  }
}
if {$data_ports != 512} { fail "$data_ports uop_data ports, 512 expected" }
puts "output registers behind uop_data: [dict size $output_flops]"

# --------------------------------------------------------------------------
# Banks
# --------------------------------------------------------------------------

set banks [dict create]
foreach inst [$block getInsts] {
  if {[master_of $inst] ne $queue_macro} continue
  if {![regexp {u_bank(\d+)\W.*\mu_(lo|hi)\W+u_macro$} [$inst getName] -> bank half]} {
    fail "queue macro [$inst getName] has no bank in its path"
    continue
  }
  dict lappend banks $bank $inst
}
if {[dict size $banks] < 6 || [dict size $banks] > 8} {
  fail "[dict size $banks] queue banks found, 6 to 8 expected"
}

set table {}
foreach bank [lsort -integer [dict keys $banks]] {
  set macros    [dict get $banks $bank]
  set problems  {}
  set address   {}
  set read_data {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} continue
      if {[regexp {^(raddr_in|ren_in)} $pin]} { lappend address $iterm }
      if {[regexp {^rdata_out} $pin]} { lappend read_data $iterm }
    }
  }
  if {[llength $macros] != 2} { lappend problems "[llength $macros] macros" }

  # Q1: request registers straight to the address pins
  set cone [fan_in $address]
  set requests [dict get $cone flop]
  foreach macro [dict get $cone macro] { lappend problems "address fed by macro $macro" }
  foreach port [dict get $cone port] {
    if {$port ne "scan_en"} { lappend problems "address fed by port $port" }
  }
  if {![llength $requests]} { lappend problems "no request register" }

  set request_stages 1
  foreach flop $requests {
    set depth 1
    set source [copy_source $flop]
    while {$source ne "" && $depth < 8} {
      incr depth
      set source [copy_source $source]
    }
    if {$depth > $request_stages} {
      set request_stages $depth
      set copy_flop $flop
    }
  }
  if {$request_stages > 1} { lappend problems "register [$copy_flop getName] before the macro" }

  # Q2 and Q3: registers from the read data to the output registers
  set level        [fan_out $read_data]
  set row_flops    [dict get $level flop]
  set data_stages  0
  set row_count    [llength $row_flops]
  set output_count 0
  set reached      {}
  while {[llength [dict get $level flop]] && $data_stages < 8} {
    incr data_stages
    foreach macro [dict get $level macro] { lappend problems "read data reaches macro $macro" }
    foreach port [dict get $level port] { lappend problems "read data reaches port $port" }
    set next {}
    foreach flop [dict get $level flop] {
      if {[dict exists $output_flops $flop]} {
        lappend reached $data_stages
        incr output_count
      } else {
        lappend next $flop
      }
    }
    if {![llength $next]} break
    set level [fan_out [flop_outputs $next] 1]
  }
  set reached [lsort -unique -integer $reached]
  if {![llength $reached]} {
    lappend problems "read data reaches no output register"
    set data_stages 0
  } elseif {[llength $reached] > 1} {
    lappend problems "output registers reached after [join $reached { and }] registers"
  }
  if {$row_count && [llength $reached] && [lindex $reached 0] == 1} {
    lappend problems "read data reaches an output register with no row register"
  }

  # Request register, macro, then the registers behind the read data
  set last_stage [expr {[llength $reached] ? [lindex $reached end] : 0}]
  set stages [expr {$request_stages + 1 + $last_stage}]
  if {$stages != 4} { lappend problems "$stages cycles from request to output register" }

  set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
  lappend table [list $bank [llength $requests] $row_count $output_count $stages $result]
  foreach problem [lsort -unique $problems] { fail "bank $bank: $problem" }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts ""
puts "database $db_path"
puts [format "%-6s %9s %9s %9s %8s  %s" bank requests "row regs" "out regs" cycles result]
foreach row $table {
  puts [format "%-6s %9d %9d %9d %8d  %s" {*}$row]
}
puts ""

if {$failures} {
  puts "DEQUEUE STAGES FAIL ($failures findings)"
  exit 1
}
puts "DEQUEUE STAGES PASS"
