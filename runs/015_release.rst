.. ----------------------------------------------------------------------
.. 015_release.rst
.. Release run from a fresh clone
.. ----------------------------------------------------------------------

==================================================
Run 28: release run from a fresh clone
==================================================


1. Cause
========

Run 27 signed off the final layout, but it was not one build. It reused
run 25's stages up to the skew stage, ran the ECO's first session at commit
f71bc9e and its last at commit 073313d, and ran sign-off at commit 05a558d.
Release 1.0 needs one ``make signoff`` from a fresh clone of the release
commit with an empty build folder, so that its figures come from committed
files alone.

2. Fix
======

Run 28 cloned commit e25ed89, the release commit, into a new folder with no
build folder and ran the two commands below. The route stage ran on 8
threads as in run 25, and the later stages on 10 as in run 27's ECO, so
that each stage could repeat the earlier run exactly. Sign-off ran with 12
cores, and the power runs and the checks on the final layout ran beside it.
No stage was restarted and no file of the clone was edited::

   make route NUM_CORES=8
   make signoff NUM_CORES=10 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

3. Results
==========

3.1 Stages
----------

The stage times are below, from the file times of the databases and the
stage logs.

=================  ========  ===================================================
Stage              Minutes   Notes
=================  ========  ===================================================
Synthesis          1         floorplan included
Placement          2.5
Clock tree         6.5       11 branches, 9 hubs, 56 regions, 328 leaf buffers
Route              46        no overflow, no violation, two antenna rounds
Skew stage         42        two rounds, 0.564 ns to 0.451 ns
ECO, session 1     34        414 hold pins, 80 setup cells, 284 resized
ECO, session 2     41        105 delay cells in two rounds, one fill retry
Finishing          54        metal fill 20 minutes, fine metal fill 33
Sign-off           73        power runs and layout checks beside it
=================  ========  ===================================================

The placed, tree and routed databases and the skew stage's database are
byte for byte those of run 25. The ECO's sessions repeated run 27's counts
and slacks. Its databases differ from run 27's only in the names of the
first session's delay cells and nets, which commit 073313d took from
``insert_buffer``, and the final layout holds two fill cells fewer. The
final layout has 31,365 standard cells with 653,815 um2 of cell area, as in
run 27, and the pin list written from it equals ``doc/pin_list.rst``.

3.2 ECO
-------

The ECO's own timing with sign-off's units is below, worst over the func,
mbist and shift modes, before and after each session.

===========================  ===========  ==========  ==========
Point                        Setup, slow  Hold, slow  Hold, fast
===========================  ===========  ==========  ==========
Skew stage database          -2.385 ns    -0.412 ns   -0.081 ns
After the first session      +0.407 ns    +0.061 ns   -0.042 ns
After the last session       +0.412 ns    +0.115 ns   +0.050 ns
===========================  ===========  ==========  ==========

3.3 Sign-off
------------

Sign-off ran on the final layout in the func, shift and mbist modes at the
slow, typical and fast corners, with the kit's extra DRC rule sets left out
as in run 27. It ended in SIGNOFF PASS after 73 minutes::

   SIGNOFF PASS keta_sfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its checks are below, in the order in which they ended. The goals check
is listed first, since it ends at once.

===========  ======  ==========  =======
Check        Result  Items       Seconds
===========  ======  ==========  =======
goals        pass    3 of 3            0
lock         pass    2 of 2            0
design       pass    14 of 14          2
size         pass    2 of 2           11
structure    pass    6 of 6           38
equiv        pass    6 of 6           56
crossings    pass    12 of 12         87
bench        pass    16 of 16        136
placement    pass    3 of 3          215
antenna      pass    1 of 1          279
coverage     pass    3 of 3          317
parasitics   pass    3 of 3          374
electrical   pass    28 of 28        385
grid         pass    11 of 11        388
slack        pass    60 of 60        398
corners      pass    15 of 15        420
exceptions   pass    3 of 3          703
clocks       pass    21 of 21        704
constrained  pass    26 of 26        705
sdc          pass    30 of 30        708
macros       pass    11 of 11        724
routing      pass    6 of 6          872
gatesim      pass    24 of 24       1477
power        pass    4 of 4         1926
mutants      pass    2 of 2         1958
rtl          pass    6 of 6         2017
ir           pass    2 of 2         2180
lvs          pass    25 of 25       3189
drc          pass    3 of 3         4322
===========  ======  ==========  =======

