.. ==========================================================================
.. 09-spread-route.rst  Spread placement, aligned gated clocks, full route
.. ==========================================================================

===========================================================
Run 09: spread placement, aligned gated clocks and routing
===========================================================

The frozen RTL was taken from global placement to GDS with the flow of
commits 013aba7 and 97c85c1. Three changes came from run 06's reports, and
one from this run's own global route. Synthesis and the floorplan stages
were not repeated, since their inputs did not change.

Placement
=========

Run 06's first routing pass met most of its 31,064 violations on M2, in the
dense blocks that global placement at 0.60 target density had formed round
the crossbar, with empty rows at the sides. Global placement now targets
0.50 with one site of padding on each side of every cell, and the padding
is set again for each later legalisation. The standard cells fill about 40%
of the area that the macros leave, and 48% with the padding.

The following table compares placement with run 06.

.. table:: Placement

   ==============================  ==========  ==========
   figure                          run 06      run 09
   ==============================  ==========  ==========
   WNS after global placement      not kept    +44.4 ps
   WNS after placement repair      +53.6 ps    +29.4 ps
   SLVT share                      17.1%       17.0%
   design area (um2)               not kept    12,398
   ==============================  ==========  ==========

``check_floorplan`` passed on the placed database, with all 9,084 flops on
16 chains of 567 or 568. The trial route after placement (``make
congestion``) closed with no overflow after 11 extra iterations, at 803,816
um of wire.

Clock tree
==========

Each clock gate's subtree is balanced on its own by the tree builder. On run
08's tree the gated groups lay from 307 to 410 ps at SS against 388 ps for
the free-running flops, and the port registers up to 44 ps from the
registers' mean. The clock tree stage now gives each early gate a buffer
ahead of its clock pin, one a round, until its flops lie within 10 ps of
the free-running flops' mean. An attempt that moved gates to later tree
nets instead did not settle in eight rounds on run 08's database, because
a distant net's wire added delay that the choice did not foresee.

.. code-block:: text

   cts: round 0, free-running mean 388.4 ps at SS, 29 gates early, 135 late
   cts: round 2, free-running mean 388.5 ps at SS, 0 gates early, 142 late
   cts: 210 clock gates, 30 gate clock buffers
   cts: round 3, macro target 182.6 ps at FF, macros against it -1 -0 0 1 -2 -2 -5 -4 7 6 9 9 -2 -2 7 7 6 -1 -9 1, 0 moved
   cts: 27 macro clock buffers

In this tree most gates came late rather than early, so only 30 buffers
were needed. The port registers now lie within 20.6 ps of the registers'
mean at SS and 17.7 ps at FF, against 63.2 and 30 ps in run 06.

.. code-block:: text

   edge    count  corner       min       max      mean  off mean
   west      373  slow       378.4     388.7     383.7      19.4
   north      19  slow       377.2     392.9     383.6      20.6
   east      555  slow       384.4     393.7     388.6      13.4
   south      50  slow       383.8     393.5     390.9      14.0
   registers' mean at slow: 397.8 ps

The next table gives the timing at each step (ps), with placement
parasitics for the tree and global-route parasitics after it.

.. table:: Timing by step

   ===========================  ================  ================  ================
   step                         setup SS          hold SS           hold FF
                                WNS / TNS         WNS / TNS         WNS / TNS
   ===========================  ================  ================  ================
   tree, before repair          -89.5 / -4,645    -48.9 / -5,024    -39.2 / -9,735
   tree, after repair           +19.1 / 0         +15.1 / 0         +7.0 / 0
   global route, before repair  -52.4 / -4,095    -9.8 / -25.5      -10.4 / -131.1
   global route, after repair   +6.3 / 0          +5.0 / 0          -0.2 / -0.2
   ===========================  ================  ================  ================

Hold repair added 2,530 buffers at the tree (1,516 endpoints) and 300 after
global routing, against 6,605 and 429 in run 06.

Global route
============

With half of each layer's tracks held back, the platform's usual reserve,
global routing of the new tree was still clearing overflow after 29 extra
iterations and was stopped. A second route with two fifths held back,
started beside it, cleared in 4 and closed with no overflow. The flow now
holds back two fifths. That route ran at 4 threads. Its database was taken
on as the stage's result.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              467788        214445           45.84%             0 /  0 /  0
   M3              616065        382739           62.13%             0 /  0 /  0
   M4              482846        177717           36.81%             0 /  0 /  0
   M5              491891        252382           51.31%             0 /  0 /  0
   M6              363633        109778           30.19%             0 /  0 /  0
   M7              390936         85074           21.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 829357 um

