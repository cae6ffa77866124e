.. ==========================================================================
.. 11-closure.rst  Pin order, layer reserves, new grid, full route, ECO
.. ==========================================================================

====================================================================
Run 11: pin order, layer reserves, power grid, full route and ECO
====================================================================

Run 11 took the frozen RTL from synthesis to GDS and through a whole
``signoff run`` with the changes made since run 09:

* the pin order table drives the pin stage (run 10);
* global route holds back 0.8 of M2, 0.6 of M3, 0.25 of M4 and M5 and 0.15
  of M6 and M7 (set D of run 10);
* the power grid of specification section 9: 2 um M8 and M9 straps, an own
  M5 to M7 stack over every macro, and the bumps read as 16 um pads;
* the router at 12 threads, run to the end;
* a chain whose last flop drives logic through shared buffers gets its
  ``scan_out`` moved by a buffer of its own;
* the ECO stage, which swaps threshold flavours on the routed database.

The stages up to the detailed route are those of commit ac97374, and the
ECO and final stages those of commit cf808a3; no stage script up to the
route changed between the two. Every stage but the router ran at 8
threads. The flow was built twice from synthesis, the first time in a session that
ended before its sign-off run finished, and both builds gave the same placement (HPWL
543,015 um), clock tree and global route, the same layout picture byte for
byte, and the same router results.

Placement and clock tree
========================

.. table:: Run 11 against run 09 (ps unless stated)

   =====================================  ==========  ==========
   figure                                 run 09      run 11
   =====================================  ==========  ==========
   placement HPWL (um)                    551,947     543,015
   WNS after placement repair             +29.4       +37.6
   free-running flops' clock at SS        388.5       366.6
   gate clock buffers                     30          72
   clock tree: setup at SS                +19.1       +24.7
   clock tree: hold at SS / FF            +15.1/+7.0  +13.5/+6.8
   hold buffers added at the tree         2,530       2,396
   global route wire (um)                 829,357     826,933
   global route overflow                  0           0
   global route: setup before repair      -52.4       -26.0
   global route: setup after repair       +6.3        +2.6
   global route: hold at SS / FF          +5.0/-0.2   +14.4/+3.5
   hold buffers added at global route     300         171
   =====================================  ==========  ==========

The port registers lie within 22.8 ps of the registers' mean at SS (376.1
ps) and 16.6 ps at FF (222.1 ps), from the clock tree stage's report.

.. code-block:: text

   edge    count  corner       min       max      mean  off mean
   west      373  slow       362.1     379.7     373.2      13.9
   north      19  slow       361.9     371.9     364.0      14.2
   east      555  slow       353.3     391.4     381.8      22.8
   south      50  slow       365.3     375.1     372.1      10.8
   registers' mean at slow: 376.1 ps

Global route
============

The global route closed with no overflow after 6 extra iterations. Its use
of each layer against the reduced capacity is given below; M2 demand fell
from 214,445 (run 09) to 77,296.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              126839         77296           60.94%
   M3              395967        255448           64.51%
   M4              618823        259191           41.88%
   M5              620073        330253           53.26%
   M6              511453        159458           31.18%
   M7              527065        132480           25.14%
   [INFO GRT-0018] Total wirelength: 826933 um

.. image:: 11-groute.png
   :width: 280

Detailed route
==============

The router ran at 12 threads to the end, in 1 h 28 min and at most 29.4 GB,
and left no violation. Its passes are listed below.

.. table:: Router passes, run 11

   ====  ===========  ==========
   pass  violations   time (min)
   ====  ===========  ==========
   0     20,681       22.6
   1     2,814        32.3
   2     2,299        19.8
   3     90           10.1
   4     3            3.0
   5     3            0.1
   6     0            0.3
   ====  ===========  ==========

The first build of this route, in an earlier session with other work
beside it, took 3 h 20 min at the same thread count and gave the same
violation count after every pass and the same 699,582 um of wire. Run 09's
first pass at 8 threads took 51 minutes and left 24,894 violations, so the
layer reserves of run 10 cut the first pass's violations by 17% and its time
by more than half. The routed database has 699,582 um of wire (M2 49,489,
M3 150,048, M4 147,467, M5 182,089, M6 92,001, M7 78,486) and 704,201 vias.

