.. ==========================================================================
.. interface.rst  VDU ports, registers and formats
.. ==========================================================================

=========================================
VDU vector decode unit: interface
=========================================

The VDU takes two vector instructions per cycle from the scalar core's
dispatch stage, tracks the vector configuration over 32 speculative versions,
and delivers up to four 128-bit micro-ops per cycle to the lane sequencer.
This document gives everything that can be seen at the ports: signals, timing,
protocols, the control registers, the micro-op and history formats, the
decode rules and the outcome wherever two requests can meet on one resource.
The ISA is RVV 1.0 with VLEN 256 and ELEN 64.

1 Ports
=======

Every port is registered inside the block with no logic between the pin and
its register, and every output comes straight from a register. Budgets are
measured from the mean clock arrival at the registers. The ports are listed
below by edge. Slot ``k`` of a two-slot bus occupies bits ``[W*k +: W]``.

.. table:: Port list

   =======================  =====  ======  =========================================  ======
   port                     dir    width   function                                   budget
   =======================  =====  ======  =========================================  ======
   ``clk``                  in     1       core clock, 1.25 ns                        clock
   ``rst_n``                in     1       synchronous reset, active low              625 ps
   ``disp_valid``           in     2       slot holds an instruction or packet        500 ps
   ``disp_config``          in     2       slot holds a configuration packet          500 ps
   ``disp_insn``            in     64      32-bit encoding per slot                   500 ps
   ``disp_rs1``             in     128     first scalar operand per slot              500 ps
   ``disp_rs2``             in     128     second scalar operand per slot             500 ps
   ``disp_tag``             in     16      8-bit ROB tag per slot                     500 ps
   ``disp_ready``           out    1       both slots are accepted in this cycle      500 ps
   ``csr_valid``            out    1       one configuration report                   500 ps
   ``csr_tag``              out    8       ROB tag of the vset or ff load             500 ps
   ``csr_vl``               out    9       vl of the new configuration                500 ps
   ``csr_vtype``            out    9       vtype of the new configuration             500 ps
   ``csr_drained``          out    1       drain complete, one-cycle pulse            500 ps
   ``rob_flush_valid``      in     1       flush                                      625 ps
   ``rob_flush_tag``        in     8       youngest surviving instruction             625 ps
   ``rob_retire_valid``     in     1       retire                                     625 ps
   ``rob_retire_tag``       in     8       youngest retired instruction               625 ps
   ``uop_valid``            out    4       micro-op slot valid                        560 ps
   ``uop_data``             out    512     128-bit micro-op per slot                  560 ps
   ``uop_flush``            out    1       flush marker                               560 ps
   ``uop_flush_tag``        out    8       tag of the flush marker                    560 ps
   ``uop_credit``           in     3       credits returned, 0 to 4                   560 ps
   ``uop_reset``            out    1       reset indication, east                     560 ps
   ``seq_req_valid``        in     1       configuration read request                 560 ps
   ``seq_req_version``      in     5       version to read                            560 ps
   ``seq_rsp_valid``        out    1       read response                              560 ps
   ``seq_rsp_pending``      out    1       version waits for its final vl             560 ps
   ``seq_rsp_vtype``        out    9       vtype of the version                       560 ps
   ``seq_rsp_vl``           out    9       vl of the version                          560 ps
   ``lsu_req_valid``        in     1       configuration read request                 625 ps
   ``lsu_req_version``      in     5       version to read                            625 ps
   ``lsu_rsp_valid``        out    1       read response                              625 ps
   ``lsu_rsp_pending``      out    1       version waits for its final vl             625 ps
   ``lsu_rsp_vtype``        out    9       vtype of the version                       625 ps
   ``lsu_rsp_vl``           out    9       vl of the version                          625 ps
   ``lsu_vl_valid``         in     1       final vl of a fault-only-first load        625 ps
   ``lsu_vl_version``       in     5       version that the load carries              625 ps
   ``lsu_vl_tag``           in     8       ROB tag of the load                        625 ps
   ``lsu_vl_value``         in     9       final vl                                   625 ps
   ``lsu_reset``            out    1       reset indication, south                    625 ps
   ``scan_en``              in     1       scan shift enable                          shift
   ``scan_in``              in     16      scan chain inputs                          625 ps
   ``scan_out``             out    16      scan chain outputs                         625 ps
   =======================  =====  ======  =========================================  ======

