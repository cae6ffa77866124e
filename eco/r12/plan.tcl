# ==========================================================================
# plan.tcl  Spare plan: mix, reach and places
# ==========================================================================

# One cluster's spares, as the specification's spare plan gives them. A
# cluster of even number takes the first type of each line, one of odd
# number the second, so both drive strengths are spread over the block.
set spare_mix {
  INVx1    INVx1    1
  INVx2    INVx2    1
  BUFx2    BUFx4    1
  NAND2x1  NAND2x1  2
  NAND2x2  NAND2x2  1
  NAND3x1  NAND3x2  2
  NOR2x1   NOR2x1   1
  NOR2x2   NOR2x2   1
  NOR3x1   NOR3x2   2
  AND2x2   AND2x4   1
  OR2x2    OR2x4    2
  AOI21x1  AOI21x1  1
  OAI21x1  OAI21x1  1
  AOI22x1  AOI22x1  1
  OAI22x1  OAI22x1  1
  XOR2x1   XOR2x2   1
  XNOR2x1  XNOR2x2  1
  SDFHx1   SDFHx2   1
}

# Reach from a flop to a cluster's centre (um), the closer reach of the
# units where fixes are likeliest, and the reach of a flop in a macro
# channel, whose nearest free site lies outside the channel
set spare_reach         20
set spare_dense_reach   18
set spare_channel_reach 33

# The placer moves a cluster's centre when it legalises the cells, so the
# centres are chosen for a reach shorter by this margin (um).
set spare_place_margin 0.5
set spare_dense_units {
  u_front.u_input.*
  u_front.u_dstage.*
  u_front.u_tracker.*
  u_back.u_cracker.*
}

# Changes that the clusters within reach of their sources and loads must
# hold, as mapped to the spare types (eco/r12/sizing)
set spare_changes {eco1 reserved_all}

# Tie nets, candidate grid and footprint (um)
set spare_tie_fanout    18
set spare_grid          2.0
set spare_footprint     6.0
set spare_channel_width 20

# Share of the congestion map's 10 um tiles, the hottest first, that no
# cluster may touch
set spare_hot_share 0.05

# Each type in the flavour that the block uses most for that function,
# counted over every drive strength
proc spare_master {type} {
  regexp {^([A-Z0-9]+?)(x\d+|xp\d+)?$} $type -> function
  set counts {L 0 R 0 SL 0}
  foreach inst [$::block getInsts] {
    if {[regexp "^${function}(x|xp)\\d+_ASAP7_75t_(L|R|SL)\$" [[$inst getMaster] getName] -> size flavour]} {
      dict incr counts $flavour
    }
  }
  set best R
  dict for {flavour count} $counts {
    if {$count > [dict get $counts $best]} { set best $flavour }
  }
  set master [$::db findMaster ${type}_ASAP7_75t_$best]
  if {$master eq "NULL"} { error "spares: no master ${type}_ASAP7_75t_$best" }
  return $master
}
