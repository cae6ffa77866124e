# ==========================================================================
# macros.tcl  Queue bank rows and history copies
# ==========================================================================

source [file dirname [info script]]/load.tcl

set core     [$block getCoreArea]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_y0  [expr {[$core yMin] / double($dbu)}]
set core_x1  [expr {[$core xMax] / double($dbu)}]
set core_y1  [expr {[$core yMax] / double($dbu)}]
set row_grid 0.27
set x_grid   0.054

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# --------------------------------------------------------------------------
# Find the macros
# --------------------------------------------------------------------------

# Bank number and half come from the path, whatever wraps it
# (u_bank3/u_lo/u_macro, g_bank[3].u_lo.u_macro).
set halves  {}
set history {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      if {![regexp {bank\D*?(\d+).*u_(lo|hi)\W+u_macro$} $name -> bank half]} {
        error "queue macro $name has no bank number and half in its path"
      }
      dict set halves $bank $half $inst
    }
    fakeregfile_32x46 {
      if {![regexp {(csr|flush|seq|lsu)} $name -> reader]} {
        error "history macro $name names none of its readers"
      }
      dict set history $reader $inst
    }
  }
}
set banks [lsort -integer [dict keys $halves]]
set nb    [llength $banks]
if {$nb < 6 || $nb > 8 || [dict size $history] != 4} {
  error "expected 6 to 8 banks and four history copies, found $nb and [dict size $history]"
}

set bank_width  [expr {[[[dict get $halves [lindex $banks 0] lo] getMaster] getWidth]  / double($dbu)}]
set bank_height [expr {[[[dict get $halves [lindex $banks 0] lo] getMaster] getHeight] / double($dbu)}]
set copy_width  [expr {[[[dict get $history csr] getMaster] getWidth]  / double($dbu)}]
set copy_height [expr {[[[dict get $history csr] getMaster] getHeight] / double($dbu)}]

# --------------------------------------------------------------------------
# Queue bank rows
# --------------------------------------------------------------------------

# A pair is the low half mirrored (pins east), the channel, then the high
# half upright (pins west). Banks 0 to NB/2-1 form the north row and the
# rest the south row. Pairs sit back to back, split by a central gap.
set channel    8.0
set back_gap   2.16
set pair_width [expr {2 * $bank_width + $channel}]
set north_y    [expr {$core_y0 + floor(($core_y1 - $core_y0 - $bank_height) / $row_grid) * $row_grid}]
set south_y    $core_y0
set rows [list north [lrange $banks 0 [expr {$nb / 2 - 1}]] $north_y \
               south [lrange $banks [expr {$nb / 2}] end]   $south_y]

foreach {row row_banks y} $rows {
  set pairs       [llength $row_banks]
  set west_pairs  [expr {$pairs / 2}]
  set central_gap [expr {$core_x1 - $core_x0 - $pairs * $pair_width - ($pairs - 2) * $back_gap}]
  if {$central_gap < 10.0} {
    error [format "core too narrow for %d bank pairs in the %s row: central gap %.2f um" $pairs $row $central_gap]
  }

  set slot 0
  foreach bank $row_banks {
    set x [expr {$core_x0 + $slot * ($pair_width + $back_gap)}]
    if {$slot >= $west_pairs} {
      set x [expr {$x + $central_gap - $back_gap}]
    }
    set lo_x [snap $x $x_grid]
    set hi_x [snap [expr {$x + $bank_width + $channel}] $x_grid]
    if {$hi_x + $bank_width > $core_x1} {
      set hi_x [expr {$hi_x - $x_grid}]
    }
    place_macro -macro_name [[dict get $halves $bank lo] getName] -location [list $lo_x $y] -orientation MY
    place_macro -macro_name [[dict get $halves $bank hi] getName] -location [list $hi_x $y] -orientation R0
    puts [format "macros: bank %d %s row, lo at %.3f, hi at %.3f, y %.3f" $bank $row $lo_x $hi_x $y]
    incr slot
  }

  set gap_x0 [expr {$core_x0 + $west_pairs * $pair_width + ($west_pairs - 1) * $back_gap}]
  dict set gaps $row [list $gap_x0 [expr {$gap_x0 + $central_gap}]]
}

# --------------------------------------------------------------------------
# History copies at their readers
# --------------------------------------------------------------------------

set band_y0  [expr {$south_y + $bank_height}]
set band_y1  $north_y
set band_mid [expr {($band_y0 + $band_y1) / 2}]
set copy_y   [snap [expr {$band_mid - $copy_height / 2}] $row_grid]
set inset    6.0

# CSR copy beside the west pins, pins facing the core
set x [snap [expr {$core_x0 + $inset}] $x_grid]
place_macro -macro_name [[dict get $history csr] getName] -location [list $x $copy_y] -orientation MY

# Flush copy in the middle band, west of centre, beside the tracker
set x [snap [expr {$core_x0 + 0.33 * ($core_x1 - $core_x0) - $copy_width / 2}] $x_grid]
place_macro -macro_name [[dict get $history flush] getName] -location [list $x $copy_y] -orientation R0

# Sequencer copy beside the east pins, pins facing the core
set x [snap [expr {$core_x1 - $inset - $copy_width}] $x_grid]
place_macro -macro_name [[dict get $history seq] getName] -location [list $x $copy_y] -orientation R0

# Load-store copy above the south row's central gap
lassign [dict get $gaps south] gap_x0 gap_x1
set x [snap [expr {($gap_x0 + $gap_x1 - $copy_width) / 2}] $x_grid]
set y [snap [expr {$band_y0 + $inset}] $row_grid]
place_macro -macro_name [[dict get $history lsu] getName] -location [list $x $y] -orientation R0

foreach inst [dict values $history] {
  set box [$inst getBBox]
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

write_db $::env(VDU_OUTPUT)