The edges are west (``disp_``, ``csr_``), north (``rob_``, ``clk``,
``rst_n``), east (``uop_``, ``seq_``) and south (``lsu_``, ``scan_``).
``scan_out`` is driven low in the RTL and connected to the chains after
placement. ``scan_en`` is held low in functional operation. Chain lengths and
the inversion along each chain are given in the specification, section 7.1.

1.1 Encodings on the ports
--------------------------

A 9-bit vtype is ``{vill, vma, vta, vsew[2:0], vlmul[2:0]}``, the low eight
bits of the RVV ``vtype`` CSR with ``vill`` on top. A vl is 9 bits, 0 to 256.
ROB tags are 8 bits, and the reorder buffer holds at most 128 instructions.

2 Tag order
===========

Two tags compare by the sign of an 8-bit difference taken against the first
tag past a boundary. An instruction with tag ``t`` is younger than a flush with
tag ``f`` when ``(t - (f + 1)) mod 256`` is below 128, and it has retired under a
retire with tag ``r`` when ``(t - (r + 1)) mod 256`` is 128 or more. With a full
reorder buffer of tags ``f+1`` to ``f+128`` every live instruction then counts
as younger than a flush of tag ``f``, and the retired tag itself never does.

3 Dispatch link
===============

3.1 Transfers
-------------

Slot ``k`` transfers in a cycle in which ``disp_valid[k]`` and ``disp_ready``
are both high. Slot 0 is older than slot 1, and ``disp_valid[1]`` is never high
without ``disp_valid[0]``. While ``disp_ready`` is low the core holds its slots
unchanged. From the cycle after a flush the core may replace or drop slots
that it holds. ``disp_ready`` comes from a register, so it reflects the state
at the end of the previous cycle, and the block keeps room for two transfers
whenever it is high. ``disp_rs1`` and ``disp_rs2`` carry the values of the
scalar registers named by the encoding's rs1 and rs2 fields (or of the f
register for ``.vf`` forms). Unused operands do not affect decode.

3.2 Configuration packets
-------------------------

A slot with ``disp_config`` high carries a configuration packet in
``disp_insn``. Packets take no ROB tag, are not speculative, survive every
flush and are applied in link order, after every instruction ahead of them has
left the input stage and before any instruction behind them is decoded. The
packet format is given in the following table.

.. table:: Configuration packet

   ==========  ===========================================================
   bits        content
   ==========  ===========================================================
   ``[1:0]``   register: 0 mode, 1 rate cap, 2 drain, 3 ignored
   ``[9:8]``   value, of which a 1-bit register takes bit 8
   others      ignored
   ==========  ===========================================================

The control registers are listed below. All reset to the value shown.

.. table:: Control registers

   ========  =====  ======  ============================================================
   register  bits   reset   effect
   ========  =====  ======  ============================================================
   mode      1      0       1: an instruction behind a vset is never decoded in the same
                            cycle as the vset
   rate cap  2      3       at most cap + 1 micro-ops leave the cracker per cycle
   drain     1      0       writing 1 stops decode until the block is empty, writing 0
                            has no effect
   ========  =====  ======  ============================================================

