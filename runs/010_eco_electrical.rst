.. ----------------------------------------------------------------------
.. 010_eco_electrical.rst
.. Scan enable tree, ECO electrical repair and metal fill
.. ----------------------------------------------------------------------

=================================================================
Run 19: scan enable tree, ECO electrical repair and metal fill
=================================================================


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

4. Open and unchecked
=====================

* Four capacitance misses remain on two drivers. The ECO's design-rule
  repair works on placement estimates, which read these routed nets
  below the limit.
* The ECO's later rounds, which clear fill locally, have not run.
* The fine fill ran on run 15's GDS alone. The main DRC decks and LVS have
  not run on a layout with it, and it adds about 36 minutes to finishing.
* The run used run 18's layout of the RTL before the clock groups.
