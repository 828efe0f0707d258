.. ----------------------------------------------------------------------
.. release_1_1_notes.rst
.. Keta-SFP release 1.1 notes
.. ----------------------------------------------------------------------

==============================
Keta-SFP release 1.1 notes
==============================

1. Release
==========

Release 1.1 of Keta-SFP adds spare cells in the base layers, so that a fix
found after the masks are made can be made in metal alone, and takes the
fixes of the review of release 1.0 (the Keta-SFP design review, section 2).
The RTL, the constraints, the floorplan and the locked limits are those of
release 1.0. Only SIGNOFF PASS from the machine's ``signoff`` command counts
as signed off.

Release 1.1 is commit d839506. Run 37, one ``make signoff`` from a fresh
clone of that commit at the release bars, ended in SIGNOFF PASS with 30
checks, and every project check passed beside it. The record "Run 37:
release run of release 1.1 from a fresh clone" gives its figures.

2. Changes from release 1.0
===========================

The changes are listed below with their reason.

.. table:: Changes from release 1.0

   ===============================  =============================================================  =======================================
   Change                           Reason                                                         Document
   ===============================  =============================================================  =======================================
   Spare cells                      40 groups of 12 spares and 3 tie cells for metal-only fixes    physical design datasheet, 7.9 and 7.10
   Spare list in the hand-off       the metal-only change reads each spare's place and input nets  physical design datasheet, section 10
   Threads pinned by stage          a rebuild repeats exactly only at the same thread count (F1)   this document, section 4
   Wire model scaled to extraction  the stages saw long nets at half their load (F2)               physical design datasheet, 7.7
   Typical corner in the ECO        sign-off times the typical corner too (F3)                     physical design datasheet, 8.2
   Clock trunk plan                 the router has one layer range for all clock nets (F4)         specification, section 10
   Group clock stop test            three mutants only wake a group more often (F5)                README, section 6
   Status texts                     the documents' status now follows the runs (F6)                specification, section 15
   ===============================  =============================================================  =======================================

3. Checks
=========

The project's checks of release 1.0 all run on release 1.1. The floorplan
check also requires the 40 spare groups and keeps the spare flops off the
scan chains, and ``tests/clock_stop`` checks that each group clock rests
once nothing asks for it. ``make stage_timing`` times each stage's
database with sign-off's units.

4. Rebuilding
=============

The flow settings pin each stage's thread count, so the plain commands
below rebuild release 1.1 from a fresh clone of its commit, with an empty
build folder. NUM_CORES no longer changes a stage.

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make ir_map

Release 1.0 stays buildable from its commit, e25ed89. A fresh clone of that
commit rebuilds it with the commands of the Keta-SFP release 1.0 notes,
section 5, which name the thread counts of its run.
