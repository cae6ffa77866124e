.. ==========================================================================
.. specification.rst  VDU specification, floorplan and clocking
.. ==========================================================================

=============================================
VDU vector decode unit: specification
=============================================

1 Design
========

The VDU is the vector decode and configuration-tracking unit of one core of a
RISC-V vector application processor (RVV 1.0, VLEN 256, ELEN 64). It sits
between the scalar core's dispatch stage and the vector lanes, and the chip has
eight of them. Each cycle it accepts two vector instructions, resolves vset
instructions against 32 speculative configuration versions, checks legality
against the speculative vtype, cracks every instruction into per-register
128-bit micro-ops and queues them in eight SRAM banks, from which four
micro-ops per cycle leave for the lane sequencer. It is one flat block in
ASAP7, clocked at 800 MHz, with 20 two-port macros.

Register fields are taken from their fixed positions in the base encoding (rd
at bits 11 to 7, rs1 at 19 to 15, rs2 at 24 to 20) in parallel with the opcode
decode, as *Instruction Set Architecture Overview*, section "Instruction
encoding formats", describes. Instructions are cracked by class into a number
of micro-ops, as in the decode unit of *Research on a RISC-V Instruction Retire
Unit and Cache-Coherent Bus System (part 2)*, section 1.2.4. Unlike that unit,
whose single long-class channel serves only the oldest instruction, the cracker
here fills its four slots from any class (section 3.3).

The ports, formats, decode tables and protocols are given in the interface
specification. This document gives the internal organisation and the
physical plan.

2 Pipeline
==========

The pipeline is listed below by stage. Each stage is one cycle of the 1.25 ns
clock.

.. table:: Pipeline stages

   =====  =======================  ===============================================================
   stage  unit                     work
   =====  =======================  ===============================================================
   P      input stage              ``disp_`` port registers
   I      input stage              six-entry skid buffer, configuration packets applied at its head
   D      decode and tracker       both slots decoded against the speculative vtype, slot 1 sees a
                                   vset in slot 0, up to two versions allocated, queue positions
                                   assigned, in-flight table written
   C      cracker                  four-entry decoded-instruction buffer, up to four micro-ops into
                                   the C register
   W1     write crossbar           micro-op to bank (position mod NB), per-bank write register
   W2     queue banks              macro write, entry visible to dequeue after this edge
   Q0     dequeue control          up to four requests, limited by credits, into the per-bank
                                   request registers
   Q1     read address             request register straight to the macro address pins
   Q2     macro read, half         macro access, then a 4-to-1 select in each row into the row
          crossbar                 register
   Q3     final merge              2-to-1 select between the rows into the output register
   =====  =======================  ===============================================================

A micro-op requested in Q0 is in the output register at the end of Q3, four
cycles later, for every bank. No register stands between a request register and
a macro's address pins, or between a macro's read data and the row register,
because either would add a stage.

3 Units
=======

3.1 Input stage
---------------

The ``disp_`` ports are registered and then written into a skid buffer of six
entries. ``disp_ready`` is computed from the buffer's occupancy after the
current cycle and registered. It stays high while that occupancy, plus the two
slots that may already sit in the port register, is at most four, so the two
transfers that can arrive before a low ``disp_ready`` takes effect always find
room. Configuration packets are applied when they reach the head of the buffer
and are never passed to decode.

3.2 Decode and configuration tracker
------------------------------------

Two decoders work in parallel on the two oldest entries of the skid buffer.
Only the vtype field of a vset in slot 0 is on the serial path into slot 1's
legality check, because the cracker splits by EMUL and never by vl. The vl of a
vset (64-bit AVL against VLMAX) is computed beside it and feeds the history
write, except for a keep-vl vset in slot 1, which takes slot 0's vl.

The tracker keeps, per version, its creator's ROB tag, its vtype, the retired
and pending flags and its queue boundary, the position below which every
micro-op of the version lies. Stage D assigns queue positions from a running
counter, so the position of every instruction is known before it reaches the
cracker. The in-flight table holds the ROB tag and first position of every
unretired instruction with micro-ops (64 entries), in program order. An
instruction that retired before decode took it is written with a retired mark
and leaves the table in the next cycle (section 4). Its room
for stage D comes from registers: each cycle records whether the four slots
from the tail are free, and the next cycle selects two of them by the number
of entries just written. A slot freed by retire or flush is seen one cycle
late, and there is no room in the cycle after a flush moves the tail. This
takes the tail pointer's 64-way select off stage D's stall path, which was the
worst setup path of layout runs 03 and 05.

