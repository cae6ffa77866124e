# ==========================================================================
# route_markers.tcl  Router markers by rule, region and pin
# ==========================================================================

# Reads ROUTE_MARKERS_DB (default build/vdu/route.odb) and the router's
# marker report ROUTE_MARKERS_REPORT (default build/vdu/reports/route_drc.rpt).
set db_path     build/vdu/route.odb
set report_path build/vdu/reports/route_drc.rpt
if {[info exists ::env(ROUTE_MARKERS_DB)]}     { set db_path $::env(ROUTE_MARKERS_DB) }
if {[info exists ::env(ROUTE_MARKERS_REPORT)]} { set report_path $::env(ROUTE_MARKERS_REPORT) }

proc stop {message} {
  puts "ROUTE MARKERS FAIL: $message"
  exit 1
}

foreach path [list $db_path $report_path] {
  if {![file readable $path]} { stop "cannot read $path" }
}

read_db $db_path
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Marker report
# --------------------------------------------------------------------------

# Every marker takes three lines: its rule, its sources and its box. Any
# other line stops the script, so a changed format is never half read.
set number {[0-9]+(?:\.[0-9]+)?}
set box_pattern "^\\s*bbox = \\(($number), ($number)\\) - \\(($number), ($number)\\) on Layer (\\S+)\\s*$"
set entries {}
set in [open $report_path]
set line_number 0
set state rule
while {[gets $in line] >= 0} {
  incr line_number
  switch $state {
    rule {
      if {![regexp {^violation type: (.+?)\s*$} $line -> rule]} {
        stop "$report_path line $line_number: expected a violation type, read '$line'"
      }
      set state sources
    }
    sources {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        stop "$report_path line $line_number: expected the sources, read '$line'"
      }
      set state box
    }
    box {
      if {![regexp $box_pattern $line -> x0 y0 x1 y1 layer]} {
        stop "$report_path line $line_number: expected a bbox, read '$line'"
      }
      if {[$tech findLayer $layer] eq "NULL"} {
        stop "$report_path line $line_number: unknown layer $layer"
      }
      if {$x1 < $x0 || $y1 < $y0} {
        stop "$report_path line $line_number: box corners out of order"
      }
      lappend entries [list $rule [string trim $sources] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $layer]
      set state rule
    }
  }
}
close $in
if {$state ne "rule"} { stop "$report_path ends inside a marker (line $line_number)" }
if {![llength $entries]} { stop "$report_path holds no marker" }

# The router prints some markers once as an area and again as the two edges
# of that area. An edge (a box of zero width or height) inside an area of the
# same rule, layer and sources is the same marker.
set areas {}
foreach entry $entries {
  lassign $entry rule sources x0 y0 x1 y1 layer
  if {$x1 > $x0 && $y1 > $y0} { dict lappend areas [list $rule $layer $sources] [list $x0 $y0 $x1 $y1] }
}
set markers {}
set report_lines {}
foreach entry $entries {
  lassign $entry rule sources x0 y0 x1 y1 layer
  dict incr report_lines [list $rule $layer]
  if {$x1 == $x0 || $y1 == $y0} {
    set key [list $rule $layer $sources]
    set inside 0
    if {[dict exists $areas $key]} {
      foreach area [dict get $areas $key] {
        lassign $area a0 b0 a1 b1
        if {$x0 >= $a0 && $x1 <= $a1 && $y0 >= $b0 && $y1 <= $b1} { set inside 1; break }
      }
    }
    if {$inside} continue
  }
  lappend markers [list $rule $layer $x0 $y0 $x1 $y1]
}
set marker_count [llength $markers]

# --------------------------------------------------------------------------
# Layer levels
# --------------------------------------------------------------------------

# Routing layer k is level k, the cut layer above it k + 0.5. A pin or wire
# counts for a marker only within one level of the marker's layer.
proc level {layer_name} {
  if {[regexp {^M([0-9]+)$} $layer_name -> k]} { return $k }
  if {[regexp {^V([0-9]+)$} $layer_name -> k]} { return [expr {$k + 0.5}] }
  return -100
}

# --------------------------------------------------------------------------
# Spatial index of the markers
# --------------------------------------------------------------------------

