.. ==========================================================================
.. integration.rst  Notes for core integration
.. ==========================================================================

===================================
VDU vector decode unit: integration
===================================

1 Block
=======

The VDU is one hard block per core, eight on the chip. The die is 141.210 um
wide and 196.020 um tall. It has one clock, ``clk``, and one synchronous
reset, ``rst_n``, both entering at the north edge. It has no asynchronous input
and no clock domain crossing. The port list, protocols and timing budgets are
given in the interface specification. Signals use M1 to M7, and M8 and M9 carry
only the block's power mesh.

2 Pin order
===========

Every signal pin is placed from the committed table ``flow/pin_order.txt``,
which the pin stage reads and checks. The pins of one edge sit at a fixed
pitch in the order listed, centred on the middle of the edge (x = 70.605 um on
the north and south edges, y = 98.010 um on the west and east edges). West and
east run from north to south, north and south from west to east, and a bus is
placed in the order of its range. Each pin is a stub 24 nm wide and 84 nm deep
on its layer, on a routing track. Positions below are pin centres in die
coordinates (um).

The west edge holds the dispatch link and the CSR read-back at a pitch of
0.288 um.

.. table:: West edge

   =====  ================  =====  =======  =======
   order  ports             layer  first y  last y
   =====  ================  =====  =======  =======
   1      disp_rs2[0:63]    M4     151.020  132.876
   2      disp_rs1[0:63]    M4     132.588  114.444
   3      disp_insn[0:31]   M4     114.156  105.228
   4      disp_tag[0:7]     M4     104.940  102.924
   5      disp_config[0]    M4     102.636  102.636
   6      disp_valid[0]     M4     102.348  102.348
   7      disp_ready        M4     102.060  102.060
   8      csr_valid         M4     101.772  101.772
   9      csr_tag[0:7]      M4     101.484  99.468
   10     csr_vl[0:8]       M4     99.180   96.876
   11     csr_vtype[0:8]    M4     96.588   94.284
   12     csr_drained       M4     93.996   93.996
   13     disp_valid[1]     M4     93.708   93.708
   14     disp_config[1]    M4     93.420   93.420
   15     disp_tag[8:15]    M4     93.132   91.116
   16     disp_insn[32:63]  M4     90.828   81.900
   17     disp_rs1[64:127]  M4     81.612   63.468
   18     disp_rs2[64:127]  M4     63.180   45.036
   =====  ================  =====  =======  =======

The north edge holds the reorder buffer's flush and retire ports with the
clock and reset at a pitch of 0.960 um.

.. table:: North edge

   =====  ===================  =====  =======  ======
   order  ports                layer  first x  last x
   =====  ===================  =====  =======  ======
   1      rob_flush_valid      M5     61.500   61.500
   2      rob_flush_tag[0:7]   M5     62.460   69.180
   3      rst_n                M5     70.140   70.140
   4      clk                  M5     71.100   71.100
   5      rob_retire_valid     M5     72.060   72.060
   6      rob_retire_tag[0:7]  M5     73.020   79.740
   =====  ===================  =====  =======  ======

The east edge holds the four micro-op lanes, the credit return and the lane
sequencer's configuration read at a pitch of 0.192 um.

.. table:: East edge

   =====  ====================  =====  =======  =======
   order  ports                 layer  first y  last y
   =====  ====================  =====  =======  =======
   1      uop_valid[0]          M4     151.212  151.212
   2      uop_data[0:127]       M4     151.020  126.636
   3      uop_valid[1]          M4     126.444  126.444
   4      uop_data[128:255]     M4     126.252  101.868
   5      uop_flush             M4     101.676  101.676
   6      uop_flush_tag[0:7]    M4     101.484  100.140
   7      uop_reset             M4     99.948   99.948
   8      uop_credit[0:2]       M4     99.756   99.372
   9      seq_req_valid         M4     99.180   99.180
   10     seq_req_version[0:4]  M4     98.988   98.220
   11     seq_rsp_valid         M4     98.028   98.028
   12     seq_rsp_pending       M4     97.836   97.836
   13     seq_rsp_vtype[0:8]    M4     97.644   96.108
   14     seq_rsp_vl[0:8]       M4     95.916   94.380
   15     uop_valid[2]          M4     94.188   94.188
   16     uop_data[256:383]     M4     93.996   69.612
   17     uop_valid[3]          M4     69.420   69.420
   18     uop_data[384:511]     M4     69.228   44.844
   =====  ====================  =====  =======  =======

