.. ==========================================================================
.. 12-eco1.rst  ECO 1 on the release 1.0 layout
.. ==========================================================================

=======================================
Run 12: ECO 1 on the release 1.0 layout
=======================================

RVV 1.0 reserves the vm=0 forms of ``vmv.x.s``, ``vfmv.f.s``, ``vmv.s.x``,
``vfmv.s.f`` and ``vcompress.vm``, and release 1.0 decoded them as their
unmasked forms (interface, section 4.4 of release 1.0). ECO 1 makes the five
encodings illegal: each then makes one micro-op with the illegal flag and
allocates no version. The change was made on release 1.0's signed final
database (run 11, commit cf808a3) by the scripts in ``eco/eco1/``, and the
RTL, model, bench and interface changes are patches in ``eco/eco1/`` that
``make eco1-src`` applies to a copy of the release 1.0 sources.

The change
==========

The arithmetic class of each dispatch slot's instruction is decoded from
the port registers and written into the class field (record bits 23 to 26)
of the six skid-queue entries. A class of NONE makes the instruction
illegal in stage D. The RTL patch clears the class of the five encodings
when bit 25 is clear, which is independent of vtype and sits ahead of the
entries' registers, off the slot-1 decode path of stage D.

The stage finds its nets by query. From the D pins of the 24 class
registers (4 bits of 6 entries) it walks back to the first nets that depend
on one slot's port registers alone. Each of the eight such nets carries one
class bit of one slot into the entry multiplexers, and a ninth (the inverse
of another) follows them. A check stops the stage if a cut net reached any
register other than the class registers, and the value of each net for a
NONE instruction is read by constant propagation with the dispatch inputs
at 0. Each slot gets a kill term from the port registers' QN outputs, and
each cut net a gate that forces it to its NONE value while the kill term
is high.

.. table:: Cells of the change

   ============================================  =====  ================================
   part                                          cells  cells
   ============================================  =====  ================================
   kill term, slot 0                             14     INVx1 x5, AND4x1, AND3x1 x3,
                                                        NOR3x1, AOI22x1, NAND2x1,
                                                        AND2x2, OA21x2
   kill term, slot 1                             14     the same
   gate on each cut net                          8      AND2x2 x5 (NONE value 0),
                                                        OR2x2 x3 (NONE value 1)
   total                                         36
   ============================================  =====  ================================

The nets that the change rewires are the eight cut nets (a new gate between
driver and loads) and the 22 port register outputs that the two kill terms
read (instruction bits 12 to 14, 19 and 25 to 31 of each slot). The 36 new
nets are the 28 kill-term nets and the 8 nets between each cut net's driver
and its gate. These counts are the ECO's own targets in
``signoff/vdu_eco1.toml``: 36 cells added, none moved, removed or resized,
and at most 66 nets rerouted.

Placement
=========

Release 1.0's fill was removed, and every other cell was locked while the
detailed placer put each new cell in a free site near the mean position of
the cells that it connects to. The largest move from that position was
0.7 um. No cell of release 1.0 moved, and the new cells lie between 7.2 and
21.2 um from the west edge and 40.2 and 58.9 um from the south edge, beside
the port registers of the dispatch link. Fill was placed again afterwards.

.. image:: 12-eco1-window.png
   :width: 420

The picture shows a 24 x 29 um window of the final database: the new cells
in red, release 1.0's flops in dark blue and its other cells in light blue,
and the wires of the 66 routed nets by layer (M2 blue, M3 green, M4 orange,
M5 purple).

Routing
=======

Only the 30 rewired nets and the 36 new ones lose or lack a wire. The
global router, opened incrementally before the edits, gives them guides.
The detailed router then ran in steps of their own
(``eco/eco1/layout.sh``), and the stage stops if any other net's wire
differs from release 1.0's (``flow/wires.tcl``). The first attempts showed
what each step needed.

