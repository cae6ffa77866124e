.. ==========================================================================
.. README.rst  Table of layout runs
.. ==========================================================================

============
Layout runs
============

Every layout run of the block is listed below, newest last. Timing is setup
at SS in mode ``func`` with 5% OCV, 10% on the macros and 38 ps of
uncertainty, ideal clocks and parasitics from a trial global route, except
runs 05 to 07, which have a built clock tree and report hold at FF. The area
is the placed design area (standard cells and macros). Hold, DRC and anything
after placement have not been run before run 05. Runs 01 to 04, 06 and 07 use 8 threads,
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
   06   66805f9  detailed route,     -20.8      -457.0          +4.1 FF  0         31,064   13,218
                 stopped in pass 2
   07   c79a76e  detailed route,     -20.8      -457.0          +4.1 FF  0         31,064   13,218
                 stopped in pass 2
   08   4c34c45  clock tree          +20.8      0               +2.8 FF  not run   not run  12,891
   09   482ab19  GDS, one router     -6.0       -12.5           -3.2 FF  0         17,953   12,944
                 pass, sign-off
   10   317e65b  global route        +2.5       0               +3.2 FF  0         not run  12,925
   11   cf808a3  GDS, full route,    +7.5       0               +3.5 FF  0         0        12,915
                 ECO, sign-off
   12   29daa8c  ECO 1 on run 11,    +7.5       0               +3.6 FF  0         0        12,918
                 GDS, sign-off
   13   c0db28b  spares on run 12,   not run    not run         not run  not run   not run  not kept
                 stopped in the
                 routing rounds
   14   9753a68  GDS, full route,    +21.8      0               +3.3 FF  0         0        12,954
                 ECO, sign-off
   15   5b859ef  GDS, full route,    +12.5      0               +3.0 FF  0         0        13,145
                 ECO, sign-off
   ===  =======  ==================  =========  ==============  =======  ========  =======  ===========

The records are ``01-scan-enable.rst``, ``02-bank-count.rst``,
``03-trial-placement.rst``, ``05-clock-tree.rst``, ``06-first-pass.rst``,
which also covers run 07, ``08-chain-order.rst``, ``09-spread-route.rst``,
``10-pin-order.rst``, ``11-closure.rst``, ``12-eco1.rst``,
``13-spares.rst``, ``14-repairs.rst`` and ``15-retired.rst``. Run 12 is the
functional ECO on run 11's final database, with its figures from its own
whole sign-off run. Run 13, spare clusters on run 12's database, was
stopped in its routing rounds, and no release carries it. Run 14 is
release 1.2, a whole run of the flow from the repaired RTL; its timing and
DRC count are the sign-off run's (DRC in 60 of 300 windows), its area is
the routed design area, and its router ran at 12 threads. Run 15 is
release 1.3, a whole run of the flow from the RTL with the retired mark,
with the same kinds of figure as run 14; its area is the final stage's
design area. Run 11's timing and DRC count
are the sign-off run's on extracted parasitics (DRC in 60 of 300 windows),
its area is the routed design area, and its router ran at 12 threads.
Run 09's timing and DRC count are the sign-off run's on extracted
parasitics (router markers after its first pass), and its area is the
routed design area. Run 10's timing is from global-route parasitics after
repair, with run 09's power grid. Run 08's timing is after
the clock tree and repair, with placement parasitics. For runs 06 and 07 the timing is from global-route
parasitics after repair, the DRC count is the router's after its first pass,
and the area is after global routing. Run 04 is the CI flow from a clean checkout after
the read ports' pending flags gained a reset and the RTL took packed forms;
its figures are from placement parasitics only (55,516 cells, 46.07%
utilization, SLVT 17.5%), and it decided nothing new.
