.. ----------------------------------------------------------------------
.. 009_full_pass.rst
.. First full pass from RTL to sign-off
.. ----------------------------------------------------------------------

============================================
Run 15: first full pass from RTL to sign-off
============================================


1. Cause
========

Runs 10 to 14 built the layout in pieces. Each stage ran on a database
kept from an earlier run, and no sign-off run had covered a layout with
the ECO in it. Run 15 is the first pass of ``make signoff`` from a fresh
clone of the repository with an empty build folder, carrying the four
fixes of run 14: the via resistances of the technology LEF, repair at
global route, the ECO in two sessions and 22 fF clock leaves.

2. Fix
======

The pass ran in a clone of commit 4eff70b, with 8 threads for the flow
(NUM_CORES=8) and 12 cores for sign-off. Its first ECO session stopped at
its detailed route, because the detailed route procedure wrote its maze
log under a variable that it had not declared global. Commit 5f0cb87
fixed that and took the ECO script out of the route stage's stamp, where
the wildcard 5_*.tcl had pulled it in. The clone was brought to 5f0cb87
and ``make signoff`` started again with the routed database held as it
was::

   make signoff -o build/keta_sfp/5_route.odb NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

The route stage's inputs did not change between the two commits, so no
stage before the ECO was redone. Every stage from the ECO on ran from
the second command.

3. Results
==========

3.1 Stages
----------

The stage times are below, from the file times of the databases that
each stage wrote.

=================  ========  ===========================================
Stage              Minutes   Notes
=================  ========  ===========================================
Synthesis          1         21,384 cells without buffers
Floorplan          0.6
Placement          3         51% utilization
Clock tree         6         1,798 gate copies, 27 taps, 41 regions
Route              50        two antenna rounds after detailed route
ECO, session 1     25        one antenna round
ECO, session 2     22        one antenna round
Finishing          17
Sign-off           over 45
=================  ========  ===========================================

3.2 Clock tree
--------------

The spoke balance placed every sink between 2.730 ns and 3.080 ns
against a target of 3.063 ns, with placement parasitics at the slow
corner. After the tree, repair and the 27 output hold delay cells, the
core utilization was 53%.

3.3 Repair at global route
--------------------------

The next table gives the flow's own timing at global route, before and
after the repair there. The output bus is left out after the repair,
since with both corners loaded its figures mix them.

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
Setup WNS              -3.860 ns   +0.283 ns
Setup TNS              -125.9 ns   0.000 ns
Hold WNS               -3.190 ns   -0.760 ns
=====================  ==========  ==========

3.4 ECO
-------

The ECO's own timing for each mode and corner, with extracted wire, is
below. The first session repaired setup (62 cells added and 171 resized)
and placed 498 delay cells on 455 pins. The second placed 278 delay
cells. Both ended without a router violation or an antenna net.

=====  ======  ==========  ==========  ==========  ==========
Mode   Corner  Setup WNS   Hold WNS    Hold WNS    Hold WNS
               routed      routed      session 1   session 2
=====  ======  ==========  ==========  ==========  ==========
func   slow    -0.351      -0.249      +0.083      +0.083
func   fast    +2.804      -0.234      -0.073      +0.033
shift  slow    +2.917      -0.777      -0.203      +0.041
shift  fast    +6.959      -0.234      -0.073      +0.033
=====  ======  ==========  ==========  ==========  ==========

Setup after the second session was +0.191 ns at the slow corner in func
and mbist, which equal each other in every row.

3.5 Sign-off
------------

The sign-off run's results are below, one row a check, in the order in
which they ended.