A drain packet holds every later entry of the link in the input stage until
every earlier instruction has been delivered on ``uop_`` and every earlier
configuration has been reported on ``csr_``. Decode takes a packet from the
head of the input stage no earlier than two cycles after its transfer, and
not while it holds: in cycles ``F + 1`` to ``F + 3`` of a flush (section 7),
and behind a drain up to that drain's pulse. ``csr_drained`` then pulses for
one cycle, in the cycle after the last of those micro-ops and reports is on
its port and no earlier than two cycles after decode takes the packet, and
decode resumes in the same cycle. A flush on ``rob_`` in cycle ``F`` ends the
wait for the micro-ops and reports of the earlier instructions that it
flushes, other than those that still reach a port (sections 7 and 8). If it
kills a micro-op of theirs, the pulse comes no earlier than ``F + 4``, and if
it drops only a report of theirs, no earlier than ``F + 3``; either way it
comes by ``F + 4`` unless another bound is later. A packet behind a drain
waits like an instruction. ``disp_ready`` falls while the input stage is full.

4 Decode
========

4.1 Configuration instructions
------------------------------

vsetvli, vsetivli and vsetvl are recognised in opcode ``1010111`` with funct3
``111``. Bit 31 clear gives vsetvli with vtype from bits 30 to 20, bits 31 and
30 set give vsetivli with vtype from bits 29 to 20 and an AVL from bits 19 to
15, and bits 31 to 25 equal to ``1000000`` give vsetvl with vtype from
``disp_rs2``. Other values of bits 31 to 25 with funct3 ``111`` are illegal.

The new vtype is illegal (``vill`` set, all other bits 0, vl 0) when any bit
above bit 7 of the given vtype is set, ``vlmul`` is ``100``, ``vsew`` is above
``011``, or SEW / LMUL exceeds 64. Otherwise vl is ``min(AVL, VLMAX)`` with
``VLMAX = LMUL * 256 / SEW``. For vsetvli and vsetvl the AVL is ``disp_rs1``
when rs1 is not x0, and VLMAX when rs1 is x0 and rd is not. With rs1 and rd
both x0, vl keeps its current value, and the new vtype is illegal when SEW /
LMUL differs from the current one or the current vtype is illegal.

A vset in slot 1 sees the configuration made by a vset in slot 0 of the same
cycle. Every vset allocates a version, makes no micro-op and is reported on
``csr_``.

4.2 Memory instructions
-----------------------

Vector loads and stores are recognised in opcodes ``0000111`` and ``0100111``
with width (funct3) ``000``, ``101``, ``110`` or ``111`` for EEW 8, 16, 32 and 64.
Other widths, and bit 28 (mew) set, are illegal. ``nf`` is bits 31 to 29 and
NF = nf + 1. Write ``L = log2(LMUL)``, ``s = log2(SEW/8)`` and
``w = log2(EEW/8)``, so the data EMUL is ``2^(w - s + L)``. Micro-op counts are
given below by addressing mode (bits 27 and 26).

.. table:: Memory micro-op counts

   ==================  ===================  ==================================================  ===================================
   mode                bits 24 to 20        micro-ops                                           illegal when
   ==================  ===================  ==================================================  ===================================
   unit stride         ``00000``            NF * 2^max(w-s+L, 0)                                w-s+L outside -3..3, count over 8
   whole register      ``01000``            NF                                                  NF not 1, 2, 4 or 8
   mask                ``01011``            1                                                   width not ``000`` or NF over 1
   fault-only-first    ``10000``, loads     NF * 2^max(w-s+L, 0)                                as unit stride
   strided             any                  max(2, NF * 2^max(w-s+L, 0))                        as unit stride
   indexed (both)      any                  max(NF * 2^max(L,0), 2^max(w-s+L, 0))               w-s+L outside -3..3, NF*2^max(L,0) over 8
   ==================  ===================  ==================================================  ===================================

Other values of bits 24 to 20 in unit-stride mode are illegal, as is
``10000`` in a store. Whole-register loads and stores are legal whatever the
vtype. Every other memory instruction is illegal while ``vill`` is set. A
fault-only-first load allocates a version (section 5.3).

4.3 Arithmetic instructions
---------------------------

Opcode ``1010111`` with funct3 other than ``111`` is an arithmetic
instruction. funct3 selects the operand form: ``000`` OPIVV, ``100`` OPIVX,
``011`` OPIVI, ``010`` OPMVV, ``110`` OPMVX, ``001`` OPFVV and ``101`` OPFVF. The
class of a legal funct6 sets the micro-op count and extra legality rules.

