.. ==========================================================================
.. 03-trial-placement.rst  Placement of the fixed RTL
.. ==========================================================================

==========================================
Run 03: placement after the flush fixes
==========================================

The RTL with the back-to-back flush and one-cycle reset fixes (commit
f749f4e) was taken through synthesis (55,411 cells, 445 s), floorplan,
scan flop replacement (9,073 flops), global and detailed placement, and a
trial global route. The floorplan came out as follows.

.. table:: Floorplan

   ====================  =================================================
   item                  value
   ====================  =================================================
   die                   140.940 x 195.480 um
   core                  136.620 x 191.160 um, 2.16 um margin
   utilization           46.01% (cells 7,201.0, scan 661.4, macros
                         4,153.9 um2)
   keep-out              77.517, 87.966 to 89.517, 99.966 um
   queue rows            north y = 165.240, south y = 2.160, 8 um channels
   SLVT share            24.5% of cells after synthesis, 17.9% after
                         placement
   ====================  =================================================

Placement met setup with 43 ps to spare, and the trial global route, which
closed with no overflow, missed by 24 ps on 34 endpoints:

.. code-block:: text

   place:       worst slack max 43.24   tns max 0.00
   trial route: worst slack max -24.10  tns max -529.69
   M3              798547        376755           47.18%             0 /  0 /  0
   Total          3566012       1040194           29.17%             0 /  0 /  0

Every failing endpoint starts at the in-flight table's tail register and ends
in the skid buffer's data registers (``slot_rs1``, ``slot_insn``) or the
cracker's entries. The path runs through the decode stage's stall decision
(13 levels) into the skid buffer's shift select, which fans out to 64 loads
and costs 221 ps in buffering alone:

.. code-block:: text

   u_front.u_inflight.tail[1]  ->  u_front.u_input.slot_rs1[116]   -24.10
   u_front.u_inflight.tail[1]  ->  u_front.u_input.slot_rs1[117]   -23.95
   u_front.u_inflight.tail[1]  ->  u_front.u_input.slot_insn[32]   -20.13
   u_front.u_inflight.tail[0]  ->  u_back.u_cracker.entry[127]      -6.25

The miss is within the 62 ps (5% of the period) that the trial placement may
leave. The fix for closure is to register the in-flight table's fullness a
cycle early, so the stall decision no longer starts from the tail pointer.
Clock tree, hold, routing and DRC were not run.

The picture below was made from ``build/vdu/place.odb`` by ``make picture``
(``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``). Cells are
blue, flops dark blue, macros grey, the M8 and M9 straps orange and purple, and
the keep-out is the red outline.

.. image:: 03-place.png
