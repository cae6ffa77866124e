.. ==========================================================================
.. 08-chain-order.rst  Scan chains reordered by clock leaf
.. ==========================================================================

=============================================
Run 08: scan chains in clock order
=============================================

Run 06 put 5,461 of its 7,034 hold buffers on chain ``SI`` pins, because
neighbours on a chain were joined QN to SI with no logic between them and
often sat on different clock leaves. The clock tree stage now reorders each
chain right after the tree is built. A chain keeps its flops and its port
buffers, and the order in which it first visits each clock leaf, but the flops
of one leaf follow each other, so only the steps between leaves cross a skew.
Run 08 repeated the clock tree stage of commit 4c34c45 with this change, on run
06's placed database.

.. code-block:: text

   cts: chain 0, 567 flops on 81 clock leaves
   cts: chain 9, 568 flops on 203 clock leaves
   cts: chain 15, 568 flops on 64 clock leaves
   cts: 9084 flops in clock order

The table below compares the clock tree stage of both runs, with placement
parasitics.

.. table:: Clock tree stage, before and after the reorder

   ================================  ================  ================
   figure                            run 06            run 08
   ================================  ================  ================
   hold SS before repair, WNS / TNS  -128.9 / -26,471  -125.2 / -13,854
   hold FF before repair, WNS / TNS  -72.4 / -24,365   -70.3 / -13,049
   hold endpoints repaired           4,332             1,416
   hold buffers                      6,605             2,605
   setup SS after repair             +22.2             +20.8
   hold SS / FF after repair         +16.1 / +4.1      +11.3 / +2.8
   design area (um2)                 13,183            12,891
   ================================  ================  ================

``check_floorplan`` traced all 16 chains (567 or 568 flops, all 9,084 on a
chain) in run 08's database, and the scan shift simulation of its netlist
passed. The port registers' clock arrival is unchanged, up to 63 ps from the
registers' mean at SS. The database was not routed.