The south edge holds the load-store unit's ports and the scan ports at a pitch
of 0.336 um.

.. table:: South edge

   =====  ====================  =====  =======  ======
   order  ports                 layer  first x  last x
   =====  ====================  =====  =======  ======
   1      scan_in[0:15]         M5     56.844   61.884
   2      scan_en               M5     62.220   62.220
   3      lsu_req_valid         M5     62.556   62.556
   4      lsu_req_version[0:4]  M5     62.892   64.236
   5      lsu_rsp_valid         M5     64.572   64.572
   6      lsu_rsp_pending       M5     64.908   64.908
   7      lsu_rsp_vtype[0:8]    M5     65.244   67.932
   8      lsu_rsp_vl[0:8]       M5     68.268   70.956
   9      lsu_vl_valid          M5     71.292   71.292
   10     lsu_vl_version[0:4]   M5     71.628   72.972
   11     lsu_vl_tag[0:7]       M5     73.308   75.660
   12     lsu_vl_value[0:8]     M5     75.996   78.684
   13     lsu_reset             M5     79.020   79.020
   14     scan_out[0:15]        M5     79.356   84.396
   =====  ====================  =====  =======  ======

3 Port budgets
==============

Every budget is measured from the mean clock arrival at the block's registers
(section 5). The block was closed with the drivers and loads below, and every
port is registered inside the block with no logic between the port and its
register. The budgets are those of ``func``, and section 5 gives those of
``shift``.

.. table:: Port budgets

   =====  =================================  ==========  ================  ==================  =========
   edge   ports                              direction   budget            driver at the port  load (fF)
   =====  =================================  ==========  ================  ==================  =========
   west   ``disp_*`` inputs                  in          500 ps            BUFx4_ASAP7_75t_L
   west   ``disp_ready``, ``csr_*``          out         500 ps                                5
   north  ``rob_*``, ``rst_n``               in          625 ps            BUFx4_ASAP7_75t_L
   east   ``uop_credit``, ``seq_req_*``      in          560 ps            BUFx4_ASAP7_75t_L
   east   other ``uop_*``, ``seq_*``         out         560 ps                                5
   south  ``lsu_*`` inputs, ``scan_in``      in          625 ps            BUFx4_ASAP7_75t_L
   south  ``lsu_*`` outputs, ``scan_out``    out         625 ps                                10
   south  ``scan_en``                        in          5 ns, shift only  BUFx4_ASAP7_75t_L
   =====  =================================  ==========  ================  ==================  =========

An input budget is the latest arrival that the neighbour may present after
the clock edge, and an output budget the time that the neighbour needs before
the next edge. Hold is met for an input held 0 ps after the edge.

4 Rules for the neighbours
==========================

The block relies on the following behaviour of the units around it. Each rule
is stated in the interface specification, and the testbench's models of the
neighbours keep to it.

.. table:: Rules for neighbouring units

   =====================  ==============================================================
   unit                   rule
   =====================  ==============================================================
   scalar core            holds its dispatch slots while ``disp_ready`` is low, but may
                          replace or drop them from the cycle after a flush, and sends
                          correct-path instructions only from the cycle after a flush
   reorder buffer         retires a vset or fault-only-first load only after its
                          ``csr_`` report, and retire tags only advance
   scalar core            discards ``csr_`` reports of flushed instructions up to the
                          cycle after the flush
   lane sequencer         returns at most the credits it holds, finishes the
                          configuration read of a micro-op's version before returning
                          its credit, squashes on ``uop_flush``, and drops the block's
                          micro-ops without credit while ``uop_reset`` is high
   load-store unit        reports the final vl with the version that the load carries,
                          sends no report for a load from the cycle after the flush
                          that removes it is on ``rob_``, and repeats a read that
                          returns pending
   =====================  ==============================================================

