.. ==========================================================================
.. 01-scan-enable.rst  First placement: unbuffered scan enable
.. ==========================================================================

======================================
Run 01: first placement of the RTL
======================================

The first full-size synthesis (56,096 cells) was placed and given a trial
global route. Routing closed with no overflow (27.9% of the resources, 685,597
um of wire), but timing was far off:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 685597 um
   worst slack max -76707.88
   tns max -336172064.00

The scan enable drives all 9,000 scan flip-flops and had no buffer at all,
about 60 ns of slew on the SE pins, because ``buffer_ports`` and
``repair_design`` skip a net that case analysis holds. The slew reached every
flop's data timing through the SE arc.

The global placement stage now lifts the case analysis on ``scan_en`` around
``buffer_ports`` and ``repair_design`` and sets it again before timing repair,
so the enable gets a buffer tree. Run 02 shows the result.
