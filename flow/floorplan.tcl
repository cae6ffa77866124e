# ==========================================================================
# floorplan.tcl  Die and core from the starting utilization
# ==========================================================================

source [file dirname [info script]]/load.tcl

# --------------------------------------------------------------------------
# Area after scan insertion
# --------------------------------------------------------------------------

# Every DFFHQN flop becomes the SDFH flop of the same drive and Vt later on,
# so its extra area is counted here.
set cell_area  0.0
set scan_extra 0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_extra [expr {$scan_extra + $twin_area - $area}]
    incr flops
  }
}

# --------------------------------------------------------------------------
# Core and die
# --------------------------------------------------------------------------

foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Outline, fixed at RTL freeze from a starting utilization of 46% at 1.4
# tall to 1 wide (specification section 5). The core holds an even number
# of rows and whole sites.
set core_margin 2.16
set core_width  136.890
set core_height 191.700
set die_width   [expr {$core_width  + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set achieved [expr {($cell_area + $scan_extra + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d flops, cells %.1f um2, scan %.1f um2, macros %.1f um2" \
  $flops $cell_area $scan_extra $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $achieved}]]

write_db $::env(VDU_OUTPUT)