5 Clocking and scan
===================

``clk`` enters at the north edge at x = 71.100 um on M5. The tree is built
inside the block from BUFx12 and BUFx8 cells, and the port budgets of section
3 count from the mean clock arrival at the block's registers, so the core
balances its own registers to that mean.

A register's clock arrival is taken midway between its early and its late
arrival, each with the 5% derate, measured from the ``clk`` pin. The mean
is over the block's registers (9,157 in release 1.3); clock gates and macros are left out.
For integration, the arrival is read with the integration SDC, which gives
``clk`` a 60 ps transition and no driving cell, and with the views' SPEF
(``flow/views/arrival.tcl``, and ``flow/views/port_arrival.tcl`` for the
port registers: those that a port reaches, or that reach a port, through
logic alone). These are the figures that the hand-off SDC's budgets count
from (section 9.1), and the only ones the core's integrators need.

.. table:: Clock arrival at the registers, integration SDC (release 1.1: run 12; release 1.2: run 14; release 1.3: run 15)

   ======  =======  ==================  ======================  ======================
   corner  release  registers' mean     port registers          port registers off
                    from ``clk`` (ps)   (min to max, ps)        the mean, worst (ps)
   ======  =======  ==================  ======================  ======================
   SS      1.1      349.7               316.1 to 364.5          33.6 (east edge)
   SS      1.2      341.8               316.9 to 362.4          24.9 (west edge)
   SS      1.3      365.8               328.7 to 370.5          37.1 (east edge)
   FF      1.1      213.1               192.2 to 222.4          20.9 (east edge)
   FF      1.2      206.9               193.4 to 224.0          17.1 (east edge)
   FF      1.3      223.1               197.9 to 228.5          25.2 (east edge)
   ======  =======  ==================  ======================  ======================

Release 1.0's figures equal release 1.1's.

Sign-off times the block with its own SDC, which drives ``clk``, like every
input, through a BUFx4 driving cell, and with its own extraction. Its
figures for release 1.3 (run 15) describe the block under those
constraints: the clock latency, the registers' mean at SS by the same
definition, is 382.3 ps. Sign-off's port skew is the largest offset from
that mean of a register on a port path, in each mode and corner, against
5% of the mode's period. It is 81.4 ps, in ``shift`` at SS, where the scan
chains put all 9,157 registers on port paths and the limit is 500 ps; in
``func`` it is 59.3 ps at SS over 1,023 registers, against 62.5 ps, at a
tracker version register (``u_front.u_tracker.g_version[17]``). The
table above counts only the 999 registers that a port reaches, or that
reach a port, through logic alone, which read 38.1 ps at SS under the
block's own SDC against 37.1 ps under the integration SDC
(``flow/views/arrival.tcl`` and ``port_arrival.tcl`` run with
``constraints/vdu_func.sdc``). The worst clock slew at a register is
47.2 ps at TT, against sign-off's limit of 60 ps.

In mode ``shift`` the clock runs at 100 MHz and ``scan_en`` is high. Every
clock gate then passes the clock and both enables of every macro are held
low. The 16 chains run from ``scan_in[k]`` to ``scan_out[k]`` on the south
edge. In release 1.3 chains 3, 6, 9, 12 and 15 hold 573 flip-flops and
the others 572 (9,157 in all). Each scan flip-flop inverts, so ``scan_out[k]`` gives the bit
shifted in L cycles earlier, inverted when L is odd.

In ``func``, ``scan_en`` is held at 0 by case analysis, and ``scan_in`` and
``scan_out`` are timed against the south edge's budgets of 625 ps. In
``shift`` every port, the scan ports and ``scan_en`` included, is timed at SS
and FF with input and output budgets of 5 ns.

6 Power
=======

The block has one supply pair, VDD and VSS, at 0.63 V at SS. M8 carries 2 um
straps at a 6.0 um pitch for each pair and M9 2 um straps at 6.25 um, which
the abstract view gives as pins. The chip's bumps feed M9 on a 50 um pitch for
each rail, with 16 um pads, at the positions below (die coordinates).

