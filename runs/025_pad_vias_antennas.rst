.. ----------------------------------------------------------------------
.. 025_pad_vias_antennas.rst
.. Vias over the pad ring and antennas at the macro pins
.. ----------------------------------------------------------------------

======================================================================
Runs 43 and 44: vias over the pad ring and antennas at the macro pins
======================================================================

1. Cause
========

Commit 64bf540's final GDS breaks two rules of the kit that sign-off did
not report. Run 43 rebuilt that commit from an empty build folder on a new
machine, with the pinned thread counts, and its ECO ended at the same
figures as run 41 (+0.349 ns setup, +0.069 ns hold at the fast corner).

The first fault is TV2.a and TV2.b, TopVia2 width and space, for example at
(75.620, 536.620) um. The power grid script draws the pad links and then
runs pdngen a second time with the existing shapes as its grid, so that it
adds the vias where the links meet the rings. That pass also takes the
supply pins of the pads and bond pads into its grid. It laid a 35 by 35
TopVia2 array over each of the 12 supply bond pads and a 7 by 33 array over
the pin metal of each of the six VDD pads, as the lines below from run 43's
floorplan database show. The kit's cells hold their own TopVia2 arrays
there, and the two sets of cuts overlap. Sign-off reads no cut inside a pad,
so its DRC passed::

   VDD via6_7_65000_15000_7_33_1960_1960 1237500 281500 1302500 296500 in u_pad_vdd_s0.u_cell sg13g2_IOPadVdd
   VSS via6_7_70000_70000_35_35_1960_1960 70000 531000 140000 601000 in IO_BOND_u_pad_vss_w0.u_cell bondpad_70x70
   vias over pad-ring cells: 18

The second fault is an antenna on the calibration SRAM's ``A_ADDR[4]``,
which measures 252 on Metal3 against 200 when the metal and gates inside
the macro are counted and a driver or diode counts only from the metal
that joins it. The flow's ``check_antennas`` reads the SRAM from its LEF
view and passed the net. An SRAM's own wire takes up to 41% of the limit,
and the stock antenna repair leaves such nets even with a large margin.

2. Fix
======

Commit 6e8b748 removes every supply via that lies over a pad-ring cell
after the second pdngen pass, and stops the floorplan stage if one remains.
The links join the pads through the pads' pin metal, and the grid check
still finds VDD and VSS connected. The same test, run on run 43's floorplan
database, found the 18 vias above.

Commit a895f38 places an sg13g2_antennanp beside each signal input of every
SRAM and pad and beside each cell input that an SRAM or pad drives, before
antenna repair at global route. An SRAM input's diode goes 22 um off the
pin edge, just outside the 20 um halo. Run 44 placed 3,216 diodes, 2,603
at macro and pad inputs and 613 at the inputs that they drive.

Commit 720e613 adds two project checks to ``make signoff``, which run after
sign-off on its cores.

* ``scripts/drc_windows.py`` cuts the GDS into 36 windows of 540 um, each
  widened by a 20 um halo, and runs the kit's DRC runner with the main rules
  and the extra rule sets on each, density aside. Markers in a halo are
  dropped. Markers that deep mode places inside a cell of the kit's own
  layouts are listed and not counted. The bond pad against its I/O cell
  (Pad.fR, Pad.d1R) within 150 um of the die edge is noted, as sign-off
  notes Pad.fR, and so is Seal.n, which a window breaks by cutting the
  Passiv ring. A window whose cut equals the last run's keeps its report.
* ``scripts/antenna_strict.py`` writes a run-time copy of the kit's antenna
  deck in which a layer's share of the ratio counts as zero only where a
  diode is joined by that layer or a lower one, runs it on the whole GDS and
  fails on any marker above 220, or on one whose ratio it cannot read.
  Metal ratios from 200 to 220 are listed as standing.

3. Results
==========

3.1 Stages
----------

Run 44 ran in a separate checkout whose files equal commit 720e613 apart
from documents and records, and whose build folder took run 43's
synthesis. Runs 43 and 44 shared the cores up to finishing, so the
stage times below, from the databases' file times, are longer than on an
idle machine.

=================  ========  ====================================================
Stage              Minutes   Notes
=================  ========  ====================================================
Floorplan          1         18 supply vias removed over the pad ring
Placement          4
Clock tree         4
Route              33        3,216 pin diodes, no overflow, no violation
Skew stage         33        two rounds, skew 0.628 then 0.448 ns
ECO, session 1     16        401 setup cells, 168 resized, 343 hold delay cells
ECO, session 2     6         22 hold delay cells
Finishing          29
=================  ========  ====================================================

