# ==========================================================================
# reach.tcl  Reach of each flop to the spare clusters
# ==========================================================================

# Macro channels: the gap of at most spare_channel_width between two
# macros of one row, widened by their 2 um halos
proc spare_channels {block} {
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set halo [expr {2 * $dbu}]
  set channels {}
  foreach left $macros {
    foreach right $macros {
      lassign $left lx0 ly0 lx1 ly1
      lassign $right rx0 ry0 rx1 ry1
      if {$rx0 < $lx1 || $rx0 - $lx1 > $::spare_channel_width * $dbu || $ry0 >= $ly1 || $ry1 <= $ly0} continue
      set between 0
      foreach other $macros {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 >= $lx1 && $ox1 <= $rx0 && $oy0 < $ly1 && $oy1 > $ly0} { set between 1 }
      }
      if {!$between} {
        lappend channels [list [expr {$lx1 - $halo}] [expr {max($ly0, $ry0)}] [expr {$rx0 + $halo}] [expr {min($ly1, $ry1)}]]
      }
    }
  }
  return $channels
}

# Class and reach (um) of a flop at x y (database units)
proc spare_flop_reach {name x y channels} {
  foreach box $channels {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return [list channel $::spare_channel_reach] }
  }
  foreach pattern $::spare_dense_units {
    if {[string match $pattern $name]} { return [list dense $::spare_dense_reach] }
  }
  return [list other $::spare_reach]
}
