# ==========================================================================
# keepout.tcl  Monitor keep-out: no cells, no M1 to M5 shapes
# ==========================================================================

source [file dirname [info script]]/load.tcl

# The monitor is 12 um square, at 55% of the die width and 45% of its height.
set die [$block getDieArea]
set x0  [expr {round(0.55 * [$die dx])}]
set y0  [expr {round(0.45 * [$die dy])}]
set x1  [expr {$x0 + round(12.0 * $dbu)}]
set y1  [expr {$y0 + round(12.0 * $dbu)}]

odb::dbBlockage_create $block $x0 $y0 $x1 $y1

foreach name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
}

# Rows are cut at the box, so neither taps nor the rails enter it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
  set site   [$row getSite]
  set pitch  [$row getSpacing]
  set name   [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set left  [expr {($x0 - $row_x) / $pitch}]
  set right [expr {($x1 - $row_x + $pitch - 1) / $pitch}]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  if {$left > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left $pitch
  }
  if {$right < $sites} {
    odb::dbRow_create $block ${name}_east $site [expr {$row_x + $right * $pitch}] $row_y \
      $orient HORIZONTAL [expr {$sites - $right}] $pitch
  }
}

puts [format "keepout: %.3f %.3f to %.3f %.3f um" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

write_db $::env(VDU_OUTPUT)
