.. ==========================================================================
.. 10-pin-order.rst  Pin order table and layer reserves, to global route
.. ==========================================================================

=================================================
Run 10: pin order table and layer reserves
=================================================

Run 10 took the frozen RTL from the pin stage to global route with two
changes, to judge them before the next full route. It kept run 09's power
grid. Synthesis and the floorplan stages up to the macros were not repeated.
The flow is that of commit 317e65b, with run 09's ``grid.tcl``. The stages
ran at 4 threads.

Pin order
=========

Until run 09 the pin placer chose the order of the pins inside each edge's
region, and packed them at two tracks, so that the east edge's 555 pins took
53 um of the 134 um between the macro rows, with the four micro-op lanes
interleaved. The pin stage now places every port from the committed table
``flow/pin_order.txt``, centred on each edge at a pitch of its own (0.288 um
west, 0.192 um east, 0.960 um north, 0.336 um south), and stops on a port
that is missing, unknown or listed twice, on rows out of order and on a pin
that lands out of order (``make test-pin-order``, five damaged tables).

Global route reserves
=====================

``scripts/route_markers.tcl`` classified the markers that run 09's router
left after its first pass. The report holds 23,421 entries, which make
16,811 distinct markers, since an end-of-line keep-out is printed as an area
and again as its two edges. The router also stops writing a rule after
10,000 entries, so about 500 end-of-line keep-outs on M2 are not in the
tables. The markers by rule and layer are listed below.

.. table:: Run 09's pass-0 markers by rule

   ======================  =====  =======  =====
   rule                    layer  markers  share
   ======================  =====  =======  =====
   Recheck                 M2     3,094    18.4%
   Lef58EolKeepOut         M2     2,996    17.8%
   Recheck                 M3     1,892    11.3%
   Lef58SpacingEndOfLine   M2     1,573    9.4%
   Short                   M2     1,528    9.1%
   Metal Spacing           M3     1,219    7.3%
   Recheck                 M4     735      4.4%
   Metal Spacing           M2     571      3.4%
   29 other pairs                 3,203    19.1%
   ======================  =====  =======  =====

The next table gives them by region. The middle band holds 87% of them, and
the macros' pin channels and the keep-out are not hot spots.

.. table:: Run 09's pass-0 markers by region

   ==============================  =======  ==========  ================
   region                          markers  area (um2)  per 100 um2
   ==============================  =======  ==========  ================
   within 3 um of the keep-out     127      324         39.2
   macro pin channels              473      1,792       26.4
   within 5 um of the die edge     347      1,694       20.5
   over the macros                 244      3,463       7.0
   row gaps                        988      1,944       50.8
   middle band                     14,632   17,018      86.0
   ==============================  =======  ==========  ================

The markers gather on a few masters. AO221x1 has 1.19 markers an instance
(2,401 instances), AO32x1 0.83, ICGx1 0.57 and SDFHx1 0.47, against 0.17 over
all 66,374 instances. The end-of-line markers on M2 lie mostly between two
pins of one instance (AO221x1 1,326, OA211x2 464, AO32x1 354), so placement
padding does not separate them. The Recheck markers lie on single nets, 1,717
of them on scan-enable nets and 560 on scan-in nets. The worst 10 x 10 um
bins, in the cracker and the in-flight table, have 0.4 to 0.6 cell density
against 0.40 over the core, so density is not the cause. Signals use no M1
wire, only M1 patches on 145 nets.

The global route held back 0.4 of every layer, which left 214,445 um of M2
demand over the cells' pins. Seven sets of reserves were tried by global
routing run 09's clock tree without repair. Slack is WNS and TNS in ps.

.. table:: Global route trials on run 09's clock tree

   ===  ===  ===  ===  ===  ===  ===  =====  ========  =======  =============  ============
   set  M2   M3   M4   M5   M6   M7   extra  wire um   M2 um    setup SS       hold FF
   ===  ===  ===  ===  ===  ===  ===  =====  ========  =======  =============  ============
   A    .4   .4   .4   .4   .4   .4   4      829,357   214,445  -52.4/-4095    -10.4/-131.1
   B    .7   .55  .3   .3   .2   .2   4      822,279   115,887  -42.8/-3589    -9.9/-92.6
   C    .65  .5   .15  .15  .15  .15  1      812,757   135,448  -50.3/-5571    -8.7/-74.4
   G    .65  .4   .15  .15  .15  .15  2      811,120   136,284  -47.6/-4815    -7.0/-51.7
   E    .6   .5   .3   .3   .3   .3   4      822,330   151,125  -67.4/-5332    -10.7/-146.6
   D    .8   .6   .25  .25  .15  .15  4      822,818   75,598   -34.5/-2278    -8.8/-94.9
   F    .85  .7   .2   .2   .1   .1   3      822,031   48,329   -39.6/-3586    -9.2/-138.2
   ===  ===  ===  ===  ===  ===  ===  =====  ========  =======  =============  ============

Set D (0.8 on M2, 0.6 on M3, 0.25 on M4 and M5, 0.15 on M6 and M7) is now
the global route's reserve. It cuts M2 demand by 65% and M3 demand by 34%
against set A, with the best setup before repair and no overflow. Set F cuts
M2 further, but with 33% more global-route vias and hold at SS of -17.2 ps.
Whether set D also speeds the detailed router was not measured in this run.

Results
=======

The following table compares run 10 with run 09 at each step (ps).

.. table:: Run 10 against run 09

   =====================================  ==========  ==========
   figure                                 run 09      run 10
   =====================================  ==========  ==========
   placement HPWL (um)                    551,947     542,770
   WNS after placement repair             +29.4       +33.5
   free-running flops' clock at SS        388.5       366.5
   clock tree: setup at SS                +19.1       +19.2
   clock tree: hold at SS / FF            +15.1/+7.0  +12.7/+8.3
   global route wire (um)                 829,357     820,197
   global route overflow                  0           0
   global route: setup before repair      -52.4       -32.6
   global route: setup after repair       +6.3        +2.5
   global route: hold at SS / FF          +5.0/-0.2   +19.7/+3.2
   hold buffers added at global route     300         392
   =====================================  ==========  ==========

The global route's use of each layer against its reduced capacity is given
below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              126844         76613           60.40%
   M3              395967        252942           63.88%
   M4              619172        253150           40.89%
   M5              634963        334255           52.64%
   M6              513140        160807           31.34%
   M7              550915        127835           23.20%
   [INFO GRT-0018] Total wirelength: 820197 um

The layout picture (``10-groute.png``) shows the global-routed database. No
detailed route was run on it. The next full run takes both changes with the
new power grid.