3.3 Cracker
-----------

The decoded-instruction buffer holds four instructions. Each cycle the four
output slots are filled from the oldest buffered instructions in order, as
many micro-ops of each as remain, up to the rate cap. An instruction of any
class can start in any slot, and one that finishes can be followed by the next
in the same cycle, so a mix of four-micro-op and one-micro-op instructions
keeps four micro-ops per cycle.

3.4 Queue, crossbars and dequeue
--------------------------------

The queue has NB banks of 64 entries, each bank built from two 64x64 macros
holding the low and high 64 bits of a micro-op. Position ``p`` lies in bank
``p mod NB`` at row ``(p div NB) mod 64``. Four consecutive positions lie in four
different banks for NB of 6 to 8, so each bank takes at most one write and one
read per cycle and throughput does not depend on NB. The queue holds
``64 * NB`` entries.

The bank count was chosen by synthesizing the same RTL at each allowed value.
The following table gives the cell counts (runs 01 and 02).

.. table:: Cells by bank count

   ==  ======  ===============
   NB  cells   macros (um2)
   ==  ======  ===============
   6   56,009  3,217
   7   55,972  3,686
   8   56,096  4,154
   ==  ======  ===============

No value reaches the planned 48,000 cells, and the count moves by less than
0.3% across the range, so NB is 8, as planned, with symmetric rows.

An entry is free for writing once its read has sampled the macro, at the end
of Q1, so no macro ever sees a read and a write of one address in the same
cycle. The write masks are tied high.

3.5 History
-----------

Four copies of the 32x46 macro hold the configuration word of every version.
They are written with the same word in the same cycle, through a write queue
of four words drained one per cycle. New versions (up to two per cycle) and
fault-only-first vl reports enter the queue, and allocation stalls while it has
no room. Each copy has one reader: flush recovery, the lane sequencer, the
load-store unit and ``csr_`` read-back. A read compares its version with the
queue and takes the newest queued word where there is one, and does not enable
the macro when the word is being written in that cycle. The one write port
limits sustained configuration changes to one per cycle.

4 Versions, retire and flush
============================

Versions are allocated in ring order, up to two per cycle. The oldest live
version is freed once the instruction that made the next version has retired
and the release position of the queue has passed the version's boundary. The
release position is the oldest delivered micro-op whose credit has not come
back (credits count in delivery order), or else the oldest live micro-op in
Q0 to Q3, or else the head. Up to two versions are freed per cycle.

Queue positions are 11-bit sequence numbers compared by the sign of their
difference. Decode stalls before the newest position gets more than 1016
positions ahead of the oldest unretired instruction's first position, so every
comparison stays within half the number range even after flushes that skip
positions. The check uses the positions of the previous cycle with room for
two instructions of eight micro-ops, so the stall starts up to 24 positions
early. The bench run ``test=flush`` saw it start at a span of 1000.

A retire seen on ``rob_`` in cycle R is applied in R+1. The in-flight table
frees every entry that it covers. An instruction that it covers while still in
the port register or the skid buffer is marked as retired, and its tag is not
compared again, because the reorder buffer's tags can move on by 128 while it
waits. Decode writes a marked instruction into the in-flight table with its
mark, so the entry is freed in the next cycle and never counts as flushed.

A flush seen on ``rob_`` in cycle F is handled as follows. In F+1 the input
stage and decode drop every unmarked instruction younger than the flush tag
that was transferred in F or earlier, the version ring rolls back, and the
in-flight table is searched for the oldest younger instruction. Its first position is
the kill position. In F+2 the back half kills every micro-op at or above the
kill position in the cracker, the write stages and Q0 to Q3, and each killed
micro-op in Q0 to Q3 returns its credit in that cycle. The tail moves to the
kill position, or to the head if the head has already passed it. The output
register is loaded with the flush marker instead of micro-ops, so the marker is
on ``uop_`` in F+3. Decode resumes once the surviving version's vl has been read
back from the flush copy.

5 Credits
=========

The credit counter starts at 48, the size of the lane sequencer's buffer. The
loop from a request to the first request that can reuse its credit is eight
cycles: Q0 to Q3, one cycle in the sequencer, the sequencer's credit register,
then the block's credit register and counter. A configuration read by the
sequencer when a new version arrives adds up to four cycles. The following
table gives the credits that each loop length needs at four micro-ops per
cycle.