set reach [expr {round(0.1 * $dbu)}]
set grid_step $dbu
set bins {}
set index 0
foreach marker $markers {
  lassign $marker rule layer x0 y0 x1 y1
  for {set i [expr {($x0 - $reach) / $grid_step}]} {$i <= ($x1 + $reach) / $grid_step} {incr i} {
    for {set j [expr {($y0 - $reach) / $grid_step}]} {$j <= ($y1 + $reach) / $grid_step} {incr j} {
      dict lappend bins $i,$j $index
    }
  }
  incr index
}

# Markers within reach of a box, on a layer within one level when a level
# is given
proc markers_near {bx0 by0 bx1 by1 {box_level ""}} {
  global bins markers reach grid_step
  set found {}
  for {set i [expr {($bx0 - $reach) / $grid_step}]} {$i <= ($bx1 + $reach) / $grid_step} {incr i} {
    for {set j [expr {($by0 - $reach) / $grid_step}]} {$j <= ($by1 + $reach) / $grid_step} {incr j} {
      if {![dict exists $bins $i,$j]} continue
      foreach index [dict get $bins $i,$j] {
        lassign [lindex $markers $index] rule layer x0 y0 x1 y1
        if {$box_level ne "" && abs([level $layer] - $box_level) > 1} continue
        if {$bx0 - $reach > $x1 || $bx1 + $reach < $x0 || $by0 - $reach > $y1 || $by1 + $reach < $y0} continue
        lappend found $index
      }
    }
  }
  return [lsort -unique -integer $found]
}

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

set die [$block getDieArea]

set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] == round(12.0 * $dbu) && [$box getDY] == round(12.0 * $dbu)} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $keepout]} { stop "no 12 x 12 um keep-out blockage in $db_path" }

set queue_macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend queue_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
if {[llength $queue_macros] != 16} { stop "expected 16 queue macros, found [llength $queue_macros]" }

# The pin channel of a pair lies between the mirrored macro and the R0 macro
# east of it. A row spans the queue macros' height.
set channels {}
set rows {}
foreach macro [lsort -integer -index 0 $queue_macros] {
  lassign $macro x0 y0 x1 y1 orient
  dict set rows $y0 $y1
  if {$orient ne "MY"} continue
  foreach other $queue_macros {
    lassign $other a0 b0 a1 b1 other_orient
    if {$other_orient eq "R0" && $b0 == $y0 && $a0 >= $x1 && $a0 - $x1 < round(12.0 * $dbu)} {
      lappend channels [list $x1 $y0 $a0 $y1]
    }
  }
}
if {[llength $channels] != 8} { stop "expected 8 pin channels, found [llength $channels]" }

proc inside {x y box {margin 0}} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}
}

# First match wins, in the order of the region table.
set region_names {keepout channel port_edge over_macro row_gap middle_band}
proc region_of {x y} {
  global keepout channels macro_boxes rows die dbu
  if {[inside $x $y $keepout [expr {round(3.0 * $dbu)}]]} { return keepout }
  foreach channel $channels {
    if {[inside $x $y $channel]} { return channel }
  }
  set edge [expr {round(5.0 * $dbu)}]
  if {$x - [$die xMin] < $edge || [$die xMax] - $x < $edge || $y - [$die yMin] < $edge || [$die yMax] - $y < $edge} {
    return port_edge
  }
  foreach box $macro_boxes {
    if {[inside $x $y $box]} { return over_macro }
  }
  dict for {y0 y1} $rows {
    if {$y >= $y0 && $y <= $y1} { return row_gap }
  }
  return middle_band
}

# --------------------------------------------------------------------------
# Power via stacks and other special wires
# --------------------------------------------------------------------------

