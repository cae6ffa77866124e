.. ==========================================================================
.. 02-bank-count.rst  Bank count against the cell estimate
.. ==========================================================================

==================================
Run 02: bank count and placement
==================================

The bank count NB may be 6 to 8. The same RTL (commit 552421f) was synthesized
at each value with the flow's settings to find the one nearest the planned
48,000 standard cells. The counts are taken from the synthesis reports.

.. table:: Cells by bank count

   ==  ======  ====================  ==================
   NB  cells   chip area (um2)       of which macros
   ==  ======  ====================  ==================
   6   56,009  10,210                3,217
   7   55,972  10,758                3,686
   8   56,096  11,271 (run 01)       4,154
   ==  ======  ====================  ==================

No bank count reaches 48,000 cells. The count moves by less than 0.3% across
the range, because the bank count changes only the per-bank write and request
registers and the width of the row selects, and the function is neither cut
nor padded. NB stays at 8, the planned count, which keeps both macro rows
symmetric. The cells exceed the estimate by about 17%.

With the scan enable buffered (run 01), the placement met setup and the trial
global route missed by 1.6 ps:

.. code-block:: text

   place:       worst slack max 43.35   tns max 0.00
   trial route: worst slack max -1.64   tns max -1.64
   Total          3585032       1004098           28.01%             0 /  0 /  0
