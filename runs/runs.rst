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
   15   5f0cb87  sign-off        all     31,194     +0.111    0.00      -0.0065   0      n/a    649,851     8
   16   8e40bd5  grid check      n/a     31,194     n/a       n/a       n/a       n/a    n/a    n/a         2
   17   8e40bd5  clock tree      shift   n/a        n/a       n/a       n/a       n/a    n/a    n/a         3
   18   8e40bd5  ECO session 2   all     n/a        +0.736    0.00      -0.059    0      0      n/a         8
   19   a97c523  ECO on run 18   all     n/a        +0.421    0.00      +0.015    n/a    n/a    n/a         8
   20   3984320  clock tree      flow    n/a        n/a       n/a       n/a       n/a    n/a    n/a         4
   21   3984320  detailed route  flow    30,682     +0.072    0.00      n/a       0      0      641,031     7
   22   420692e  ECO on run 18   all     n/a        +0.429    0.00      +0.029    n/a    n/a    n/a         6
   23   6f3446a  detailed route  flow    30,761     +0.142    0.00      n/a       0      0      644,290     8
   24   46bf199  skew stage      func    n/a        n/a       n/a       n/a       n/a    0      n/a         4
   25   039a2fb  sign-off        all     31,231     -0.085    -0.085    +0.047    0      open   651,689     8, 12
   26   678d819  ECO session 2   all     n/a        +0.405    0.00      +0.032    n/a    0      n/a         4
   27   05a558d  sign-off        all     31,365     +0.412    0.00      +0.050    0      0      653,815     10, 12
   28   e25ed89  sign-off        all     31,365     +0.412    0.00      +0.050    0      0      653,815     8, 10, 12
   29   ab2e1a5  four-state run  func    31,365     n/a       n/a       n/a       n/a    n/a    653,815     1
   30   62a85a6  proof           n/a     n/a        n/a       n/a       n/a       n/a    n/a    n/a         1
   31   e25ed89  release bars    all     31,365     +0.412    0.00      +0.050    0      0      653,815     12
   32   fb6cfe6  power and IR    func    31,365     n/a       n/a       n/a       n/a    n/a    653,815     6
   33   501e224  clock tree      flow    31,013     n/a       n/a       n/a       0      n/a    645,124     8
   34   807dcbc  ECO             all     31,681     +0.141    0.00      +0.061    0      0      657,802     8, 10
   35   e25ed89  global route    func    n/a        -0.923    -1.28     -0.083    0      n/a    n/a         2
   36   e25ed89  stage timing    func    n/a        -2.848    -86.1     n/a       n/a    n/a    n/a         6
   37   d839506  sign-off        all     32,004     +0.141    0.00      +0.062    0      0      659,560     8, 10, 12
   38   0bfa0dc  route           flow    n/a        +0.001    0.00      -0.429    0      0      n/a         4
   39   4010a3b  sign-off        all     32,244     -4.468    n/a       +0.060    0      0      664,348     8, 10, 12
   40   90af2c7  finishing       all     n/a        +0.349    0.00      +0.069    0      n/a    n/a         8, 10
   41   29f728b  sign-off        all     32,200     +0.349    0.00      +0.069    0      0      663,784     8, 10, 12
   42   f560ee9  sign-off        all     32,200     +0.349    0.00      +0.069    0      0      663,784     10, 12
   43   64bf540  GDS             all     n/a        +0.349    0.00      +0.069    0      n/a    n/a         8, 10
   44   720e613  sign-off        all     35,676     +0.356    0.00      +0.075    0      0      683,807     8, 10, 12
   45   720e613  GDS             all     35,676     +0.356    0.00      +0.075    0      n/a    683,807     8, 10
   ===  =======  ==============  ======  =========  ========  ========  ========  =====  =====  ==========  =======