.. image:: 09-groute.png
   :width: 280

The cells now cover the core evenly, where run 06 left empty rows at the
east and west sides.

Detailed route
==============

Pin access now took 19 s, against 12 minutes 51 s in run 05's attempt, and
the first routing pass 51 minutes at 8 threads and 23.2 GB. It left 24,894
violations (run 06: 31,064), still mostly end-of-line keep-outs on M2.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24894.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    196      0    265      0     26      0     28      0
   EOL                  0   1573      0    182      0    113      0     21      0      9      0      3
   Metal Spacing      232    571      0   1219      0    336      0    178      0     43      0     22
   Recheck              3   3094      0   1892      0    735      0    186      0     47      0     14
   Short                0   1528     33    338     18    194     20    189      9     78      9     17
   eolKeepOut           0  10242      0    685      0    387      0    120      0     30      0      9
   [INFO DRT-0267] cpu time = 06:37:02, elapsed time = 00:50:56, memory = 21477.50 (MB), peak = 23180.98 (MB)

The second pass was 30% done after 22 minutes, with 18,835 violations left.
At that rate the route would have ended hours past the time left for the
sign-off run, so it was stopped, and the route was made again with the
router's end iteration at 0 (``make final FINAL_FROM=route
DROUTE_END_ITER=0``), which stops after the first pass. Since the router
repeats exactly at 8 threads, that route is the first pass above.

The routed database has 61,198 cells, 12,944 um2 of design area, 711,961
um of wire and 751,927 vias. The route stage's own timing report read no
extracted parasitics and timed bare wires (+247.5 ps of setup), so the
stage now reads the extraction back through SPEF. Timed that way, with the
project's corners, the routed database gives the following.

.. code-block:: text

   route: setup slow worst     -6.0 ps  total      -12.5 ps
   route: hold  slow worst      1.0 ps  total        0.0 ps
   route: hold  fast worst     -3.2 ps  total      -13.5 ps

The worst setup path runs from ``u_front.flush_tag_q[0]`` to the
configuration tracker's ``cur_vtype``, and the worst hold path at FF
between neighbouring words of an input-stage entry. The port registers lie
within 25.6 ps of the registers' mean at SS and 15.2 ps at FF.

.. image:: 09-final.png
   :width: 280

The final stage filled the rows and wrote the DEF, the netlist and the
GDS from the routed database, without the ECO stage (``FINAL_FROM=route``).
The project's own checks passed on the final database and netlist:
``check_floorplan`` (SLVT 15.9% of 61,198 cells, keep-out empty, 16 chains
covering all 9,084 flops), the scan shift simulation of ``final.v``, the
dequeue stages (4 cycles from every bank) and the four-state simulation.

Sign-off
========

The whole ``signoff run`` ran on the final database at 14 cores in 35
minutes and recorded its figures in ``runs/signoff.csv``. (A first attempt at 8
cores stopped after 44 minutes without a report, when the shell job that
had started it ended.) It gave SIGNOFF FAIL with 23 checks passed and five failed,
all five listed in ``signoff/pending``.

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 595 s
         fail setup/func/SS: -0.006045 ns (at least 0), u_front.flush_tag_q[0]$_DFF_P_/QN to u_front.u_tracker.cur_vtype[4]$_SDFFE_PP0P_/D; 3 of 19714 endpoints miss, by 0.0125 ns in all
         fail hold/func/FF: -0.003201 ns (at least 0), u_front.u_input.g_entry[5].stored[75]$_DFF_P_/QN to u_front.u_input.g_entry[2].stored[76]$_DFF_P_/SI; 6 of 19714 endpoints miss, by 0.01095 ns in all
   FAIL  lvs          6 of 7 items passed, 496 s
         fail shorts: 1025 shorts: clk to u_back.u_bank1.u_hi.rdata[24], VDD to VSS to _01229_ to _02244_, ...
   FAIL  ir           0 of 2 items passed, 1428 s
         fail drop/VDD: 10.792 % (at most 3), 68 mV at u_front.u_history.u_hist_seq.u_sram.u_macro (129.994, 98.208)
         fail drop/VSS: 28.924 % (at most 3), 182 mV at u_back.u_bank4.u_hi.u_macro (22.702, 16.08)
   SIGNOFF FAIL vdu (not signed off): 23 passed; failed: routing, ir, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below gives the main figures.

