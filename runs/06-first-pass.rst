.. ==========================================================================
.. 06-first-pass.rst  Scan chains, planned clock tree, routing
.. ==========================================================================

=============================================================
Run 06: scan chains, planned clock tree and detailed routing
=============================================================

The frozen RTL (commit 044e047, 55,773 cells after synthesis) was taken from
synthesis through the new chain stage, the clock tree with macros clocked
ahead of the flops, global routing and detailed routing, with the flow of
commit 66805f9. Every stage ran at 8 threads. The router was stopped in its
second pass, so there is no routed database, GDS or sign-off run from this
run.

Placement
=========

The 9,084 flip-flops were stitched into 16 chains of 567 and 568 after
global placement. Placement closed at +53.6 ps (SS, placement parasitics)
with 56,579 cells and an SLVT share of 17.1%, and ``check_floorplan``,
``signoff run --early`` and the scan shift simulation passed on it.

Clock tree
==========

The macro clock pins were taken off the clock net, the tree was built, and
each macro was tapped from a free-running tree net so that it is clocked
55 ps ahead of the flops' mean at FF, where the macros' 50 ps hold binds.
A macro more than 10 ps late moved to an earlier tree net, and one more than
10 ps early got a further buffer, round by round.

.. code-block:: text

   cts: round 0, macro target 145.0 ps at FF, macros against it 8 8 11 11 30 31 27 28 4 4 7 7 40 41 37 38 16 4 1 6, 11 moved
   cts: round 5, macro target 148.4 ps at FF, macros against it -1 -1 1 1 -30 -30 -10 -10 -4 -4 -2 -1 6 7 4 5 -6 1 9 3, 2 moved
   cts: 30 macro clock buffers

The first attempt stopped with EST-0104 in ``insert_buffer`` after the macro
pins had been reconnected under estimated parasitics; the taps are now made
as database instances. The second attempt had setup repair chasing 8,279
``SE`` pins at -1.2 ns, because the flow had freed ``scan_en`` for hold repair
of the chain paths; the flow now drops setup from ``scan_en``, whose paths the
shift mode times at 10 ns.

The following table gives the timing at each step (ps).

.. table:: Timing by step

   ===========================  ================  ================  ================
   step                         setup SS          hold SS           hold FF
                                WNS / TNS         WNS / TNS         WNS / TNS
   ===========================  ================  ================  ================
   tree, before repair          -163.1 / -4,791   -128.9 / -26,471  -72.4 / -24,365
   tree, after repair           +22.2 / 0         +16.1 / 0         +4.1 / 0
   global route, before repair  -85.8 / -6,097    -10.9 / -23.6     -4.0 / -4.0
   global route, after repair   -20.8 / -457      +14.1 / 0         +4.1 / 0
   ===========================  ================  ================  ================

Hold repair added 6,605 buffers after the tree and 429 after global routing.
They were counted by the pin that each chain of hold buffers ends on, as
listed below.

.. table:: Hold buffers by load (run 06, after global route)

   ==========================  =======
   load                        buffers
   ==========================  =======
   scan flop ``SI``            5,461
   scan flop ``D``             419
   other cells                 964
   several loads               166
   macro inputs                24
   total                       7,034
   ==========================  =======

Clocking the macros ahead of the flops took the macro-input hold buffers from
about 4,000 (run 05) to 24. The chains now need most of the rest: neighbours
on a chain are joined QN to SI with no logic between them, and their clock
arrivals differ. Over all flops the slow-corner latency runs from 300 to 412
ps, and the shallowest gated subtrees (seven stages) come earliest while the
free-running flops come last (median 389 ps). The port registers lie up to
63 ps from the registers' mean at SS and 30 ps at FF. For ASAP7 the clock
check of ``signoff`` allows 5% of the period or 30 ps, and 63 ps is over
either.

.. code-block:: text

   edge    count  corner       min       max      mean  off mean
   west      373  slow       322.1     404.4     335.1      63.0
   east      555  slow       315.6     404.5     327.2      63.2
   registers' mean at slow: 341.4 ps

The logic checks of ``signoff`` (size, structure, crossings, equiv, gatesim
and rtl) passed on this run's netlist after global routing and repair
(``signoff run -D stage=groute``), with the chains, the tree and all hold
buffers in place. Equivalence was compared with ``scan_en`` low and without
``scan_out``, as the configuration's ``[[inserted]]`` entry states.

Global route
============

Global routing closed with no overflow and 761,094 um of wire. M3 carries
49.5% of its capacity and M6 and M7 carry 17.8% and 4.7%. The worst setup
path after repair runs in the cracker, from ``read_ptr[0]`` through the slot
select to ``c_uop[144]``, 1.1 ns of logic with one weak buffer (``BUFx2``,
119 ps) on a fanout of six.

.. image:: 06-groute.png
   :width: 280

The per-bank read-path table (``make bank-slack``) was run on the
global-route database with placement parasitics, since no SPEF exists yet.
Setup has at least 432 ps on every read-address path and 786 ps on every
read-data path. Bank 4, the farthest from the ``uop_`` ports (222 um), misses
hold at FF by 0.3 ps on these parasitics, against +4.1 ps from the flow's
global-route parasitics, so the check fails on this database.

.. code-block:: text

   bank  distance (um)  address setup (ps)  data setup (ps)  hold FF (ps)  farthest
      3           90.9               569.0            831.9          49.5
      4          221.9               439.2            786.1          -0.3       yes
      7          109.7               432.3            851.0          18.8
   BANK SLACK FAIL: bank 4 hold at FF slack -0.3 ps

Detailed route
==============

The router's first pass took 69 minutes at 8 threads and 23 GB, and left
31,064 violations, most of them end-of-line keep-outs and shorts on M2,
where ASAP7's pins are reached.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31064.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1937      0    360      0    204      0     30
   Metal Spacing      235    738      0   1869      0    474      0    293
   Short                0   2307     87    773     12    261     35    207
   eolKeepOut           0  11496      0   1185      0    728      0    132
   [INFO DRT-0267] cpu time = 08:51:29, elapsed time = 01:09:15, memory = 20695.00 (MB), peak = 22981.52 (MB)

The second pass had reached 30% with 23,955 violations after 28 minutes, a
rate at which the full route would have taken several more hours. It was
stopped.

Run 07 repeated the route from run 06's global-route database with
``DROUTE_END_ITER=1``, to get a routed database after one pass for a first
sign-off run. The first pass gave exactly the same 31,064 violations, in 75
minutes, which confirms that the router repeats at a fixed thread count. The
router's passes count from 0, so the setting let it start a second pass, and
the run was stopped there. Neither run left a routed database, so there is no
fill, GDS, extracted timing or whole ``signoff`` run yet.

Next
====

* Order each chain along the built clock tree, so that neighbours share a
  leaf. Run 08 did this and cut the hold buffers from 6,605 to 2,605 at the
  clock tree stage.
* Delay the shallow gated subtrees to the flops' mean, which brings the
  port registers within 30 ps.
* Run the router to the end in a run of its own, from the saved
  global-route database, and then fill, GDS and the whole ``signoff`` run.
* Spread M2 use before detailed routing (a larger global-route adjustment on
  M2 and M3, or cell padding at the densest rows), since the global route left
  M6 and M7 nearly empty while the router's violations sit on M2.
