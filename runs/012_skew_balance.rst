.. ----------------------------------------------------------------------
.. 012_skew_balance.rst
.. Clock region balance on the extracted routed layout
.. ----------------------------------------------------------------------

=====================================================================
Run 24: clock region balance on the extracted routed layout
=====================================================================


1. Cause
========

Run 23 routed the load-limited tree and read 3.376 ns of insertion delay
and 0.645 ns of skew with sign-off's extraction, against limits of 3.5 ns
and 0.6 ns. The tree stage balances each region leg on placement estimates.
A probe timed every region of run 23 three ways: on the tree database with
placement estimates, on the same database after a global route, and on
the routed database with sign-off's SPEF. Against the extracted latest
sink of each region, the placement estimate was off by -0.105 ns to
+0.412 ns and the global-route estimate by -0.182 ns to +0.311 ns. No
estimate before detailed routing was close enough to balance to 0.6 ns.

The flow's own extraction uses the same rule file as sign-off and the via
resistances of the technology LEF, but read the latest sink 0.13 ns early.
Sign-off writes its slow-corner SPEF from the nominal extraction with a
capacitance unit of 1.12 pF, and the ECO had already seen the same 12% on
the load of single nets (run 18).

2. Fix
======

A new stage, ``flow/scripts/5_0_skew.tcl`` (make target ``skew``), runs
between routing and the timing ECO. It extracts the routed layout in a
session of its own, writes the SPEF with the capacitance unit of 1.12 pF,
and times every region at the slow corner in func mode on it. Each pass
then steps every open region's leg one step along the ladder of
sg13g2_buf_16 down to sg13g2_dlygate4sd3_1 at once, times the tree once,
and takes back each step that went the wrong way or past the target. A
swapped cell keeps its routed wire, so the timing read before the swap
holds after it, apart from the rerouting of the two nets at the cell.

The first round steps the legs whose latest sink lies more than 0.12 ns
above the median up the ladder, takes the latest sink of the tree as the
target, and steps each leg more than 0.06 ns below it down the ladder. A
leg with no step left gets a delay cell ahead of its first stage. The
steps are then taken back and applied again under the incremental global
route, only the resized cells may move, the nets at them lose their wires,
and the detailed router and the antenna loop run. The layout is extracted
again. While the skew is over 0.45 ns a second round trims the regions at
either end: legs whose latest sink lies more than 0.45 ns after the
earliest sink of the tree step up, and legs whose earliest sink lies more
than 0.45 ns before the latest step down.

Run 24 ran the stage on run 23's routed database at commit 46bf199 with
four threads, the first round alone and then the second round on its
result (``SKEW_FIRST_ROUND=2``).

3. Results
==========

The stage's own lines on run 24 follow, in sign-off's measure::

   before       all 2.867 3.544 skew 0.677
   predicted 1  all 3.049 3.486 skew 0.436
   after 1      all 3.043 3.607 skew 0.564
   predicted 2  all 3.025 3.491 skew 0.466
   after 2      all 3.022 3.475 skew 0.453

The project's clock tree check on the result, with the stage's own
extraction of the second round, reads::

   flop                  5508     2.878     3.309
   macro A_CLK              9     2.881     3.182
   insertion delay        3.309     3.500    pass
   skew                   0.431     0.600    pass

The figures before and after are below. The clock tree check measures from
the ``pclk`` port and leaves out the 124 sinks of ``sck``, so its figures lie
below the stage's by about 0.17 ns of insertion delay and 0.02 ns of skew.

==================================  ==============  ==============  ==============
Item                                Run 23          Round 1         Round 2
==================================  ==============  ==============  ==============
Skew, stage's measure               0.677 ns        0.564 ns        0.453 ns
Skew, clock tree check              0.645 ns        n/a             0.431 ns
Insertion delay, clock tree check   3.376 ns        n/a             3.309 ns
Steps up, down, delay slots         n/a             7, 146, 1       9, 0, 0
Stages resized                      n/a             63 and 1 slot   9
Nets rerouted                       n/a             108             16
Detailed route                      n/a             704 s           674 s
Antenna round                       n/a             1,039 s         none
Route violations, antenna nets      0, 0            0, 0            0, 0
==================================  ==============  ==============  ==============

4. Open and unchecked
=====================

* Rerouting moved single regions by up to 0.12 ns after the first round
  (region 19 from 3.486 ns predicted to 3.607 ns), which is why the second
  round exists. The second round's prediction held within 0.013 ns.
* The antenna round after the first round's route took 17 minutes, most
  of it in taking out and putting back about 600,000 fill cells.
* The stage's extraction stands in for sign-off's and was not compared
  with it net by net on this database. Run 25 gives sign-off's figure.
* The timing ECO runs after this stage and repairs hold against the
  balanced tree. It keeps clock nets as they are.
