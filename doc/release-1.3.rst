.. ==========================================================================
.. release-1.3.rst  Release 1.3 of the VDU block
.. ==========================================================================

==========================
VDU vector decode unit 1.3
==========================

1 Release
=========

Release 1.3 is release 1.2's function with one repair, laid out once as a
new run of the whole flow (run 15) at the outline, macro rows, pin order
and power grid that the flow has fixed since the RTL freeze. ``make
signoff`` builds it from ``rtl/`` and runs ``signoff/vdu.toml``. Release
1.2 is rebuilt at commit 9e402b5 by the same command.

2 Changes
=========

The repair is listed below. Five bench tests cover it, and all pass on
release 1.3's RTL. The first three fail on release 1.2's RTL; the other
two hold a retired instruction at every skid-buffer entry and in-flight
table index and were not run on release 1.2's RTL.

.. table:: Changes from release 1.2

   ===  ==========================================================  ==================================
   no.  change                                                      interface specification
   ===  ==========================================================  ==================================
   1    an instruction that retires before decode takes it is       section 7
        never dropped or killed by a later flush, and does not
        stop decode, however far the reorder buffer's tags have
        moved on since (bench tests ``retired_flush``,
        ``retired_stream``, ``retired_input``, ``retired_entry``
        and ``retired_pair``)
   ===  ==========================================================  ==================================

The flow's ECO stage gained a signal slew round, which swaps the driver of
every net with a pin over 310 ps at SS one threshold flavour faster. In
run 15 it made one flip-flop SLVT, at the end of scan chain 0, whose net
read 326.9 ps against the Liberty's 320 ps.

3 Views
=======

``make views`` writes the views of run 15's final database into
``build/vdu/views/``. The abstract and the timing models are committed in
``views/``, and sign-off's rebuilt check compares them with the built
ones. The abstract equals release 1.2's byte for byte. The SHA-256
checksums of the built files follow. The GDS header holds the time of
streaming and each SPEF header the time of writing, so a rebuilt GDS or
SPEF has the same content and another checksum.

.. table:: Views and checksums, run 15

   =====================  ================================================================
   file                   SHA-256
   =====================  ================================================================
   ``vdu.gds``            448f168924b04d46d81bc84cd24d771c3f784526da5a9a2bef3954bcf5536982
   ``vdu.v``              9f6c5c36012d701474a1c8396f8c2bf770e40da96ae5c7e442ac6735234cbcdc
   ``vdu_SS.spef``        bfa26479bad36d963f98e449e5e4e03417090d90db58ed0c96bd1b544323f744
   ``vdu_FF.spef``        bfa26479bad36d963f98e449e5e4e03417090d90db58ed0c96bd1b544323f744
   ``vdu_func.sdc``       51fccd8d00a973c8ddc147eaed349e0c9391a6c5f91750bc600229ae3ba1fb2d
   ``vdu_shift.sdc``      07a0c1937b36cc385bb5502ab6eac418914302e61071400df36831a7e8488122
   ``vdu.lef``            d9983ba13b7ca058afafc14814435a4f0833465cb386fdc0efddcb315ebede57
   ``vdu_func_SS.lib``    a3afbd855f3fe41dd354dfcaede2afdf297b0623ce1f0ee05dda08a95702442c
   ``vdu_func_FF.lib``    b61f5ae278f68b61000de1cb4723104e0da30c39f297474c0f4ac14cb88affcc
   ``vdu_shift_SS.lib``   ca5505b78ccd5b9c8c66fa96c86cee8aa3e90e3b0a1f2ef37f83d1bd0814978e
   ``vdu_shift_FF.lib``   e4e4fe1a1b788998698b07232b89b247dd99906ad8fd30e2c6c20560dabfa1ad
   =====================  ================================================================

The timing models differ from release 1.2's, so the core must time the
block again with release 1.3's models and SDCs. The hand-off SDCs name a
new budget reference register (integration notes, section 9.1).

4 Sign-off
==========

``make signoff SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record`` ran the whole
``signoff run`` of ``signoff/vdu.toml`` on run 15's final database and the
project's own checks (``checks-final``), which all passed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 819 s
   PASS  slack        36 of 36 items passed, 820 s
   PASS  faults       1 of 1 items passed, 1483 s
   N/A   record       46 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdu: 30 passed; not applicable: frozen, antenna, levels, record