# The grid reaches the M5 straps from the M2 rails through stacks of V2
# and V3 vias with M3 patches. Special wires are counted by kind, within
# reach of a marker and touching it.
set near_special {}
set touch_special {}
set near_stack {}
set stack_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set bx0 [$sbox xMin]
      set by0 [$sbox yMin]
      set bx1 [$sbox xMax]
      set by1 [$sbox yMax]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set bottom [level [[$via getBottomLayer] getName]]
        set top    [level [[$via getTopLayer] getName]]
        set box_level [expr {($bottom + $top) / 2.0}]
        set stack [expr {$bottom == 2 || $bottom == 3}]
        set kind [expr {$stack ? "stack via V$bottom" : "via V$bottom"}]
        if {$stack} {
          set key [expr {($bx0 + $bx1) / 2}],[expr {($by0 + $by1) / 2}]
          if {[dict exists $stack_boxes $key]} {
            lassign [dict get $stack_boxes $key] a0 b0 a1 b1
            dict set stack_boxes $key [list [expr {min($a0, $bx0)}] [expr {min($b0, $by0)}] [expr {max($a1, $bx1)}] [expr {max($b1, $by1)}]]
          } else {
            dict set stack_boxes $key [list $bx0 $by0 $bx1 $by1]
          }
        }
      } else {
        set layer_name [[$sbox getTechLayer] getName]
        switch [$sbox getWireShapeType] {
          FOLLOWPIN { set kind "rail $layer_name" }
          STRIPE    { set kind "strap $layer_name" }
          DRCFILL   { set kind "stack patch $layer_name" }
          default   { set kind "[string tolower [$sbox getWireShapeType]] $layer_name" }
        }
        set box_level [level $layer_name]
        set stack [string match "stack*" $kind]
      }
      foreach index [markers_near $bx0 $by0 $bx1 $by1 $box_level] {
        dict set near_special $index $kind 1
        if {$stack} { dict set near_stack $index 1 }
        lassign [lindex $markers $index] rule layer x0 y0 x1 y1
        if {$bx0 <= $x1 && $bx1 >= $x0 && $by0 <= $y1 && $by1 >= $y0} { dict set touch_special $index $kind 1 }
      }
    }
  }
}

# --------------------------------------------------------------------------
# Instance pins
# --------------------------------------------------------------------------

# Pin shapes are looked at only for instances that have a marker within
# reach of their outline.
set touched_masters {}
set touched_pins {}
set marker_pins {}
set master_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr master_count $master
  set box [$inst getBBox]
  if {![llength [markers_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
  set inst_markers {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set pin_markers {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set pin_level [level [$layer getName]]
      lappend pin_markers {*}[markers_near [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $pin_level]
    }
    foreach index [lsort -unique -integer $pin_markers] {
      dict set marker_pins $index $master/$pin 1
      dict set touched_pins $master/$pin $index 1
      lappend inst_markers $index
    }
  }
  foreach index [lsort -unique -integer $inst_markers] {
    dict set touched_masters $master $index 1
  }
}

# --------------------------------------------------------------------------
# Cell and pin density per 10 um bin
# --------------------------------------------------------------------------

set bin_size [expr {10 * $dbu}]
set core [$block getCoreArea]
set cell_area {}
set pin_count {}
set bin_units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin_size}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin_size}]
  dict incr cell_area $key [expr {[$box getDX] * [$box getDY]}]
  if {[regexp {^(u_[a-z_]+(?:\.u_[a-z_]+)?)} [$inst getName] -> unit]} { dict incr bin_units [list $key $unit] }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    dict incr pin_count $key
  }
}

# Area of a bin inside the core, in um2
proc bin_area {i j} {
  global bin_size core dbu
  set x0 [expr {max($i * $bin_size, [$core xMin])}]
  set x1 [expr {min(($i + 1) * $bin_size, [$core xMax])}]
  set y0 [expr {max($j * $bin_size, [$core yMin])}]
  set y1 [expr {min(($j + 1) * $bin_size, [$core yMax])}]
  expr {max(0, $x1 - $x0) * max(0, $y1 - $y0) / double($dbu) / $dbu}
}

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

set by_rule {}
set by_region {}
set region_stack {}
set region_rules {}
set by_bin {}
set index 0
foreach marker $markers {
  lassign $marker rule layer x0 y0 x1 y1
  dict incr by_rule [list $rule $layer]
  set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  dict incr by_region $region
  dict incr region_rules [list $region $rule $layer]
  if {[dict exists $near_stack $index]} { dict incr region_stack $region }
  dict incr by_bin [expr {($x0 + $x1) / 2 / $bin_size}],[expr {($y0 + $y1) / 2 / $bin_size}]
  incr index
}

proc share {count total} {
  format "%5.1f%%" [expr {100.0 * $count / $total}]
}

puts ""
puts "Router markers: [llength $entries] report entries, $marker_count distinct markers"
puts "($report_path on $db_path)"