.. table:: Sign-off figures, run 09

   ==================================  ====================================
   figure                              value
   ==================================  ====================================
   setup slack, func SS                -6.0 ps (3 endpoints)
   hold slack, func FF                 -3.2 ps (6 endpoints)
   setup slack, shift SS               +4,592.6 ps
   port skew, SS / TT / FF             25.6 / 18.2 / 15.2 ps (at most 62.5)
   clock latency at SS                 381.3 ps
   clock slew at TT                    57.2 ps (at most 60)
   router markers                      17,953, and 1,843 shorts
   DRC markers in judged rules         213 in 14 rules, 60 of 300 windows
   power (workload window)             132.3 mW, of which macros 111.2 mW
   IR drop VDD / VSS                   10.8% / 28.9% (at most 3%)
   placed cells                        61,198
   utilization                         49.3%
   ==================================  ====================================

The timing, clock, electrical, SDC, logic, function and layout checks that
do not depend on a clean route all passed. The clock check's port skew,
which run 06 would have failed at 63 ps, is now 25.6 ps at SS. The
routing, LVS and DRC misses come from the router's first pass alone. The
slack misses are small enough for the ECO stage, which did not run.

The IR misses have at least two causes. The analysis gives the macros 111.2 mW,
against the specification's estimate of 21.6 mW: each 64x64 macro draws
4.3 mW of internal power from the clock-pin energy in the kit's Liberty
view, and sign-off adds the configuration's 1.2 mW to it. And no VSS feed
point lies over the north or south macro row, since the VSS points sit at
y = 50, 100 and 150 um. The worst VSS drop is at bank 4's upper macro in
the south row.

The VSS drop is 106 to 182 mV in every tile, 2.5 to 3 times the VDD drop
beside it, also in the middle band where the VSS feed points lie. The VSS
grid itself is therefore weaker than the VDD grid, for a cause not yet
found. The per-tile table from ``scripts/ir_tiles.py`` follows.

.. table:: Worst static drop per tile at 0.63 V (``make ir-tiles``)

   =============  ====  ========  ========  ========  ========  ========  ========  ========  ========
   band           rail      0 um     18 um     35 um     53 um     71 um     88 um    106 um    124 um
   =============  ====  ========  ========  ========  ========  ========  ========  ========  ========
   north row      VDD    44.2 mV   50.8 mV   47.8 mV   36.7 mV   37.0 mV   46.5 mV   49.7 mV   52.4 mV
   north row      VSS   132.4 mV  130.1 mV  125.4 mV  111.2 mV  106.8 mV  113.1 mV  115.3 mV  110.0 mV
   middle band    VDD    63.7 mV   53.4 mV   59.0 mV   49.7 mV   43.1 mV   44.3 mV   53.4 mV   68.0 mV
   middle band    VSS   169.3 mV  151.6 mV  165.0 mV  155.9 mV  152.0 mV  158.3 mV  141.1 mV  156.8 mV
   south row      VDD    46.9 mV   54.6 mV   51.0 mV   44.4 mV   44.8 mV   50.7 mV   54.4 mV   57.5 mV
   south row      VSS   180.1 mV  182.2 mV  177.3 mV  168.6 mV  165.6 mV  169.6 mV  173.6 mV  169.1 mV
   =============  ====  ========  ========  ========  ========  ========  ========  ========  ========

The per-bank read-path table (``make bank-slack-final``) read the sign-off
SPEFs of both corners. Every bank's read paths meet, and bank 4, the
farthest from the ``uop_`` ports, has 35.6 ps of hold at FF.

.. code-block:: text

   bank  macros  distance (um)  address paths  address setup (ps)  data paths  data setup (ps)  hold FF (ps)  farthest
      3       2           90.9             14               551.9         512            861.6          19.0
      4       2          221.9             14               543.3         512            839.6          35.6       yes
   BANK SLACK FAIL: SPEF leaves 111 drivers unannotated and 0 partly annotated (build/bank_slack_final/annotation.txt)

The check still fails. The 111 drivers are read-data outputs of the history
macros whose nets have no load, which the sign-off extraction leaves out of
the SPEF. The script counts them as unannotated and stops, so it must learn
to pass over unloaded nets.

Not done
========

* The router was not run to the end, and the ECO stage did not run.
* The IR analysis was not repeated with the macro power that the
  specification states.
* The cause of the weak VSS grid was not looked for.