.. table:: Sign-off figures, run 15

   ==================================  ============================
   figure                              value
   ==================================  ============================
   setup slack, SS (func)              +12.5 ps
   setup slack, SS (shift)             +2,792.7 ps
   hold slack, FF (func and shift)     +3.0 ps
   port skew, shift at SS              81.4 ps (limit 500 ps)
   port skew, func at SS               59.3 ps (limit 62.5 ps)
   clock slew at TT                    47.2 ps (limit 60 ps)
   clock latency at SS                 382.3 ps
   IR drop VDD, VSS                    1.37% (8.64 mV), 1.32% (8.33 mV)
   power in the workload window        132.7 mW
   placed cells                        63,084
   wire                                725,450 um
   mutants killed, all and control     86.7%, 100%
   ==================================  ============================

``checks-final`` passed: the floorplan check (46.21% starting utilization,
SLVT 9,783 of 63,084 cells, 15.5%), four-state reset, scan shift on
``final.v`` (16 chains of 572 or 573 flip-flops, 9,157 in all), dequeue
stages, bank slack, the drop tiles and layers and the ECO wire faults.
``make check-views`` passed on the built views, and the fault cases of the
abstract, view SDC and timing-model checks (``make test-abstract
test-views-sdc test-timing-model``) each failed the damaged copy.

5 Release run
=============

``signoff run signoff/vdu.toml -j 10 --release`` then ran on the same
database from a clean clone of commit cc3f7f1, whose RTL, flow,
constraints, views and record equal those of the run above, in 1 h 0 min:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  faults       1 of 1 items passed, 1410 s
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS vdu: 31 passed; not applicable: frozen, antenna, levels

Its figures equal the first run's. The own checks were not run again,
because the database had not changed since ``checks-final`` passed on it.

Commit becc4c3 then added the bench tests ``retired_entry`` and
``retired_pair`` for two mutants that both runs left alive (section 7).
``signoff run --only lock,design,bench,coverage,mutants,gatesim,faults``
ran on that bench and the same RTL, as given in section 6. The layout
and its checks do not depend on the bench.

6 Function checks with the added tests
======================================

``signoff run signoff/vdu.toml -j 4 --only
lock,design,bench,coverage,mutants,gatesim,faults`` ran on commit becc4c3.
Sign-off draws the same 30 mutants from the same RTL, and the two tests
caught the two that had survived in the new logic:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 3028 s
   PASS  coverage     3 of 3 items passed, 3031 s
   PASS  gatesim      24 of 24 items passed, 3785 s
   PASS  mutants      2 of 2 items passed, 3903 s

Mutants are now 28 of 30 caught in all (93.3%) and 20 of 20 in control
logic. The two survivors are release 1.2's equivalent ones, bit 124 of
the south row's read data and the cracker's free count reset to 6. The
``faults`` check of this run had not finished when these notes were
written. It passed on the previous bench in both whole runs, and added
tests can only make the damaged RTL fail more often.

Six more DRC draws (``signoff run --only drc --seed N`` with seeds 2 to
7) on run 15's database found no marker. ``make drc-windows`` stopped on
a window of seed 3 whose clip box does not lie on its grid, so the
windows that the draws reached were not counted.

7 Open items
============

``signoff/pending`` is empty. The block accepts 36 reserved-encoding forms
(``doc/reserved_forms.rst``), whose RVV 1.0 section numbers were not
checked against the standard's text, and it carries no spare cells. The
limits in section 11 of the integration notes stand: typical-only macro
timing and no macro GDS, the macro power that the drop analysis rests on,
no device-level LVS, and a hand-off SDC whose budget reference lies
14.3 ps before the registers' mean at SS. Seven DRC draws of 60 of the
300 windows each were made on this database, and the windows they reached
were not counted (section 6). The port skew in ``func`` is 59.3 ps
of the 62.5 ps allowed, and its cause was not traced. Sign-off's draw
mutated the marks of skid-buffer entry 2 and in-flight table entry 44
only; the tests that kill those mutants sweep every entry.