===========  ======  ==========  =======
Check        Result  Items       Seconds
===========  ======  ==========  =======
lock         pass    2 of 2            0
design       pass    14 of 14          2
size         pass    2 of 2           14
structure    pass    6 of 6           40
equiv        pass    6 of 6           57
bench        pass    16 of 16        105
crossings    pass    12 of 12        124
parasitics   pass    3 of 3          368
electrical   open    10 of 28        370
slack        fail    59 of 60        380
corners      pass    15 of 15        388
coverage     pass    3 of 3          727
placement    pass    3 of 3          728
grid         fail    10 of 11        752
routing      pass    6 of 6          774
antenna      pass    1 of 1          810
exceptions   pass    3 of 3         1099
clocks       fail    20 of 21       1101
constrained  pass    26 of 26       1101
gatesim      pass    24 of 24       1385
sdc          pass    30 of 30       1608
macros       pass    11 of 11       1642
power        pass    4 of 4         1809
rtl          pass    6 of 6         1894
mutants      pass    2 of 2         1908
===========  ======  ==========  =======

LVS then passed all 25 items after 2,995 s. The frozen and rebuilt checks
had nothing to judge. DRC, the IR drop check and the record, goals,
levels and faults checks had not ended when this record was written.

The kit's rule sets that had ended by then were read directly. Six
reported no marker. The back-end set reported 1,047 markers of Pad.fR,
the recommended exit length of 7 um for the wiring at a pad, on Metal2 to
TopMetal2 (577 of them on Metal2). The density set reported 13 windows of
800 um by 800 um under the minimum metal coverage of 25%, six on Metal1,
four on Metal2, one on Metal3 and two on Metal4. All but one lie between
x = 400 um and 1,600 um, over the west part of the core, which holds
little logic. Two rule sets were still running.

The worst slack of each mode and corner is in the next table, in ns.

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   slow    +0.111      +0.027
func   typ     +1.881      +0.095
func   fast    +2.840      +0.023
shift  slow    +2.868      -0.0065
shift  typ     +5.650      +0.095
shift  fast    +6.993      +0.023
=====  ======  ==========  ==========

The mbist mode equals func in every row. The ECO's own timing read shift
hold at the slow corner as +0.041 ns, so its extraction still differs from
sign-off's by about 0.05 ns on these paths. The failing endpoints are the
SCE pins of u_spi_sync.held_space, whose clock arrives through the SPI
clock mux about 1.5 ns after the mean of the tree in shift mode. The same
late branch failed the clocks check's port skew, 1.52 ns against a limit
of 1.2 ns on 124 registers. The clock-pin slew limit of 150 ps was met
with the 22 fF leaves.

The grid check found the supply pins of the 27 output hold delay cells on
no net. The route stage holds those cells with set_dont_touch during its
repair, and global_connect skips a held cell, so their VDD and VSS pins
were never joined to the grid nets. The cells sit in the rows and their
rails abut, so the layout itself is not open there.

The electrical check, which stands in the pending list, found 2 bank 2
A_DIN pins at 0.607 ns against the SRAM's limit of 0.595 ns, 6 pins over
the capacitance limit of 300 fF (the worst a repair buffer at 358.5 fF),
and two region drivers of the clock tree with 10 and 9 leaves against a
fanout limit of 8.

3.6 Power
---------

The power check ran on the workload window of the sign-off run and on the
idle, partial-load and MBIST windows in runs of their own. The next table
gives the power at the slow corner by group of cells, in mW, summed from
the check's instance tables.

===============  =========  =========  =========  =========
Group            Full load  Idle       Partial    MBIST
===============  =========  =========  =========  =========
Clock buffers    7.49       7.49       7.49       7.49
Clock gates      3.74       2.35       3.44       2.51
Flops            5.95       0.22       3.53       0.53
Other logic      2.19       0.10       0.92       0.42
SRAM macros      7.32       0.04       5.67       13.41
Core in all      26.70      10.20      21.05      24.37
Pads             32.52      10.18      10.18      10.18
===============  =========  =========  =========  =========

Idle takes 38.2% and partial load 78.8% of the full-load core power,
against limits of 15% and 65%. MBIST takes 91.3%, under full load. The
clock tree draws about 9.8 mW at every load. It reaches about 1,800 clock
gate copies through 43 spokes of five sg13g2_buf_16 stages each, and none
of it stops when the datapath is idle.

3.7 Project checks
------------------

