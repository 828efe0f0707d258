.. ----------------------------------------------------------------------
.. 020_release_1_1_trial.rst
.. Spare cells, wire model and the trial run of release 1.1
.. ----------------------------------------------------------------------

=======================================================================
Runs 33 to 36: spare cells, the wire model and the trial of release 1.1
=======================================================================

1. Cause
========

Release 1.0 carries no spare cells, so a fix found after the masks are made
would need a full new mask set. The review of release 1.0 also found that
the plain ``make signoff`` did not repeat the release (F1), that the stages
saw a kinder design than sign-off did and left closure to the ECO (F2), and
that the ECO did not time the typical corner (F3).

Run 36 timed run 28's stage databases once with the flow's own estimate and
once with the ECO's extraction at sign-off's units. The table below gives
the worst setup slack at the slow corner in ``func``.

.. code-block:: text

   database     parasitics              setup WNS   slew   cap
   5_route      placement estimate       +0.596 ns      0     0
   5_route      extraction, 1.12 pF      -2.848 ns     95   128
   5_0_skew     placement estimate       +0.157 ns      0     0
   5_0_skew     extraction, 1.12 pF      -2.385 ns     95   128

The worst path ran from ``u_regs.hist_request`` to a group gate's enable at
the root, through four nets of 1.1 mm to 2.2 mm driven by an
sg13g2_sdfrbpq_1, an inverter and two small buffers. Over the 2,598 nets
longer than 200 um, the extraction read 0.207 fF/um on Metal5 where the
platform's layer table gives 0.086, and Metal5 held 38% of their wire.
Nets with more than 60% of their wire on Metal5 read 2.07 times their
estimated load at the slow corner's unit. The stages had sized those
drivers for half their load. The guides' length was within 3% of the
routed length, and the skew stage made setup 0.46 ns better, so neither
was a cause.

2. Fix
======

Commit 1e82c12 pins each stage's thread count in the flow settings, 8 up to
routing and 10 from the skew stage on. Commit 501e224 adds 40 spare groups
after global placement (physical design datasheet, section 7.9). Commit
94804fc scales each layer's resistance and capacitance and the two wire
models to the extraction, with sign-off's capacitance unit for each corner
on top (section 7.7). Commit c17ae71 times the typical corner in the ECO's
sessions. Commit 807dcbc adds ``make stage_timing``, which times each
stage database as the ECO does.

Run 33 built the placement and the tree with the spares on the old wire
model, and its placed slack equalled run 28's. Run 34 is the trial of
release 1.1, one ``make finish`` with all the fixes in a build folder that
held run 28's synthesis and floorplan. Run 35 tried the clock trunk's
layers and routing rule at global route on run 28's tree database
(section 6.3 of the physical design datasheet).

3. Results
==========

3.1 Repeat at the pinned thread count
-------------------------------------

Synthesis and floorplan at 8 threads gave run 28's floorplan database byte
for byte. The netlists differ only in the source paths that Yosys writes
into attributes.

3.2 Spare cells
---------------

The placement stage of run 34 reported the lines below.

.. code-block:: text

   spare groups 40, spare and tie cells 600, functional cells 26968
   distance to the nearest group: largest 365 um, 95th percentile 203 um, median 107 um

The floorplan check passed on the placed design with its new spare items,
and failed on two bad inputs. With one cell of group 5 taken out of the
DEF it reported ``FAIL  each spare group holds its 15 cells (spare_05)``,
and with ``spare_07_flop_0`` added to chain 0 it reported ``FAIL  no spare
flop on a chain``. Sign-off's early run and its structure check passed on
run 33's placed database with the spares in.

3.3 Stage timing
----------------

The table below gives each routed database of run 28 and run 34 timed with
sign-off's units, worst over the modes.

