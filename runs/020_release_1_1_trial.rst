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