.. table:: Credit loop

   ===========================================  ======  =======
   loop                                         cycles  credits
   ===========================================  ======  =======
   request to reuse, sequencer without waiting  8       32
   with a configuration read                    12      48
   ===========================================  ======  =======

6 Reset
=======

The reset is synchronous, because no ASAP7 scan flip-flop has an asynchronous
reset. ``rst_n`` is registered once at the north edge. That register resets the
port registers, and one further register per half resets the rest, so the
port registers are in reset one cycle ahead of the units and ``disp_ready`` is
low in the first cycle in which the input stage is in reset. After reset the
block writes version 0 into every history copy before it raises ``disp_ready``,
drops the reset indication and answers reads.

7 Clocks and modes
==================

There is one clock, ``clk``. The modes are listed below.

.. table:: Modes

   =========  ========  ==============  ====================================================
   mode       period    ``scan_en``     timed at
   =========  ========  ==============  ====================================================
   ``func``   1.25 ns   0 (case)        SS 0.63 V 100 C with maximum RC, FF with minimum RC
   ``shift``  10 ns     1               SS and FF
   =========  ========  ==============  ====================================================

Setup uncertainty is 38 ps and hold uncertainty 8 ps in both modes, with 5%
on-chip variation on cells and nets and 10% on the macros, which have only a
typical view. Every register group with an enable is clock-gated through the
``clock_gate`` wrapper on the kit's ICG cell, whose test enable is ``scan_en``.
Every flip-flop is a scan flip-flop, on one of 16 chains.

7.1 Scan chains
---------------

Synthesis maps every flip-flop to DFFHQN, which the scan stage replaces by the
SDFH flip-flop of the same drive and Vt. After global placement the flip-flops
are sorted by x into 16 vertical strips of equal count, and chain k runs up
the west half of strip k and down its east half, so that it starts and ends
near ``scan_in[k]`` and ``scan_out[k]`` in the south edge's central gap. Each
port has a buffer beside it. Once the clock tree is built, each chain is
reordered so that the flip-flops of one clock leaf follow each other, which
keeps its flip-flops and its length. In shift every clock gate passes the
clock and both macro enables are held low.

SDFH has only an inverted output, so each flip-flop inverts. ``scan_out[k]``
gives the bit shifted into ``scan_in[k]`` L cycles earlier, inverted when L is
odd. The lengths below are those of release 1.3's netlist (9,157
flip-flops).

.. table:: Chain lengths

   ================================  ======  ========
   chains                            length  inverted
   ================================  ======  ========
   3, 6, 9, 12, 15                   573     yes
   the other eleven                  572     no
   ================================  ======  ========

7.2 Clock tree
--------------

The tree is built on the free-running clock from BUFx12 and BUFx8 cells, with
the macros' clock pins taken off the net. Each macro is then tapped from a
tree net through its own buffer, so that its clock arrives 55 ps ahead of the
flip-flops' mean at FF. The macros need 50 ps of hold on every input, which
the flip-flops' clock-to-output then covers without hold buffers, and their
read data still arrive well after the flip-flops' hold window.

The tree builder balances each clock gate's subtree on its own. A gate whose
flip-flops arrive more than 10 ps ahead of the free-running flip-flops' mean
at SS gets buffers ahead of its clock pin, to bring the port registers close
to the registers' mean. Sign-off requires every register on a port path
to lie within 5% of the period of the mean at every corner: 62.5 ps in
``func`` and 500 ps in ``shift``, where the scan chains put every register
on a port path. In release 1.3 (run 15) sign-off's port skew, the largest
such offset under the block's own SDC, is 59.3 ps in ``func`` (SS, 1,023
registers) and 81.4 ps in ``shift`` (SS, 9,157 registers). The 999
registers that a port reaches, or that reach a port, through logic alone
lie at most 37.1 ps (east edge) from the mean at SS and 25.2 ps (east
edge) at FF under the integration SDC (section 5 of the integration
notes).

8 Floorplan
===========

8.1 Outline
-----------

The outline is 1.4 tall to 1 wide, sized from a starting utilization of 46%,
the area of the scan-inserted standard cells plus the macros over the core
area. The macro area is fixed and is derived below.