Cells count standard cells only, without pads and macros. Area is standard
cell area. Overflow is the global-route estimate after placement. Run 15
started at commit 4eff70b and went on from its routed database at 5f0cb87.
Runs 19 and 22 ran the ECO of commits a97c523 and 420692e on run 18's
routed database, and their figures are sign-off's. Runs 20 and 21 ran in a trial checkout of commit
3984320 whose placement used a draft of the scan enable tree, and run 23
built the tree of commit 6f3446a on run 21's placement. The slack of runs
21 and 23 is the flow's own after repair at global route, and their DRC
column is the detailed router's count. Run 24 ran the skew stage on run
23's routed database. Run 25 is the closing pass from a fresh clone, with
8 threads to routing and 12 from the ECO on, and its DRC check had not
ended when the table was written. Run 26 repeated run 25's ECO with
commit 678d819. Its figures are the ECO's own after the first round of its
last session, which stopped in its second round at DPL-0036. Run 27 went
on from run 26's skew stage database with the ECO of commits f71bc9e and
073313d and ran sign-off at commit e1fe906, with 10 threads to the ECO and
finishing and 10 to the sign-off run that passed, which left the kit's
extra DRC rule sets out. Run 28 is the release run, one ``make signoff``
from a fresh clone of commit e25ed89, with 8 threads to routing, 10 from
the skew stage on and 12 to sign-off. ``runs/signoff.csv`` holds the
figures that ``signoff --record`` wrote in run 28. Run 29, after the
release, ran the four-state check of commit ab2e1a5 on run 28's final
netlist and on the RTL. Run 30 proved the MBIST sequencer's assertions at
commit 62a85a6. Run 31 judged run 28's layout at the release bars, and
run 32 repeated its power and IR checks with the SRAM power counted by
access, both in the release clone. Run 33 built the placement and the tree
of commit 501e224 with the spare cells, and stopped in routing when the
wire model changed. Run 34 is the trial of release 1.1, one ``make
finish`` at the flow of commit 807dcbc with 8 threads to routing and 10
from the skew stage on, and its figures are sign-off's timing checks on
the ECO database. Run 35 tried clock layer ranges and a spacing rule at
global route on run 28's tree database, and its figures are the unchanged
variant's estimate before repair. Run 36 timed run 28's stage databases
with estimates and with the ECO's extraction, and its figures are the
routed database's with sign-off's units. Run 37 is the release run of
release 1.1, one ``make signoff`` at the release bars from a fresh clone of
commit d839506, and its figures are sign-off's, with the cell count and
area as sign-off counts them. Run 38 built the reset crossings' mend to the
route stage on 4 threads, and its figures are the route stage's own after
its repair, in the flow's mode with global-route parasitics. Run 39 is one
``make signoff`` from a fresh clone of commit 4010a3b, the layout of the
reset crossings' mend, and its figures are sign-off's, whose worst setup
slack is a recovery check that the run failed. Run 40 is one ``make
signoff`` from a fresh clone of commit 90af2c7, stopped in finishing, and
its figures are the ECO's own. Run 41 took run 40's databases up to the
route stage, whose inputs are equal at commit 29f728b, and ran the skew
stage, the ECO, finishing and sign-off of that commit. Its ECO database
equals run 40's, and its figures are sign-off's. Run 42 rebuilt the skew
stage and all after it in run 41's clone at commit f560ee9, which changes a
comment only, and its figures are sign-off's. Run 43 is ``make finish``
of commit 64bf540 from an empty build folder, and its figures are the
ECO's own. Run 44 ran in a checkout whose files equal commit 720e613 apart
from documents and records, took run 43's synthesis and built every later
stage, and its figures are sign-off's. Run 45 is ``make finish`` of a
fresh clone of commit 720e613 from an empty build folder. Its databases,
final DEF and netlist equal run 44's byte for byte, and its GDS differs
only in header time stamps, so its figures are run 44's.

2. Records
==========

The records below give cause, fix and the figures before and after.

* Run 1 and 2: first synthesis, and the choice of QUEUE_DEPTH.
* Runs 3 to 5: first placement, and the forwarded-clock estimate.
* Runs 6 to 8: clock tree, the stock tree and the planned trunk.
* Run 9: routing and finishing on a stand-in tree.
* Run 11: hold ECO on the routed database.
* Runs 10 and 12: first sign-off on a layout.
* Run 13: setup and hold ECO on the routed layout.
* Run 14: sign-off timing on the first ECO round, and the via resistances.
* Run 15: first full pass from RTL to sign-off, with runs 16 to 18,
  which check the fixes that followed it.
* Runs 19 and 22: scan enable tree, ECO electrical repair and metal fill.
* Runs 20, 21 and 23: clock groups, SRAM power by access and the power
  ratios.
* Run 24: clock region balance on the extracted routed layout.
* Runs 25 and 26: closing pass of the grouped RTL, and the ECO with
  sign-off's capacitance units.
* Run 27: closing ECO with sign-off's units, and its sign-off.
* Run 28: release run from a fresh clone.
* Run 29: four-state memory enables from reset through operation, after
  the release.
* Run 30: proof of the MBIST sequencer's assertions, after the release.
* Run 31: sign-off of release 1.0 at the release bars.
* Run 32: static IR drop with the SRAM power counted by access.
* Runs 33 to 36: spare cells, the wire model and the trial of release 1.1.
* Run 37: release run of release 1.1 from a fresh clone.
* Run 38: reset crossings at the memories and the SPI hand-over.
* Run 39: layout of the reset crossings' mend from a fresh clone.
* Runs 40 to 42: sign-off of the reset crossings' mend.
* Runs 43 and 44: vias over the pad ring and antennas at the macro pins.
