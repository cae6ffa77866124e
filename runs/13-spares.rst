.. ==========================================================================
.. 13-spares.rst  Spare clusters on the release 1.1 layout
.. ==========================================================================

============================================================
Run 13: spare clusters on the release 1.1 layout (stopped)
============================================================

The stage in ``eco/r12/`` adds clusters of spare cells to release 1.1's
signed final database (run 12, commit 29daa8c), by ``make r12-layout``
(``eco/r12/layout.sh``). The plan is section 11 of the specification. This
record gives what the stage did up to the routing rounds. The stage was
stopped there, so no release carries the spares. Its scripts stay in the
tree outside the build and CI, and run at commit c0db28b.

Start and sizing
================

Release 1.0 and release 1.1 were rebuilt from committed files (``make
eco1-layout``); ECO 1 gave its recorded figures again: setup +7.5 ps at SS,
hold +3.6 ps at FF, 62,500 wires of release 1.0 unchanged.

``make spare-sizing`` maps ECO 1's change to 36 cells and the
reserved-encoding change to 164 cells for both slots (specification section
11.2); both slots' sources and loads lie at about (16.3, 55.6) um, beside
the west edge.

Places
======

``eco/r12/congestion.tcl`` read a global route of release 1.1 with the
global route stage's reserves. Its 15 hottest 10 um tiles, 0.801 to 0.850
of capacity, were kept free of clusters: (80-90, 90-100) beside the
monitor keep-out, (40-50, 140-170), (70-100, 140-160) in the north band,
and (30-40, 10-30), (110-120, 10-30), (130-140, 10-20) in the south band
(x and y in um). The keep-out, 20 macro halos and 12 macro channels were
avoided too.

Of 3,700 candidate centres, 48 were taken, 12 of them within 20 um of the
input stage's sources and loads for the sizing (11 within reach of slot 0's
and 7 of slot 1's). Each cluster holds 22 spares and 3 ties: 1,200 cells
(1,056 spares, 144 ties), 1.97% of release 1.1's 61,054 cells. With four
ties a cluster (tie fanout 16) the same 48 clusters came to 1,248 cells,
2.04%, over the plan's 2%, and the fanout limit was raised to 18.

The spare check (``scripts/check_spares.tcl``) passed the placed database:
every dense-unit flop within 18 um of a cluster (farthest 17.5 um), every
other flop within 20 um (farthest 19.7 um), every channel flop within 33 um
(farthest 31.7 um), 144 tie nets of at most 18 inputs, no spare in the
keep-out, every output open.

Routing
=======

Every wire of release 1.1 is held while the tie nets are routed, by ECO 1's
rounds (``eco/eco1/route.tcl``, with the router capped at 10 iterations by
``eco/r12/route.tcl``) and the check after each round
(``eco/r12/check.tcl``). The attempts so far:

.. table:: Routing attempts

   =========================================  =============================================  ==========================================
   attempt                                    what the check found                           what followed
   =========================================  =============================================  ==========================================
   spares legalized into free sites, four     round 1: 94 markers on the tie nets, 43        release 1.1's M1 wires over the former
   ties a cluster (earlier build)             of them shorts                                 fill are held: placement blockages over
                                                                                             them near each cluster
   the same with M1 blockages (1,248 cells)   round 1: 114 markers, 48 of them M2 shorts,    the scan flip-flops, NAND3x2, NOR3x2,
                                              about one a cluster; the router alone saw      XOR2x1 and XNOR2x1 carry M2 of their own
                                              15 and kept them from its 2nd to its 27th      (LEF pins and obstructions), under
                                              iteration                                      release 1.1's held M2: those cells are
                                                                                             put where their M2 meets none, and the
                                                                                             router is capped at 10 iterations
   M2-clear placement, three ties a cluster   rounds 1 to 3: 43, 25 and 16 markers;          a spare or tie under a marker that
   (1,200 cells)                              the last ones recur at the same pins of        outlives a round is moved to another
                                              seven spares and one tie (c01, c10, c12,       free site (``eco/r12/replace.tcl``)
                                              c30, c36, c39)
   =========================================  =============================================  ==========================================

The build from committed files at the state of this record (``make
r12-layout``) gave the same placement and the same first two rounds as the
attempt above, so the stage repeats at 8 threads:

.. table:: Routing rounds of the last build

   =====  ===========  ==========  ========================================================
   round  nets routed  blockages   check afterwards
   =====  ===========  ==========  ========================================================
   1      144          0           43 markers: 19 corner spacing on M2, 11 on M3, 6 M2
                                   end-of-line keep-out, 4 M2 shorts, 2 M2 spacing, 1 M2
                                   end-of-line spacing
   2      31           43          25 markers, 13 cells under ones that round 1 also had
   =====  ===========  ==========  ========================================================

After the second check, ``eco/r12/replace.tcl`` moved the 13 cells under
the recurring markers (11 spares, among them the scan flip-flop of cluster
36, and 2 ties) and named their 13 tie nets for the next round. Round 3
then stopped with signal 11 in ``dbWire::destroy``: the incremental global
route around the move had dropped those nets' wires, and ECO 1's round
destroys the wire of each net that it routes again. ``eco/r12/route.tcl``
now skips a missing wire. Run by hand on the saved database after the
move, with the markers and blockages that the stage would give it, round 3
routed its 15 nets in about 3 minutes, and the check afterwards found 2
markers (corner spacing: M2 on ``spare_c25_lo2``, M3 on ``spare_c36_lo2``),
against 16 in the attempt without the move. The moved scan flip-flop was
placed by the detailed placer without the M2 rule of the first placement;
that check found no short beside it. A hand-run round 4 routed the 2
named nets, and its check left 1 marker, the same corner spacing on
``spare_c25_lo2`` (M2, 34.41 / 85.99 um), which the stage's move step would
take next. The stage itself has not been run through again since.

Not done: the rounds to a clean check, the finish (wire comparison,
extraction, paths before and after, the spares' leakage), sign-off, the
views and the pictures.