The DRC check ran the main, density, front-end, back-end and well rules,
found no marker and noted the 1,047 Pad.fR markers where the kit's bond
pads meet their I/O cells, which it does not count. Sign-off's worst slack
in each mode is below. It equals the ECO's own timing and run 27's
sign-off to the picosecond.

======  ======================  ======================
Mode    Setup, slow corner      Hold, fast corner
======  ======================  ======================
func    +0.412 ns               +0.050 ns
mbist   +0.412 ns               +0.050 ns
shift   +2.886 ns               +0.050 ns
======  ======================  ======================

The five mutants that survive are those of runs 25 and 27, numbers 3, 19,
91, 95 and 108, and the bars hold at 28 of 30 and 17 of 20. Sign-off's
static IR drop was 3.97 mV (0.37%) on VDD and 3.69 mV (0.34%) on VSS.

3.4 Project checks
------------------

The project's checks on the final layout ran beside sign-off, and the
clock tree and power ratio checks ran on sign-off's SPEF and power runs
once those had ended. Their results are below.

==================================  ======================================================
Check                               Result
==================================  ======================================================
``scripts/clock_tree.tcl``          3.311 ns insertion, 0.455 ns skew, pass
``scripts/gating_share.py``         99.0% (5,576 of 5,632 flops), pass
``scripts/power_ratio.py``          4.2%, 29.5% and 56.5% of 30.10 mW, pass
``scripts/tm2_spacing.py``          no violation, pass
``scripts/check_floorplan.py``      53.1% utilization, macros and chains, pass
``tests/reset_x/run.py``            pass on the RTL and on 6_final.v
``tests/scan_shift/run.py``         8 of 8 chains, pass
``tests/sram_enable/run.py``        pass on the RTL and on 6_final.v
``tests/mbist_fault/run.py``        18 of 18 faults named and a clean run on the RTL, pass
==================================  ======================================================

The full-load power of 30.10 mW, counted by access, comes from the sign-off
run's own power check this time, since the whole sign-off ended.

The MBIST fault test was also run on run 28's final netlist, with the
netlist mode that commit e863d39 added after the release. It named each of
the 18 faults in its own macro's result bit and passed its clean run, in
157 s on three threads. The self-test took 40,953 cycles.

3.5 Hand-off views
------------------

``make handoff`` then wrote the 14 views of the final layout in the clone
in 69 s on four threads, with no stage rebuilt. The manifest names the
clone's build folder and commit e25ed89, with no tracked file changed.
Each corner's Liberty model and SPEF come from an OpenROAD session of
their own, so that each view holds only its own corner's delays. The
clock-to-output of ``mbist_done`` at the smallest load reads 8.197 ns in
the slow model, 4.931 ns in the typical one and 3.233 ns in the fast one.
The LEF abstract equals run 27's byte for byte.

4. Before and after
===================

The table below compares run 27 with run 28.

====================================  ================  ================
Figure                                Run 27            Run 28
====================================  ================  ================
Build                                 reused stages     fresh clone
Commits                               four              e25ed89
Setup WNS, sign-off                   +0.412005 ns      +0.412127 ns
Hold WNS, sign-off                    +0.050 ns         +0.050 ns
Insertion delay, extracted            3.311 ns          3.311 ns
Skew, extracted                       0.455 ns          0.455 ns
Standard cells                        31,365            31,365
Cell area, sign-off                   655,416 um2       655,427 um2
Full-load core power, counted         30.10 mW          30.10 mW
Static IR drop, VDD                   0.37%             0.37%
DRC, main and density rules           no marker         no marker
Mutants caught (all, control)         28/30, 17/20      28/30, 17/20
Sign-off verdict                      SIGNOFF PASS      SIGNOFF PASS
====================================  ================  ================

Setup differs in the sixth decimal and sign-off's cell area by 11 um2.
The cause of these small differences was not traced.

5. Not checked
==============

The items below failed, were left out or went unchecked in this run.

* The kit's extra DRC rule sets were left out, as in run 27's sign-off.
* The MBIST fault test on the final netlist is not part of the release's
  ``make signoff``. It was run by hand with the command that later commits
  add to the layout checks.
