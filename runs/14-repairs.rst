.. ==========================================================================
.. 14-repairs.rst  Release 1.2 layout with the release 1.1 repairs
.. ==========================================================================

=========================================================
Run 14: release 1.2, a new layout at the frozen outline
=========================================================

Release 1.2 is release 1.1's function with four repairs, laid out once as a
new run of the whole flow (``make signoff``) at the outline, macro rows, pin
order and power grid that the scripts have fixed since the RTL freeze. ECO
1's RTL, model, bench and interface patches are applied in the tree, so
``rtl/`` holds release 1.1's function and the repairs. The ECO 1 and spare
stages in ``eco/`` are not part of this layout and run at commit c0db28b.

Repairs
=======

Three repairs are in the RTL and the reference model, each with a bench
test that fails on release 1.1's RTL (commit c00c4ee) and passes on
release 1.2's. The fourth is in the constraints.

.. table:: Repairs of release 1.2

   ===  ======================================  ================================================  ==========================
   no.  fault in release 1.1                    cause and repair                                  bench test
   ===  ======================================  ================================================  ==========================
   1    the six conversions between 16-bit      the OPF W, N and WR classes were legal only at    ``convert``
        integers and FP32 decode as illegal     SEW 32; the six forms are classes of their own
        at SEW 16                               (WX and NX in ``vdu_predecode``), legal at SEW
                                                16 and 32 with the W and N rules
   2    after a flush that follows a full       the report pointer had wrapped onto the head,     ``ring_flush``
        version ring, no ``csr_`` report        which is live, reported and never younger, so
        comes again and a drain completes       it stayed while ``cur`` rolled back; a flush now
        early                                   moves it whenever nothing is owed
   3    a flush or retire on ``rob_`` while     ``flush_valid_q`` and ``retire_valid_q`` were     ``reset_rob``
        the units are in reset is taken         not masked; both are now dropped after their
                                                port registers while the indication is high
   4    ``scan_en`` is timed in no mode         the shift SDC held it at 1 by case analysis; it   (timing, below)
                                                is now an input with the 5 ns budget in
                                                ``shift`` at SS and FF
   ===  ======================================  ================================================  ==========================

For repair 2 the other pointers that share a ring with valid bits were read
for the same confusion of a full and an empty state: the tracker's head and
current version, the in-flight table's head and tail, which use valid bits,
and the queue positions, which carry a wrap bit. The input, history and
cracker queues keep counts. Only the report pointer had it.

The bench tests
===============