.. table:: Arithmetic classes

   =====  ======================================  ==========================  ======================================
   class  instructions                            micro-ops                   illegal also when
   =====  ======================================  ==========================  ======================================
   V      single width                            2^max(L,0)
   W      widening, including ``.w`` forms        2^max(L+1,0)                SEW 64, or LMUL 8
   N      narrowing                               2^max(L+1,0)                SEW 64, or LMUL 8
   M      mask result from LMUL sources           2^max(L,0)
   R      reduction                               2^max(L,0)
   WR     widening reduction                      2^max(L,0)                  SEW 64
   O      one register                            1
   X      whole-register move                     simm + 1                    simm not 0, 1, 3 or 7
   E2     ``vzext.vf2``, ``vsext.vf2``            2^max(L,0)                  SEW 8, or L = -3
   E4     ``vzext.vf4``, ``vsext.vf4``            2^max(L,0)                  SEW below 32, or L below -1
   E8     ``vzext.vf8``, ``vsext.vf8``            2^max(L,0)                  SEW below 64, or L below 0
   G      ``vrgatherei16``                        max(2^max(L,0),             1-s+L outside -3..3
                                                  2^max(1-s+L,0))
   =====  ======================================  ==========================  ======================================

Every class but X is illegal while ``vill`` is set. OPFVV and OPFVF
instructions are illegal unless SEW is 32 or 64, and their W, N and WR classes
unless SEW is 32. Six conversions of OPFVV funct6 0x12 are also legal at
SEW 16, where their floating-point operand is FP32. They are the W-class
``vfwcvt.f.xu.v`` and ``vfwcvt.f.x.v`` (vs1 ``01010`` and ``01011``) and the
N-class ``vfncvt.xu.f.w``, ``vfncvt.x.f.w``, ``vfncvt.rtz.xu.f.w`` and
``vfncvt.rtz.x.f.w`` (vs1 ``10000``, ``10001``, ``10110`` and ``10111``). In
the tables below a funct6 is given in hexadecimal, each entry lists the forms
in which it is legal, and every funct6 or form not listed is illegal. Bit 25
of the encoding is vm.

OPIVV, OPIVX and OPIVI (V, X and I forms):

.. table:: OPI funct6

   ====  ======  =====  ====  ======  =====  ====  ======  =====
   f6    forms   class  f6    forms   class  f6    forms   class
   ====  ======  =====  ====  ======  =====  ====  ======  =====
   00    V X I   V      11    V X I   M      23    V X     V
   02    V X     V      12    V X     V      25    V X I   V
   03    X I     V      13    V X     M      27    V X     V
   04    V X     V      17    V X I   V      27    I       X
   05    V X     V      18    V X I   M      28    V X I   V
   06    V X     V      19    V X I   M      29    V X I   V
   07    V X     V      1A    V X     M      2A    V X I   V
   09    V X I   V      1B    V X     M      2B    V X I   V
   0A    V X I   V      1C    V X I   M      2C    V X I   N
   0B    V X I   V      1D    V X I   M      2D    V X I   N
   0C    V X I   V      1E    X I     M      2E    V X I   N
   0E    X I     V      1F    X I     M      2F    V X I   N
   0E    V       G      20    V X I   V      30    V       WR
   0F    X I     V      21    V X I   V      31    V       WR
   10    V X I   V      22    V X     V
   ====  ======  =====  ====  ======  =====  ====  ======  =====

OPMVV and OPMVX (V and X forms):

.. table:: OPM funct6

   ======================  ======  ===============================================================
   f6                      forms   class
   ======================  ======  ===============================================================
   00 to 07                V       R
   08 to 0B                V X     V
   0E, 0F                  X       V
   10                      V       O when the vs1 field is ``10000`` or ``10001``, or ``00000``
                                   with vm set
   10                      X       O when the vs2 field is ``00000`` and vm is set
   12                      V       E8 for vs1 ``00010``/``00011``, E4 for ``00100``/``00101``,
                                   E2 for ``00110``/``00111``
   14                      V       O for vs1 ``00001``, ``00010``, ``00011``; V for ``10000``, ``10001``
   17                      V       V when vm is set
   18 to 1F                V       O
   20 to 27                V X     V
   29, 2B, 2D, 2F          V X     V
   30 to 37                V X     W
   38, 3A, 3B, 3C, 3D, 3F  V X     W
   3E                      X       W
   ======================  ======  ===============================================================

