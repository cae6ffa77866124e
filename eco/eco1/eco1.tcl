# ==========================================================================
# eco1.tcl  ECO 1: reserved vm=0 encodings decode as illegal
# ==========================================================================

set flow [file normalize [file dirname [info script]]/../../flow]
source $flow/load.tcl
set ::clock_tree_built 1
source $flow/corners.tcl
source $flow/wires.tcl
source [file dirname [info script]]/common.tcl

set reports $build/reports
file mkdir $reports

# The change makes the arithmetic class of a port slot's instruction NONE
# (an illegal instruction) when bit 25 (vm) is clear and the encoding is
# vmv.x.s, vfmv.f.s, vmv.s.x, vfmv.s.f or vcompress. The class is decoded
# from the port registers and written into the input stage's skid entries,
# so the gates go between that decode and the entries' class registers,
# ahead of stage D and off the slot-1 decode path.

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_corners eco1_before $reports

set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires_before [wire_signature $block]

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

# Dispatch slot of an input port bit, or "other"
proc port_slot {name} {
  set widths {disp_insn 32 disp_rs1 64 disp_rs2 64 disp_tag 8 disp_config 1}
  if {[regexp {^(disp_[a-z0-9]+)\[(\d+)\]$} $name -> bus bit] && [dict exists $widths $bus]} {
    return [expr {$bit / [dict get $widths $bus]}]
  }
  return other
}

# Slot of a port register: the dispatch slot that its D input comes from
# through logic alone, or "other"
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

# Support of a net: s0 or s1 when every register behind it is a port
# register of that slot, none for a constant, mixed otherwise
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

# --------------------------------------------------------------------------
# Class registers and the nets that carry each slot's class into them
# --------------------------------------------------------------------------

# A cut net depends on one slot's port registers alone and feeds logic that
# also depends on something else. Every path from a slot's port registers
# to a class register passes through one of that slot's cut nets.
set cuts {}
foreach name $class_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco1: no register $name" }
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

# A cut net whose driver reads only other cut nets follows them, and needs
# no gate of its own.
dict for {name slot} $cuts {
  set inputs [signal_inputs [[driver_of [$block findNet $name]] getInst]]
  set derived [expr {[llength $inputs] > 0}]
  foreach iterm $inputs {
    if {![dict exists $cuts [[$iterm getNet] getName]]} { set derived 0 }
  }
  if {$derived} {
    puts "eco1: cut net $name follows [[[lindex $inputs 0] getNet] getName]"
    set cuts [dict remove $cuts $name]
  }
}

# A cut net may feed only the class registers' D inputs, or gating it would
# change other registers too.
dict for {name slot} $cuts {
  set stack [list [$block findNet $name]]
  set seen {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} { error "eco1: cut net $name reaches port [[lindex [$net getBTerms] 0] getName]" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_register $load]} {
        if {[$load getName] ni $class_registers || [[$iterm getMTerm] getName] ne "D"} {
          error "eco1: cut net $name reaches [$load getName]/[[$iterm getMTerm] getName]"
        }
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
      }
    }
  }
}
puts "eco1: [dict size $cuts] cut nets: $cuts"
if {![dict size $cuts]} { error "eco1: no cut net found" }

# --------------------------------------------------------------------------
# Value of each cut net for an instruction of class NONE
# --------------------------------------------------------------------------

