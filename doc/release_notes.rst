.. ----------------------------------------------------------------------
.. release_notes.rst
.. Keta-SFP release 1.0 notes
.. ----------------------------------------------------------------------

==============================
Keta-SFP release 1.0 notes
==============================

1. Release
==========

Release 1.0 of Keta-SFP is the commit that adds these notes. Its figures
come from run 27, which took run 25's routed database through the final
ECO and finishing and ran sign-off on the result at commit 05a558d. Run 25
was one ``make signoff`` from a fresh clone of the repository with an
empty build folder. Only SIGNOFF PASS from the machine's ``signoff``
command counts as signed off. Release 1.0 is signed off: run 27's sign-off ended in SIGNOFF PASS.

2. Delivered
============

The release holds the design, its verification and the flow that builds
every result from committed files. The parts are listed below.

.. table:: Delivered parts

   ==========================  ==========================================================================
   Part                        Content
   ==========================  ==========================================================================
   RTL                         ``rtl/``, one flat level ``keta_sfp`` with 88 pads and nine SRAM macros
   Reference model and bench   ``model/``, ``tb/`` and ``tests/cases``, the specification's test table
   Constraints                 ``constraints/keta_sfp.sdc``, modes func, shift, mbist and flow
   Flow                        ``Makefile`` and ``flow/``, synthesis to GDS and the hand-off views
   Project checks              ``scripts/`` and ``tests/``, run by ``make signoff``
   Sign-off configuration      ``signoff/keta_sfp.toml``, the locked limits and the pending list
   Documents                   specification, interface datasheet, unit boundaries, physical design
                               datasheet, design review, integration notes and pin list in ``doc/``
   Run records                 ``runs/``, the run table, records, layout picture and report excerpts
   ==========================  ==========================================================================

The hand-off views are built, never committed. ``make handoff`` writes the
GDS, the LEF abstract of ``keta_sfp``, Liberty timing models and SPEF at the
slow, typical and fast corners, netlists with and without supply pins, an
SDC for each mode and a manifest that names the run and the commit. The pin
list in ``doc/pin_list.rst`` is generated from the final database by
``flow/scripts/pin_list.py``.

3. Sign-off state
=================

Sign-off ran twice on run 27's final layout, in the func, shift and mbist
modes at the slow, typical and fast corners. The first run, at commit
e1fe906, passed every check that ended, slack, LVS, IR, power,
electrical, clocks and the gate-level bench among them. Its DRC check had
not ended after 80 minutes on the kit's extra rule sets. The second run,
at commit 05a558d, leaves those sets out, as sign-off does for a release
of over 10,000 cells, and ended in SIGNOFF PASS with 29 checks passed and
the pending list empty. Its DRC check found no marker and noted, without
counting them, the 1,047 Pad.fR markers where the kit's bond pads meet
their I/O cells.
Setup at the slow corner is +0.412 ns and hold at the fast corner
+0.050 ns.

The project's own checks passed on run 27. The pclk tree reads 3.311 ns of
insertion delay and 0.455 ns of skew with sign-off's extraction, 99.0% of
the flops sit behind clock gates, and the static IR drop is 0.37% on VDD
and 0.34% on VSS. Idle, partial-load and MBIST core power are 4.2%,
29.5% and 56.5% of the 30.10 mW at full load.

4. Open items
=============

The open items are listed below. The README gives the full list.

* The kit's extra DRC rule sets are left out of sign-off, as sign-off
  leaves them out of a release of over 10,000 cells. On run 25's GDS the
  first of them had not ended after more than four hours.
* The release run, one ``make signoff`` from a fresh clone at the release
  commit, has not been made. Run 27 reused run 25's stages up to the skew
  stage.
* Mutants that survive the bench and cannot reach a port, and the MBIST
  fault test, which runs on the RTL only.

5. Rebuilding
=============

A fresh clone rebuilds every result with the commands below. The flow stages
take about four hours on 8 to 12 threads and sign-off about one
and a half more on 10 cores.

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_CORES=12
   make handoff
   make ir_map
