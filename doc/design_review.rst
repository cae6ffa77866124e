.. ==========================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ==========================================================================

=======================================
VDU vector decode unit: design review
=======================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, working concrete cases through it. A second review
of the plan against the requirements added the cases C1 to C6. Every finding
below held for the plan and is fixed in the specification. The table gives
each failing case, its severity, the fix and the bench run or flow run that
fails if the fault comes back. Bench runs are named by their plusargs.

.. table:: Review findings

   ====  =========================================  ========  ===============================================  =================================
   id    failing case                               severity  fix                                              covered by
   ====  =========================================  ========  ===============================================  =================================
   R1    A flush of tag 40 after the only micro-op  high      The tail moves to the kill position, or to       ``test=flush``
         of tag 41 had left the queue set the                 the head if the head has passed it;
         tail behind the head, so the queue read              positions are sequence numbers wide enough
         as full and sent stale micro-ops.                    to compare.
   R2    Micro-ops killed in Q0 to Q3 kept their    high      Each killed micro-op returns its credit in       ``test=flush``
         credits; three flushes at full rate                  the kill cycle and stops holding its
         deadlocked the block.                                version.
   R3    A reset of the block alone left the        high      Reset indication on the east and south edges;    ``test=reset``
         sequencer returning credits for                      the sequencer drops the block's micro-ops
         pre-reset micro-ops on top of a full                 without credit; credits and vl reports are
         counter.                                             ignored during it and two cycles after.
   R4    ``disp_ready`` stayed high for cycles      medium    Port registers take the reset one stage ahead    ``test=reset``
         after the input stage entered reset.                 of the units; ``disp_ready`` falls in the
                                                              first cycle of the input stage's reset.
   R5    Scan shift wrote and read the macros at    medium    The macro wrappers hold both enables low         ``make scan-shift``: no macro
         random.                                              while ``scan_en`` is high.                       enable in 1,648 shift cycles
   R6    A fault-only-first load trimmed vl, but    high      The load allocates a version with a              ``test=ff``
         younger instructions and ``csr_`` kept               provisional vl, made final by the load-store
         the vset's vl.                                       unit's report.
   R7    A read-address or read-data register       high      No register between the request register and     ``test=dequeue``; register stages
         beside each bank made dequeue five or                the macro address pins, or between macro data    of the netlist (``make dequeue-stages``)
         six cycles.                                          and the row register.
   R8    32 credits over an 8-cycle loop gave       high      The counter issues the sequencer's whole         ``test=workload``
         four micro-ops per cycle only at every               buffer of 48.
         minimum latency.
   R9    A configuration read per new version       medium    48 credits cover a 12-cycle loop.                ``test=workload``, ``test=vset``
         stretched the loop to 12 cycles.
   R10   One decoded pair per cycle, long class     medium    A four-entry decoded-instruction buffer          ``test=crack``
         in slot 0 only, ran a memchr loop at                 between decode and the cracker.
         56% of the target.
   R11   The macro rows exceeded the 3% drop with   medium    Every macro has its own M5 to M7 stack to a      signoff ir with 16 um bump pads and
         a one-sided feed.                                    2 um M8 and M9 mesh, and bumps of both rails     ``make ir-tiles``: 8.6 and 8.3 mV on
                                                              lie over both macro rows.                        run 11's final database (1.37% and
                                                                                                               1.32%)
   R12   One allocation per cycle delayed a vset    medium    Two allocations per cycle, with the history      ``test=vset``
         in slot 1.                                           write queue searched by every read port.
   C1    A fault-only-first report named the        high      The report carries the version that the load     ``test=ff``
         load's own version, so the new version               carries; the block writes version + 1 when
         stayed pending and the core hung.                    its creator tag matches.
   C2    Reads of a pending version were held,      high      Every read is answered after three cycles        ``test=ff``, ``test=reads``
         but the ports promise a fixed latency.               with a pending flag; the requester repeats it.
   C3    A micro-op on ``uop_`` during a flush      high      A flush marker with its tag on ``uop_``, after   ``test=flush``
         was killed by neither unit.                          the last micro-op the block could not kill.
   C4    With a full reorder buffer, tag 128 did    high      Compare against the first tag past the           ``test=flush``
         not count as younger than flush tag 0.               boundary: tag - (flush tag + 1).
   C5    Repeated flushes that skip positions       high      11-bit positions, and decode stalls before       ``test=flush``
         stretched the span past what the                     the newest position is 1016 ahead of the
         sequence numbers compare.                            oldest unretired one.
   C6    A long-class unit that serves only the     high      The cracker fills its slots from any class,      ``test=crack``
         oldest instruction ran a load-then-mask              continuing into the next instruction in the
         mix at 2.5 micro-ops per cycle.                      same cycle.
   ====  =========================================  ========  ===============================================  =================================

2 Checked and found to close
============================

The budgets were recomputed and close with margin: the area at 46%
utilization, the pin count of each edge against its length, the 8 um channels,
the Q1 to Q3 wires, the stage D serial path and hold at the macros' inputs.
These are estimates from Liberty and RC figures. The timed results are in the
run records.
