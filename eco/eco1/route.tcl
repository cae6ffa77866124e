# ==========================================================================
# route.tcl  One routing round of ECO 1's nets, every other wire held
# ==========================================================================

source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/common.tcl

set reports $build/reports
set round   $::env(ECO_ROUND)
set ours    [read_names $::env(ECO_NETS)]

# --------------------------------------------------------------------------
# Nets to route and blockages
# --------------------------------------------------------------------------

# The first round routes every net of the ECO. A later round routes the
# nets that the last check's markers name (check.tcl), with a routing
# blockage over every marker of every check so far, so that a net does not
# return to a place that an earlier round left.
set free {}
set blockages {}
set margin [expr {round(0.03 * $dbu)}]
set files $::env(ECO_MARKERS)
foreach file $files {
  set channel [open $file]
  foreach marker [split [string trim [read $channel]] \n] {
    lassign $marker type layer x0 y0 x1 y1 nets
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    if {$file ne [lindex $files end]} continue
    foreach name $nets {
      if {[dict exists $ours $name] && ![dict exists $free $name]} {
        dict set free $name 1
        odb::dbWire_destroy [[$block findNet $name] getWire]
      }
    }
  }
  close $channel
}
if {![llength $files]} { set free $ours }

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

# The router writes its pin access back for every cell, and crashed doing
# so over the access points that the first route had stored, so they are
# cleared and found again.
set held [hold_wires $block $free]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] { $master clearPinAccess 0 }
}

set_thread_count 8
detailed_route -output_drc $reports/eco1_route_drc_$round.rpt -verbose 1

release_wires $block $held
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
foreach name [dict keys $free] {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "eco1: round $round left $name without a wire" }
}
puts "eco1: routing round $round, [dict size $free] nets routed, [dict size $held] wires held, [llength $blockages] blockages"

write_db $::env(VDU_OUTPUT)