.. table:: Bump map assumed by the drop analysis

   ====  ==========================  ==========================
   rail  x (um)                      y (um)
   ====  ==========================  ==========================
   VDD   9.625, 59.625, 109.625      23, 73, 123, 173
   VSS   31.5, 81.5, 131.5           23, 73, 123, 173
   ====  ==========================  ==========================

The block's own worst drop, from sign-off's analysis of release 1.3's
final database (run 15) with this grid and bump map, is 8.64 mV (1.37%) on
VDD and 8.33 mV (1.32%) on VSS at SS, against the limit of 18.9 mV (3%) per
rail. The levels share that limit, so the chip's own grid and package may
add up to 10.2 mV on VDD and 10.5 mV on VSS at these bumps. The analysis
gives the macros 111.2 mW of the block's 132.7 mW, because sign-off
adds the clock-pin energy of the macros' Liberty to the specification's
estimates of 1.2 and 0.6 mW a macro.

7 Monitor keep-out
==================

The chip's voltage-droop and process monitor sits in a 12 x 12 um square whose
lower-left corner is at (77.666, 88.209) um, 55% of the die width and 45% of
its height. The block has a placement blockage and routing blockages on M1 to
M5 over it, so no cell and no M1 to M5 shape of any net, power included, lies
in it. M6 and M7 wires and the M8 and M9 mesh pass over it. The abstract view
leaves the square open on M1 to M5, so that the core's monitor and its wiring
can be placed there, and ``check_abstract.tcl`` and ``check_floorplan.tcl``
check both.

8 Reset
=======

``rst_n`` is synchronous and registered once at the north edge. The port
registers are reset by that register, one cycle ahead of the units behind
them. The table gives what each neighbour sees from a reset of the block
alone.

.. table:: Ports during and after a reset of the block

   +----------------------+-----------------------------------------------------------------------+
   | port                 | during reset and after ``rst_n`` rises                                |
   +======================+=======================================================================+
   | ``disp_ready``       | low from the first cycle in which the input stage is in reset; rises  |
   |                      | only after version 0 is written into every history copy               |
   +----------------------+-----------------------------------------------------------------------+
   | ``uop_reset``,       | high from the cycle in which ``disp_ready`` falls, low from the cycle |
   | ``lsu_reset``        | in which ``disp_ready`` rises                                         |
   +----------------------+-----------------------------------------------------------------------+
   | ``uop_valid``        | low; micro-ops already sent are dropped by the lane sequencer without |
   |                      | credit while ``uop_reset`` is high                                    |
   +----------------------+-----------------------------------------------------------------------+
   | ``uop_credit``,      | ignored while the indication is high and in the first two cycles in   |
   | ``seq_req_valid``,   | which it is low; the credit counter restarts at 48 and pending reads  |
   | ``lsu_req_valid``,   | get no response                                                       |
   | ``lsu_vl_valid``     |                                                                       |
   +----------------------+-----------------------------------------------------------------------+
   | ``rob_flush_valid``, | ignored while the indication is high                                  |
   | ``rob_retire_valid`` |                                                                       |
   +----------------------+-----------------------------------------------------------------------+
   | ``csr_valid``        | low; reports of instructions lost with the reset are not sent         |
   +----------------------+-----------------------------------------------------------------------+

A transfer accepted before ``disp_ready`` falls is lost with the reset, and the
scalar core treats the reset as a flush of it.

9 Views
=======

``make views`` builds the hand-off views from the final database into
``build/vdu/views/``. They are listed below. The abstract and the four
timing models are also committed in ``views/``, and sign-off's rebuilt
check compares them with a fresh build. The GDS, netlist, SPEF and SDC are
built only. Their checksums for run 15 are in the release 1.3 notes.

