.. ==========================================================================
.. release-1.0.rst  Release 1.0 of the VDU block
.. ==========================================================================

==========================
VDU vector decode unit 1.0
==========================

1 Release
=========

Release 1.0 is the layout of run 11, built from commit cf808a3 (RTL frozen
at commit 044e047) at the frozen outline, die 141.210 x 196.020 um. The
committed views in ``views/`` are those of commit 0f84b22, and the
sign-off record in ``runs/signoff.csv`` is that of commit 8bdd8c7. The run
is described in ``runs/11-closure.rst``.

The build folder started empty for this run, and every stage ran from the
committed scripts: ``make groute`` and ``make signoff`` rebuilt synthesis,
the layout stages, the route, the final database and the GDS. The ECO
database alone was made by running ``flow/eco.tcl`` as the eco stage runs it,
on the same routed database, into a scratch folder, and copied into the
build folder, since a sign-off run was then reading the build folder's
final database. The figures below are that build's.

At that commit ``make signoff`` did not build the views that the
configuration's ``[[rebuilt]]`` entries compare, and the release run read
views that ``make views`` had written into the same build folder. From a
clean checkout the same command then fails on ``rebuilt`` alone, with no
``build/vdu/views/vdu.lef``. ``make signoff`` now builds the views first,
so a clean checkout gives the verdict of section 2. With the rewritten
views of section 3, ``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release``
at commit 65cfa69 gave SIGNOFF PASS again (30 checks passed, rebuilt 5 of
5, record 48 of 48) and every own check passed; that run used the build
folder of run 11, not a clean checkout. On these machines the
router takes 1 h 28 min to 3 h 20 min at 12 threads for the same wires, and
a whole rebuild with ``make signoff SIGNOFF_JOBS=14`` about five hours.

2 Sign-off
==========

Two whole ``signoff run`` passes were made on the final database:

* ``make signoff SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` passed every check
  and failed only on the rows of ``signoff/pending`` left from run 09, under
  which nothing failed any more (SIGNOFF FAIL, 23 checks passed, 5 failed
  on those rows alone). It wrote the record.
* With the pending list emptied, ``make signoff SIGNOFF_JOBS=14
  SIGNOFF_ARGS=--release`` applied the release bars and compared the
  figures with the record. It gave SIGNOFF PASS: 30 checks passed, among
  them rebuilt (the committed views equal the built ones) and record (48
  figures within their bounds of the record), and frozen, antenna, levels
  and faults were not applicable. No release bar failed.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 264 s
   PASS  slack        36 of 36 items passed, 623 s
   PASS  drc          3 of 3 items passed, 743 s
   PASS  ir           2 of 2 items passed, 947 s
   PASS  routing      5 of 5 items passed, 976 s
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS vdu: 30 passed; not applicable: frozen, antenna, levels, faults

.. table:: Sign-off figures, release 1.0

   ==================================  ==========================================
   figure                              value
   ==================================  ==========================================
   setup slack, SS (func, shift)       +7.5 ps, +4,637.7 ps
   hold slack, FF (func and shift)     +3.5 ps
   hold slack, SS / TT                 +21.1 / +9.2 ps
   port skew                           34.2 ps (at most 62.5)
   clock latency at SS                 365.1 ps
   clock slew at TT                    59.5 ps (at most 60)
   router markers, opens, shorts       0
   DRC markers in judged rules         0, in 60 of the die's 300 windows
   LVS                                 clean (metal and vias traced to the cells'
                                       pins; the kit has no LVS deck)
   IR drop VDD / VSS                   1.37% / 1.32% (at most 3%)
   power in the workload window        132.2 mW, 111.2 mW of it in the macros
   placed cells                        61,018, of them 16.0% SLVT
   design area                         12,915 um2, 49.2% of the core
   wire                                699,582 um, 704,201 vias
   coverage                            100% of lines and branches
   mutants killed                      93.3%, 100% in control logic
   bench throughput                    2 instructions and 4 micro-ops per cycle
   ==================================  ==========================================

3 Views
=======

``make views`` writes the views into ``build/vdu/views/``. The abstract and
the timing models are committed in ``views/`` and equal the built ones
(sign-off's rebuilt check). The SHA-256 checksums of the built files
follow. KLayout writes the time of streaming into the GDS header, and
OpenROAD the time of writing into the ``*DATE`` line of each SPEF header, so
a rebuilt GDS or SPEF has the same content and another checksum.

.. table:: Views and checksums

   =====================  ================================================================
   file                   SHA-256
   =====================  ================================================================
   ``vdu.gds``            fcf9146f7bbf692be0a428613a77329840ee3720f1fdd3f0be4c9ab933becc32
   ``vdu.v``              c9f4f2024a69961307fe12fffb29b354df723495da7a320fcde73f353fbdaba3
   ``vdu_SS.spef``        6787d8d7df89991ac5e5864ef957e45895829100578b0c0bbb7194495f2d8cde
   ``vdu_FF.spef``        6787d8d7df89991ac5e5864ef957e45895829100578b0c0bbb7194495f2d8cde
   ``vdu_func.sdc``       122d1f80afbf0f7d89ce38dc404c4103064f2a6ad86c97ad3bedc7680117684f
   ``vdu_shift.sdc``      20cd93dfc5fec9d7194b71272057482258d405ec30cbd03127a1f6f3b631cd8c
   ``vdu.lef``            d9983ba13b7ca058afafc14814435a4f0833465cb386fdc0efddcb315ebede57
   ``vdu_func_SS.lib``    255a8e40cc859440798624758efccacb7fd3066fb86e22d06bbd4448eb8eb2a0
   ``vdu_func_FF.lib``    2a4f6f011b7615a7a4c0ead8aec4359a68a614af7266de5f0d45acf66e43f24d
   ``vdu_shift_SS.lib``   97c2f2a6dd1de260b5f739311dedd37b9eb9510381b3256c3f078cb9d5fb4975
   ``vdu_shift_FF.lib``   7550eff860f8e2d8e47b8aff4abc0095b1eee7fec8df7db2b2b7e82c31b31c28
   =====================  ================================================================

The hand-off SDCs and the timing models were rewritten after the release,
on the same final database, at commit ae85974: each SDC now holds resolved
plain commands with one budget reference register, and each model's
clock-to-output tables are timed flat at 0.5 to 20 fF (integration notes,
section 9). The abstract, netlist, GDS and SPEF did not change. The
rewritten files, committed and rebuilt alike, have these checksums.

.. table:: Views rewritten at commit ae85974

   =====================  ================================================================
   file                   SHA-256
   =====================  ================================================================
   ``vdu_func.sdc``       945d65446164b62b52d995b36f19810475cd8fe20bc9cde835dbb393ed217664
   ``vdu_shift.sdc``      9518e3d4f838dc2a1cd690459f559125a40976b8398ce21a353980a172606da2
   ``vdu_func_SS.lib``    4bfd9fbae1ee20b1d4a50302d62ddabe54ecac39cf8de3ab0c3ea28b4e3fb0a9
   ``vdu_func_FF.lib``    fac6061fa9d0f007830b82ff418089e06747c6048afb4267d3ac871fb6fc6297
   ``vdu_shift_SS.lib``   a2d0f167b8a8f0124cd0b0cc6f8515f48afde50a5f85d99304fdaa8405dd48fd
   ``vdu_shift_FF.lib``   2465ef913b0caea14dd98cd5df841f54fe5a3ba28e61e8f6cccdf7f49f01ffe0
   =====================  ================================================================

The pin order of each edge is the committed table ``flow/pin_order.txt``,
which the pin stage reads and ``check_abstract.tcl`` compares with the
abstract. The view checks passed on these files: ``check_abstract.tcl``
(1,027 signal pins in the table's order, keep-out open on M1 to M5) and
``check_timing_model.tcl`` (every port group within 2 ps of flat timing in
both modes at SS and FF); each fails on its damaged inputs (``make
test-abstract test-timing-model``).

4 Open items
============

``signoff/pending`` is empty. The limits that integration should know are
listed in section 11 of the integration notes: the macros' typical-only
timing views and missing GDS, the macro power that the drop analysis rests
on, the clock slew 0.5 ps under its limit on one gated leaf, and DRC on
sampled windows: 60 of the 300 in each of five draws (the default and
``--seed 2`` to ``5``, which may overlap), none with a marker.

5 Changes since the first full pass
===================================

Run 09 was the first run to GDS and through a whole sign-off run (SIGNOFF
FAIL: routing, LVS, DRC, slack and IR). Since then:

* The pin stage places every port from the committed pin order table.
* Global route holds back more of M2 and M3 for pin access; the router's
  first pass left 20,681 violations against 24,894, and the router ran to
  the end with none, in 1 h 28 min at 12 threads (up to 3 h 20 min for the
  same wires in later rebuilds on these machines).
* The power grid has 2 um M8 and M9 straps, an own M5 to M7 stack over every
  macro, and bumps read as 16 um pads over both macro rows (specification
  section 9): the IR drop fell from 10.8% and 28.9% to 1.37% and 1.32%.
* A scan chain whose last flop drives logic through shared buffers gets
  its own ``scan_out`` buffer.
* The ECO stage swaps threshold flavours on the routed database without
  touching a wire: clock slew, then hold at FF, then setup at SS, on the
  route stage's extraction. It stops if any wire changed.
* The final stage streams the GDS from a DEF in which the router's short
  last segments stand as paths of their own.
* The hand-off views are built by ``make views``, checked against the
  database and flat timing, and the abstract and models committed.
* The bench reaches every line and branch; both surviving mutants are
  equivalent.