OPFVV and OPFVF (V and F forms):

.. table:: OPF funct6

   ==============================  ======  ========================================================
   f6                              forms   class
   ==============================  ======  ========================================================
   00, 02, 04, 06, 08 to 0A        V F     V
   01, 03, 05, 07                  V       R
   0E, 0F                          F       V
   10                              V       O when the vs1 field is ``00000`` and vm is set
   10                              F       O when the vs2 field is ``00000`` and vm is set
   12                              V       V for vs1 ``00000`` to ``00011``, ``00110``, ``00111``;
                                           W for ``01000`` to ``01100``, ``01110``, ``01111``;
                                           N for ``10000`` to ``10111``
   13                              V       V for vs1 ``00000``, ``00100``, ``00101``, ``10000``
   17                              F       V
   18, 19, 1B, 1C                  V F     M
   1D, 1F                          F       M
   20, 24                          V F     V
   21, 27                          F       V
   28 to 2F                        V F     V
   30, 32, 34, 36, 38, 3C to 3F    V F     W
   31, 33                          V       WR
   ==============================  ======  ========================================================

4.4 Illegal instructions
------------------------

Any encoding that the rules above do not make legal, including every encoding
outside the two vector opcode groups, is illegal. An illegal instruction makes
exactly one micro-op with the illegal flag set and allocates no version, so
the exception reaches the reorder buffer through the lanes in program order.
Register-group alignment and overlap are not checked by the block, and vm is
checked only where the tables of section 4.3 require it set.

5 Configuration versions
========================

5.1 Allocation
--------------

Versions 0 to 31 are allocated in ring order, up to two per cycle, by vsets
and by legal fault-only-first loads. Version 0 holds the reset configuration
(vtype ``vill`` only, vl 0). Every micro-op carries the version that is current
at its instruction, and a vset or fault-only-first load carries the version
before its own. Allocation waits while all 32 versions are live.

5.2 Freeing
-----------

The oldest live version is freed once the instruction that made the next
version has retired and every micro-op carrying the oldest version has been
returned by a credit or killed. Credits count as returned in delivery order.
The lane sequencer and the load-store unit must finish their configuration
reads of a micro-op's version before the sequencer returns its credit. The
credit may return in the cycle in which the response arrives.

5.3 Fault-only-first loads
--------------------------

A legal fault-only-first load carries version ``v`` and allocates version
``v + 1`` (mod 32), whose vtype is that of ``v`` and whose vl is provisionally
that of ``v`` when the load is decoded. Version ``v + 1`` is pending until the
load-store unit reports the final vl on ``lsu_vl_`` with the version that the
load carries (``v``) and the load's ROB tag. The block writes the vl into
version ``v + 1`` when that version is live, pending and was made by that tag,
and ignores the report otherwise. A report whose vl exceeds the provisional
vl is not checked. The load-store unit sends no report for a load from the
cycle after the flush that removes it is on ``rob_``, because a new load with
the same tag and carried version can follow, and a stale report would then be
taken as its own.

While the current version is pending, a vsetvli or vsetvl with rs1 and rd both
x0 waits in decode, and the load's ``csr_`` report waits. Reads of a pending
version are answered at the usual time with ``*_rsp_pending`` high.

6 Micro-ops
===========

6.1 Cracking
------------

Each instruction makes the number of micro-ops given in section 4, numbered
from 0. The cracker fills up to four slots per cycle, capped by the rate cap,
from the oldest instructions in order, and continues into the next instruction
in the same cycle. An LMUL=8 instruction therefore leaves in two cycles.
Micro-op 1 of a strided memory instruction carries ``disp_rs2`` (the stride).
Every other micro-op carries ``disp_rs1``.