# The router writes at most 10,000 entries of one rule, so a rule with
# exactly that many is counted short.
set rule_entries {}
dict for {key count} $report_lines { dict incr rule_entries [lindex $key 0] $count }
dict for {rule count} $rule_entries {
  if {$count == 10000} { puts "note: $rule has 10000 entries, the report's limit for one rule, so its counts are lower bounds" }
}

puts ""
puts "Markers by rule and layer"
puts [format "%-24s %-5s %8s %8s %7s" rule layer entries markers share]
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $by_rule] {
  lassign $key rule layer
  puts [format "%-24s %-5s %8d %8d %7s" $rule $layer [dict get $report_lines $key] $count [share $count $marker_count]]
}

# Region areas from a 0.5 um sample grid over the core
set step [expr {$dbu / 2}]
set region_area {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    dict incr region_area [region_of $x $y]
  }
}

puts ""
puts "Markers by region (keep-out within 3 um, port edge within 5 um of the die edge)"
puts [format "%-12s %8s %7s %10s %14s %10s  %s" region markers share "area um2" "per 100 um2" "at stack" "main rules"]
foreach region $region_names {
  set count [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]
  set stack [expr {[dict exists $region_stack $region] ? [dict get $region_stack $region] : 0}]
  set area  [expr {[dict exists $region_area $region] ? [dict get $region_area $region] / 4.0 : 0.0}]
  set rules {}
  set counts {}
  dict for {key rule_count} $region_rules {
    if {[lindex $key 0] eq $region} { lappend counts [lrange $key 1 2] $rule_count }
  }
  foreach {key rule_count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 7] {
    lappend rules "[join $key] $rule_count"
  }
  puts [format "%-12s %8d %7s %10.0f %14s %10d  %s" $region $count [share $count $marker_count] $area \
    [expr {$area > 0 ? [format %.1f [expr {100.0 * $count / $area}]] : "-"}] $stack [join $rules ", "]]
}

# The stacks' share of the area, for comparison with their share of markers
set stack_area 0.0
foreach box [dict values $stack_boxes] {
  lassign $box x0 y0 x1 y1
  set stack_area [expr {$stack_area + ($x1 - $x0 + 2 * $reach) * ($y1 - $y0 + 2 * $reach) / double($dbu) / $dbu}]
}
set free_area [expr {([dict get $region_area middle_band] + [dict get $region_area row_gap] \
  + [dict get $region_area channel] + [dict get $region_area port_edge] + [dict get $region_area keepout]) / 4.0}]
puts [format "within 0.1 um of one of %d power stack vias: %d markers (%s), on %.1f%% of the core outside macros" \
  [dict size $stack_boxes] [dict size $near_stack] [share [dict size $near_stack] $marker_count] [expr {100.0 * $stack_area / $free_area}]]

puts ""
puts "Special wires within 0.1 um of a marker, and touching it"
puts [format "%-20s %8s %7s %9s" kind markers share touching]
set by_kind {}
set touch_kind {}
dict for {index kinds} $near_special {
  foreach kind [dict keys $kinds] { dict incr by_kind $kind }
}
dict for {index kinds} $touch_special {
  foreach kind [dict keys $kinds] { dict incr touch_kind $kind }
}
foreach {kind count} [lsort -integer -decreasing -stride 2 -index 1 $by_kind] {
  puts [format "%-20s %8d %7s %9d" $kind $count [share $count $marker_count] \
    [expr {[dict exists $touch_kind $kind] ? [dict get $touch_kind $kind] : 0}]]
}
set none [expr {$marker_count - [dict size $near_special]}]
puts [format "%-20s %8d %7s %9d" none $none [share $none $marker_count] [expr {$marker_count - [dict size $touch_special]}]]

puts ""
puts "Cell masters with a pin within 0.1 um of a marker (top 25)"
puts [format "%-28s %9s %8s %7s %14s" master instances markers share "per instance"]
set master_markers {}
dict for {master indices} $touched_masters { lappend master_markers $master [dict size $indices] }
foreach {master count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $master_markers] 0 49] {
  set instances [dict get $master_count $master]
  puts [format "%-28s %9d %8d %7s %14.3f" $master $instances $count [share $count $marker_count] [expr {double($count) / $instances}]]
}
puts [format "%-28s %9s %8d %7s" "no instance pin" "" [expr {$marker_count - [dict size $marker_pins]}] \
  [share [expr {$marker_count - [dict size $marker_pins]}] $marker_count]]

