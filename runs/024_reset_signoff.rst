.. ----------------------------------------------------------------------
.. 024_reset_signoff.rst
.. Sign-off of the reset crossings' mend
.. ----------------------------------------------------------------------

======================================================================
Runs 40 to 42: sign-off of the reset crossings' mend
======================================================================

1. Cause
========

Run 39 laid out the mend of the reset crossings R1 and R2 (design review,
section 3) and failed three sign-off checks. Commits c7a2d8d and 0e6a240
fixed the synchronizer's shape and the hidden recovery checks, but were not
laid out. The third failure, 184 ps of clock slew at the typical corner on
three flops behind one gate copy of bank 5's queue, had no cause read.

On run 39's final layout the gate copy ``_35359__leaf_2`` (sg13g2_slgcp_1)
drove three flop clock pins with 34.7 fF of wire and 43.4 fF in all. The
tree stage had sized the cluster at 21.7 fF on its estimate of 87 um of
half perimeter. The router took the net 60 um west on Metal5, down on
Metal2 and back east on Metal3 along y = 1002 um, round the crowded patch
beside bank 5's pin corner, which is about 2.4 times the estimated wire.
The detour was already in the route stage's database. Every other leaf of
run 39 stayed at or below 123 ps at the typical corner.

2. Fix
======

Commit 29f728b makes the skew stage read the slow-corner slew at every flop
clock pin on its first extraction. A gate copy or tap that drives a pin
over 0.225 ns (SKEW_LEAF_SLEW) is split in the first round. A second copy
of its cell shares its inputs, takes the half of its sinks farther from it,
stands at their centre and is routed with the round's other changes. On
run 39's leaves the slow corner read between 1.50 and 1.67 times the
typical slew, so 0.225 ns is about 140 ps at the typical corner.

A trial ran the changed skew stage on run 39's routed database, on 4
threads, in a scratch folder. It split the one leaf and moved the flop
farthest from the gate to the copy. After the first round the highest flop
clock slew read 0.199 ns at the slow corner, and the split flop 0.056 ns.
The two rounds ended at 0.425 ns of skew with no route or antenna
violation.

Run 40 cloned commit 90af2c7 into a new folder with no build folder and
ran ``make signoff SIGNOFF_FLAGS=--record``. Run 41 cloned commit 29f728b
once run 40 had routed, and its build folder took run 40's databases up to
the route stage with their content stamps. Those stages' inputs are the
same at both commits, and make reran the skew stage and everything after
it, since the skew stage's script had changed. Run 41 then ran the command
below, followed by ``make handoff`` and ``make ir_map``, with the pinned
thread counts and 12 cores for sign-off::

   make signoff SIGNOFF_FLAGS=--record

Run 40's routed layout had no leaf over the limit (0.205 ns at the slow
corner), so run 41's skew stage split nothing. The two runs' skew stage
and ECO databases and their final netlists were equal byte for
byte. Run 40 was stopped in its finishing stage, since its sign-off would
have repeated run 41's.

3. Results
==========

3.1 Stages
----------

The stage times below come from the file times of the databases.

=================  ========  =======  ====================================================
Stage              Minutes   Run      Notes
=================  ========  =======  ====================================================
Synthesis          1         40       floorplan included
Placement          2         40
Clock tree         3         40
Route              22        40       no overflow, no violation
Skew stage         25        41       0 leaves over 0.225 ns, two rounds, 0.777 to 0.447 ns
ECO, session 1     10        41       293 hold delay cells, 97 setup cells, 108 resized
ECO, session 2     9         41       33 delay cells
Finishing          22        41
Sign-off           38        41       power runs and layout checks beside it
=================  ========  =======  ====================================================

Run 41's skew stage and ECO shared the cores with run 40's for about 40
minutes, so their times are longer than on an idle machine.

3.2 ECO
-------

The ECO's own timing with sign-off's units, worst over the three modes, is
below.

===========================  ===========  ==========  ==========
Point                        Setup, slow  Hold, slow  Hold, fast
===========================  ===========  ==========  ==========
Skew stage database          -0.006 ns    -0.474 ns   -0.099 ns
After the first session      +0.349 ns    +0.109 ns   +0.048 ns
After the last session       +0.349 ns    +0.109 ns   +0.069 ns
===========================  ===========  ==========  ==========

3.3 Sign-off
------------

``make signoff`` ended with exit status 0 and SIGNOFF PASS, and every
project check passed beside it. The excerpt is
``runs/run41_signoff.txt``::

   PASS  crossings    12 of 12 items passed, 166 s
   PASS  slack        60 of 60 items passed, 243 s
   PASS  clocks       21 of 21 items passed, 491 s
   PASS  lvs          25 of 25 items passed, 2167 s
   PASS  drc          3 of 3 items passed, 2238 s
   SIGNOFF PASS keta_sfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   power_ratio: PASS
   clock_tree: PASS
   reset_paths: PASS