Release 1.1 is release 1.0 with ECO 1, whose views ``make eco1-views``
builds by the same rules from the ECO's final database into
``build/eco1/views/``. Its abstract and models are committed in
``views/eco1/``. The abstract equals release 1.0's. Of the models' 4,104
tables, 13 differ from release 1.0's by more than 0.5 ps at SS: the
clock-to-output of ``scan_out[0]`` by up to 4.0 ps and the setup of
``disp_insn[14]`` by up to 1.4 ps. No net of either path was rerouted. Both
paths start or end at dispatch port registers beside the ECO's new wires,
and the difference comes from the extraction of that area. The core's
timing must be run again with release 1.1's models. Their checksums are in the release 1.1 notes.

.. table:: Hand-off views

   +-------------------------+-----------------------------------------------------------------+
   | file                    | content                                                         |
   +=========================+=================================================================+
   | ``vdu.gds``             | layout; the SRAM macros are empty boxes, as the kit ships no    |
   |                         | GDS for them                                                    |
   +-------------------------+-----------------------------------------------------------------+
   | ``vdu.v``               | netlist without taps and fillers                                |
   +-------------------------+-----------------------------------------------------------------+
   | ``vdu_SS.spef``,        | parasitics, extracted as sign-off extracts them (one rule set,  |
   | ``vdu_FF.spef``         | so the two files are equal)                                     |
   +-------------------------+-----------------------------------------------------------------+
   | ``vdu_func.sdc``,       | clock, mode, derates, input slews, loads and port budgets in    |
   | ``vdu_shift.sdc``       | plain SDC commands, written by ``flow/views/sdc.tcl``           |
   |                         | (section 9.1)                                                   |
   +-------------------------+-----------------------------------------------------------------+
   | ``vdu.lef``             | outline, signal pins on their layers in the pin order,          |
   |                         | obstructions on M1 to M7 except the keep-out on M1 to M5, the   |
   |                         | M8 and M9 straps as VDD and VSS pins                            |
   +-------------------------+-----------------------------------------------------------------+
   | ``vdu_MODE_CORNER.lib`` | timing model for ``func`` and ``shift`` at SS and FF, each      |
   |                         | written in a session of its own (section 9.2)                   |
   +-------------------------+-----------------------------------------------------------------+

``check_abstract.tcl`` compares the abstract with the database and the pin
order table.

9.1 Hand-off SDC
----------------

Each view SDC is written from ``constraints/vdu_MODE_integration.sdc`` on the
final database. Every query is resolved to named ports, pins, clocks and
library cells, the clock is propagated, and the file sources nothing, so it
reads alone in any STA tool. It contains no ``set_driving_cell``, and its
input slews are 15 ps on data and 60 ps on ``clk``.

The budgets count from the mean clock arrival at the block's registers. An
SDC can name that arrival only through one register, so every
``set_input_delay`` and ``set_output_delay`` carries a ``-reference_pin``.
Sign-off picks the register nearest the mean in each corner's own session,
and at SS and FF it picks different registers. The view names one register
for both corners, the free-running register whose arrival lies nearest the
mean at SS and at FF. A gated register is not taken, because OpenSTA passes
no edge through the kit's ICG while SE is held at 1, so a gated reference
would have no clock in a shift session that holds ``scan_en`` at 1 by case
analysis, as the core's own SDC may. The reference and its arrival are given
below. Each arrival is measured from the ``clk`` pin and lies midway between
the early and late arrival with the 5% derates, on release 1.3's final
database (run 15) with the views' ``vdu_SS.spef``.

.. table:: Budget reference (run 15, final database)

   ======  ===========================  ======================  ==================
   corner  mean of 9,157 registers      reference register      reference less
           from ``clk`` (ps)            from ``clk`` (ps)       mean (ps)
   ======  ===========================  ======================  ==================
   SS      365.8                        351.4                   -14.3
   FF      223.1                        216.1                   -7.0
   ======  ===========================  ======================  ==================

The reference register is ``u_front.u_csr.csr_tag[1]$_DFF_P_``. Its pin
name follows the netlist, so a new netlist needs a new SDC from ``make
views``. In release 1.3 the 720 free-running registers all take the clock
before the mean, the latest at 351.4 ps at SS, because the gated
registers' leaves reach up to 447.2 ps. Each budget in the view is
therefore up to 14.3 ps from the budget of the interface specification at
SS and 7.0 ps at FF, measured from an earlier edge. In release 1.2 the
difference was at most 1.0 ps.