# With every dispatch input at 0 the port registers hold opcode 0000000,
# whose class is NONE. The registers' outputs are set to what they would
# hold, and each cut net's value is read by constant propagation. A cut net
# is forced to that value while the kill term is high.
set dispatch [get_ports {disp_insn[*] disp_rs1[*] disp_rs2[*] disp_tag[*] disp_config[*]}]
set_case_analysis 0 $dispatch
set held {}
dict for {name slot} $::register_slot {
  if {$slot eq "other"} continue
  set inst [$block findInst $name]
  set stored [sta::pin_sim_logic_value [sta_pin $inst D]]
  if {$stored ni {0 1}} { error "eco1: $name/D is $stored with the dispatch inputs at 0" }
  foreach output {Q QN} {
    if {[$inst findITerm $output] eq "NULL"} continue
    set pin [sta_pin $inst $output]
    set value [expr {$output eq "Q" ? $stored : 1 - $stored}]
    set_case_analysis $value $pin
    lappend held $pin
  }
}
set forced {}
dict for {name slot} $cuts {
  set driver [driver_of [$block findNet $name]]
  set value [sta::pin_sim_logic_value [sta_pin [$driver getInst] [[$driver getMTerm] getName]]]
  if {$value ni {0 1}} { error "eco1: cut net $name is $value for a NONE instruction" }
  dict set forced $name $value
}
foreach pin $held { unset_case_analysis $pin }
unset_case_analysis $dispatch

# The kill terms read the port registers' QN outputs as inverted
# instruction bits, so each port register must hold its bit as it is: D is
# 0 with the dispatch inputs at 0 (above) and 1 with them at 1.
set_case_analysis 1 $dispatch
dict for {name slot} $::register_slot {
  if {$slot eq "other" || ![regexp {port_entry} $name]} continue
  set inst [$block findInst $name]
  if {[sta::pin_sim_logic_value [sta_pin $inst D]] != 1} { error "eco1: $name does not hold its dispatch bit as it is" }
}
unset_case_analysis $dispatch
puts "eco1: forced values $forced"

# Worst paths before the change
report_paths eco1_before

# --------------------------------------------------------------------------
# Gates
# --------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set added {}
set touched {}

proc add_gate {name cell connections} {
  set master [$::db findMaster ${cell}_ASAP7_75t_L]
  set inst [odb::dbInst_create $::block $master $name]
  dict for {port net} $connections {
    [$inst findITerm $port] connect $net
  }
  lappend ::added $inst
  return $inst
}

# A new net never takes the name of a cell: SPEF writes a net's nodes as
# NET:N, which a reader takes for a pin where a cell has that name.
proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Inverted instruction bit of a slot, from its port register's QN output
proc inverted_bit {slot bit} {
  set name [format {u_front.u_input.port_entry\[%d\]$_DFF_P_} [expr {201 * $slot + 136 + $bit}]]
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm QN] eq "NULL"} { error "eco1: no register $name with a QN output" }
  if {[register_slot $inst] ne $slot} { error "eco1: $name is not a port register of slot $slot" }
  set net [[$inst findITerm QN] getNet]
  if {[lsearch -exact $::touched [$net getName]] < 0} { lappend ::touched [$net getName] }
  return $net
}

