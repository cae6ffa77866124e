.. ==========================================================================
.. release-1.1.rst  Release 1.1 of the VDU block
.. ==========================================================================

==========================
VDU vector decode unit 1.1
==========================

1 Release
=========

Release 1.1 is release 1.0 with ECO 1. RVV 1.0 reserves the vm=0 forms of
``vmv.x.s``, ``vfmv.f.s``, ``vmv.s.x``, ``vfmv.s.f`` and ``vcompress.vm``,
and release 1.0 decoded them as their unmasked forms. In release 1.1 each
of the five makes one micro-op with the illegal flag and allocates no
version, as every illegal instruction does. No other encoding changed.

The layout is release 1.0's final database (run 11, commit cf808a3) with
36 cells added in free sites and 66 nets routed, made by
``eco/eco1/layout.sh`` and streamed by ``flow/final.tcl`` (run 12, commit
29daa8c). No cell of release 1.0 moved and every other wire is release
1.0's. The RTL, reference model, bench and interface changes are the
patches in ``eco/eco1/``, which ``make eco1-src`` applies to a copy of the
release 1.0 sources, so ``rtl/``, ``tb/``, ``model/`` and the release 1.0
documents are unchanged and ``make signoff`` still builds and signs
release 1.0. ``make signoff-eco1`` rebuilds release 1.0's database if its
inputs changed, applies the ECO, builds its views and runs its sign-off and
the project's own checks. The run is described in ``runs/12-eco1.rst``.

2 Change
========

The interface of release 1.1 is ``doc/interface.rst`` with
``eco/eco1/doc.patch`` applied. Its OPM and OPF funct6 tables give funct6
0x10 class O with vs1 ``00000`` (V form) or vs2 ``00000`` (X and F forms)
only when vm is set, and OPMVV funct6 0x17 class V only when vm is set.
OPMVV funct6 0x10 with vs1 ``10000`` or ``10001`` (``vcpop.m``,
``vfirst.m``) stays legal with vm clear. Section 4.4 says that vm is
checked only where those tables require it set.

The bench drives each of the five encodings and eight neighbours that must
not change, with vm clear and set, in both slots, behind a vset in slot 0
of the same cycle under every vtype that the block accepts and under vill,
and before, across and after a flush. Run against release 1.0's RTL and its
final netlist, the new bench fails (``runs/12-eco1.rst``).

3 Sign-off
==========

