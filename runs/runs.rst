.. ----------------------------------------------------------------------
.. runs.rst
.. Keta-SFP run table
.. ----------------------------------------------------------------------

====================
Keta-SFP run table
====================

1. Runs
=======

Each run below was made from the commit named in its row, on 15 cores with
the thread count given. Slack is at slow_1p08V_125C in the mode named, with
5% OCV and 0.3 ns setup uncertainty. Figures before the clock tree use ideal
clocks and placement parasitics. Records of the runs that decided something
are listed in section 2.

.. table:: Runs

   ===  =======  ==============  ======  =========  ========  ========  ========  =====  =====  ==========  =======
   Run  Commit   Stage reached   Mode    Cells      WNS (ns)  TNS (ns)  Hold      Ovfl   DRC    Area (um2)  Threads
   ===  =======  ==============  ======  =========  ========  ========  ========  =====  =====  ==========  =======
   1    0b8c950  synthesis       flow    21,445     n/a       n/a       n/a       n/a    n/a    391,486     4
   2    dfee09f  synthesis       flow    23,260     n/a       n/a       n/a       n/a    n/a    439,800     4
   3    dfee09f  placement       flow    n/a        -2.565    -33.6     n/a       0      n/a    n/a         6
   4    37a4183  placement       flow    26,618     -0.937    -170.8    n/a       0      n/a    549,471     4
   5    37a4183  placement       func    26,618     -0.05     -0.05     n/a       0      n/a    549,471     4
   6    37a4183  clock tree      func    n/a        n/a       n/a       n/a       n/a    n/a    n/a         4
   7    37a4183  clock tree      flow    n/a        -1.540    -136.8    -4.599    n/a    n/a    n/a         4
   8    40e2bc4  clock tree      func    29,280     +1.24     0.00      -0.46     n/a    n/a    615,896     8
   9    dfee09f  detailed route  flow    n/a        +0.591    -63.5     -2.03     0      0      n/a         4
   10   40e2bc4  sign-off        func    29,280     -2.725    -125.3    -0.464    0      n/a    615,896     8
   11   40e2bc4  hold ECO        func    +134       -1.633    -38.73    +0.001    0      0      n/a         8
   12   1d9ba6e  GDS             func    n/a        n/a       n/a       n/a       0      n/a    n/a         8
   13   1d9ba6e  ECO round 1     func    +310       +0.900    0.00      -0.033    0      n/a    n/a         4
   14   61f0268  timing checks   all     n/a        +0.159    0.00      -0.166    n/a    n/a    n/a         6
   ===  =======  ==============  ======  =========  ========  ========  ========  =====  =====  ==========  =======

Cells count standard cells only, without pads and macros. Area is standard
cell area. Overflow is the global-route estimate after placement.

2. Records
==========

The records below give cause, fix and the figures before and after.

* ``001_queue_depth.rst``: first synthesis and the choice of QUEUE_DEPTH.
* ``002_placement.rst``: first placement and the forwarded-clock estimate.
* ``003_clock_tree.rst``: the stock tree and the planned trunk.
* ``004_route_standin.rst``: routing and GDS on a stand-in tree.
* ``005_eco_hold.rst``: hold ECO on the first routed database.
* ``006_signoff_first.rst``: first sign-off runs on routed layouts.
* ``007_eco_setup.rst``: setup and hold ECO on the second routed layout.
* ``008_signoff_eco.rst``: sign-off timing on the first ECO round, and
  the via resistances.