.. table:: Macro area

   ==================  =====  =============  ==========
   macro               count  size (um)      area (um2)
   ==================  =====  =============  ==========
   fakeregfile_64x64   16     8.36 x 28.0    3,745
   fakeregfile_32x46   4      6.08 x 16.8    409
   total                                     4,154
   ==================  =====  =============  ==========

With the planned 48,000 cells at about 0.12 um2 each (5,800 um2), the core
would be ``(5,800 + 4,154) / 0.46 = 21,600 um2``, or about 124 um wide and
174 um tall. The RTL synthesizes to 55,773 cells of 7,248 um2, and replacing
its 9,084 flip-flops by scan flip-flops adds 662 um2.

The RTL is frozen at commit 044e047, and the outline below is fixed from its
measured area. ``flow/floorplan.tcl`` sets this core and no longer derives it.
After freeze an RTL change needs a reason from a report, a review or a failing
test, and the outline stays.

.. table:: Frozen outline

   ==========================  ============================================
   item                        value
   ==========================  ============================================
   standard cells after scan   7,910.6 um2 (7,248.4 mapped, 662.2 scan)
   macros                      4,153.9 um2 (20 macros)
   core                        136.890 x 191.700 um (26,241.8 um2)
   starting utilization        45.97%
   die                         141.210 x 196.020 um (27,679.98 um2), 2.16 um margin
   monitor keep-out            77.666, 88.209 to 89.666, 100.209 um
   ==========================  ============================================

8.2 Macro rows
--------------

The queue banks form two rows of face-to-face macro pairs, banks 0 to NB/2-1
along the north edge and the rest along the south edge. In each pair the
low-half macro is mirrored (MY) so that its pins face east, and the high-half
macro stands in R0 with its pins facing west, so both open into one channel.
No macro is rotated, because their pins are on M4. A pair with an 8 um channel
is 24.7 um wide, so a row of four pairs, with 2.16 um between the two pairs
on each side, takes 103.2 um of the 136.6 um core width and leaves a central
gap of 33.4 um for the north or south pins. The per-bank write and request
registers sit at the channel's inner mouth, and the half crossbar with its row
register runs along the row's inner face. The rows take 28 um each, which
leaves a middle band of 135 um.

The history copies sit at their readers: the ``csr_`` copy at the west pins,
the flush-recovery copy west of centre beside the tracker, the sequencer copy at
the east pins and the load-store unit copy above the south row's central gap.

8.3 Monitor keep-out
--------------------

The power team's 12 x 12 um monitor has its lower-left corner at 55% of the die
width and 45% of the die height. It holds no cell and no M1 to M5 shape of any
net, power included. It lies in the middle band where a single central read
crossbar would want to be, so the read crossbar is split: a half crossbar along
the inner face of each row (Q2), and the final merge with the output registers
at the east edge (Q3), east of the keep-out. Read data runs along the rows and
turns at the east edge, so no crossbar bus crosses the keep-out, and M6 and M7
pass over it.

8.4 Pins
--------

Pins are placed by edge and prefix, on the part of each edge that faces the
middle band or a row's central gap. The following table gives the pin count,
the stretch of edge used in run 03 and the mean pitch.

.. table:: Pins by edge

   =====  =============================  =====  ============  ==========
   edge   groups                         pins   stretch (um)  pitch (um)
   =====  =============================  =====  ============  ==========
   west   ``disp_``, ``csr_``            369    133.1         0.36
   north  ``rob_``, ``clk``, ``rst_n``   20     31.4          1.6
   east   ``uop_``, ``seq_``             555    133.1         0.24
   south  ``lsu_``, ``scan_``            83     31.4          0.38
   =====  =============================  =====  ============  ==========

Each edge needs far fewer tracks than M4 and M5 offer at their 48 nm pitch.

8.5 Path budgets
----------------

The budgets below are estimates from the Liberty figures (macro clock to data
218 ps and setup 50 ps, both with 10% derating) and are checked by the
placed and routed timing.

.. table:: Stage budgets

   ======  ==================================================  ============
   stage   path                                                estimate
   ======  ==================================================  ============
   Q1      request register to macro address, 60 um            about 250 ps
   Q2      macro data, 4-to-1 select, 55 um along the row      about 450 ps
   Q3      row register, 120 um to the east edge, 2-to-1       about 300 ps
   D       slot 0 vset vtype into slot 1 legality              about 800 ps
   ======  ==================================================  ============

