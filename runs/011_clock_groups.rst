.. ----------------------------------------------------------------------
.. 011_clock_groups.rst
.. Clock groups, SRAM power by access and the power ratios
.. ----------------------------------------------------------------------

=========================================================================
Runs 20, 21 and 23: clock groups, SRAM power by access, power ratios
=========================================================================


1. Cause
========

Run 15's power tables at the slow corner gave 38.2% of full-load core
power at idle and 78.8% at partial load, against limits of 15% and 65%.
The clock network drew 9.93 mW at idle. The pclk tree ran from one root to
about 1,800 gate copies through 43 separate spokes of sg13g2_buf_16, and no
part of it was gated above the leaves.

The same report gave 7.27 mW of SRAM power at full load, where one
calibration read per pair (55.9 pJ) and 0.5 bank updates per cycle (a read
of 68.0 pJ and a write of 86.2 pJ) give about 13.3 mW. The power engine
weighs each 'when' condition of a macro's clock pin by the product of the
static probabilities of A_MEN, A_WEN and A_REN, as if they were
independent. A bank raises A_MEN with every read and write, so each bank
access was counted at P(A_MEN) of its energy, about one eighth. The
calibration macro is read on every cycle of a frame, where P(A_MEN) is
close to 1, and was counted right.

2. Fix
======

* ``scripts/power_ratio.py`` rebuilds the engine's clock-pin term of each
  macro from the activity file and the macro's Liberty, replaces it with
  one that counts each cycle with A_REN or A_WEN high as a read or a write,
  prints both, and judges the ratios on the counted figure. On the BIST
  port, whose strobes go to all nine macros alike, the pins are taken as
  independent. Both ports count at the pclk rate, since a group gate stops
  the macro clock while no access is due.
* The RTL gained a clock gate near the root for each clock group (front,
  bank0 to bank7 and output), each with a registered enable, and the
  RAW_FLOOR register below which the front end rests on empty pairs.
* The tree scripts make each group gate the head of a branch at the root,
  with a driver buffer. Each branch splits its regions into compact parts
  of at most six, shares a hub buffer one stage out for each part, gives
  every region a leg of the stages left to a common depth, and sizes each
  buffer to its load. The spoke ladder gained buf_2 and buf_1.

Run 20 built trial trees on the grouped RTL's placement. Run 21 took the
trial with 700 um stages through routing at NUM_CORES=7 (60 minutes) and
ran sign-off's power check on the routed database for the workload, idle,
partial and mbist runs, three cores each. Both ran in a trial checkout of
commit 3984320, whose placement used a draft of the scan enable tree.

3. Results
==========

3.1 SRAM power by access
------------------------

The macro clock-pin terms of run 15's full-load window are below, in mW.

==========================  ================  ================
Macro                       Engine            Counted
==========================  ================  ================
Calibration memory          5.590             5.588
Each bank                   0.126             0.972
All nine                    6.59              13.36
==========================  ================  ================

With the counted term, run 15's full-load core power is 33.47 mW in place
of 26.70 mW.

3.2 Trial trees
---------------

The trial trees are compared below at the placement estimate. The old
tree is run 18's, built on the RTL before the clock groups.

=============================  ======  ======================  ===============
Tree                           Stages  Sinks (ns)              Target (ns)
=============================  ======  ======================  ===============
Run 18, one branch             5       2.777 to 3.081          3.064
Groups, 400 um stages          7       3.167 to 3.748          3.706
Groups, 700 um stages          5       2.776 to 3.579          3.476
700 um, finer ladder           5       3.115 to 3.565          3.476
=============================  ======  ======================  ===============

The project's clock tree check read the last tree at 3.380 ns of insertion
delay and 0.438 ns of skew on placement estimates, and the routed
database of run 21 at 3.255 ns and 0.353 ns on the same estimates.

3.3 Power on the routed trial
-----------------------------

The power ratio check gave these lines on run 21::

   run            reported mW  counted mW  window ns  reported %  counted %  limit %  result
   full load           22.584      30.000      51195
   idle                 1.257       1.257      20000         5.6        4.2     15.0  PASS
   partial load         8.476       8.871      51195        37.5       29.6     65.0  PASS
   MBIST                7.448      16.972     416672        33.0       56.6    100.0  PASS
   power_ratio: PASS

The core power by group is below, in mW at the slow corner, as the power
check reports it.

=============  =========  =======  ===========  ===============  ======  =========
Run            Core       Clock    Sequential   Combinational    Macro   Leakage
=============  =========  =======  ===========  ===============  ======  =========
Run 15 idle    10.20      9.93     0.22         0.01             0.04    0.08
Full load      22.58      7.66     6.09         2.20             6.63    0.08
Idle           1.26       1.01     0.19         0.01             0.04    0.08
Partial load   8.48       5.16     2.45         0.79             0.08    0.08
MBIST          7.45       3.11     0.52         0.38             3.45    0.08
=============  =========  =======  ===========  ===============  ======  =========

3.4 Tree with the load-limited balance (run 23)
-----------------------------------------------

Run 21's extracted tree showed the cause in section 4 below. The balance
now steps a stage only to a cell that can drive its net, puts a delay cell
beside a leg's first stage where no stage may step further, and moves a
chain stage that falls on a macro to the edge on the way to its chain's
end. Run 23 built that tree (commit 6f3446a) on run 21's placement, routed
it with eight threads in 46 minutes, and measured it with sign-off's
extraction. The figures before and after are below.

==================================  ====================  ====================
Item                                Run 21                Run 23
==================================  ====================  ====================
Insertion delay, extracted          4.571 ns              3.376 ns
Skew, extracted                     1.779 ns              0.645 ns
Sinks at the placement estimate     3.115 to 3.565 ns     3.021 to 3.576 ns
Regions left early by the balance   7                     15
Standard cells after routing        30,682                30,761
Setup after repair at global route  +0.072 ns             +0.142 ns
==================================  ====================  ====================

The check's lines on run 23 are the following::

   flop                  5508     2.731     3.376
   macro A_CLK              9     2.831     3.248
   insertion delay        3.376     3.500    pass
   skew                   0.645     0.600    FAIL

The earliest sink is a bank 5 queue register at 2.731 ns and the latest a
bank 7 read-data register at 3.376 ns. Fifteen regions stayed early in the
balance, where the next step on the ladder would have overshot the target.

4. Open and unchecked
=====================

* With the extracted parasitics of the power run, the clock tree check
  read run 21 at 4.571 ns of insertion delay and 1.779 ns of skew. The
  ladder had stepped a 700 um leg of the always branch down to buf_1,
  which drove 385 fF once routed, with 2.43 ns of slew and 1.51 ns of
  delay::

     1    0.003    0.041    0.214   11.479 ^ clock_region_0_1/X (sg13g2_dlygate4sd1_1)
     1    0.385    2.430    1.509   12.988 ^ clock_region_0_2/X (sg13g2_buf_1)

  The check had read placement estimates on routed databases until then,
  which hid it, and run 15's figures of 2.846 ns and 0.316 ns were read the
  same way. The check now takes sign-off's extracted parasitics in
  ``make checks``. Run 23 (section 3.4) is the fix.
* Run 23's skew of 0.645 ns is over the limit of 0.6 ns. The balance
  judges on placement estimates, and the ladder's last steps are coarse.
  Balancing on global-route parasitics, finer delay steps, and wider rules
  on the long branch wires are not tried yet.
* The power ratios come from the routed trial before ECO and finishing,
  with sign-off's power check alone.
