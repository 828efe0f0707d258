.. ----------------------------------------------------------------------
.. 005_eco_hold.rst
.. Hold ECO on the first routed database
.. ----------------------------------------------------------------------

=========================================
Run 11: hold ECO on the routed database
=========================================

1. Cause
========

Routing left hold misses at both corners. The out_clk tap is clocked
later than the output registers, so out_data and out_valid miss hold
against out_clk by up to 0.46 ns at the slow corner and 0.45 ns at the
fast corner. At the fast corner the write inputs of the histogram
banks' SRAMs miss by up to 0.19 ns, and a few queue and read-data
registers by up to 0.07 ns. In shift mode the scan enables of two
read-data registers in bank slice 5 and several SRAM pins miss by up
to 0.28 ns at the slow corner.

The extracted route also misses setup at the slow corner by up to
1.63 ns in the functional and self-test modes. The worst paths run
through weak cells into long nets (sg13g2_buf_1 into 0.40 pF and
sg13g2_nand3_1 into 0.29 pF, with slews of 2 to 4 ns). The estimate at
global route gave +0.56 ns on the same endpoints. Delay cells cannot
mend these misses, and the ECO stage leaves them alone.

2. Fix
======

The stage times the routed database in one session for each corner
and mode, with parasitics extracted by the platform's rules. Every hold
endpoint within 0.03 ns of a miss gets a chain of one to four
sg13g2_dlygate4sd*_1 cells. The chain goes on the register's own pin,
or on the first load after the launching register where the endpoint
is an output port, and it is placed at the register. A chain is chosen
for 0.05 ns more hold than the margin at each corner, and only where
the slow corner's setup slack through the pin keeps 0.2 ns.

The new cells are legalised with every other instance locked. The
wires of each net whose pins changed are destroyed, and the
incremental global route and a detailed route rebuild them. Fill cells
are removed before the edits and placed again before the detailed
route. Antenna repair runs in up to three rounds where check_antennas
finds a net over the limit. The stage then times the result again and
repeats once if a hold endpoint is still under the margin.

3. Results
==========

The stage ran on a copy of the routed database of 25 December 09:15, on
eight threads. The first round placed 134 delay cells on 114 pins. Of
these, 71 are sg13g2_dlygate4sd3_1, 21 are sg13g2_dlygate4sd2_1 and 42
are sg13g2_dlygate4sd1_1. The detailed route ended without a violation
and left 3 nets over the antenna limit. One antenna round repaired
them, also without a router violation.

The table below gives the timing of each mode and corner before and
after the first round, in ns, with the number of hold endpoints that
miss.

=======  ======  ==========  ==========  ==========  ==========  ===========
Mode     Corner  setup WNS   setup TNS   hold WNS    hold TNS    hold misses
=======  ======  ==========  ==========  ==========  ==========  ===========
func     slow    -1.633      -38.37      -0.459      -9.77       48
func     fast    +3.713      0           -0.454      -12.80      88
mbist    slow    -1.633      -38.37      -0.459      -9.77       48
mbist    fast    +3.713      0           -0.454      -12.80      88
shift    slow    +2.237      0           -0.283      -4.23       33
shift    fast    +6.686      0           -0.194      -5.21       61
=======  ======  ==========  ==========  ==========  ==========  ===========

=======  ======  ==========  ==========  ==========  ==========  ===========
Mode     Corner  setup WNS   setup TNS   hold WNS    hold TNS    hold misses
=======  ======  ==========  ==========  ==========  ==========  ===========
func     slow    -1.633      -38.73      +0.027      0           0
func     fast    +3.549      0           +0.001      0           0
mbist    slow    -1.633      -38.73      +0.027      0           0
mbist    fast    +3.549      0           +0.001      0           0
shift    slow    +2.237      0           +0.026      0           0
shift    fast    +6.686      0           +0.001      0           0
=======  ======  ==========  ==========  ==========  ==========  ===========

The first table is before the ECO and the second after it. The router
and antenna figures are given in the next table.

==========================  ========  =======
Figure                      before    after
==========================  ========  =======
Router violations           0         0
Antenna nets                0         0
Delay cells added                     134
Timing, all corners                   125 s
Edits and legalisation                4 s
Detailed route                        317 s
Antenna round                         674 s
Round in all                          19 min
Peak memory, ECO session              4.22 GB
==========================  ========  =======

Each timing session took about 0.5 GB, and six ran at once.

Twelve SRAM byte-mask pins of bank slice 5 ended between +0.001 and
+0.03 ns at the fast corner, inside the margin. That started a second
round, which was stopped. The script now repeats only for endpoints
that miss, so it would have ended after the first round. The database
of the first round is the stage's result.

4. Not checked
==============

The final script was not run from start to end. Its last two changes
were made after the run above: a second round now mends misses only,
and the stage stops only on a hold miss or on a loss of setup WNS,
while it reports the setup misses that routing left. The setup TNS
at the slow corner grew by 0.36 ns although the WNS did not move, and
the paths behind that were not traced. Timing was judged by this
stage's own sessions with the platform's extraction rules, not by
sign-off, whose RC corners may differ from them. The typical corner
was not timed. The layout was not streamed, and no DRC deck ran on it.
