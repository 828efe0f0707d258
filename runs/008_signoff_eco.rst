.. ----------------------------------------------------------------------
.. 008_signoff_eco.rst
.. Sign-off timing on the first ECO round
.. ----------------------------------------------------------------------

==================================================
Run 14: sign-off timing on the first ECO round
==================================================


1. Cause
========

Run 14 is a sign-off run limited to the slack, electrical and clocks
checks, on the database that the first ECO round wrote in run 13. It was
made to see whether the ECO's own figures hold under sign-off's
extraction before the ECO joins a full pass.

Setup and output hold were met in every mode and corner. The worst setup
slack at the slow corner was +0.159 ns, on a clock-gate enable path from
the self-test controller. The ECO's own timing had given the same path
+0.900 ns. Timing both parasitic files on the same database in one
OpenSTA session placed the whole difference in the SPEF. The platform's
setRC.tcl writes 2 ohms a cut for Via1 to Via4 into the database, where
the technology LEF gives 20 ohms. Sign-off extracts with the LEF's
values, and the ECO extracted with the database's.

Three groups of hold endpoints missed. They are listed in the next table.

=================================================  ======  ======  =========  =========
Endpoint                                           Mode    Corner  Slack      Endpoints
=================================================  ======  ======  =========  =========
pix_b[7] into u_pix_rx.input_odd[7]                func    slow    -0.005 ns  1
Bank 5 A_BM pins from modify_lane                  func    fast    -0.037 ns  8
scan_en into u_spi_sync.held_data SCE              shift   slow    -0.166 ns  3
=================================================  ======  ======  =========  =========

The bank 5 and scan_en misses were also in the ECO's own table after its
first round, and a second round was due to mend them. The held_data
registers sit behind the SPI clock mux, whose branch arrives about 1 ns
after the rest of the tree in shift mode. The pix_b[7] miss was not in
the ECO's table, which read it above its 0.03 ns margin.

The electrical check found 30 pins over slew and 19 over capacitance at
the slow corner. The worst were repeaters named wire15444 and wire15403,
which drove 461 fF and 407 fF against a limit of 300 fF. The ECO's
repair_design inserted them while the extracted SPEF was the only
parasitic source, so their new nets were timed without wire. The BIST
address pins of bank 1 were also over the SRAM's slew limit.

The clocks check found 161.7 ps of slew at the typical corner on 51
flop clock pins of u_out_stream, against a limit of 150 ps. Slews at the
clock gate outputs lay between 140 and 162 ps across the core, so the
leaf load of 30 fF was too high for sg13g2_slgcp_1 in general.

2. Fix
======

read_constraints now sets the cut layers back to the technology LEF's
resistances after setRC.tcl, and the ECO's extraction session does the
same. Every stage's estimates and the ECO's SPEF then use 20 ohms a cut
on Via1 to Via4, 4 ohms on TopVia1 and 2.2 ohms on TopVia2.

The route stage repairs slew and capacitance on the global route, with
a margin of 20% on both, then repairs setup with the flow settings'
setup margin, which is 0 ns.
After each repair the changed nets are routed again incrementally. The
output bus is left out of this repair, because with both corners loaded
out_clk's latency mixes them.

The ECO stage runs one round a session, in two sessions, because a
second round in one session had stalled in remove_fillers. Only the
second session fails the stage on a timing miss. Hold is mended up to
0.06 ns of slack, in place of 0.03 ns, to cover what still differs from
sign-off's extraction.

The clock gate copies and the clock taps are clustered to a load of
22 fF in place of 30 fF.

3. Results
==========

A trial of the clock tree stage with the lighter leaves ran on the
placed database of run 12, on three threads. The next table compares it
with the tree of run 12. Insertion delay and skew are the figures of the
project's clock tree check at the slow corner with placement parasitics.

=========================  ==========  ==========
Figure                     Run 12      Trial
=========================  ==========  ==========
Gate copies added          1,345       1,831
Clock taps                 21          27
Leaf buffers               295         337
Utilization after tree     52%         53%
Insertion delay            3.007 ns    3.096 ns
Skew                       0.402 ns    0.474 ns
=========================  ==========  ==========

Run 15 is the first full pass with all four changes. Its figures are
in the run table and in the README.

4. Unchecked
============

The trial tree was not routed, so its clock slew was not judged by
sign-off. The via resistance change was checked on the database values
and on the one path above. It was not checked on a full extraction
before run 15.
