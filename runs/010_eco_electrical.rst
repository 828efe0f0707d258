.. ----------------------------------------------------------------------
.. 010_eco_electrical.rst
.. Scan enable tree, ECO electrical repair and metal fill
.. ----------------------------------------------------------------------

======================================================================
Runs 19 and 22: scan enable tree, ECO electrical repair and metal fill
======================================================================


1. Cause
========

Run 18 left three classes of miss after its ECO. Hold failed at
-0.118 ns on two scan_en endpoints of the SPI shifter in shift mode at the
slow corner, and at -0.0025 ns on bank 1 A_ADDR[6] at the fast corner.
Electrical failed on four bank 2 A_DIN pins at up to 0.618 ns against the
SRAM's slew limit of 0.595 ns and on 12 pins over 300 fF. Run 15's kit
decks found 13 windows of 800 um under 25% metal coverage on Metal1 to
Metal4 in the west of the core.

The hold misses came from the scan enable net. Repair had buffered
scan_en as one net of about 5,600 SCE pins, up to 26 levels deep after
the clock tree, and each delay cell that hold repair added moved the load
and the delay of the other branches. The ECO's own extraction also read
hold up to 0.074 ns kinder than sign-off on the same endpoints, against a
margin of 0.06 ns.

The slew and capacitance misses came from the ECO's setup repair. It
added repeaters on the extracted database and never ran the design-rule
repair after them, and nothing drove the long A_DIN nets of bank 2 with
margin to the macro's slew limit.

The density misses lay between rails and wires, which the kit's fill
patterns leave empty.

2. Fix
======

* ``scan_tree.tcl`` builds a branch of the scan enable for each chain,
  split by place into leaves of at most eight pins (buf_2 leaves, buf_4
  middle levels, a buf_8 for each branch and a buf_16 root). It runs after
  stitching and again after the clock gate copies, which join the scan
  enable leaves.
* At global route, each SRAM input net over 70% of the macro's slew limit
  gets a buffer beside the macro.
* The ECO lists pins over their slew or capacitance limit and SRAM inputs
  over 85% of theirs, and runs ``repair_design`` with 20% slew and 25%
  capacitance margins after every ``repair_timing``. Its hold margin is
  0.08 ns, from the measured gap. Its last session may take up to three
  rounds.
* ``metal_fill.py`` adds squares and bars of 1 to 4 um on Metal1 to Metal5
  in 200 um tiles under 40% density, 0.45 um from metal and 0.5 um from
  other fill, outside macros and pads.

The ECO ran as its two sessions on a copy of run 18's routed database
with the scripts of commit a97c523 (its last session limited to one
round), and sign-off's slack and electrical checks ran on the result. The
metal fill ran on run 15's GDS, and the kit's density deck ran on the
filled GDS with two threads in 1,733 s.

3. Results
==========

The sign-off figures before and after are below.

================================================  ====================  ====================
Item                                              Run 18                Run 19
================================================  ====================  ====================
scan_en levels after the clock tree               up to 26              up to 10
Hold, shift mode, slow corner                     -0.118 ns             +0.015 ns
Hold, fast corner                                 -0.0025 ns            +0.033 ns
Setup                                             +0.262 ns             +0.421 ns
Pins over slew                                    4 (0.618 ns)          0
Pins over capacitance, slow corner                12 (383.6 fF)         4 (368.9 fF)
Metal1 lowest 800 um window                       17.0%                 34.7%
Metal2 lowest 800 um window                       20.2%                 27.5%
Kit density deck markers                          13 windows            0
================================================  ====================  ====================

The density deck's whole-chip figures after fill are the following::

   Activ      Density % = 38.38%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 19.08%  [Min = 15.00%]
   Metal1     Density % = 44.37%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.68%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 46.92%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 49.15%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 46.75%  [Min = 35.00%,  Max = 60.00%]

The electrical check still reported these lines::

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst place12474/X 368.9 fF (at most 300),
        u_core.u_mbist_ctrl.bist_enable[6]$_DFF_PN0_/Q 341.7 fF (at most 300)
   figures: period_ns=10 setup_slack_ns=0.42053 hold_slack_ns=0.015039

3.1 Capacitance on the extracted view (run 22)
----------------------------------------------

The four capacitance misses of run 19 came from nets that the ECO's
design-rule repair read on placement estimates. ``eco_electrical.tcl`` now
lists every pin above 85% of its slew or capacitance limit on the extracted
parasitics that the ECO already reads, in every round. The share is 85%,
since sign-off's slow corner read 12% more on the same net than the ECO's
extraction (368.9 fF against 330.0 fF). For each such net the driver is
sized up to the weakest cell of its function that brings the net under 85%,
checked on the extracted net. A register, a clock gate or a driver already
at its strongest keeps its cell, and an sg13g2_buf_4 takes over the farther
half of its loads. The final session fails if any pin stays over a limit.

Run 22 took run 18's routed database through both ECO sessions with these
scripts at six threads. The first session sized up 162 drivers, split 18
nets and added 462 hold delay cells in 33 minutes. The second took two
rounds in 47 minutes, the second round clearing fill only around its edits,
and ended with no timing miss and no pin above 85%. Sign-off's slack and
electrical checks then read the figures below.

================================  ====================  ====================
Item                              Run 19                Run 22
================================  ====================  ====================
Setup                             +0.421 ns             +0.429 ns
Hold, shift, slow corner          +0.015 ns             +0.029 ns
Hold, func, slow corner           +0.030 ns             +0.124 ns
Hold, fast corner                 +0.033 ns             +0.035 ns
Pins over slew                    0                     0
Pins over capacitance, slow       4 (368.9 fF)          0
Worst fanout                      8 of 8                4 of 8
================================  ====================  ====================

4. Open and unchecked
=====================

* Run 22 is the only run of the ECO's later rounds, and it came to a
  second round on its own, not from a forced case. A change that decides
  every net before any edit came after it and ran on the first session's
  input alone.
* Each antenna pass reruns the whole detailed route, 12 to 16 minutes.
* The fine fill ran on run 15's GDS alone. The main DRC decks and LVS have
  not run on a layout with it, and it adds about 36 minutes to finishing.
* Runs 19 and 22 used run 18's layout of the RTL before the clock groups.