``make signoff-eco1 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` ran the whole
``signoff run`` of ``signoff/vdu_eco1.toml`` on run 12's final database. It
includes the locked limits unchanged, freezes ports, pins, pin order,
outline, clock tree and placement against release 1.0's final database,
and holds the change to its own targets (36 cells added, none moved,
removed or resized, at most 66 nets rerouted).

It gave SIGNOFF PASS: 31 checks passed, among them frozen (no change in
any kept item), goals (the change's own targets), rebuilt (the committed
views equal the built ones), faults (the bench catches the vm check undone)
and equiv against the synthesis of the patched copy. Antenna and levels
were not applicable, and record was not compared, since this run wrote
release 1.1's 46 figures into ``runs/signoff.csv``. The project's own
checks passed on the ECO's database and netlist (``make eco1-checks``).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 692 s
   PASS  routing      5 of 5 items passed, 1237 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       1 of 1 items passed, 857 s
   N/A   record       46 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdu_eco1: 31 passed; not applicable: antenna, levels, record


With the record written, ``signoff run signoff/vdu_eco1.toml -j 8 --release``
applied the release bars and compared the figures with the record: SIGNOFF
PASS, 32 checks passed, record 48 of 48, antenna and levels not applicable.

.. code-block:: text

   PASS  faults       1 of 1 items passed, 866 s
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS vdu_eco1: 32 passed; not applicable: antenna, levels

.. table:: Sign-off figures, release 1.1 against release 1.0

   ==================================  ====================  ====================
   figure                              1.0 (run 11)          1.1 (run 12)
   ==================================  ====================  ====================
   setup slack, SS (func)              +7.5 ps               +7.5 ps
   hold slack, FF (func and shift)     +3.5 ps               +3.6 ps
   hold slack, SS / TT                 +21.1 / +9.2 ps       +21.4 / +9.5 ps
   port skew                           34.2 ps               34.2 ps
   clock latency at SS                 365.1 ps              365.1 ps
   clock slew at TT                    59.5 ps               59.5 ps
   router and DRC markers              0                     0
   IR drop VDD / VSS                   1.37% / 1.32%         1.37% / 1.32%
   power in the workload window        132.2 mW              132.2 mW
   placed cells                        61,018                61,054
   SLVT share                          16.0%                 16.0%
   wire, vias                          699,582 um, 704,201   699,809 um, 704,718
   coverage, lines and branches        100%, 100%            100%, 100%
   mutants killed, all and control     93.3%, 100%           96.7%, 100%
   ==================================  ====================  ====================

4 Views
=======

``make eco1-views`` writes the views into ``build/eco1/views/``, and the
abstract and the timing models are committed in ``views/eco1/``. The
abstract equals release 1.0's. The models' differences from release 1.0's
are given in section 9 of the integration notes. KLayout writes the time of
streaming into the GDS header, and OpenROAD the time of writing into each
SPEF's ``*DATE`` line, so a rebuilt GDS or SPEF has another checksum.

.. table:: Views of release 1.1 and checksums

   =====================  ================================================================
   file                   SHA-256
   =====================  ================================================================
   ``vdu.gds``            1ea6fedf1c15cc976cfb49cfe9dfaae069b4d9edca54ddf643a276abf65f3bbc
   ``vdu.v``              d7b31499ab38427eda0f8fa5a9a5002f23e44ce6b2a58186cd66946f938e8b7d
   ``vdu_SS.spef``        5d14aabdf5bc5f0e644874b1d63ec18532f0c7457d76f284219123a36eadde92
   ``vdu_FF.spef``        5d14aabdf5bc5f0e644874b1d63ec18532f0c7457d76f284219123a36eadde92
   ``vdu_func.sdc``       945d65446164b62b52d995b36f19810475cd8fe20bc9cde835dbb393ed217664
   ``vdu_shift.sdc``      9518e3d4f838dc2a1cd690459f559125a40976b8398ce21a353980a172606da2
   ``vdu.lef``            d9983ba13b7ca058afafc14814435a4f0833465cb386fdc0efddcb315ebede57
   ``vdu_func_SS.lib``    fd0583e45d40540e41e5cf08903752473cd6b92b07330ec589a6c65176ab9f82
   ``vdu_func_FF.lib``    64d3f57f738d9be505e66d284dd10053e1257f5aeb2d9136a139d1f227e6dfd0
   ``vdu_shift_SS.lib``   4982ac8831b3c042577f5955d8d2de62b423a5b632637b3715c4fe225001a61a
   ``vdu_shift_FF.lib``   30c2df10c8e6ac898b8499eba36baf04d11a1dba3c3c20009a9798843f60bb4b
   =====================  ================================================================

5 Open items
============

``signoff/pending`` is empty for both configurations. The items of release
1.0's open list stand for release 1.1 too: typical-only macro timing and no
macro GDS, the macro power that the drop analysis rests on, the clock slew
0.5 ps under its limit on one gated leaf, and DRC on 60 of the 300 windows
in each draw.

ECO 1 changed cells or wires in 11 of the 300 windows of 10 um
(``scripts/changed_area.tcl`` against release 1.0's final database).
Sign-off's own draw checked 3 of them, (1,7), (2,4) and (2,5), counted in
columns and rows from the south-west. Further draws, each ``signoff run
signoff/vdu_eco1.toml --only drc --seed N`` on the rebuilt release 1.1
database, checked the rest: seed 2 (1,4), (1,5) and (1,6); seed 4 (0,4),
(1,6), (1,7) and (2,3); seed 7 (0,4), (0,5), (0,6) and (2,5); seed 10
(0,7), (1,4), (1,5) and (2,4). All 11 changed windows have been checked,
and no draw found a marker (``make eco1-drc-windows``, which lists them
with ``scripts/drc_windows.py``). Seeds 4, 7 and 10 were chosen from the
windows that each seed's draw clips, read before its deck ran. The ECO's router ended
rounds 2 and 3 with a marker against its own blockage, which the check
after the blockage's removal did not find; sign-off's routing and DRC
checks pass. Reserved forms of RVV 1.0 other than these five were not
reviewed for this ECO; the interface states that vm is checked only where
its tables require it set.
