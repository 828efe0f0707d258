.. ----------------------------------------------------------------------
.. release_notes.rst
.. Keta-SFP release 1.0 notes
.. ----------------------------------------------------------------------

==============================
Keta-SFP release 1.0 notes
==============================

1. Release
==========

Release 1.0 of Keta-SFP is commit e25ed89. Its figures come from run 28,
the release run, which was one ``make signoff`` from a fresh clone of that
commit with an empty build folder. Only SIGNOFF PASS from the machine's
``signoff`` command counts as signed off. Release 1.0 is signed off: run
28's sign-off ended in SIGNOFF PASS. Later commits add the records of run
28, these notes in their present form, the MBIST fault test's netlist
mode, the four-state check's run through operation, the proof of the
MBIST sequencer's assertions and the IR run with the SRAM power counted
by access (section 4), and change no input of a stage or of sign-off.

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

Run 28 built the layout from RTL and ran sign-off on it in the func, shift
and mbist modes at the slow, typical and fast corners. Sign-off ended in
SIGNOFF PASS with 29 checks passed and the pending list empty. It
leaves the kit's extra DRC rule sets out, as sign-off does for a release
of over 10,000 cells. Its DRC check found no marker and noted, without
counting them, the 1,047 Pad.fR markers where the kit's bond pads meet
their I/O cells. Setup at the slow corner is +0.412 ns and hold at the
fast corner +0.050 ns.

Run 31 judged the same layout at the release bars (``signoff --release``),
where nothing may stand open, and ended in SIGNOFF PASS with 30 checks
passed and run 28's figures. The record "Run 31: sign-off of release 1.0
at the release bars" gives the detail.

The project's own checks passed on run 28. The pclk tree reads 3.311 ns of
insertion delay and 0.455 ns of skew with sign-off's extraction, 99.0% of
the flops sit behind clock gates, and the static IR drop is 0.37% on
VDD and 0.34% on VSS. Idle, partial-load and MBIST core power are
4.2%, 29.5% and 56.5% of the 30.10 mW at full load. Run 28 repeated run 27's final
layout up to the names of 414 delay cells and two fill cells, and its
sign-off gave run 27's figures. The record "Run 28: release run from a
fresh clone" gives the detail.

4. Open items
=============

The open items are listed below. The README gives the full list.

* The kit's extra DRC rule sets are left out of sign-off, as sign-off
  leaves them out of a release of over 10,000 cells. On run 25's GDS the
  first of them had not ended after more than four hours.
* Mutants that survive the bench and cannot reach a port.
* In release 1.0 the MBIST fault test runs on the RTL only. Commit e863d39,
  after the release, gives it a netlist mode, which named all 18 faults
  on run 28's final netlist and which ``make signoff`` now runs as well.
* In release 1.0 the four-state check samples five control outputs for 40
  cycles after reset. Commit ab2e1a5, after the release, has it follow the
  enable and clock pins of the nine macros from reset through MBIST,
  calibration, a clear and two frames. It passed on the RTL and on run
  28's final netlist (run 29). The bench runs stay two-state.
* In release 1.0 the two-cycle paths to ``mbist_done`` and ``mbist_fail``
  rest on an RTL assertion in the bench runs. Commit 62a85a6, after the
  release, proves it for every input sequence of ``mbist_ctrl`` (run 30).
* Sign-off's IR check drives the grid at its own power, which weighs bank
  accesses low. Run 32, after the release, repeated it with the SRAM power
  counted by access (``make ir_access``, commit fb6cfe6) and measured
  0.40% on VDD and 0.38% on VSS.

5. Rebuilding
=============

A fresh clone rebuilds every result with the commands below, which are
those of run 28. In run 28 the flow stages took 3 hours and 48 minutes and
sign-off 73 minutes, with the power runs and the layout checks beside it.
The hand-off views then took about a minute.

.. code-block:: sh

   make route NUM_CORES=8
   make signoff NUM_CORES=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record
   make handoff
   make ir_map