6.2 Format
----------

The 128-bit micro-op is laid out as follows.

.. table:: Micro-op format

   ===============  ====================================================
   bits             field
   ===============  ====================================================
   ``[63:0]``       scalar operand
   ``[95:64]``      instruction encoding, unchanged
   ``[100:96]``     version
   ``[108:101]``    ROB tag
   ``[111:109]``    micro-op index
   ``[114:112]``    micro-op count minus one
   ``[115]``        last micro-op of the instruction
   ``[116]``        illegal instruction
   ``[117]``        the scalar is the stride
   ``[118]``        legal fault-only-first load
   ``[127:119]``    zero
   ===============  ====================================================

6.3 Delivery and credits
------------------------

``uop_valid`` is filled from slot 0 upwards. Micro-ops leave in program order,
slot 0 first within a cycle. The block sends a micro-op only against a credit.
The credit counter resets to 48, the size of the lane sequencer's buffer. The
sequencer returns ``uop_credit`` credits in a cycle (0 to 4) as it frees
slots. A return that would raise the counter above 48 is a protocol error.
A credit on ``uop_credit`` in cycle ``t`` can be spent by a request in cycle
``t + 2``, and a micro-op requested in cycle ``r`` is on ``uop_`` in cycle
``r + 4``. With a sequencer that frees a slot one cycle after the micro-op
arrives and returns its credit from a register, the loop is eight cycles, and
48 credits keep four micro-ops per cycle for loops of up to 12 cycles.

6.4 Dequeue latency
-------------------

A micro-op is written into its queue bank two cycles after the cracker forms
it and can be requested from the next cycle. From the cycle of its request
(Q0) to the edge that loads the output register (end of Q3) every bank takes
four cycles, so the dequeue latency is four cycles from every bank. Seen from
the ports, a micro-op that waited for a credit on ``uop_credit`` in cycle ``t``
is on ``uop_`` in cycle ``t + 6``.

7 Flush and retire
==================

``rob_flush_valid`` in cycle ``F`` flushes every instruction that is younger
than ``rob_flush_tag`` and that was transferred on ``disp_`` in cycle ``F`` or
earlier. Instructions transferred from cycle ``F + 1`` on are the correct
path and are never flushed by it. The block kills such instructions in the
input stage, decode, cracker and queue, and every micro-op of them that has not
reached the output register. Killed micro-ops that held a credit return it at
once. Versions made by flushed instructions are freed and the configuration of
the youngest surviving version becomes current.

Micro-ops of flushed instructions that were already on ``uop_`` are the
sequencer's to squash. The block drives ``uop_flush`` high with
``uop_flush_tag`` for one cycle, after the last micro-op that it could not
kill, and the sequencer squashes every earlier-received micro-op that is
younger than the tag. ``uop_valid`` is low in the marker's cycle, and every
micro-op after the marker belongs to the correct path. The marker is on
``uop_`` no later than cycle ``F + 3``.

``rob_retire_valid`` with ``rob_retire_tag`` retires every instruction up to
the tag. Retire tags only advance. Instructions other than vsets and
fault-only-first loads may retire before their micro-ops are delivered.
The block never drops or kills an instruction that has retired, whatever its
tag.

Decode stalls after a flush until the surviving configuration has been read
back, and dispatch resumes with it. For a flush on ``rob_`` in cycle ``F``,
decode holds in cycles ``F + 1`` to ``F + 3`` and resumes in ``F + 4``, and
``disp_ready`` is high in ``F + 5`` unless decode stalls for another reason.

8 Configuration reads
=====================

The lane sequencer (``seq_``) and the load-store unit (``lsu_``) each have a
read port. A request sampled in cycle ``t`` is answered with
``*_rsp_valid`` in cycle ``t + 3``, one request per cycle per port. The
response gives the version's vtype, vl and pending flag as written by the end
of cycle ``t + 1``. The block never holds a read. A requester repeats a read that
returned pending, and drops reads of versions that a flush has freed. A
version can be read from the delivery of its first micro-op or from its
``csr_`` report on. The response to a read of a version that is not live is
free, and so is the vl of a pending response.