The project's own checks on the final layout gave the results below.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Clock tree, slow corner             2.846 ns insertion, 0.316 ns skew, pass
Clock gating share                  98.9% of 5,603 flops, pass
TM2.bR spacing                      no violation, pass
Floorplan and scan chains           pass
Reset states, RTL and netlist       pass
Scan shift, eight chains            8 of 8, pass
SRAM enables, RTL                   no enable without an access, pass
Power ratios                        38.2%, 78.8% and 91.3%, fail
==================================  ==========================================

4. Fixes after the run
======================

Commit 8e40bd5 fixes three of the misses in the flow. The SPI clock mux
takes pclk from a spoke of its own, three stages from the root, in place
of a region leaf. A region is split where its leaves would exceed the
fanout limit. The tree stage runs global_connect after adding the output
hold delay cells, and the route stage lifts their dont_touch after its
repair.

Two checks of those fixes were run. Run 16 is a sign-off run limited to
the grid check, on a copy of run 15's final database with the delay
cells' dont_touch lifted and global_connect run. It passed all 11 items.
Run 17 is a trial of the clock tree stage on run 15's placed database,
with the results below, from the flow's shift mode at the slow corner with
placement parasitics.

==================================  ==========  ==========
Figure                              Run 15      Run 17
==================================  ==========  ==========
Mean clock arrival of registers     2.965 ns    2.960 ns
Latest SPI flop                     4.196 ns    3.650 ns
Latest SPI flop from the mean       1.231 ns    0.690 ns
Largest clock buffer fanout         10          8
Regions                             41          43
==================================  ==========  ==========

4.1 Second full pass
--------------------

Run 18 is a second pass from a fresh clone at commit 8e40bd5, built with
``make finish`` on 8 threads. Its tree matched the trial of run 17. The
ECO's own timing after each session is below, in ns.

=====  ======  ==========  ==========  ==========
Mode   Corner  Setup WNS   Hold WNS    Hold WNS
               session 2   session 1   session 2
=====  ======  ==========  ==========  ==========
func   slow    +0.736      +0.085      +0.059
func   fast    +3.057      -0.039      +0.026
shift  slow    +2.923      -0.011      -0.059
shift  fast    +6.965      -0.039      +0.026
=====  ======  ==========  ==========  ==========

Before the ECO, shift hold at the slow corner was -0.272 ns, against
-0.777 ns in run 15, since the SPI flops now clock with the rest of the
tree. The second session mended the misses that it was given, but left
scan_en into u_spi_slave.shift_data[12] at -0.059 ns, and the stage
stopped on that miss before finishing. Delay cells on some SCE pins of
the scan_en net change the load that the others see, so a session can
open a miss that the previous one did not have.

Run 18's ECO database was judged by a sign-off run limited to the slack,
grid, electrical and clocks checks, before finishing. The grid check
passed, so the delay cells are now connected. No clock buffer was over the
fanout limit. Hold missed by 0.118 ns on two scan_en endpoints of the SPI
shifter in shift mode at the slow corner, and by 0.0025 ns on one bank 1
address pin at the fast corner. 4 SRAM input pins were over slew (worst
0.618 ns against 0.595 ns) and 12 pins over capacitance, the worst two
repeaters that the ECO's setup repair added (383.6 fF and 361.6 fF).
The clocks check passed every item, so the SPI flops' port skew in shift
mode is within its limit. The worst setup slack was +0.262 ns. The run was
not finished, so DRC, LVS and the checks on the GDS did not run on it.

5. Unchecked
============

The fixes of commit 8e40bd5 have not been routed or judged by a full
sign-off run. Runs 16 and 17 cover the grid connection and the tree only.

The project checks above were run by the commands of the Makefile's checks
target on run 15's files while the sign-off run was still in its DRC, so
that their results were known before it ended. The power ratios were computed with the
script's formula from the power check's tables, since the script reads
the sign-off run's report, which is written at its end.

The ECO's own extraction and sign-off's still differ by about 0.05 ns on
the shift-mode hold paths into the SPI flops, so the ECO's hold margin of
0.06 ns was not enough there.

The SRAM enable check runs on the RTL, not on the final netlist.

