.. ----------------------------------------------------------------------
.. 004_route_standin.rst
.. Routing and finishing on a stand-in tree
.. ----------------------------------------------------------------------

================================================
Run 9: routing and finishing on a stand-in tree
================================================

1. Run
======

The routing and finishing stages were developed on the placed database of
25 December 06:59, with a plain ``clock_tree_synthesis`` (clusters of
eight, 100 um buffer distance, no timing repair) standing in for the clock
tree stage. Routing ran on four threads, and the GDS steps on one thread
beside it.

2. Global route
===============

Global route with the layer adjustments of 0.65 on Metal2, 0.50 on Metal3
and 0.15 above needed seven extra iterations and ended without overflow.

.. code-block:: text

   Metal2          509245         85387           16.77%             0 /  0 /  0
   Metal3          902963        142614           15.79%             0 /  0 /  0
   Metal4         1241016         88893            7.16%             0 /  0 /  0
   Metal5         1550967        100442            6.48%             0 /  0 /  0
   Total          4204191        417336            9.93%             0 /  0 /  0

Timing at global route with estimated parasitics is given in the table
below. The stand-in tree has no timing repair and no balancing of the
forwarded clock, so the port and hold figures say nothing about the real
tree. The register-to-register setup slack of pclk is the useful figure.

=====================  =========  =========
Figure                 slow       fast
=====================  =========  =========
WNS, pclk registers    +0.591 ns  +4.138 ns
WNS, all groups        -3.899 ns  +2.349 ns
TNS, setup             -63.5 ns
Worst hold slack       -2.032 ns  -4.966 ns
TNS, hold              -961 ns
=====================  =========  =========

3. Antennas
===========

The first run repaired antennas at global route with a ratio margin of
10%. Its four rounds went from 131 violations to none, but the detailed
wiring is longer than the guides, and check_antennas found 47 nets (58
pins) over the limit after detailed route. The margin at global route was
raised to 30%, and the stage now repairs antennas after detailed route in
up to three rounds. Each round removes the fill cells, adds the diodes,
fills again and reroutes. On the first routed database one such round
added 119 diodes, took 1,842 s (a full pass of the detailed router) and
left 2 nets over the limit with no router violation. The second round
was stopped for time, and the 30% margin at global route has not been
run yet.

4. Detailed route
=================

Detailed route needed seven iterations (11,038, 1,898, 1,579, 56, 1, 1
and 0 violations) and ended clean.

=========================  ===============
Figure                     first run
=========================  ===============
Router violations          0
Antenna nets after route   47
Wire length                2,984,883 um
Vias                       229,811
Pin access                 248 s
Global route               63 s
Antenna repair             59 s
Detailed route             2,414 s
Whole stage                47 min 10 s
Peak memory                4.2 GB
=========================  ===============

5. GDS
======

The finishing stage was first tried on the clock-tree database without
wiring, and then run on the first routed database. On the routed layout
it took 22 min in all and 7.5 GB. The merge took 22 s, the seal ring
21 s, the kit's metal fill 1,196 s on one thread and the tiled Activ
fill 43 s. The GDS opens in KLayout with the single top cell keta_sfp,
the seal ring and fill on every layer from Activ to TopMetal2.

Global densities were measured with a short script of KLayout area
queries, since the kit's density deck needs about ten minutes for the
window checks of each metal. The results on the routed layout are given
in the table below.

==========  ================  ==========  ===========
Layer       global density    fill share  limits
==========  ================  ==========  ===========
Activ       38.5%             11.8%       35 to 55%
GatPoly     19.1%                         at least 15%
Metal1      39.7%             14.4%       35 to 60%
Metal2      38.6%             22.1%       35 to 60%
Metal3      44.8%             13.6%       35 to 60%
Metal4      46.7%             14.9%       35 to 60%
Metal5      44.7%             20.1%       35 to 60%
TopMetal1   49.4%             21.7%       25 to 70%
TopMetal2   42.9%             22.4%       25 to 70%
==========  ================  ==========  ===========

GatPoly came to 15.4% on the unwired trial with the kit's 1.4 um fill
bar, just above the minimum, so the own fill tile uses a 2.0 um bar. The kit's deck without
density rules was run on a 700 x 500 um clip of the west edge. It found no
marker of any fill rule (AFil, GFil, MFil, TM1Fil, TM2Fil). Its other
markers lay on the clip's edges or inside the kit's pad cells.

6. Not checked
==============

The kit's full DRC and density deck, sign-off's routing, antenna, DRC and
LVS checks were not run on the routed GDS. Timing was not extracted.