``csr_`` reports every vset and every legal fault-only-first load once, in
program order, with the vtype and vl of the version that it made, as soon as
that version is no longer pending. A fault-only-first load's report is on
``csr_`` five cycles after its final vl is on ``lsu_vl_``, and a vset's six
cycles after its transfer on ``disp_`` when decode does not stall. A report
comes later only while an earlier report is still owed, and one cycle later
when a flush is on ``rob_`` four cycles before it. ``csr_valid`` is high for
one cycle per report. A report can come before a flush of its instruction.
Reports on ``csr_`` up to cycle ``F + 1`` of a flush seen in cycle ``F`` may
belong to flushed instructions, and the core discards those. Reports from
cycle ``F + 2`` on never do. The reorder buffer retires a vset or
fault-only-first load only after its report.

9 History word
==============

Each of the four history copies holds one 46-bit word per version, written to
all copies in the same cycle. The word is laid out as follows.

.. table:: History word

   =============  ==============================================
   bits           field
   =============  ==============================================
   ``[8:0]``      vtype
   ``[17:9]``     vl
   ``[25:18]``    ROB tag of the instruction that made it
   ``[26]``       pending
   ``[27]``       made by a fault-only-first load
   ``[45:28]``    zero
   =============  ==============================================

10 Reset
========

``rst_n`` is sampled into one register at the north edge, which resets the port
registers, and through one more register into every unit. ``disp_ready`` is
therefore low in the first cycle in which the input stage is in reset, and a
transfer accepted before that is lost. After ``rst_n`` rises the block writes
version 0 into every history copy, then raises ``disp_ready`` and answers
reads. ``uop_reset`` and ``lsu_reset`` are port registers reset by the north
register, so they rise in the cycle in which ``disp_ready`` falls, and they
fall in the cycle in which ``disp_ready`` rises.

While the indication is high the lane sequencer drops every micro-op that it
holds from the block and returns no credit for it, and the load-store unit
cancels its reports. The block ignores ``uop_credit``, ``lsu_vl_valid``,
``seq_req_valid`` and ``lsu_req_valid`` while the indication is high and in the
first two cycles in which it is low, and its credit counter restarts at 48.
The block also ignores ``rob_flush_valid`` and ``rob_retire_valid`` while the
indication is high.

11 Outcomes where requests meet
===============================

Where two requests can meet on one address or resource, the outcome is given
below.

.. table:: Collisions

   ================================================  ===================================================================
   case                                              outcome
   ================================================  ===================================================================
   vset in both slots of one cycle                   slot 0 takes version v+1 and slot 1 v+2; slot 1 decodes against
                                                     slot 0's new vtype and vl
   vset in slot 0, instruction in slot 1             slot 1 carries slot 0's new version and is decoded against it,
                                                     unless mode is 1, when slot 1 waits a cycle
   read and write of one queue entry                 cannot occur; an entry is written only after its read has
                                                     sampled the macro
   read and write of one history version             the read takes the word being written, from the write queue
   two writes to one history version                 applied in order of arrival; the newest is read
   flush and retire in one cycle                     both applied, retire first
   flush during a history read                       the read is answered with the word as written by the end of
                                                     cycle t + 1; its requester drops it if the version was freed
   fault-only-first report for a flushed load        ignored, and a report sent in the flush's own cycle has no effect
                                                     either
   second flush before the first completes           each is applied in order and has its own marker, in order, with
                                                     its own tag
   credit or read request in reset                   ignored while the indication is high and in the first two cycles
                                                     in which it is low
   transfer in the first cycle after reset ends      not possible: ``disp_ready`` rises only after version 0 is
                                                     written
   configuration packet during a flush               applied, since packets are not flushed
   configuration packet during a drain               held in link order until the drain completes
   ================================================  ===================================================================
