# ==========================================================================
# floorplan_fault.tcl  Damaged copies of the placed database
# ==========================================================================

# FAULT names the damage: a queue macro turned upright, a west pin moved to
# the north edge, a cell pushed into the monitor keep-out, a signal wire
# run through it, or every cell
# with an SLVT twin swapped to it, one flop taken off its scan chain, or a
# chain flop renamed as a spare flop.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set die   [$block getDieArea]

switch $::env(FAULT) {
  macro {
    foreach inst [$block getInsts] {
      if {[regexp {bank\D*?0\D.*u_lo\W+u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
      }
    }
  }
  pin {
    set bterm [$block findBTerm disp_ready]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set x [expr {[$die xMax] / 2}]
      set y [$die yMax]
      foreach layer_box [$bpin getBoxes] { odb::dbBox_destroy $layer_box }
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] $x [expr {$y - 100}] [expr {$x + 96}] $y
    }
  }
  keepout {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      $inst setLocation [expr {round(0.56 * [$die dx])}] [expr {round(0.46 * [$die dy])}]
      break
    }
  }
  wire {
    set tech [ord::get_db_tech]
    set x [expr {round(0.56 * [$die dx]) / 36 * 36 + 18}]
    set y [expr {round(0.46 * [$die dy])}]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      $encoder newPath [$tech findLayer M3] ROUTED
      $encoder addPoint $x $y
      $encoder addPoint $x [expr {$y + 2000}]
      $encoder end
      puts "wire: [$net getName] runs on M3 through the keep-out"
      break
    }
  }
  slvt {
    set swapped 0
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch]} continue
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
      set master [[ord::get_db] findMaster $twin]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      incr swapped
    }
    puts "slvt: $swapped cells swapped"
  }
  chain {
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      set qn [[$inst findITerm QN] getNet]
      set si [[$inst findITerm SI] getNet]
      foreach iterm [$qn getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
        $iterm disconnect
        $iterm connect $si
        puts "chain: [[$iterm getInst] getName] now follows the flop before [$inst getName]"
        break
      }
      break
    }
  }
  spare {
    # A chain flop renamed as a spare, so a spare flop sits on a chain
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      if {[[$inst findITerm QN] getNet] eq "NULL"} continue
      puts "spare: [$inst getName] renamed spare_c99_g0 on its chain"
      $inst rename spare_c99_g0
      break
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_OUTPUT)
