.. ==========================================================================
.. release-1.2.rst  Release 1.2 of the VDU block
.. ==========================================================================

==========================
VDU vector decode unit 1.2
==========================

1 Release
=========

Release 1.2 is release 1.1's function with four repairs, laid out once as
a new run of the whole flow (run 14, commit 9753a68) at the outline, macro
rows, pin order and power grid that the flow has fixed since the RTL
freeze. ``make signoff`` builds it from ``rtl/`` and runs
``signoff/vdu.toml``. ECO 1's change is part of ``rtl/``, ``model/``,
``tb/`` and the interface specification, so releases 1.0 and 1.1 are
rebuilt at commit c0db28b (``make signoff`` and ``make signoff-eco1``).

2 Changes
=========

The repairs are listed below. Each of the first three has a bench test
that fails on release 1.1's RTL and passes on release 1.2's.

.. table:: Changes from release 1.1

   ===  ==========================================================  ==================================
   no.  change                                                      interface specification
   ===  ==========================================================  ==================================
   1    ``vfwcvt.f.xu.v``, ``vfwcvt.f.x.v``, ``vfncvt.xu.f.w``,     section 4.3
        ``vfncvt.x.f.w``, ``vfncvt.rtz.xu.f.w`` and
        ``vfncvt.rtz.x.f.w`` are legal at SEW 16 as well as 32,
        with the W and N rules (bench test ``convert``)
   2    a flush that follows a full ring of 32 live and reported    sections 3.2 and 8
        versions no longer stops every later ``csr_`` report, and
        a drain waits for those reports (bench test
        ``ring_flush``)
   3    ``rob_flush_valid`` and ``rob_retire_valid`` are ignored    section 10
        while the reset indication is high (bench test
        ``reset_rob``)
   4    ``scan_en`` is timed in ``shift`` with its 5 ns budget at   integration notes, section 5
        SS and FF, in the sign-off and hand-off SDCs
   ===  ==========================================================  ==================================

The interface specification also states rules that the block already kept
and that it left to be inferred, among them the cycle counts of the drain
pulse, of decode after a flush and of ``csr_`` reports.

3 Views
=======

``make views`` writes the views of run 14's final database into
``build/vdu/views/``. The abstract and the timing models are committed in
``views/`` and equal the built ones byte for byte (sign-off's rebuilt
check, and ``cmp`` after the rebuild of run 14 from commit 8423999's
files). The SHA-256 checksums of the built files follow. KLayout writes
the time of streaming into the GDS header, and OpenROAD the time of
writing into the ``*DATE`` line of each SPEF header, so a rebuilt GDS or
SPEF has the same content and another checksum.

.. table:: Views and checksums, run 14

   =====================  ================================================================
   file                   SHA-256
   =====================  ================================================================
   ``vdu.gds``            be0a81f315fee71460151e60eecda967beb634d57b64b5bcd0f6a19827e1375b
   ``vdu.v``              561348f171eb78f45300756ec0b58b6ab3d8f0de2ac110209e93b723a77ef714
   ``vdu_SS.spef``        b29b8b1afbed311bec2c5821561ae32af108ab62fda74a0382b6a7dbcad2aaf6
   ``vdu_FF.spef``        b29b8b1afbed311bec2c5821561ae32af108ab62fda74a0382b6a7dbcad2aaf6
   ``vdu_func.sdc``       ad328659c600f0df9788d76bc7913e2803a3dce1b6d567be436c6c7ddc4297fb
   ``vdu_shift.sdc``      58b85cfee908a1baf1167920091d65e9052312f8d17463a17d9f5de84ba9e616
   ``vdu.lef``            d9983ba13b7ca058afafc14814435a4f0833465cb386fdc0efddcb315ebede57
   ``vdu_func_SS.lib``    b1c2bbf927fcf96dc40669bdaa28ee6eb929f0e18a6bfbdd2462b0de3537ede8
   ``vdu_func_FF.lib``    1cf975106e1588fa079fcb2bcad328ccd2d385a46c8331af944c3f612fc57a17
   ``vdu_shift_SS.lib``   83b62fdff69df2b1351905528135bd23702d0cfa5ad2a958a561d9f3757fcdf4
   ``vdu_shift_FF.lib``   839a3f74f8b2f9a4eff89f35625f7588fbc9daa5e88c2d3d6b95bacd18780ef9
   =====================  ================================================================

4 Sign-off
==========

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

5 Release run
=============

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

6 DRC draws
===========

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


7 Open items
============

``signoff/pending`` is empty. The block accepts 36 reserved-encoding forms
(``doc/reserved_forms.rst``), whose RVV 1.0 section numbers were not
checked against the standard's text; it carries no spare cells; and the
limits in section 11 of the integration notes stand: typical-only macro
timing and no macro GDS, the macro power that the drop analysis rests on,
the DRC windows that no draw reached, and no device-level LVS.