.. table:: Routing attempts

   =========================================  ============================================  ==========================================
   attempt                                    what the router did                           what followed
   =========================================  ============================================  ==========================================
   plain ``detailed_route`` on the routed     pass 0 worked over the whole die and had      stopped: it reroutes release 1.0's nets
   database                                   reached 991 markers at 80% after 20 min,      
                                              28.6 GB at 8 threads                          
   every other net's wire copied into         stopped with DRT-0218 on the held nets'       the held nets' guides are set aside
   special wiring and detached                guides                                        and put back afterwards
   the same, guides set aside                 routed, then crashed (signal 11) writing      the stored access points are cleared
                                              its access points back into the database      before each route
   the same, access points cleared            46, 1 and 0 markers in three passes, 33 s;    sign-off's routing check found 9 corner
                                              62,500 wires unchanged                        spacing markers (0.02 um), each between
                                                                                            a routed net and a held wire
   rounds in one session: check, then route   the check found nothing, since the router     every step is a session of its own
   the marked nets round a blockage           keeps the design that it first read
   rounds with the last check's blockages     round 3 put net ``_06046_`` back where        the blockages of every check so far stay
   only                                       round 1 had it                                in each later round
   =========================================  ============================================  ==========================================

The router keeps its spacing to special wiring but does not check corner
spacing against it. After each routing round the router's own check
(``drt::check_drc``) reads the database afresh, with every net as wiring,
over the ECO's nets and 2 um around them. Each marker that names an ECO net
gets a routing blockage 0.03 um larger than the marker, the nets that the
last check named are routed again with every other wire held, and the
blockages are removed. A marker between two wires of release 1.0 is left
alone: the one such marker in the area (M4, 12.49 / 51.86 um) is also found
by the same check on release 1.0's database, and sign-off's routing check
passes release 1.0.

A new net never takes a cell's name. The first routed database named each
kill-term net after its gate, and its SPEF then read 1,001 nodes of those
nets as pins (STA-1652), because SPEF writes a node as ``NET:N``.

The rounds of the final build are listed below (``build/eco1/logs``). In
rounds 2 and 3 the router ended with one marker against a blockage, which
it could not clear and which went with the blockage; the check after round 3
found no marker on the ECO's nets. Each round ran at 8 threads.

.. table:: Routing rounds

   =====  ===========  ==================  ===================================  ============  ===============================
   round  nets routed  blockages           router markers by pass               router time   check afterwards
   =====  ===========  ==================  ===================================  ============  ===============================
   1      66           0                   46, 1, 0                             37 s          9 corner spacing (M2 2, M3 5,
                                                                                              M4 2)
   2      8            9                   20, 4, 1, then 1 to the end          8 min 8 s     1 corner spacing (M3,
                                                                                              ``_06046_``)
   3      1            10                  4, 4, 1, then 1 to the end           9 min 3 s     none
   =====  ===========  ==================  ===================================  ============  ===============================

The routed wire of the 66 nets is 662 um after round 1, with 1,228 vias.
The finish step compared every net's wire with release 1.0's: 30 rewired and
36 new nets, 62,500 wires unchanged. The whole layout step took 27 minutes,
most of it in the first session's analysis and in rounds 2 and 3, whose
router chased its marker against a blockage through every pass.

Timing
======

The stage reports the worst paths before the change, on release 1.0's
route extraction, and after it, on its own extraction of the routed
database, at SS for setup and FF for hold (``build/eco1/reports``).

.. table:: Worst paths before and after the ECO (ps)

   ===========================================  ======  ======  ==============================================
   paths                                        before  after   end point after
   ===========================================  ======  ======  ==============================================
   block, setup SS                              +7.5    +7.5    ``u_front.flush_kill_pos[8]`` D
   block, hold FF                               +3.5    +3.6    ``u_front.u_history.u_hist_csr.write_reg_word[23]`` SI
   class registers, setup SS                    +97.3   +97.4   ``u_front.u_input.g_entry[3].stored[193]`` D
   class registers, hold FF                     +25.4   +25.4   ``u_front.u_input.g_entry[2].stored[194]`` D
   slot-1 decode, setup SS                      +53.2   +53.0   ``u_front.u_tracker.g_version[17].u_bound_cg`` ENA
   through the new gates, setup SS              n/a     +428.5  ``u_front.u_input.g_entry[3].stored[192]`` D
   through the new gates, hold FF               n/a     +71.8   ``u_front.u_input.slot_record[57]`` D
   ===========================================  ======  ======  ==============================================