Sign-off's routing check, run on the routed database alone (``signoff run
--only routing -D stage=route``), found no open, no short and no rule
violation; its only failure was the pending row of run 09, which had
nothing left to hold.

Timed on its extraction, the routed database gives the following.

.. code-block:: text

   route: setup slow worst     -5.1 ps  total       -8.7 ps
   route: hold  slow worst     19.6 ps  total        0.0 ps
   route: hold  fast worst      1.8 ps  total        0.0 ps

The worst setup paths run from ``u_front.flush_tag_q[1]`` to
``u_front.flush_kill_pos[8]`` and ``[10]``; run 09's worst path, from
``flush_tag_q[0]`` to the tracker's ``cur_vtype``, now has +15.4 ps.


ECO
===

The ECO stage ran four times on this route. Each version was judged by
sign-off or by sign-off's checks on its output, and each fault found was
fixed at its cause before the next.

.. table:: ECO versions on run 11's route

   =======  =====================================  =========================================
   version  what it did                            what sign-off found
   =======  =====================================  =========================================
   1        extraction in the stage, flavour       25 nets open (no wire), 5,524 corner
            swaps with the global router opened    spacing and 20 end-of-line markers on M2
            incrementally                          to M7 among others, 19,119 DRC markers in
                                                   6 rules (18,387 of them V1 enclosure by
                                                   M2), 9 pieces of M2 wire missing from the
                                                   GDS, hold -3.1 ps at FF, clock slew
                                                   61.1 ps at TT on three flops
   2        swaps in the database, global router   LVS run on its own: no open; the nine
            left closed, wires compared after      pieces still missing, and none once
                                                   ``def_paths.py`` split their chains
   3        and a clock slew round before the      three flops' clock slew 59.5 ps at TT in a
            timing rounds                          TT timing session on the database
   4        the route stage's SPEF read instead    (the whole sign-off run below)
            of extracting in the stage
   =======  =====================================  =========================================

Three causes lay in the first version:

* Opened incrementally, the global router took each swapped cell's nets as
  changed and destroyed their detailed wires when it was closed. The stage
  now swaps masters in the database (``dbInst swapMaster``), and stops if
  any net's wire differs afterwards (``flow/wires.tcl``; ``make
  test-eco-wires`` destroys one wire of the routed database and sees it
  named).
* ``extract_parasitics`` reorders the wires of the database that it reads,
  which drops the router's patches and gives short end segments the full
  end extension. The database that the stage wrote then broke corner and
  end-of-line spacing in over 5,500 places, while sign-off's routing check
  passed the routed database. The stage now reads the SPEF that the route
  stage writes after saving its database, and extracts nothing.
* The reordered wires ended some chains with a 3 nm segment that carried an
  extension of 0. KLayout streams a chain as one path with one end
  extension, so the 6 nm before such an end was left out of the GDS at nine
  scan flop pins. ``flow/def_paths.py`` now splits such a chain before its
  last segment ahead of streaming. The database of version 4 keeps the
  router's wires and patches, and has no such chain.

The clock slew limit of 60 ps at TT is not timed in the flow, which has SS
and FF only. One leaf of a tracker version's gated clock, driven by an LVT
BUFx12, reached 66.3 ps at SS and 61.1 ps at TT at three flops. The stage
now gives the driver of every clock net with a register clock pin over 60
ps at SS the next faster flavour, before its hold and setup rounds; the
leaf's driver became SLVT, and a TT session on the database read 59.5 ps.

Version 4 made one clock slew swap, two hold swaps and three setup swaps,
and left every wire as routed.