# Kill term of each slot: bit 25 clear, and funct6 0x10 in OPMVV, OPMVX,
# OPFVV or OPFVF (but not vcpop.m and vfirst.m, which share OPMVV 0x10 with
# vs1 bit 4 set), or funct6 0x17 in OPMVV. The class is NONE for every other
# funct6 and form that these terms let through (funct3 111 included), so
# they need not be excluded.
set kill {}
set kill_n {}
foreach slot {0 1} {
  set prefix eco1_slot${slot}
  foreach bit {31 30 29 28 27 26 25 19 14 13 12} {
    set n($bit) [inverted_bit $slot $bit]
  }
  foreach net {insn30 insn19 insn13 insn12 upper low000 low111 funct3_odd opmvv keep move compress kill kill_n} {
    set w($net) [add_net ${prefix}_${net}_y]
  }
  add_gate ${prefix}_insn30     INVx1   [list A $n(30) Y $w(insn30)]
  add_gate ${prefix}_insn19     INVx1   [list A $n(19) Y $w(insn19)]
  add_gate ${prefix}_insn13     INVx1   [list A $n(13) Y $w(insn13)]
  add_gate ${prefix}_insn12     INVx1   [list A $n(12) Y $w(insn12)]
  add_gate ${prefix}_upper      AND4x1  [list A $n(31) B $w(insn30) C $n(29) D $n(25) Y $w(upper)]
  add_gate ${prefix}_low000     AND3x1  [list A $n(28) B $n(27) C $n(26) Y $w(low000)]
  add_gate ${prefix}_low111     NOR3x1  [list A $n(28) B $n(27) C $n(26) Y $w(low111)]
  add_gate ${prefix}_funct3_odd AOI22x1 [list A1 $n(13) A2 $n(12) B1 $w(insn13) B2 $w(insn12) Y $w(funct3_odd)]
  add_gate ${prefix}_opmvv      AND3x1  [list A $n(14) B $w(insn13) C $n(12) Y $w(opmvv)]
  add_gate ${prefix}_keep       NAND2x1 [list A $w(opmvv) B $w(insn19) Y $w(keep)]
  add_gate ${prefix}_move       AND3x1  [list A $w(low000) B $w(funct3_odd) C $w(keep) Y $w(move)]
  add_gate ${prefix}_compress   AND2x2  [list A $w(low111) B $w(opmvv) Y $w(compress)]
  add_gate ${prefix}_kill       OA21x2  [list A1 $w(move) A2 $w(compress) B $w(upper) Y $w(kill)]
  add_gate ${prefix}_kill_n     INVx1   [list A $w(kill) Y $w(kill_n)]
  dict set kill $slot $w(kill)
  dict set kill_n $slot $w(kill_n)
}

# Each cut net keeps its loads and name, and takes a gate between its
# driver and them: an AND with the inverted kill where a NONE instruction
# gives 0, an OR with the kill where it gives 1.
set index 0
dict for {name slot} $cuts {
  set net [$block findNet $name]
  set driver [driver_of $net]
  set raw [add_net eco1_cut${index}_raw]
  $driver disconnect
  $driver connect $raw
  if {[dict get $forced $name] == 0} {
    add_gate eco1_cut${index} AND2x2 [list A $raw B [dict get $kill_n $slot] Y $net]
  } else {
    add_gate eco1_cut${index} OR2x2 [list A $raw B [dict get $kill $slot] Y $net]
  }
  lappend touched $name
  incr index
}
puts "eco1: [llength $added] cells added, [llength $touched] nets rewired"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Each new cell starts at the mean position of the cells that it connects
# to, in the order of creation, so a gate follows the gates that drive it.
# Every cell of release 1.0 is locked while the placer legalises the new
# ones into free sites, and is placed again afterwards.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
set placed {}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      if {[dict exists $new_names [$peer getName]] && ![dict exists $placed [$peer getName]]} continue
      lassign [centre $peer] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set placed [$inst getName] 1
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_names $name]} continue
  if {![dict exists $placed_before $name]} { error "eco1: unknown cell $name" }
  lassign [dict get $placed_before $name] master location orient
  if {[string match FILLER* $master]} continue
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
}
if {[llength $moved]} { error "eco1: [llength $moved] cells of release 1.0 moved, such as [lrange $moved 0 4]" }
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco1: %-24s %-10s at %8.3f %8.3f um" [$inst getName] [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# --------------------------------------------------------------------------
# Guides for the touched nets
# --------------------------------------------------------------------------

# Only the rewired nets and the new ones lose their wires, and the global
# router gives them guides. The routing steps route them beside the wires
# of release 1.0 (route.tcl).
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set output [file rootname $::env(VDU_OUTPUT)]
write_db $::env(VDU_OUTPUT)

set channel [open ${output}_nets.txt w]
puts $channel [join $touched \n]
foreach net [$block getNets] {
  if {[string match eco1_* [$net getName]]} { puts $channel [$net getName] }
}
close $channel

set channel [open ${output}_wires.txt w]
puts $channel $wires_before
close $channel