Each is below the 1,212 ps left by the period and setup uncertainty.

9 Power and IR drop
===================

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1
and M2 rails, M5 and M6 straps, sparse M7 straps so that the directions
alternate from M5 up, and a mesh of wide M8 and M9 straps. Every macro has
its own grid, which joins its M4 power pins through M5 and M6 straps to two
M7 strap pairs over the macro, and those meet the M8 straps. A macro's
current therefore never runs sideways through M6 to a distant M7 strap.
Rails and straps on M1 to M5 are cut around the keep-out. The straps are
listed below, with the pitch of one VDD and VSS pair.

.. table:: Power straps

   =====  ==========  ==========  ==========  ======================================
   layer  direction   width (um)  pitch (um)  where
   =====  ==========  ==========  ==========  ======================================
   M1     horizontal  0.018       0.54        rails on every row
   M2     horizontal  0.018       0.54        rails on every row
   M5     vertical    0.12        5.4         core
   M5     vertical    0.12        1.08        over each macro
   M6     horizontal  0.288       5.4         core
   M6     horizontal  0.288       2.7         over each macro
   M7     vertical    0.544       21.6        core
   M7     vertical    0.544       4.0, 3.0    over each 64x64 and 32x46 macro
   M8     horizontal  2.0         6.0         whole block
   M9     vertical    2.0         6.25        whole block
   =====  ==========  ==========  ==========  ======================================

M8 and M9 straps are 2 um wide, the largest width that the technology
allows, at the least spacing that this width allows (1 um), so each rail has
a third of each layer. M9 has 0.4 ohm a square in the drop analysis, and the
straps of one rail are 6.25 um apart, so a strap carries a large current
only near a bump.

The grid is fed at the chip's bumps, on a 50 um pitch for each rail, with
16 um square pads. The bumps lie in four rows, and every row holds both
rails, so each macro row has a row of VDD and VSS bumps over its inner half.
Their centres are listed below in die coordinates.

.. table:: Bump map

   ====  ==========================  ==========================
   rail  x (um)                      y (um)
   ====  ==========================  ==========================
   VDD   9.625, 59.625, 109.625      23, 73, 123, 173
   VSS   31.5, 81.5, 131.5           23, 73, 123, 173
   ====  ==========================  ==========================

The VDD M9 straps lie at x = 3.375 + 6.25k um and the VSS straps at
x = 6.5 + 6.25k um, so each pad covers three straps of its own rail. The drop
analysis feeds every pad at points 2 um apart along those three straps,
because one point for each bump reads about twice the drop of the thin M9.

For the drop analysis each 64x64 macro adds 1.2 mW and each 32x46 macro
0.6 mW (21.6 mW in all), which are estimates because the models carry no
power. Sign-off adds the clock-pin energy of the macros' Liberty (about
4.3 to 4.5 mW a macro), so the macros draw 111.2 mW of the block's 133 mW in
the analysis, and the two macro rows draw about 11 W/mm2. The drop limit is
3% per rail, 18.9 mV at SS, and it is checked for each tile of the macro
rows and the middle band.

10 Targets
==========

The specification's targets are listed below with the check that measures
each.

.. table:: Targets

   ========================  ====================================================  ====================================
   target                    value                                                 measured by
   ========================  ====================================================  ====================================
   clock                     800 MHz in ``func``, 100 MHz in ``shift``, setup at   ``signoff`` (timing)
                             SS, hold at SS and FF
   SLVT cells                at most 32% of cells                                  own script on the final netlist
   starting utilization      46%                                                   own script at the floorplan
   static IR drop            3% per rail                                           ``signoff`` (ir)
   dequeue latency           at most 4 cycles, every bank                          testbench and own script
   throughput                2 instructions and 4 micro-ops per cycle, sustained   testbench figures
   monitor keep-out          no cell, no M1 to M5 shape                            own script
   ========================  ====================================================  ====================================

The limits are kept in ``signoff/vdu.limits.toml``. The block has one level,
so flat timing across levels is the level's own timing.

11 Spare cells
==============

This section is the plan for clusters of spare cells, so that a fix found
after the base masks are made changes metal and vias only. No release
carries them yet. The stage in ``eco/r12/`` adds them to release 1.1's
final database by the rules below, and its tie nets have not routed clean
(run 13). The spares load no signal net and change no function.

11.1 Mix
--------