A shift session that holds ``scan_en`` at 1 must read the kit's SEQ
libraries without the condition ``(ENA) + (!ENA * SE)`` on the ICG's GCLK
fall arc, as ``flow/views/libraries.tcl`` does. With the files as shipped,
8,370 of release 1.1's 9,084 registers then sat behind a gate that passes no clock, and
1,754 setup and hold checks at the ports went untimed. The view SDC of
``shift`` does not hold ``scan_en``.

``make check-views-sdc`` reads each view SDC in plain ``sta`` with the
netlist, the kit's Liberty at SS and the SPEF, and with no other file. It
fails on a ``source`` command in the SDC, on any warning or error that
``read_sdc`` raises, and on a port with no setup or no hold check that case
analysis does not hold. ``make test-views-sdc`` shows it failing on an SDC
that sources the sign-off helper, one whose west outputs lost their hold
budget, one with a query that matches no port and one whose reference
register is missing from the netlist. The results on release 1.3's final
database (run 15) are given below.

.. table:: View SDC check (run 15, SS)

   =======  ===========  =======================  =========================
   mode     ports timed  held by case analysis    worst port slack (ps)
   =======  ===========  =======================  =========================
   func     1,025        1 (``scan_en``)          setup 232.4, hold 28.8
   shift    1,026        0                        setup 2,815.3, hold 28.8
   =======  ===========  =======================  =========================

9.2 Timing models and output loads
----------------------------------

