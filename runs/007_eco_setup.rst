.. ----------------------------------------------------------------------
.. 007_eco_setup.rst
.. Setup and hold ECO on the second routed layout
.. ----------------------------------------------------------------------

==================================================
Run 13: setup and hold ECO on the routed layout
==================================================


1. Cause
========

The second routed database misses setup at the slow corner by up to
1.426 ns in the functional and self-test modes, with a total of
-7.19 ns. The worst paths end at the SPI read-data registers, the bank
engines' fetch_lane and clear_word registers and clock-gate GATE pins.
They run through weak cells into long routed nets (sg13g2_buf_1 into
0.40 pF and sg13g2_nand3_1 into 0.29 pF, with slews of 2 to 4 ns). The
estimate at global route gave +0.56 ns on the same endpoints, so the
route stage's repair never saw them. Hold misses by up to 0.487 ns at
the slow corner and 0.269 ns at the fast corner.

2. Fix
======

The ECO stage now repairs setup before it places the hold delay cells.
The session reads the slow corner alone, the constraints in the flow's
repair mode and the SPEF that the stage extracts from the routed copy.
repair_design runs with the maximum slew lowered to 1.5 ns for the
session, so that every weak driver of a long net is sized up or
buffered from its extracted load. repair_timing -setup then runs with a
setup margin of 0.3 ns and without buffer removal.

A net that the resizer changes is estimated without wire (EST-0027),
because the extracted SPEF is the only parasitic source. The margin
covers those nets, and the stage's own extraction judges the result.
Clock nets and the nets at the pads are held with set_dont_touch.
Registers, latches and clock gates are barred as masters with
set_dont_use, since a held register refuses a buffer on its data pins
(RSZ-3006) and a resized one would move a clock pin.

The hold delay cells follow as before. Their setup room at the slow
corner is read in the session after the setup repair. The new and
resized cells are legalised with every other cell locked. Every net
whose pins, masters or places differ from the layout before the edits
loses its wiring and is rerouted by the incremental global route and
the detailed router, followed by the antenna rounds and a timing run
for each corner and mode in a session of its own.

3. Results
==========

The stage ran on a copy of the second routed database of 25 December
09:42, on four threads. In the first round the setup repair found 394
slew, 28 fanout and 16 capacitance violations at the lowered limit, and
124 setup endpoints inside the margin. The cells that it changed are
listed below.

==========================================  =====
Change                                      Cells
==========================================  =====
sg13g2_buf_1 added                          119
sg13g2_buf_1 to sg13g2_buf_2                237
sg13g2_inv_1 to sg13g2_inv_2                33
sg13g2_and2_1 to sg13g2_and2_2              28
sg13g2_buf_2 to sg13g2_buf_4                7
Other gates to their _2 size                13
sg13g2_dlygate4sd3_1 to sg13g2_buf_1 or _2  2
==========================================  =====

The round then placed 191 delay cells on 174 pins (79 of
sg13g2_dlygate4sd3_1, 38 of sg13g2_dlygate4sd2_1 and 74 of
sg13g2_dlygate4sd1_1). Legalisation placed the 630 new and resized
cells with a total displacement of 10,802 um and at most 271 um. The router rebuilt 1,191 nets, none of
them a clock net, and ended without a violation. check_antennas then
found 36 nets over the limit. One antenna round inserted 93 diodes and
ended with no router violation and no antenna net.

The table below gives the timing of each mode and corner before the
ECO, in ns, with the number of hold endpoints that miss.

=====  ======  =========  =========  =========  =========  ======
Mode   Corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS   Misses
=====  ======  =========  =========  =========  =========  ======
func   slow    -1.426     -7.191     -0.487     -11.986    74
func   fast    +3.119     0          -0.269     -11.506    131
mbist  slow    -1.426     -7.191     -0.487     -11.986    74
mbist  fast    +3.119     0          -0.269     -11.506    131
shift  slow    +2.952     0          -0.487     -11.991    74
shift  fast    +6.987     0          -0.269     -11.507    131
=====  ======  =========  =========  =========  =========  ======

The next table gives the same figures after the first round.

=====  ======  =========  =========  =========  =========  ======
Mode   Corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS   Misses
=====  ======  =========  =========  =========  =========  ======
func   slow    +0.900     0          +0.054     0          0
func   fast    +3.166     0          -0.033     -0.225     14
mbist  slow    +0.900     0          +0.054     0          0
mbist  fast    +3.166     0          -0.033     -0.225     14
shift  slow    +2.941     0          -0.167     -0.335     2
shift  fast    +6.978     0          -0.033     -0.225     14
=====  ======  =========  =========  =========  =========  ======

The run's figures are given in the next table.

==========================  ==========
Figure                      Round 1
==========================  ==========
Timing before, all runs     57 s
Pin slack                   41 s
Setup repair and edits      27 s
Route and fill              770 s
Antenna round               1334 s
Timing after, all runs      83 s
Round in all                40 min
Peak memory, ECO session    4.73 GB
==========================  ==========

Setup is met in every mode at both corners. The 14 fast-corner hold
misses are byte-mask pins (A_BM) of bank slice 5, from -0.033 to
-0.005 ns, which the first round's chains left inside the margin. The
two slow-corner misses in shift mode are the scan enables (SCE) of
u_spi_sync.held_data[10] and [11], at -0.167 ns. These 16 pins started
a second round, which did not finish. In the same session as the first
round's detailed route, remove_fillers spends minutes in the router's
design callback (drt::DesignCallBack::inDbITermPostDisconnect) for each
fill cell, and the round was stopped there. A new session of the stage on the first
round's database placed 53 delay cells on 53 pins and rebuilt 103 nets,
and it was stopped in the detailed route's first passes. The database
of the first round is the stage's result.

4. Not checked
==============

Timing was judged by the stage's own sessions with the platform's
extraction rules, not by sign-off. The typical corner was not timed. The
layout was not streamed, and no DRC deck ran on it. The setup repair
changed two of the route stage's hold delay cells into buffers, and the
271 um move of a repair cell in legalisation was not traced. The
variant with a slew limit of 1.0 ns and a margin of 0.5 ns added 302
buffers and resized 543 cells, left 66 antenna nets after its route and
was stopped before it was timed.
