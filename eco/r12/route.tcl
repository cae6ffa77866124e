# ==========================================================================
# route.tcl  One routing round of the tie nets, every other wire held
# ==========================================================================

# The round of ECO 1 (eco/eco1/route.tcl), with the detailed router's
# iterations capped. In ECO 1's later rounds and in the first round of the
# tie nets, the router's last markers stayed from its third or fourth
# iteration to its 64th (15 markers from the 2nd to the 27th iteration on
# the tie nets, 30 s an iteration), and the check and blockages of the next
# round (eco/r12/check.tcl) are what clear them. The cap is R12_ROUTE_ITER.
rename detailed_route eco1_detailed_route
proc detailed_route {args} {
  eco1_detailed_route {*}$args -droute_end_iter $::env(R12_ROUTE_ITER)
}

# The incremental global route of eco/r12/replace.tcl drops the wires of a
# moved cell's tie nets, and ECO 1's round destroys the wire of every net
# that it routes again, which crashed on the missing wire (signal 11 in
# dbWire::destroy). A missing wire is skipped.
rename odb::dbWire_destroy eco1_dbWire_destroy
proc odb::dbWire_destroy {wire} {
  if {$wire ne "NULL"} { eco1_dbWire_destroy $wire }
}
source [file dirname [info script]]/../eco1/route.tcl
