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
come from run 25, one ``make signoff`` from a fresh clone of the repository
with an empty build folder, which ended at commit 039a2fb. Only SIGNOFF PASS
from the machine's ``signoff`` command counts as signed off, and release
1.0 is not signed off.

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

Run 25 ran every sign-off check on the final layout in the func, shift
and mbist modes at the slow, typical and fast corners. One check failed,
slack, on a single setup path at the slow corner (-0.085 ns in func and
mbist). Every other check that had ended passed, LVS, IR, power,
electrical, clocks and the gate-level bench among them. The DRC check
had not ended when these notes were written. Its density, front-end,
back-end, well and four of its six extra rule sets had ended. The back-end
set reported 1,047 markers of Pad.fR, the exit length of the wiring at the
kit's own bond pads, which sign-off notes and does not count, and the
others no marker. Two extra rule sets were still running.

The project's own checks passed on run 25. The pclk tree reads 3.318 ns of
insertion delay and 0.452 ns of skew with sign-off's extraction, 99.0% of
the flops sit behind clock gates, and the static IR drop is 0.37% on VDD
and 0.34% on VSS. Idle, partial-load and MBIST core power are 4.2%,
29.6% and 56.5% of the 30.08 mW at full load.

4. Open items
=============

The open items are listed below. The README gives the full list.

* The setup miss of run 25. The ECO timed its slow corner at a capacitance
  unit of 1 pF where sign-off uses 1.12 pF, and read the path at
  +0.616 ns. Commit 678d819 gives the ECO sign-off's units at the slow and
  fast corners. Run 26 repeated the ECO with it and met setup and hold on
  the ECO's own timing after one round, but stopped in a second round at
  a legalisation failure (DPL-0036). No sign-off run covers a layout built
  with that commit.
* The DRC result of run 25.
* The release run, one ``make signoff`` from a fresh clone at the release
  commit, has not been made. The release commit differs from run 25's in
  the ECO and hand-off scripts and in documents.
* Mutants that survive the bench and cannot reach a port, and the MBIST
  fault test, which runs on the RTL only.

5. Rebuilding
=============

A fresh clone rebuilds every result with the commands below. The flow stages
take about three hours on 8 threads and sign-off about two more on 12 cores.

.. code-block:: sh

   make signoff NUM_CORES=8 SIGNOFF_CORES=12
   make handoff
   make ir_map