.. code-block:: text

   eco: clock slew round, 1 clock nets over 60.0 ps at SS, 1 swaps
   eco: worst register clock slew at SS 63.4 ps
   eco: hold round, 2 endpoints under 3.0 ps, 2 swaps
   eco: setup round, 2 endpoints under 5.0 ps, 2 swaps
   eco: setup round, 1 endpoints under 5.0 ps, 1 swaps
   eco: 62530 routed nets, wires unchanged
   eco: setup slow worst      7.5 ps  total        0.0 ps
   eco: hold  slow worst     21.1 ps  total        0.0 ps
   eco: hold  fast worst      3.5 ps  total        0.0 ps


Final database
==============

The final stage filled the rows and wrote the DEF, the netlist and the GDS
from version 4's database. The project's own checks passed on it
(``make checks-final``): ``check_floorplan`` (starting utilization 45.97%,
keep-out empty of cells, power shapes and signal shapes, 16 chains covering
all 9,084 flops, SLVT 9,760 of 61,018 cells or 16.0%), the scan shift
simulation of ``final.v``, the dequeue stages (4 cycles from every bank),
the four-state simulation, the per-bank table, the IR tables and the ECO
wire comparison.

.. image:: 11-final.png
   :width: 280

Sign-off
========

The whole ``signoff run`` of version 4's final database (``make signoff
SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` at commit cf808a3) passed every
check, and failed only on
the pending rows of run 09, under which nothing failed any more. It
recorded its figures in ``runs/signoff.csv``. The pending list was then
emptied, and the release run (``make signoff SIGNOFF_JOBS=14
SIGNOFF_ARGS=--release``) followed. It gave SIGNOFF PASS, with 30 checks
passed and frozen, antenna, levels and faults not applicable, and its record
check found the 48 main figures within their bounds (``doc/release-1.0.rst``).

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 244 s
         fail pending/shorts: nothing fails under the pending row vdu:lvs:shorts: remove the row
   FAIL  slack        36 of 39 items passed, 358 s
         fail pending/setup/func/SS: nothing fails under the pending row vdu:slack:setup/func/SS: remove the row
   FAIL  drc          3 of 4 items passed, 778 s
         fail pending/*: nothing fails under the pending row vdu:drc:*: remove the row
   FAIL  ir           2 of 4 items passed, 959 s
   FAIL  routing      5 of 6 items passed, 962 s
   SIGNOFF FAIL vdu (not signed off): 23 passed; failed: routing, ir, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures, run 11 against run 09

   ==================================  =====================  =====================
   figure                              run 09                 run 11
   ==================================  =====================  =====================
   setup slack, func SS                -6.0 ps (3 endpoints)  +7.5 ps
   hold slack, func FF                 -3.2 ps (6 endpoints)  +3.5 ps
   hold slack, func SS / TT            not kept               +21.1 / +9.2 ps
   setup slack, shift SS               +4,592.6 ps            +4,637.7 ps
   port skew                           25.6 ps                34.2 ps (at most 62.5)
   clock latency at SS                 381.3 ps               365.1 ps
   clock slew at TT                    57.2 ps                59.5 ps (at most 60)
   router markers                      17,953, 1,843 shorts   0
   DRC markers in judged rules         213 in 14 rules        0 (60 of 300 windows)
   LVS                                 1,025 shorts           clean
   power (workload window)             132.3 mW               132.2 mW
   macro power in the analysis         111.2 mW               111.2 mW
   IR drop VDD / VSS                   10.8% / 28.9%          1.37% / 1.32%
   placed cells                        61,198                 61,018
   utilization                         49.3%                  49.2%
   wire                                711,961 um             699,582 um
   ==================================  =====================  =====================

In the ECO stage's reports the worst setup path at SS runs from
``u_front.flush_tag_q[1]`` to ``u_front.flush_kill_pos[8]`` (+7.5 ps), and
the worst hold path at FF from the input stage's ``slot_record[57]`` to
entry 3's word 187 (+3.5 ps). The stage's worst slacks equal sign-off's to
0.1 ps.


IR drop
=======

The grid of specification section 9 takes the worst drop from 68 and 182 mV
(run 09) to 8.6 mV on VDD and 8.3 mV on VSS, 1.37% and 1.32% of 0.63 V, with
the same 111.2 mW of macro power in the analysis. VSS now drops as VDD
does in every tile. The old grid's VSS feed points lay at y = 50, 100 and
150 um, between the macro rows, and its M8 and M9 straps were 1.6 um wide at
a 25 um pitch; which of these made VSS drop 2.5 to 3 times as much as VDD
was not isolated before the grid was replaced.

.. table:: Worst static drop per tile at 0.63 V (generated by scripts/ir_tiles.py)

   =============  ====  ========  ========  ========  ========  ========  ========  ========  ========
   band           rail      0 um     18 um     35 um     53 um     71 um     88 um    106 um    124 um
   =============  ====  ========  ========  ========  ========  ========  ========  ========  ========
   north row      VDD     5.1 mV    6.6 mV    7.0 mV    3.0 mV    2.4 mV    5.1 mV    4.1 mV    8.0 mV
   north row      VSS     8.3 mV    4.3 mV    5.4 mV    2.8 mV    2.3 mV    5.8 mV    6.3 mV    4.0 mV
   middle band    VDD     6.0 mV    4.4 mV    6.3 mV    6.3 mV    3.1 mV    2.6 mV    5.2 mV    7.4 mV
   middle band    VSS     8.1 mV    4.5 mV    6.8 mV    6.5 mV    2.6 mV    2.5 mV    5.3 mV    6.4 mV
   south row      VDD     3.5 mV    7.1 mV    6.5 mV    3.1 mV    2.7 mV    5.6 mV    4.7 mV    8.6 mV
   south row      VSS     8.0 mV    4.2 mV    4.9 mV    2.6 mV    2.5 mV    5.1 mV    6.2 mV    3.0 mV
   =============  ====  ========  ========  ========  ========  ========  ========  ========  ========

``make ir-layers`` splits each tile's worst drop by layer. Averaged over
the 24 tiles of each rail, M8 carries the largest share (1.42 mV on VDD,
1.26 mV on VSS), then M4, the macros' pin layer (1.25 and 1.10 mV), then
the rails on M1 to M3 (0.71 and 0.80 mV) and M9 (0.61 and 0.76 mV). The
largest single step is 5.7 mV on M8 in the south row's east tile on VDD.
The full table is written to ``build/ir_tiles/ir_layers.rst``.


Read-path slack by bank
=======================

``make bank-slack-final`` read the sign-off SPEFs of both corners. Every
bank's read paths meet, and bank 4, the farthest from the ``uop_data``
output registers at 213.5 um, has 22.5 ps of address hold at FF, the least
of any bank.

.. code-block:: text

   bank  distance (um)  address setup (ps)  address hold (ps)  enable setup (ps)  enable hold (ps)  data setup (ps)  data hold (ps)  farthest
      0          191.7               787.8               27.0              506.7              80.2            846.2           130.0
      1          164.8               852.2               29.4              537.0              66.9            849.5           117.0
      2          106.4               783.4               28.4              603.5              35.7            889.4           109.6
      3           79.6               795.7               30.4              527.5              70.1            888.6           108.8
      4          213.5               828.3               22.5              487.9              85.2            779.2           150.5       yes
      5          186.6               873.9               33.0              535.4              72.8            776.2           144.6
      6          128.2               879.6               33.0              594.5              47.9            827.7           126.6
      7          101.3               862.8               37.3              614.5              64.2            840.1           122.4


Not done
========

* The cause of the old grid's weak VSS was not isolated; the new grid has
  no such difference.
* DRC ran on 60 of the die's 300 windows in each draw. Besides sign-off's
  default draw, four more (``signoff run --only drc --seed 2`` to ``5``) found
  no marker; draws may overlap, and which windows they covered was not
  tallied, so part of the die may still be unchecked.
* The clock slew at TT is within 0.5 ps of its limit on three flops of one
  gated leaf, and the flow does not time TT. A change to the clock tree
  that lengthens that leaf would need the TT session again.
* The route was not repeated at another thread count.