A fix in the decode and control logic is made of the gates that synthesis
uses there, so each cluster holds inverters and buffers, 2- and 3-input NAND
and NOR, 2-input AND and OR, AOI and OAI 21 and 22, XOR and XNOR, and one
scan flip-flop. Clusters of even number take the first type of each line
below and clusters of odd number the second, so both drive strengths that
the kit has are spread over the block while every cluster holds the same
functions. The ``xp`` cells are on the block's dont-use list, so AOI21,
OAI21, AOI22 and OAI22 come in one strength. Inverters, NAND2 and NOR2, the
gates most fixes start from, have both strengths in every cluster.

.. table:: Cluster mix

   ========  ============  ===========  =====  ======
   function  even cluster  odd cluster  count  inputs
   ========  ============  ===========  =====  ======
   INV       INVx1         INVx1        1      1
   INV       INVx2         INVx2        1      1
   BUF       BUFx2         BUFx4        1      1
   NAND2     NAND2x1       NAND2x1      2      4
   NAND2     NAND2x2       NAND2x2      1      2
   NAND3     NAND3x1       NAND3x2      2      6
   NOR2      NOR2x1        NOR2x1       1      2
   NOR2      NOR2x2        NOR2x2       1      2
   NOR3      NOR3x1        NOR3x2       2      6
   AND2      AND2x2        AND2x4       1      2
   OR2       OR2x2         OR2x4        2      4
   AOI21     AOI21x1       AOI21x1      1      3
   OAI21     OAI21x1       OAI21x1      1      3
   AOI22     AOI22x1       AOI22x1      1      4
   OAI22     OAI22x1       OAI22x1      1      4
   XOR2      XOR2x1        XOR2x2       1      2
   XNOR2     XNOR2x1       XNOR2x2      1      2
   SDFH      SDFHx1        SDFHx2       1      4
   total                                22     53
   ========  ============  ===========  =====  ======

The counts follow the sizing of section 11.2: NAND2, NOR3 and OR2, of
which the reserved-encoding change needs the most, come two or three to a
cluster. A spare flip-flop's four inputs are CLK, D, SI and SE.

Each type is taken in the Vt flavour that the block uses most for that
function, counted over all drive strengths on release 1.1's final database.
On release 1.1 this gives RVT for most logic gates, SLVT for OR2 and XNOR2,
LVT for the buffers, and LVT for the flip-flops and tie cells, as every
register of the block is.

11.2 Sizing
-----------

The clusters are sized from two changes, each mapped by synthesis to a
library restricted to the spare types (``make spare-sizing``). Each change
is one copy of logic for each dispatch slot, between the slot's port
registers (``u_front.u_input.port_entry``) and its record registers, which
carry the class into stage D. The first is ECO 1 of release 1.1. The second
is the next known change, which makes illegal every encoding that RVV 1.0
reserves by the instruction's own fields (section 11.6). It is sized for
every such encoding, which bounds the change that release 1.1 needs.

.. table:: Cells of the two changes (``make spare-sizing``)

   ========  =====================  ==============================
   function  ECO 1, both slots      reserved encodings, both slots
   ========  =====================  ==============================
   INV       6                      22
   NAND2     4                      26
   NAND3     4                      14
   NOR2      0                      18
   NOR3      6                      24
   AND2      10                     10
   OR2       2                      24
   AOI21     2                      8
   OAI21     2                      8
   AOI22     0                      4
   OAI22     0                      4
   XNOR2     0                      2
   total     36                     164
   ========  =====================  ==============================

The reserved-encoding change covers every rule of section 11.6, including
the width and nf rules of whole-register and mask loads and stores. The
subset that release 1.1 still accepts, as the reserved-form bench found it,
maps to 116 cells, so the 164 cells bound it.

Both slots' sources and loads lie in the input stage beside the west edge,
within a few micrometres of each other. The clusters within reach of them
(section 11.3) must hold either change by function, with any drive
strength: the clusters within 20 um of the mean place of a slot's port and
record registers hold that slot's copy, and the clusters within 20 um of
either slot's hold both copies. The reserved encodings need 24 NOR3 and 24
OR2 for both slots, two of each to a cluster, so at least 12 clusters lie
within 20 um of one slot's registers or the other's. A count of about 1% to 2% of the block's cells then follows
from the reach of section 11.3.

11.3 Places
-----------