.. code-block:: text

   run  database     setup slow  hold slow  hold typ  hold fast   slew   cap
   28   5_0_skew       -2.385     -0.412    -0.070    -0.081       95   128
   34   5_route        +0.112     -0.044    -0.105    -0.136        0     0
   34   5_0_skew       +0.126     -0.151    -0.051    -0.082        0     0
   34   5_1_eco_1      +0.141     +0.093    +0.065    -0.018        0     0

Run 34's ECO found no setup miss and repaired no setup. Its first session
added 346 delay cells and sized up 17 drivers near their limits, against
run 28's 414 delay cells, 80 setup cells, 284 resized cells and 206 drivers
sized up.

The ECO's last session added 41 delay cells and ended with the figures
below, its own and equal to sign-off's on the same database.

.. code-block:: text

   after    func   slow        0.141      0.000      0.091      0.000      0      0      0
   after    func   typ         1.939      0.000      0.131      0.000      0      0      0
   after    func   fast        2.949      0.000      0.061      0.000      0      0      0

3.4 Stage times
---------------

The stage times of run 34 are below, from the stage logs and the file times
of the databases, with 8 threads to routing and 10 from the skew stage on.

==============  ========  ==================================================
Stage           Minutes   Notes
==============  ========  ==================================================
Placement       4         spares included
Clock tree      6
Route           51        no overflow, no violation, two antenna rounds
Skew stage      51        two rounds, 0.691 ns to 0.443 ns
ECO, session 1  39        346 delay cells, 17 drivers sized up
ECO, session 2  20        41 delay cells
Finishing       57        seal ring and fill 49 minutes
==============  ========  ==================================================

The final layout has 31,681 standard cells, 600 of them spare and tie
cells, with 657,802 um2 of cell area, against 31,365 and 653,815 um2 in
run 28. ``make handoff`` wrote every view and the spare list of 600 cells
in 88 s. The test command of the README passed in CI on a fresh clone of
commits 988c0e5 and 01664dd with HOME unset, in 17 and 16 minutes.

3.5 Sign-off
------------

``make signoff SIGNOFF_FLAGS=--record`` ran on run 34's layout at commit
988c0e5, with 12 threads to sign-off and the power runs and layout checks
beside it, and took 68 minutes. It ended as below, and
``runs/run34_signoff.txt`` holds the check lines::

   SIGNOFF PASS keta_sfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below gives the main figures beside run 28's.

==============================  ===================  ===================
Figure                          Run 28               Run 34
==============================  ===================  ===================
Setup slack                     +0.412 ns            +0.141 ns
Hold slack                      +0.050 ns            +0.062 ns
pclk insertion delay            3.311 ns             3.240 ns
pclk skew                       0.455 ns             0.434 ns
Flops behind clock gates        99.0% of 5,632       99.0% of 5,672
Full-load core power, counted   30.10 mW             30.32 mW
Idle, partial, MBIST            4.2, 29.5, 56.5%     4.2, 29.8, 56.6%
Static IR drop, worse rail      0.37%                0.34%
==============================  ===================  ===================

Of the 40 spare flops, 37 sit behind a group gate and three on the
``pclk`` root, and the gated share counts them all. The layout checks
passed, among them the four-state check, the SRAM enable check, the scan
shift through all eight chains, the MBIST fault test and the group clock
stop test on the final netlist, and the floorplan check with its spare
items.

4. What failed or went unchecked
================================

Run 33 stopped in routing when the wire model changed, so its spares were
never routed. Run 34 started from run 28's synthesis and floorplan in a kept
build folder, not from a fresh clone, and ``signoff --release`` was not run
on it. Setup slack fell from +0.412 ns to +0.141 ns. The ECO repairs setup
only where a corner misses, with a margin of 0.30 ns, and in run 28 it did.
In run 34 nothing missed, so the final slack is the one that the stages
reach on their own. The spacing rule and the Metal4 to
Metal5 range of run 35 did not reach detailed route. The stage sessions
that load one corner scale estimated wire capacitance by the slow unit at
every corner, which affects only ``make stage_timing`` on the tree
database. The extra DRC rule sets stay out of sign-off, as in release 1.0.
