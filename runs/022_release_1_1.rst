.. ----------------------------------------------------------------------
.. 022_release_1_1.rst
.. Release run of release 1.1 from a fresh clone
.. ----------------------------------------------------------------------

================================================================
Run 37: release run of release 1.1 from a fresh clone
================================================================

1. Cause
========

Run 34, the trial of release 1.1, passed sign-off, but it started from run
28's synthesis and floorplan in a build folder that held them. Release 1.1
needs one ``make signoff`` from a fresh clone of its commit with an empty
build folder, judged at the release bars, so that its figures come from
committed files alone and the pinned thread counts of finding F1 are shown
to repeat a run.

2. Fix
======

Run 37 cloned commit d839506, the release commit, into a new folder with no
build folder and ran the commands below, with the thread counts that the
flow settings pin and 12 cores for sign-off. ``--release`` applies the
release bars, under which the record check compares every figure with
``runs/signoff.csv`` as run 34 wrote it::

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make ir_map

The run was stopped once, 21 minutes into the route stage, when a kill
command in the shell that had started it ended its process group. The same
``make signoff`` was started again in the same clone, with no file edited,
and it went on from the saved tree database. Every stage before routing had
finished, and the route stage started again from its beginning.

3. Results
==========

3.1 Stages
----------

The stage times below come from the file times of the databases.

=================  ========  ===================================================
Stage              Minutes   Notes
=================  ========  ===================================================
Synthesis          1         floorplan included
Placement          2
Clock tree         3
Route              22        after the restart, and 21 lost before it
Skew stage         21        two rounds, 0.691 ns to 0.443 ns
ECO, session 1     16
ECO, session 2     11
Finishing          23
Sign-off           36        power runs and layout checks beside it
=================  ========  ===================================================

The ECO's tables of both sessions equal run 34's line for line. The final
layout's picture and the spare picture equal run 34's byte for byte, and
``make pin_list`` wrote a pin list equal to ``doc/pin_list.rst``.

3.2 Sign-off
------------

``make signoff`` ended with exit status 0. Its last lines are below, and
``runs/run37_signoff.txt`` lists every check::

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS keta_sfp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   power_ratio: PASS
   clock_tree: PASS

The figures of the run's report equal those that run 34 wrote to
``runs/signoff.csv``, all 26 to the file's six digits. The main ones are
below, beside release 1.0's run 28.

==================================  ======================  ======================
Target                              Run 28, release 1.0     Run 37, release 1.1
==================================  ======================  ======================
Setup, all modes and corners        +0.412 ns               +0.141 ns
Hold, all modes and corners         +0.050 ns               +0.062 ns
pclk insertion delay, <= 3.5 ns     3.311 ns                3.240 ns
pclk skew, <= 0.6 ns                0.455 ns                0.434 ns
Cell area (sign-off)                655,427 um2             659,560 um2
Idle, partial, MBIST power          4.2%, 29.5%, 56.5%      4.2%, 29.8%, 56.6%
IR drop, worse rail                 0.37%                   0.34%
DRC markers counted                 0                       0
==================================  ======================  ======================

Every project check passed beside sign-off. Among them are the four-state
check on RTL and netlist, the SRAM enable check, the MBIST fault test, the
scan shift through the eight chains, the MBIST proof and the group clock
stop test on RTL and netlist. The floorplan check with the spare groups,
the gating share of 99.0% and the TopMetal2 spacing check passed too.
``make handoff`` wrote the views and the spare list, and ``make ir_map``
drew both rails.

4. Not checked
==============

The release bars leave the kit's extra DRC rule sets out for a design of
over 10,000 cells, as in release 1.0. The run repeated run 34, so it
carries the open points of the trial: crosstalk on the clock trunk is not
timed, and the five mutants that survive the bench still survive it. The
reset crossings of the design review, section 3, are in release 1.1 and
were found after this run.
