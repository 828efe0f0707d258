.. ----------------------------------------------------------------------
.. 013_closing_pass.rst
.. Closing pass of the grouped RTL from RTL to sign-off
.. ----------------------------------------------------------------------

==================================================================
Run 25: closing pass of the grouped RTL, and run 26 after it
==================================================================


1. Cause
========

No full pass had covered the RTL with the clock group gates. Runs 21 to 24
took it through placement, the tree, routing and the skew stage in pieces,
and run 15, the last full pass, built the frozen RTL before the change.
Run 25 is one ``make signoff`` from a fresh clone of the repository with an
empty build folder, recorded with ``SIGNOFF_FLAGS=--record``.

2. Fix
======

The clone ran ``make route`` at commit 1b54656 with 8 threads, and ``make
signoff`` from there. It was brought to commit 46bf199 before the skew
stage, to a7514cd at the start of the ECO and to 039a2fb before sign-off,
and the ECO and finishing ran at NUM_CORES=12 after a restart between
stages. None of these commits changed an input of a stage that had already
run, so make reused each of them by its content stamp. Sign-off ran with 12
cores, and the power runs and the checks on the final layout ran beside
it. The commands were::

   make route NUM_CORES=8
   make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

3. Results
==========

3.1 Stages
----------

The stage times are below, from the stage logs and the file times of the
databases.

=================  ========  ===================================================
Stage              Minutes   Notes
=================  ========  ===================================================
Synthesis          3         23,767 cells, 5,632 flops
Floorplan          1
Placement          3.5
Clock tree         5         192 balance steps, 15 regions early
Route              47        no overflow, no violation, two antenna rounds
Skew stage         49        two rounds, 0.677 ns to 0.451 ns
ECO, session 1     28        345 hold pins, 80 setup cells, one antenna round
ECO, session 2     21        44 delay cells, one antenna round
Finishing          54        the fine metal fill takes 36 minutes
Sign-off           over 115  DRC had not ended after 115 minutes
=================  ========  ===================================================

The skew stage repeated run 24 to the picosecond in its first round, since
the route of run 25 equals run 23's. The ECO's own timing after its second
session gave setup +0.616 ns and hold +0.103 ns at the slow corner and
+0.052 ns at the fast corner.

3.2 Sign-off
------------

The sign-off run's results are below, one row a check, in the order in
which they ended. The frozen and rebuilt checks had nothing to judge, and
DRC and the checks that follow it had not ended when this was written.

===========  ======  ==========  =======
Check        Result  Items       Seconds
===========  ======  ==========  =======
lock         pass    2 of 2            0
design       pass    14 of 14          3
size         pass    2 of 2           11
structure    pass    6 of 6           48
equiv        pass    6 of 6           75
crossings    pass    12 of 12        180
bench        pass    16 of 16        201
placement    pass    3 of 3          353
antenna      pass    1 of 1          386
parasitics   pass    3 of 3          608
electrical   pass    28 of 28        612
slack        fail    58 of 60        636
corners      pass    15 of 15        644
coverage     pass    3 of 3          651
grid         pass    11 of 11        711
exceptions   pass    3 of 3          851
clocks       pass    21 of 21        853
constrained  pass    26 of 26        853
sdc          pass    30 of 30        855
routing      pass    6 of 6          984
gatesim      pass    24 of 24       1526
macros       pass    11 of 11       1779
power        pass    4 of 4         1926
mutants      pass    2 of 2         2002
rtl          pass    6 of 6         2038
ir           pass    2 of 2         2212
lvs          pass    25 of 25       3273
===========  ======  ==========  =======

The setup miss is one path in func and mbist at the slow corner::

   fail setup/func/slow_1p08V_125C: -0.084728 ns (at least 0),
   u_core.u_spi_sync.request_address[7]$_DFF_PN0_/Q to
   u_core.u_clock_groups.bank_enable[5]$_DFF_PN1_/D; 1 of 15404 endpoints miss

The path runs from the SPI synchronizer at the south pads to the group
enables at the root through three repeaters on long nets, sg13g2_buf_4 on
411 fF and 556 fF and sg13g2_buf_2 on 490 fF with 1.55 ns of slew. The ECO
had read the same path at +0.616 ns. Timed on the ECO's own extraction
with the capacitance unit set to 1.12 pF, the final database gives
-0.0847 ns, sign-off's figure to the picosecond, and at 1 pF it gives
+0.6155 ns. Sign-off derives its slow corner from the nominal extraction
with a unit of 1.12 pF and its fast corner with 0.88 pF. The ECO read both
at 1 pF. This also explains the 0.05 ns to 0.07 ns by which sign-off had
read hold worse than the ECO since run 15.

3.3 Project checks
------------------

The project's checks on the final layout ran beside sign-off, and the
checks on sign-off's results after it. Their results are below.