The core may put 0.5 to 20 fF on every output. The low end is one receiver
pin at an abutting edge with no wire (the kit's BUFx4 input is 0.53 fF).
The high end is a receiver behind about 100 um of M4 or M5, which the
platform puts at 0.19 and 0.17 fF/um, and a top-level route longer than
that must be buffered in the core. Each output is driven by a
BUFx4_ASAP7_75t_L, whose limit is 184 fF. On run 15's final database the
late clock-to-output at SS grows by 1.2 to 1.7 ps per fF over the range,
and with every output at 20 fF, timed in ``sta`` with ``vdu_func.sdc`` and
the SPEF at SS, every output still has at least 212.0 ps of its budget left
(``seq_rsp_vtype[6]``, which has 232.4 ps at its SDC load).
The range and the SDC loads are given below by group.

.. table:: Output load range

   =====  ===================================  ==============  ==============  ============
   edge   outputs                              func SDC (fF)   shift SDC (fF)  range (fF)
   =====  ===================================  ==============  ==============  ============
   west   ``disp_ready``, ``csr_*``            5               10              0.5 to 20
   east   ``uop_*``, ``seq_rsp_*``             5               10              0.5 to 20
   south  ``lsu_rsp_*``, ``lsu_reset``         10              10              0.5 to 20
   south  ``scan_out``                         10              10              0.5 to 20
   =====  ===================================  ==============  ==============  ============

OpenROAD's model writer drops the derates and leaves out the output wire,
so every arc of a model is taken from the flat timing of the routed block
with its derates and extracted parasitics. An output's clock-to-output
table is timed flat at 0.5, 2, 5, 10 and 20 fF, with the SPEF read again at
each load, because OpenSTA keeps the delays of a load set after timing
until the parasitics are read again. Each table point therefore holds the
output wire's resistance. Between points STA interpolates linearly, and
beyond 20 fF it extrapolates, which is not checked. The output transition
tables are the model writer's own and are not compared.

The SS model gives the late clock-to-output, for setup at the core, and the
FF model the early one, for hold. The core must time a model with a
propagated clock, since with an ideal clock OpenSTA takes the model's
clock-tree arcs as latency. ``check_timing_model.tcl`` compares every port
group of each model with flat timing of the routed block within 2 ps, and
every output at its SDC load and at 0.5 and 20 fF. These loads are table
points, so the check confirms the flat figures and the table layout, not
the interpolation between points. ``make test-timing-model`` shows it
failing on a model whose ``uop_valid[0]`` table holds its 5 fF figure at
every point (22.4 ps off at 20 fF on run 15). The largest differences on
run 15's final database are given below.

.. table:: Timing models against flat timing (run 15, largest difference, ps)

   =====  ======  ===========  ==================  ==================  ==================
   mode   corner  inputs       outputs, SDC load   outputs, 0.5 fF     outputs, 20 fF
   =====  ======  ===========  ==================  ==================  ==================
   func   SS      0.00         0.00                0.00                0.00
   func   FF      0.00         0.00                0.00                0.00
   shift  SS      0.00         0.00                0.00                0.00
   shift  FF      0.00         0.00                0.00                0.00
   =====  ======  ===========  ==================  ==================  ==================

10 Per-bank read-path slack
===========================

The table gives, for each queue bank, the worst slack of its read address,
read enable and read data paths, setup at SS and hold at FF, with the bank's
distance from the mean of the 512 ``uop_data`` output registers. It comes
from ``bank_slack.tcl`` on release 1.3's final database (run 15) with the
sign-off SPEFs.

.. table:: Read-path slack by bank (ps, run 15)

   ====  =============  ==============  =============  =============  =============  ===========  ===========  ========
   bank  distance (um)  address setup   address hold   enable setup   enable hold    data setup   data hold    farthest
   ====  =============  ==============  =============  =============  =============  ===========  ===========  ========
   0     193.3          875.1           13.5           690.2          20.7           773.9        157.9
   1     166.4          875.1           15.8           699.5          15.7           799.4        144.0
   2     108.1          894.3           11.4           690.7          17.0           837.4        131.6
   3     81.2           873.2           12.6           683.3          19.4           815.5        134.8
   4     215.2          876.7           24.1           617.0          123.1          844.8        124.3        yes
   5     188.3          885.4           16.3           553.3          94.4           826.2        135.1
   6     129.9          881.7           14.5           769.9          58.8           852.0        119.7
   7     103.0          889.7           15.0           696.1          89.3           855.3        115.5
   ====  =============  ==============  =============  =============  =============  ===========  ===========  ========

Bank 2 has the least address hold at FF (11.4 ps), and bank 4, the
farthest, 24.1 ps. The read paths start and end inside the block, so the
core sees none of them.

11 Known limits
===============

``signoff/pending`` is empty, and release 1.3's release run (run 15) gave
SIGNOFF PASS. The points below are not misses, but they bound
what the views and figures can be used for.

.. table:: Limits for integration

   ===============================  ==================================================  ==============================================
   item                             figure and cause                                    meaning for integration
   ===============================  ==================================================  ==============================================
   SRAM macros                      the kit's fakeregfile macros have a typical view    paths through the macros are estimates with a
                                    only, and no GDS                                    10% derate; the GDS holds them as empty boxes
   IR drop                          the analysis gives the macros 111.2 mW, the         the block's 1.37% of drop rests on that power;
                                    kit Liberty's clock-pin energy plus the             the chip level may add up to 10.2 mV on VDD
                                    specification's estimates                           and 10.5 mV on VSS
   clock slew                       47.2 ps at TT at the worst register, against 60 ps  a clock that reaches ``clk`` much slower than
                                                                                        the integration SDC's 60 ps may take the
                                                                                        leaves over the limit
   DRC                              the deck runs on 60 of the die's 300 windows in     the windows that no draw reached were not
                                    each draw; on release 1.3's database only the       checked (release 1.3 notes, section 6)
                                    sign-off runs' draws were made, and found no
                                    marker
   LVS                              the kit has no LVS deck: sign-off traces the        no device-level comparison was made
                                    GDS's metal and vias to the cells' pins
   spare cells                      the block carries none                              a fix after the base masks are made needs
                                                                                        new cells, and so new base layers
   hand-off SDC reference           the free-running reference register arrives         the view's budgets are up to 14.3 ps from the
                                    14.3 ps before the registers' mean at SS and        specification's (section 9.1)
                                    7.0 ps at FF
   ===============================  ==================================================  ==============================================