``+test=illegal,convert``, ``+test=versions,ring_flush`` and
``+test=reset,reset_rob`` are three of the bench's 12 runs. With the bench
of release 1.2 and the RTL of commit c00c4ee (release 1.1's function),
``signoff run --only bench`` failed 5 of its 15 items, among them the three
new tests:

.. code-block:: text

   fail run/test=versions,ring_flush: ERROR cycle 7227: no csr_ report of tag 0c within 7 cycles
   fail run/test=reset,reset_rob,seed=1: ERROR cycle 1381: micro-op or marker while the block is in reset (reset in cycle 1376)
   fail run/test=illegal,convert,seed=1: ERROR cycle 7851: micro-op mismatch

The other two, ``random`` and ``reads``, drew one of the six conversions at
SEW 16. On release 1.2's RTL the bench passed all 15 items, with 968 of 968
lines and 413 of 413 branches covered. The retire half of ``reset_rob``
cannot fail on release 1.1's RTL, because a retire during the reset finds
nothing to act on there.

Layout
======

Synthesis gave 55,486 standard cells and the 20 macros (release 1.0:
55,753 standard cells); Yosys's statistics count the macros too, as 55,506
cells. The flow then ran
unchanged, at 8 threads and the router at 12, with other work beside it.
The global route closed with no overflow (M2 60.3%, M3 63.3% of the
reduced capacity) and 816,213 um of wire, at setup +1.0 ps at SS and hold
+0.9 ps at FF after repair.

.. table:: Router passes, run 14

   ====  ===========
   pass  violations
   ====  ===========
   0     15,133
   1     2,762
   2     2,104
   3     112
   4     10
   5     0
   ====  ===========

The router took 2 h 49 min and at most 29.8 GB, and left 692,401 um of
wire (M2 49,323, M3 148,215, M4 149,333, M5 182,979, M6 85,749, M7 76,798)
and 701,429 vias. On the route stage's extraction:

.. code-block:: text

   route: setup slow worst     21.8 ps  total        0.0 ps
   route: hold  slow worst     19.3 ps  total        0.0 ps
   route: hold  fast worst     -2.0 ps  total       -3.5 ps
   eco: hold round, 7 endpoints under 3.0 ps, 7 swaps
   eco: 62836 routed nets, wires unchanged
   eco: setup slow worst     21.8 ps  total        0.0 ps
   eco: hold  fast worst      3.3 ps  total        0.0 ps

The ECO stage's seven flavour swaps cleared hold, and its wire comparison
found every net's wire unchanged. The chains hold 9,082 flip-flops, two
fewer than release 1.1. Which two registers synthesis no longer keeps was
not traced.
The abstract's pins and outline equal release 1.1's (``views/eco1/vdu.lef``).

.. image:: 14-final.png
   :width: 280

Sign-off
========

``make signoff SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` ran the whole
``signoff run`` of ``signoff/vdu.toml`` on run 14's final database and the
project's own checks (``checks-final``), which all passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1578 s
   PASS  faults       1 of 1 items passed, 2133 s
   N/A   record       46 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdu: 30 passed; not applicable: frozen, antenna, levels, record

.. table:: Sign-off figures, run 14

   ==================================  ============================
   figure                              value
   ==================================  ============================
   setup slack, SS (func)              +21.8 ps
   setup slack, SS (shift)             +2,893.7 ps
   hold slack, FF (func and shift)     +3.3 ps
   port skew, shift at SS              46.1 ps (limit 500 ps)
   port skew, func at SS               36.9 ps (limit 62.5 ps)
   clock slew at TT                    43.5 ps (limit 60 ps)
   clock latency at SS                 356.2 ps
   IR drop VDD, VSS                    1.37% (8.65 mV), 1.32% (8.31 mV)
   power in the workload window        132.3 mW
   placed cells                        61,324
   wire                                692,401 um
   mutants killed, all and control     93.3%, 100%
   ==================================  ============================

Release run
===========

The build folder of run 14 was not kept, so the flow was run again from an
empty folder at commit 8423999, whose flow, constraints and RTL equal
run 14's (``make final``, then ``make -j4 views``). Synthesis gave the same
55,486 standard cells, the global route the same 816,213 um, and the
router the same passes (15,133, 2,762, 2,104, 112, 10 and 0 violations at
the end of each) and 692,401 um of wire in 1 h 7 min. The rebuilt
abstract and four timing models equal the committed ones byte for byte.

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` then ran the whole
``signoff run`` with the release bars on that database, and the project's
own checks, in 49 minutes:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  faults       1 of 1 items passed, 669 s
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS vdu: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of the first run where that run kept them; the
port skew in ``func`` and the VSS drop in the table above are this run's.
``checks-final`` passed: the
floorplan check (45.92% starting utilization, SLVT 8,994 of 61,324 cells,
14.7%), four-state reset, scan shift on ``final.v``, dequeue stages, bank
slack, the drop tiles and layers and the ECO wire faults. The fault cases
of the abstract, view SDC and timing-model checks (``make test-abstract
test-views-sdc test-timing-model``) ran on the rebuilt views, and each
damaged copy failed its check.

DRC draws
=========

Sign-off's deck runs on 60 of the die's 300 windows of 9.414 x 9.801 um in
each draw. Besides the release run's own draw, ``signoff run
signoff/vdu.toml --only drc --seed N`` ran with seeds 2 to 17 on the
rebuilt database. ``scripts/drc_windows.py``'s window placement, applied
to each draw's ``window*.gds``, puts the union of the 17 draws at 245
distinct windows (``make drc-windows``). No draw found a marker in the
judged rules. The union grew by 60, 42, 29, 27 and 17 windows over the first five draws and
by 0 to 4 over the last four, so further seeds were not run. The 55
windows that no draw reached, counted in columns and rows of the 15 x 20
grid from the south-west, lie mostly along the die's edges, and two,
(8,9) and (9,9), hold the monitor keep-out. They were not checked:

.. code-block:: text

   (0,0) (0,1) (0,2) (0,3) (0,17) (0,18) (0,19) (1,2) (1,19) (2,0) (2,1)
   (2,2) (2,17) (2,18) (3,0) (3,1) (3,2) (3,18) (3,19) (4,19) (5,0) (5,1)
   (5,10) (5,18) (5,19) (8,9) (9,0) (9,1) (9,2) (9,9) (9,19) (10,0) (10,19)
   (11,1) (11,2) (11,17) (11,18) (11,19) (12,0) (12,17) (12,18) (12,19)
   (13,10) (13,19) (14,0) (14,1) (14,2) (14,3) (14,11) (14,12) (14,15)
   (14,16) (14,17) (14,18) (14,19)