Run 45 then ran ``make finish`` in a fresh clone of commit 720e613 with an
empty build folder, at the same pinned thread counts as run 44. Every
database from synthesis to ``6_final.odb``, the final DEF and the final
netlist equal run 44's byte for byte. The final GDS differs only in the
time stamps of its library and cell headers, 334 records, and is otherwise
equal record for record.

3.2 Antennas in the route stage
-------------------------------

The diodes at the macro pins also halved the antenna work of the route
stage, as the table below shows.

===================================================  ==========  ==========
Point                                                Run 43      Run 44
===================================================  ==========  ==========
Antenna nets found at global route, first pass       148         105
Antenna nets after detailed route                    56          26
Antenna rounds after detailed route                  2           2
===================================================  ==========  ==========

3.3 ECO
-------

The ECO's own timing with sign-off's units at the end of its last session,
worst over the three modes, is below.

=================  ===========  ==========  ==========
Run                Setup, slow  Hold, slow  Hold, fast
=================  ===========  ==========  ==========
Run 43, 64bf540    +0.349 ns    +0.109 ns   +0.069 ns
Run 44, the fix    +0.356 ns    +0.083 ns   +0.075 ns
=================  ===========  ==========  ==========

3.4 New checks
--------------

Run 44's ``make signoff SIGNOFF_FLAGS=--record`` ended in SIGNOFF PASS
with 29 checks passed and the pending list empty, and every project check
passed, the two new ones included. The lines below are from its console
log, and ``runs/run44_signoff.txt`` holds the excerpt::

   PASS  antenna      1 of 1 items passed, 329 s
   PASS  drc          3 of 3 items passed, 3981 s
   SIGNOFF PASS keta_sfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   drc_windows: PASS: no marker of the design in 36 windows, 4356 inside kit cells, 1231 noted
   antenna_strict: PASS: 10 markers, each at most 220

The window check's markers inside the kit's cells are 4,284 of Pad.kR in
the bond pad's own layout and 72 of metal1_pin_Offgrid in the SRAMs' bit
line driver. The noted markers are 1,187 of Pad.fR and Pad.d1R where the
bond pads meet their I/O cells and 44 of Seal.n where the windows cut the
seal ring. The strict antenna check's ten markers all lie on one net, which
joins a buffer input at (1201.565, 1853.235) um and stands at a ratio of
200.02 from Metal3 to TopMetal2. ``runs/run44_drc_windows.txt`` and
``runs/run44_antenna_strict.txt`` hold both reports.

Each new check was run on run 43's GDS as a bad input. The window check ran
on the south-west quarter of the die, 1,080 um square, cut from that GDS.
The strict antenna check ran on the whole GDS. The table below gives both
beside run 44.

=====================================  =====================================  ====================================
Check                                  Run 43, 64bf540                        Run 44
=====================================  =====================================  ====================================
Supply vias over pad-ring cells        18                                     0
Window check                           FAIL, 4,691 markers in one quarter     no marker of the design in 36 windows
Strict antenna check                   FAIL, one net at 251.2                 one net at 200.02, standing
Sign-off                               not run                                SIGNOFF PASS, 29 checks
=====================================  =====================================  ====================================

The window check found 4,691 markers of the design in the quarter. Of
these, 4,553 lie on the supply via arrays over the pads, 764 of TV2.a from
(75.620, 536.620) um, 2,228 of TV2.b, 183 of Pad.gR and 1,378 of Pad.kR.
The other 138 lie within 5 um of the cut at 1,080 um, where the quarter's
own edge breaks shapes. The strict antenna check failed with ten markers of
one net at 251.2 from Metal3 to TopMetal2, at a gate inside the calibration
SRAM at (1521.020, 2620.910) um, and listed five nets from 201.4 to 212.4 as
standing. It took 45 minutes on 8 threads. The reports are
``runs/run43_drc_windows_south_west.txt`` and
``runs/run43_antenna_strict.txt``.

4. Not checked
==============

* The window check leaves the density rules to sign-off, which runs them on
  the whole GDS. Seal.n is judged only by sign-off's main rules on the whole
  ring.
* Markers inside the kit's own cells are listed and not counted, and the
  bond pad against its I/O cell is noted. Neither can be mended without
  changing the kit's cells or the pad ring's geometry.
* The antenna copy of the deck counts metal ratios from 200 to 220 as
  standing, since its summed areas run slightly above the technology LEF's
  model. One net of run 44 stands there.
* The window check ran on one quarter of run 43's GDS, not on the whole
  die, so its counts there are not the whole layout's. The 138 markers at
  the quarter's cut were placed by location only and not read one by one.
