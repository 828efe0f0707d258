.. ----------------------------------------------------------------------
.. 018_release_bars.rst
.. Sign-off at the release bars
.. ----------------------------------------------------------------------

==========================================================
Run 31: sign-off of release 1.0 at the release bars
==========================================================

1. Cause
========

Run 28, the release run, ran ``make signoff`` with ``--record``. The
``signoff`` command also has a ``--release`` option, which applies the
release bars: nothing may stand open, another bench of the same top does
not count, and the kit's extra DRC rule sets are left out for a design of
over 10,000 cells. Run 28 did not apply these bars, so release 1.0 had not
been judged at them.

2. Fix
======

Run 31 ran sign-off once more on run 28's final layout, in the release
clone of commit e25ed89 and with its own output folder, with the command
below on 12 cores. Nothing in the clone was rebuilt or edited, and the
clone's ``runs/signoff.csv`` equals the committed one::

   signoff run signoff/keta_sfp.toml -D build=$PWD/build/keta_sfp --release -j 12 --out $PWD/build/signoff/release

3. Results
==========

Run 31 ended in SIGNOFF PASS with 30 checks passed in 64 minutes. Its
last line and the notes of its DRC check are below.
``runs/run31_release_bars.txt`` lists every check::

   SIGNOFF PASS keta_sfp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: not counted: 1047 markers inside black boxes, where a bond pad meets its I/O cell

Run 28 and run 31 are compared below.

=============================  ==================  ==================
Item                           Run 28              Run 31
=============================  ==================  ==================
Options                        ``--record``        ``--release``
Verdict                        SIGNOFF PASS        SIGNOFF PASS
Checks passed                  29                  30
Record check                   n/a, writing        28 of 28 figures
Setup, slow                    +0.412 ns           +0.412 ns
Hold, fast                     +0.050 ns           +0.050 ns
IR drop, worse rail            0.37%               0.37%
DRC markers counted            0                   0
Minutes                        73                  64
=============================  ==================  ==================

The record check compares each figure of the run with ``runs/signoff.csv``
as run 28 wrote it, and all 28 lay within their bounds. Every figure of
run 31's report equals run 28's except the RTL simulation time (19.3 s
against 18.5 s). The extra DRC rule sets are left out in both runs, by the
configuration in run 28 and by the release bars in run 31.

4. Not checked
==============

Run 31 judged run 28's layout and did not rebuild it. The power runs and
the project's own checks did not run beside it, since they were run with
run 28 and its inputs are the same.
