.. ==========================================================================
.. integration.rst  Notes for core integration
.. ==========================================================================

==================================
VDU vector decode unit: integration
==================================

1 Block
=======

The VDU is one hard block per core, eight on the chip. It has one clock,
``clk``, and one synchronous reset, ``rst_n``, both entering at the north
edge. It has no asynchronous input and no clock domain crossing. The port
list, protocols and timing budgets are given in the interface specification.

2 Rules for the neighbours
==========================

The block relies on the following behaviour of the units around it. Each rule
is stated in the interface specification, and the testbench's models of the
neighbours keep to it.

.. table:: Rules for neighbouring units

   =====================  ==============================================================
   unit                   rule
   =====================  ==============================================================
   scalar core            holds its dispatch slots while ``disp_ready`` is low, and
                          sends correct-path instructions only from the cycle after a
                          flush
   reorder buffer         retires a vset or fault-only-first load only after its
                          ``csr_`` report, and retire tags only advance
   scalar core            discards ``csr_`` reports of flushed instructions up to the
                          cycle after the flush
   lane sequencer         returns at most the credits it holds, finishes the
                          configuration read of a micro-op's version before returning
                          its credit, squashes on ``uop_flush``, and drops the block's
                          micro-ops without credit while ``uop_reset`` is high
   load-store unit        reports the final vl with the version that the load carries,
                          sends no report for a load once its flush has been seen, and
                          repeats a read that returns pending
   =====================  ==============================================================

3 Physical views
================

The outline, pin sides and keep-out are given in the specification's floorplan
section. The pin order along each edge is still the placer's, within the
stretch of edge that the specification gives, and is not yet written as a
fixed order. The abstract view, timing model, GDS and the per-bank table of
routed read-path slack come with the routed database, which is not built yet.