The three checks that run 39 failed read as follows in run 41.

* Crossings. ``reset/rst_n`` passed with the synchronizer's first stage
  feeding ``data_out`` alone.
* Recovery. The worst recovery slack was +0.493 ns at the slow corner,
  from ``rst_n`` to a hold register of ``spi_sync``. The datapath reset's
  tree, which run 39 chained, met recovery with more.
* Clock slew. The highest clock pin slew at the typical corner was
  124.8 ps, on a flop of bank 3's queue, against 150 ps.

The reset path check passed in every mode and corner on sign-off's
extraction. Its summary is ``runs/run41_reset_paths.txt``::

   mode   corner            setup ns  failing   hold ns  failing
   func   slow_1p08V_125C      0.662        0     0.931        0
   func   typ_1p20V_25C        4.237        0     0.481        0
   func   fast_1p32V_m40C      6.201        0     0.255        0
   shift  slow_1p08V_125C      8.632        0      none        0

The hold through ``bit_seen``'s clear arc, from ``spi_cs_n`` to the SPI
hand-over registers, read +0.255 ns at the fast corner. The reset
assertion test passed its 24 resets on the RTL and on the final netlist,
and the proofs of the masked paths passed 5 of 5. ``make handoff`` and
``make ir_map`` passed. The layout picture is ``runs/run41_final.png`` and
the IR map of VDD ``runs/run41_ir_VDD.png``.

The main figures are below, beside run 37's and run 39's.

==================================  ======================  ======================  ======================
Figure                              Run 37, release 1.1     Run 39                  Run 41
==================================  ======================  ======================  ======================
Setup, all modes and corners        +0.141 ns               -4.468 ns (recovery)    +0.349 ns
Hold, all modes and corners         +0.062 ns               +0.060 ns               +0.069 ns
Clock slew, typical, <= 150 ps      under the limit         184.05 ps               124.78 ps
pclk insertion delay, <= 3.5 ns     3.240 ns                3.312 ns                3.217 ns
pclk skew, <= 0.6 ns                0.434 ns                0.590 ns                0.438 ns
Placed cells, sign-off              32,004                  32,244                  32,200
Cell area, sign-off                 659,560 um2             664,348 um2             663,784 um2
Flops behind clock gates            99.0%                   98.9%                   98.9%
Idle, partial, MBIST power          4.2%, 29.8%, 56.6%      4.1%, 29.6%, 56.9%      4.5%, 30.0%, 56.6%
IR drop, worse rail                 0.34%                   0.34%                   0.34%
Sign-off                            SIGNOFF PASS, 30        SIGNOFF FAIL, 26 of 29  SIGNOFF PASS, 29
==================================  ======================  ======================  ======================

Run 37 ran at the release bars, where the record check also runs, so it
counts 30 checks. Runs 39 and 41 ran with ``--record``.

3.4 Run 42
----------

Commit f560ee9 restates the comment on the leaf split in the skew stage's
script and changes no command. The changed script changes the skew stage's
content stamp, so run 42 pulled the commit into run 41's clone and ran
``make signoff SIGNOFF_FLAGS=--record`` again, which rebuilt the skew
stage, the ECO, finishing and sign-off. Its skew stage and ECO databases
equal run 40's byte for byte. Sign-off ended in SIGNOFF PASS with
29 checks, the same check lines as run 41 apart from their times, and the
same figures in ``runs/signoff.csv``. Every project check passed beside it,
and the clock tree and reset path checks read the same figures as in run
41.

4. Findings
===========
Sign-off's mutant check lists mutant 92, ``data_out`` stuck at 1 in
``access_out``, as proved equivalent. It is equivalent only while ``rst_n``
stays high. With it, ``access_out`` falls one edge after the domain reset,
and ``tests/reset_macro`` fails it at the first reset, where the RTL
assertion of ``reset_ctrl`` stops the run. That run was made on a scratch
clone of commit 29f728b with the one line changed. The survivors are the
same five as before, now numbered 4, 19, 91, 97 and 111.

5. Not checked
==============

* The leaf split has not acted in a full run, since run 41 had no leaf
  over the limit. Only the trial on run 39's database exercised it, and
  that trial did not go on to the ECO, finishing or sign-off.
* Run 41 reused run 40's stages up to the route stage rather than building
  them in its own clone. Their inputs are equal at both commits.
* Run 42 ran in run 41's clone, so it also rests on run 40's stages up to
  the route stage.
* The kit's extra DRC rule sets stay left out, as in every run since
  commit 05a558d.