set instance_count [tcl::mathop::+ {*}[dict values $master_count]]
puts [format "all masters: %d instances, %.3f markers with a pin per instance" $instance_count \
  [expr {double([dict size $marker_pins]) / $instance_count}]]

puts ""
puts "Masters with the most markers per instance (at least 50 instances, top 12)"
puts [format "%-28s %9s %8s %14s" master instances markers "per instance"]
set rates {}
dict for {master indices} $touched_masters {
  set instances [dict get $master_count $master]
  if {$instances >= 50} { lappend rates $master [expr {double([dict size $indices]) / $instances}] }
}
foreach {master rate} [lrange [lsort -real -decreasing -stride 2 -index 1 $rates] 0 23] {
  puts [format "%-28s %9d %8d %14.3f" $master [dict get $master_count $master] \
    [dict size [dict get $touched_masters $master]] $rate]
}

puts ""
puts "Pins within 0.1 um of a marker (top 25)"
puts [format "%-36s %8s %7s" pin markers share]
set pin_markers {}
dict for {pin indices} $touched_pins { lappend pin_markers $pin [dict size $indices] }
foreach {pin count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $pin_markers] 0 49] {
  puts [format "%-36s %8d %7s" $pin $count [share $count $marker_count]]
}

puts ""
puts "Pins at the four most frequent rules (top 6 each)"
set rule_pins {}
set index 0
foreach marker $markers {
  if {[dict exists $marker_pins $index]} {
    foreach pin [dict keys [dict get $marker_pins $index]] {
      dict incr rule_pins [list [lindex $marker 0] [lindex $marker 1] $pin]
    }
  }
  incr index
}
foreach {key count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $by_rule] 0 7] {
  set pins {}
  dict for {pin_key hits} $rule_pins {
    if {[lrange $pin_key 0 1] eq $key} { lappend pins [lindex $pin_key 2] $hits }
  }
  set top {}
  foreach {pin hits} [lrange [lsort -integer -decreasing -stride 2 -index 1 $pins] 0 11] {
    lappend top "$pin $hits"
  }
  puts "[join $key] ($count): [join $top ", "]"
}

puts ""
puts "Worst 10 x 10 um bins (density: standard-cell area and signal pins over the bin's core area)"
puts [format "%-18s %-12s %8s %8s %8s  %s" bin region markers cells "pins/um2" "main units (named cells)"]
foreach {key count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $by_bin] 0 39] {
  lassign [split $key ,] i j
  set area  [bin_area $i $j]
  set cells [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] / double($dbu) / $dbu : 0.0}]
  set pins  [expr {[dict exists $pin_count $key] ? [dict get $pin_count $key] : 0}]
  set region [region_of [expr {$i * $bin_size + $bin_size / 2}] [expr {$j * $bin_size + $bin_size / 2}]]
  set units {}
  set named 0
  dict for {unit_key unit_count} $bin_units {
    if {[lindex $unit_key 0] eq $key} { lappend units [lindex $unit_key 1] $unit_count; incr named $unit_count }
  }
  set main {}
  foreach {unit unit_count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $units] 0 3] {
    lappend main "$unit [expr {round(100.0 * $unit_count / $named)}]%"
  }
  puts [format "%-18s %-12s %8d %8s %8s  %s" "[expr {$i * 10}]-[expr {$i * 10 + 10}], [expr {$j * 10}]-[expr {$j * 10 + 10}]" \
    $region $count \
    [expr {$area > 0 ? [format %.2f [expr {$cells / $area}]] : "-"}] \
    [expr {$area > 0 ? [format %.2f [expr {$pins / $area}]] : "-"}] [join $main ", "]]
}

# Whole-core figures for comparison with the worst bins
set total_cells 0.0
dict for {key value} $cell_area { set total_cells [expr {$total_cells + $value}] }
set total_pins 0
dict for {key value} $pin_count { incr total_pins $value }
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set macro_area 0.0
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0) / double($dbu) / $dbu}]
}
set open_area [expr {$core_area - $macro_area}]
puts [format "core outside macros: cell density %.2f, %.2f pins per um2" \
  [expr {$total_cells / double($dbu) / $dbu / $open_area}] [expr {$total_pins / $open_area}]]
puts ""
puts "ROUTE MARKERS DONE: $marker_count markers"
