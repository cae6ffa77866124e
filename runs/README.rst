.. ==========================================================================
.. README.rst  Table of layout runs
.. ==========================================================================

============
Layout runs
============

Every layout run of the block is listed below, newest last. Timing is setup
at SS in mode ``func`` with 5% OCV, 10% on the macros and 38 ps of
uncertainty, ideal clocks and parasitics from a trial global route, except
run 05, which has a built clock tree and reports hold at FF. The area
is the placed design area (standard cells and macros). Hold, DRC and anything
after placement have not been run before run 05. Runs 01 to 04 use 8 threads,
run 05 uses 4.

.. table:: Runs

   ===  =======  ==================  =========  ==============  =======  ========  =======  ===========
   run  commit   stage reached       WNS (ps)   TNS (ps)        hold     overflow  DRC      area (um2)
   ===  =======  ==================  =========  ==============  =======  ========  =======  ===========
   01   552421f  trial global route  -76,708    -336,172,064    not run  0         not run  not kept
   02   552421f  trial global route  -1.6       -1.6            not run  0         not run  12,345
   03   f749f4e  trial global route  -24.1      -529.7          not run  0         not run  12,353
   04   0cbcf0a  detailed placement  +48.0      0               not run  not run   not run  12,349
   05   f749f4e  global route        +12.8      0               +5.5 FF  0         not run  13,035
   ===  =======  ==================  =========  ==============  =======  ========  =======  ===========

The records are ``01-scan-enable.rst``, ``02-bank-count.rst``,
``03-trial-placement.rst`` and ``05-clock-tree.rst``. Run 04 is the CI flow from a clean checkout after
the read ports' pending flags gained a reset and the RTL took packed forms;
its figures are from placement parasitics only (55,516 cells, 46.07%
utilization, SLVT 17.5%), and it decided nothing new.