Every flip-flop of the block lies within 20 um of a cluster's centre, the
mean place of its cells. The flip-flops of the input stage, stage D with
its decoders, the tracker and the cracker, where fixes are likeliest, lie
within 18 um, so the clusters are denser there. The placer moves a cluster's
centre as it legalizes the cells, so the centres are chosen for each reach
less 0.5 um. A flip-flop inside a macro
channel lies within 33 um, because the nearest site outside the channel and
its halos is up to 32 um away from the far end of a channel.

No cluster touches the monitor keep-out (the database's placement
blockage), a macro's 2 um halo, a macro channel (the gap of 20 um or less
between two macros of one row) or one of the 5% hottest 10 um tiles of
release 1.1's congestion map, read from a global route with the global
route stage's layer reserves. A cluster's centre is chosen on a 2 um grid
where its 6 um footprint keeps clear of these and has twice its area free.
Centres within 20 um of the input stage's sources and loads are taken
first, until the sizing of section 11.2 holds, and then centres anywhere,
until every flip-flop is within its reach; each time the centre taken is
the one that brings the most flip-flops newly within reach and whose
footprint keeps clear of the clusters already taken. The placer legalizes
the spares into free sites with every cell of release 1.1 locked.

11.4 Ties and names
-------------------

Every spare input is tied to a TIELOx1 of its own cluster, and each tie net
drives at most 18 inputs, so that a cluster needs three ties and the spares
stay under 2% of the block's cells. Once the gates are legalized, a
cluster's 53 inputs are split row by row from the south-west into three
groups of 18 inputs or fewer, and each group's tie is placed at the group's
mean place, so that a tie net joins neighbouring pins. The placer keeps
every spare and tie off release 1.1's M1 wires and M1-M2 vias, which the
router had laid over the former fill and which are held. Every spare
output is left unconnected. A spare flip-flop's CLK, D, SI and SE are tied
like any other input, so the clock tree and the scan chains are unchanged.
Spares are named ``spare_cNN_gK`` and ties ``spare_cNN_tieK``, with NN the
cluster number, and the tie nets ``spare_cNN_loK``. Every spare and tie is
dont_touch and placed FIRM.

11.5 Using a spare
------------------

A fix disconnects a spare's inputs from its tie net, connects them and its
output to the signal nets of the fix, and reroutes only those nets, so the
base layers stay as they are. A tie cell whose inputs are all taken stays
in place with its net open.

A spare flip-flop that a fix uses joins the clock tree on the net of the
nearest clock buffer that drives flip-flops of the same clock gate, which
adds one clock pin of load to that net. It joins the scan chain of its
nearest chain flip-flop: the chain's QN to SI link is cut there, the
predecessor drives the spare's SI and the spare's QN drives the former
successor, and SE joins the net of the neighbours' SE pins. That chain is
then one flip-flop longer, so its output inverts or stops inverting
(section 7.1), and the scan shift check and the chain table of the
integration notes follow the new length.

11.6 Reserved encodings
-----------------------

RVV 1.0 reserves some encodings through the instruction's own fields,
whatever vtype is. The document *VDU vector decode unit: reserved
encodings* gives each such form with the block's decode of it, found by
the reserved-form bench (``make reserved-forms``), which drives every
encoding of each form through the RTL and the reference model. The forms
that the block accepts are open items of this specification.

.. table:: Open items: reserved encodings that the block accepts

   ==============================================  =====================================================
   rule                                            forms
   ==============================================  =====================================================
   vm=0 where the instruction is unmasked only     ``vmv<nr>r.v``, the eight mask-register logical
                                                   instructions, ``vl<nf>re<eew>.v``, ``vs<nf>r.v``,
                                                   ``vlm.v``, ``vsm.v``
   vm=1 where the instruction is masked only       ``vadc.vvm``, ``vadc.vxm``, ``vadc.vim``,
                                                   ``vsbc.vvm``, ``vsbc.vxm``
   vs2 other than v0                               ``vmv.v.v``, ``vmv.v.x``, ``vmv.v.i``, ``vfmv.v.f``,
                                                   ``vid.v``
   width other than 000                            ``vs<nf>r.v``
   register numbers                                vd=v0 with vm=0, vd equal to a source where RVV 1.0
                                                   forbids the overlap, ``vmv8r.v`` registers not a
                                                   multiple of 8 (not checked by the block, interface
                                                   specification section 4.4)
   ==============================================  =====================================================
