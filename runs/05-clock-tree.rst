.. ==========================================================================
.. 05-clock-tree.rst  Clock tree, repair at both corners, global route
.. ==========================================================================

=============================================
Run 05: clock tree and global route
=============================================

Run 03's placed database (commit f749f4e) was taken through the new clock tree
stage and the route stage at 4 threads. The tree is built with the 40 macro
clock pins taken off the clock net; each macro is then tapped from the net of
its nearest clock gate through its own buffer, and macros that arrive more
than 12 ps before the flops' mean latency get a further buffer, round by
round. The SDC is read again with the tree built, and setup and hold are
repaired at SS and FF. The following table gives the figures at each step.

.. table:: Timing by step (ps)

   ===========================  ================  ================  ================
   step                         setup SS          hold SS           hold FF
                                WNS / TNS         WNS / TNS         WNS / TNS
   ===========================  ================  ================  ================
   tree, before repair          -140.5 / -1,510   -38.9 / -8,228    -42.7 / -27,151
   tree, after repair           +30.9 / 0         +11.7 / 0         +8.2 / 0
   global route, before repair  -35.5 / -377.5    -14.6 / -40.4     -5.6 / -8.3
   global route, after repair   +12.8 / 0         +19.2 / 0         +5.5 / 0
   ===========================  ================  ================  ================

The tree has about 1,440 buffers and 61 macro clock buffers. The flops' mean
insertion delay is 349 ps at SS and about 205 ps at FF, and the macros end
between 11 ps early and 28 ps late against it. Hold repair added 4,643 buffers
after the tree, about 4,000 of them on macro inputs, whose 50 ps hold the
macros need at every corner. Global routing closed with no overflow and
744,153 um of wire.

.. code-block:: text

   cts:   setup +30.9 (retire_tag_q[1] -> u_tracker.cur_pending)
   cts:   hold FF +8.2 (u_bank5.write_word[105] -> u_bank5.u_hi.u_macro)
   route: setup +12.8 (u_inflight.tail[1] -> u_tracker.g_version[12].u_bound_cg)

The worst setup path after global route is again the decode stage's stall
decision from the in-flight tail, now ending at a clock gate's enable.
Every macro input path has at least 641 ps of setup slack at SS and every
macro output path at least 433 ps, so clocking the macros about 45 ps ahead of
the flops should remove most of the hold buffers. That is the next change to
the tree.

Detailed routing was stopped after 61 minutes, halfway through its first pass,
with 19 GB of memory in use. No routed database, DRC count or extracted timing
exists yet. The first route attempt stopped at once with DRT-0509, because the
router no longer takes layer flags; the layers now come from
``set_routing_layers``.
