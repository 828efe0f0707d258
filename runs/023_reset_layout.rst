.. ----------------------------------------------------------------------
.. 023_reset_layout.rst
.. Layout of the reset crossings' mend from a fresh clone
.. ----------------------------------------------------------------------

======================================================================
Run 39: layout of the reset crossings' mend from a fresh clone
======================================================================

1. Cause
========

The mend of the reset crossings R1 and R2 (design review, section 3) changes
the RTL, the flow and the checks, and run 38 took it only to the route
stage with estimated parasitics. The change needs a layout built from its
commit alone, judged by sign-off and by every project check, the reset path
check among them.

2. Fix
======

Run 39 cloned commit 4010a3b into a new folder with no build folder and ran
the commands below, with the thread counts that the flow settings pin and
12 cores for sign-off. No stage was restarted and no file of the clone was
edited::

   make signoff SIGNOFF_FLAGS=--record
   make handoff
   make ir_map

The layout is a new run from the changed RTL, not an ECO on release 1.1's
database, since the change touches the reset of every ``pclk`` register. No
ECO script or metal change was written for it.

3. Results
==========

3.1 Stages
----------

The stage times below come from the file times of the databases.

=================  ========  ===================================================
Stage              Minutes   Notes
=================  ========  ===================================================
Synthesis          1         floorplan included
Placement          2
Clock tree         3
Route              20        no overflow, no violation after one antenna round
Skew stage         26        two rounds, 0.797 ns to 0.598 ns
ECO, session 1     16        357 hold pins, 96 setup cells, 106 resized
ECO, session 2     11        58 hold pins, 60 delay cells
Finishing          22
Sign-off           33        power runs and layout checks beside it
=================  ========  ===================================================

3.2 ECO
-------

The ECO's own timing with sign-off's units, worst over the three modes, is
below. The misses before its last session were three hold endpoints at
the slow corner, the scan inputs of two bank queues and a pixel input
register, and one setup endpoint.

===========================  ===========  ==========  ==========
Point                        Setup, slow  Hold, slow  Hold, fast
===========================  ===========  ==========  ==========
Skew stage database          -0.359 ns    -0.615 ns   -0.088 ns
After the first session      -0.256 ns    -0.617 ns   +0.040 ns
After the last session       +0.320 ns    +0.095 ns   +0.060 ns
===========================  ===========  ==========  ==========

3.3 Sign-off
------------

``make signoff`` ended with exit status 2. Sign-off failed three checks and
passed 26, and every project check passed beside it::

   FAIL  crossings    11 of 12 items passed, 170 s
           fail reset/rst_n: rst_n to u_core.u_reset_ctrl.u_sync_reset.first_stage: stage 1 of 2 (...) must feed one flip-flop of its own clock and nothing else, and feeds u_core.u_reset_ctrl.u_sync_reset.data_out, ...
   FAIL  slack        58 of 60 items passed, 330 s
           fail recovery/func/slow_1p08V_125C: -4.4685 ns (at least 0), u_core.u_reset_ctrl.dp_reset_active$_DFF_PN0_/Q to u_core.u_hist_array.bank_slice[4].u_queue.entry_lane[9]$_DFF_PN0_/RESET_B; 678 of 5632 endpoints miss, by 1019 ns in all
   FAIL  clocks       18 of 21 items passed, 527 s
           fail slew/func/typ_1p20V_25C: 184.05 ps (at most 150), u_core.u_hist_array.bank_slice[5].u_queue.entry_word[132]$_DFF_PN0_/CLK; 3 of 5675 pins over
   SIGNOFF FAIL keta_sfp (not signed off): 26 passed; failed: crossings, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record
   reset_paths: PASS
   clock_tree: PASS

The three failures have these causes.

* Crossings. Sign-off requires the first stage of a reset synchronizer to
  feed one flop alone. ``reset_sync``'s first stage fed ``sampled`` and also
  ``data_out``, whose release read it so as to keep the release edge.
* Recovery. The clear-arc exceptions of ``reset_arcs.tcl`` ran through the
  clear pins with no condition after them, so they also covered the paths
  that end at a clear pin, which are the recovery checks. No stage saw the
  recovery of the registers behind ``data_out``, ``dp_reset_active`` or
  ``rst_n``, and placement strung the datapath reset's tree into 27
  sg13g2_buf_1 in series, 16.8 ns from the clock edge at the slow corner
  against 6.8 ns in run 37. The ECO's tables did not show it for the same
  reason.
* Clock slew. Three clock pins behind one leaf gate copy of bank 5's queue
  read 184 ps at the typical corner against the 150 ps limit. The cause has
  not been read yet.

The reset assertion test passed its 24 resets on the final netlist as well
as on the RTL, and the reset path check passed on sign-off's extraction in
every mode and corner, as below::

   mode   corner            setup ns  failing   hold ns  failing
   func   slow_1p08V_125C      0.319        0     1.331        0
   func   fast_1p32V_m40C      5.808        0     0.410        0
   shift  slow_1p08V_125C      1.900        0      none        0

Its setup and hold through the clear arcs rest on the exceptions that hid
the recovery checks, so they are to be read again on the next layout.

The main figures are below, beside run 37's.

==================================  ======================  ======================
Figure                              Run 37, release 1.1     Run 39
==================================  ======================  ======================
Setup, sign-off, worst              +0.141 ns               -4.468 ns (recovery)
Setup, the ECO's own tables         +0.141 ns               +0.320 ns
Hold, all modes and corners         +0.062 ns               +0.060 ns
pclk insertion delay, <= 3.5 ns     3.240 ns                3.312 ns
pclk skew, <= 0.6 ns                0.434 ns                0.590 ns
Cell area, sign-off                 659,560 um2             664,348 um2
Idle, partial, MBIST power          4.2%, 29.8%, 56.6%      4.1%, 29.6%, 56.9%
IR drop, worse rail                 0.34%                   0.34%
Sign-off                            SIGNOFF PASS, 30        SIGNOFF FAIL, 26 of 29
==================================  ======================  ======================

4. Fix after the run
====================

Commit c7a2d8d makes ``data_out`` the synchronizer's plain second stage,
asserting the domain reset at the same edge as ``access_allow`` falls, and
lets ``settled``, one edge behind, reset the output registers, whose
``out_valid`` is then already low from an edge. The release edge is
unchanged. Commit 0e6a240 makes every clear-arc exception pass through a
flop's output after the clear pin, which only a path through the clear arc
does, so the recovery checks stay timed in every stage. On run 38's tree
database the flow's own timing then showed the chained tree's recovery miss
at -4.97 ns, which it had hidden. The bench, the reset assertion test, the
proofs, the four-state check, the clock stop test and ``make check_sdc``
pass at commit 0e6a240. ``make ci``, through ``.ci/run`` with HOME unset,
passed on a fresh clone of commit be8bb72 in 10 minutes.

4. Not checked
==============

Run 39 is not signed off, and the fixes after it have not been laid out.
Whether placement builds the datapath reset's tree as a tree once its
recovery checks are timed, and whether the clock slew at the typical corner
comes back, need the next run from a fresh clone. The skew stage ended at
0.598 ns and the clock tree check read 0.590 ns against 0.6 ns, close to the
limit, against 0.434 ns in run 37.