The slot-1 decode path starts at ``u_front.u_input.slot_record[48]`` and
runs through 23 cells to the version's clock gate. Before and after, it
has the same cells with the same delays, loads and slews at every stage.
Its 0.2 ps is the launch clock's arrival at ``slot_record[48]`` (383.9 ps
before, 384.1 ps after), which the stage's extraction gives a little
differently from the route stage's. The class registers' worst setup path
comes from the cracker's free count through the entry multiplexers' select,
not through the new gates, whose own worst path has 428.5 ps to spare. No
flavour swap was needed.

The bench sees the change
=========================

The ECO's bench (``eco/eco1/bench.patch``) was run once against release
1.0's RTL and, by sign-off's gatesim check, against release 1.0's
synthesized and final netlists, with a configuration that pointed at the
release sources. The bench failed 3 of its 15 items and gatesim 6 of its
24, on the same three runs on every netlist: ``test=illegal``, which holds
the new reserved-encoding test, and ``test=random`` and ``test=reads``,
whose random instructions also draw these encodings. The first miss of
``test=illegal`` was the same on the RTL and on ``final.v``:

.. code-block:: text

   ERROR cycle 159: micro-op mismatch
     got      tag 11 ver 2 idx 0/0 last 1 ill 0 str 0 ff 0 insn 40056b57 scalar fe5180f7a9377a6e hi 000
     expected tag 11 ver 2 idx 0/0 last 1 ill 1 str 0 ff 0 insn 40056b57 scalar fe5180f7a9377a6e hi 000

``40056b57`` is ``vmv.s.x`` with vm clear. That run used the bench before
its versions test gained the section that holds each version as the
oldest (below), which touches no decode rule; it was not repeated. The
configuration's fault case (``tests/cases/eco1_vm_unchecked.patch``, the vm
check undone in the patched copy) is caught by the bench in every whole
sign-off run.

The mutant run on the patched copy first left a survivor that release 1.0
had not shown: bit 5 of version 27's stored queue boundary held at 0, which
frees that version early. The versions test now holds each of the 32
versions in turn as the oldest, behind one micro-op whose boundary has bit 5
set, and catches it.

Sign-off
========

``make signoff-eco1 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` ran the whole
``signoff run`` of ``signoff/vdu_eco1.toml`` and the project's own checks on
the ECO's database and netlist.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 692 s
   PASS  routing      5 of 5 items passed, 1237 s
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

.. table:: Sign-off figures, run 12 against run 11

   ==================================  ==================  ==================
   figure                              run 11 (1.0)        run 12 (1.1)
   ==================================  ==================  ==================
   setup slack, SS                     +7.5 ps             +7.5 ps
   hold slack, FF / SS / TT            +3.5 / +21.1 /      +3.6 / +21.4 /
                                       +9.2 ps             +9.5 ps
   port skew                           34.2 ps             34.2 ps
   clock slew at TT                    59.5 ps             59.5 ps
   router and DRC markers              0                   0
   IR drop VDD / VSS                   1.37% / 1.32%       1.37% / 1.32%
   power in the workload window        132.2 mW            132.2 mW
   placed cells                        61,018              61,054
   wire                                699,582 um          699,809 um
   vias                                704,201             704,718
   cells added / moved / removed       n/a                 36 / 0 / 0
   cells resized, nets rerouted        n/a                 0, 66
   coverage (lines, branches)          100%, 100%          100%, 100%
   mutants killed (all, control)       93.3%, 100%         96.7%, 100%
   ==================================  ==================  ==================

The frozen check found no change in ports, pins, pin order, outline, clock
tree or placement against release 1.0's final database. Equivalence passed
against the synthesis of the patched copy, and the rtl check against its
Verilog. The one surviving mutant is release 1.0's equivalent one on bit
124 of the south row's read data. The own checks all passed on the ECO's
database and netlist (``make eco1-checks``): the floorplan check (SLVT
9,760 of 61,054 cells, 16.0%), four-state simulation of the patched RTL,
scan shift through all 16 chains of ``final.v``, four dequeue stages for
every bank, the bank slack table and the IR tables (VDD 8.6 mV, VSS 8.3 mV
at worst).

Not run: DRC covered 60 of the die's 300 windows in the default draw only.
The timing of the new gates and the slot-1 path above rests on the stage's
own extraction; sign-off's extraction gave the same block figures.