==================================  ======================================================
Check                               Result
==================================  ======================================================
``scripts/clock_tree.tcl``          3.318 ns insertion, 0.452 ns skew, pass
``scripts/gating_share.py``         99.0% (5,576 of 5,632 flops), pass
``scripts/power_ratio.py``          4.2%, 29.6% and 56.5% of 30.08 mW, pass
``scripts/tm2_spacing.py``          no violation, pass
``scripts/check_floorplan.py``      53.0% utilization, macros and chains, pass
``tests/reset_x/run.py``            pass on the RTL and on 6_final.v
``tests/scan_shift/run.py``         8 of 8 chains, pass
``tests/sram_enable/run.py``        pass on the RTL and on 6_final.v
``tests/mbist_fault/run.py``        18 of 18 faults named and a clean run, pass
==================================  ======================================================

The clock tree check's lines on the final layout with sign-off's SPEF are
the following::

   flop                  5508     2.866     3.318
   macro A_CLK              9     2.879     3.181
   insertion delay        3.318     3.500    pass
   skew                   0.452     0.600    pass

Sign-off's static IR drop was 3.97 mV (0.37%) on VDD and 3.69 mV (0.34%)
on VSS, both in the north-west of the core.

3.4 Power
---------

The power check ran on the workload, idle, partial and mbist windows of
the bench, the last three beside sign-off. The full-load window ran again
in a power run of its own on the final database, since the sign-off run's
report is written only at its end. The power ratio check's lines are::

   run            reported mW  counted mW  window ns  reported %  counted %  limit %  result
   full load           22.663      30.080      51195
   idle                 1.257       1.257      20000         5.5        4.2     15.0  PASS
   partial load         8.496       8.891      51195        37.5       29.6     65.0  PASS
   MBIST                7.467      16.991     416672        32.9       56.5    100.0  PASS

The figures before and after are below, against run 21's routed trial.

===============================  ==============  ==============
Item                             Run 21          Run 25
===============================  ==============  ==============
Full-load core power, counted    30.00 mW        30.08 mW
Idle share                       4.2%            4.2%
Partial-load share               29.6%           29.6%
MBIST share                      56.6%           56.5%
pclk skew, extracted             1.779 ns        0.452 ns
pclk insertion delay, extracted  4.571 ns        3.318 ns
Static IR drop, VDD              not run         0.37%
===============================  ==============  ==============

4. Run 26
=========

Commit 678d819 gives each corner of the ECO's timing sessions and its
repairs a copy of the extraction with sign-off's capacitance unit. Run 26
runs the ECO and finishing of that commit on run 25's skew stage database
in a clone with a build folder of its own, at NUM_CORES=4, beside run 25's
sign-off. In its first session the ECO now sees the setup miss in func and
mbist at the slow corner and 414 hold pins, where run 25's saw 345.
Its first session ended with setup at +0.407 ns at the slow corner. Its
second session's first round placed 104 hold delay cells and ended, on the
ECO's own timing with sign-off's units, at the figures below::

   func   slow    setup +0.4054   hold +0.1148
   func   fast    setup +3.0336   hold +0.0319
   shift  slow    setup +2.8851   hold +0.1148

Hold at the fast corner was under the ECO's margin of 0.08 ns on one pin,
so a second round placed one more delay cell. Its legalisation failed::

   [INFO DPL-0035]  eco_hold_10516375
   [ERROR DPL-0036] Detailed placement failed.

A round after the first takes the fill out only within 10 um of its edits
and locks every other cell, and the one new cell found no legal site
there. The stage stopped, so run 26 has no final database. Its first
round's database (``5_1_eco/round1.odb`` of the session) meets setup and
hold on the ECO's own timing, and no sign-off run has read it.

Commit dc19f3e writes the hand-off SPEF of each corner with sign-off's
unit too, and the views of run 25 were written again with it.

5. Open and unchecked
=====================

* The DRC check of run 25 had not ended when this record was written.
  The density, front-end, back-end, well and four of the six extra rule
  sets had ended. The back-end set reported 1,047 Pad.fR markers at the
  kit's bond pads (577 on Metal2), which sign-off notes and does not
  count, and the others no marker. The extra sets 0 and 4 were still
  running after 80 minutes.
* The setup miss of run 25 stands in the pending list until a sign-off
  run covers a layout built with commit 678d819.
* Run 26 stopped in the ECO's last session at DPL-0036. A later round
  should take out more fill, or all of it, when the legalisation of its
  few cells fails.
* The first ECO session of run 25 saw 345 hold pins at the ECO's own
  margin of 0.08 ns, and sign-off found hold at +0.047 ns at the fast
  corner. With sign-off's units the ECO reads the fast corner 12% lighter
  than before, and the margin of 0.08 ns, which was set from the gap that
  this explains, is kept.
* The clone moved between commits during the pass, and make reused each
  stage by its content stamp. No stage ran twice.
