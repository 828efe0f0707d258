.. ----------------------------------------------------------------------
.. 006_signoff_first.rst
.. First full sign-off runs on routed layouts
.. ----------------------------------------------------------------------

=============================================
Runs 10 and 12: first sign-off on a layout
=============================================

1. Runs
=======

Run 10 is the first routed layout. It was built by make from commit
40e2bc4 with the first clock tree (3.02 ns insertion, 0.77 ns skew), routed
on eight threads in 41 minutes with no overflow, no router violation and
no antenna net after two antenna rounds, and finished with the seal ring,
metal fill and an own Activ and GatPoly fill. ``signoff run
signoff/keta_sfp.toml`` ran on it with six cores (build/signoff/pass1).

Run 12 repeats the flow from the same placement with the balanced clock
tree of commit 1d9ba6e, in its own build folder, and without the ECO
stage, which was added to the flow after it had started. Its sign-off run
(build/signoff/pass2) passed every check it reached, up to grid, and was
then ended by the kernel's out-of-memory killer (exit 137, a 14.5 GB
process), while run 10's sign-off with its DRC and two ECO runs shared the
48 GB. It was not restarted in this session.

2. Results of run 10
====================

The checks below passed on run 10.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, crossings
   PASS  placement, antenna, coverage, grid, parasitics, corners
   PASS  exceptions, constrained, sdc, power, routing, ir, lvs, macros
   ir (VDD)   Percentage drop  : 0.33 %

The checks below failed on run 10. Each stands in signoff/pending.

.. code-block:: text

   FAIL  slack    setup/func/slow_1p08V_125C: -2.7252 ns, spi_read_done to
                  u_spi_sync.read_data[9]; 123 of 14872 endpoints miss
                  output_hold/func/slow_1p08V_125C: -0.46393 ns, out_data[12]
                  hold/func/slow_1p08V_125C: -0.27978 ns, pix_valid to input_valid
   FAIL  electrical  slew/func/slow_1p08V_125C: 223 pins over, worst 4.465 ns
                     capacitance/func/slow_1p08V_125C: 259 pins over, worst 484.5 fF
   FAIL  clocks   slew/func/typ_1p20V_25C: 169.8 ps (at most 150), 46 pins

The power check's instance table gives 58.9 mW in all at the power corner
(slow_1p08V_125C) over the workload window, of which 32.5 mW is pad power
and 26.4 mW core power, 7.3 mW of it in the SRAMs. These figures rest on
the kit's SRAM Liberty and are estimates.

3. Cause
========

The route stage repairs nothing after global route, so cells sized for
placement estimates drive the routed wires with slews of 2 to 4 ns. The
worst setup path runs from a bank engine's SPI read result through the
register file's response mux to spi_sync, across the core, in one cycle.
The output hold and the clock-pin slew come from the first clock tree.

4. Fix
======

Run 12's clock tree leads out_clk ahead of the output registers and
balances the spokes by delay: on its routed database scripts/clock_tree.tcl
reads 3.007 ns of insertion and 0.402 ns of skew. The ECO stage, now
between routing and finishing, mends hold with delay cells and is being
extended with repair_design and repair_timing on the extracted routed
design. A register on the histogram read response would take the worst
setup path out of one cycle, at the cost of one cycle of SPI latency, which
the eight dummy bits cover.

5. Before and after
===================

The table compares the two routed layouts where both were measured. The
clock figures of run 10 were measured after its tree, and those of run 12
on its routed database, both with estimated rather than extracted wires.

.. table:: Routed layouts

   ==========================  ============  ============
   Figure                      Run 10        Run 12
   ==========================  ============  ============
   pclk insertion (ns)         3.024         3.007
   pclk skew (ns)              0.767         0.402
   Router violations           0             0
   Antenna nets                0             0
   Flops behind gates          98.9%         98.9%
   TM2.bR violations           n/a           0
   Scan chains passing         n/a           8 of 8
   ==========================  ============  ============

6. Not checked
==============

DRC of run 10 was still running when this record was written. Sign-off of
run 12 stopped at the out-of-memory kill. Sign-off runs need the machine
to themselves, or fewer cores. The gate-level bench, the mutant check of the full
run and the idle, partial-load and MBIST power runs were not finished, so
the power ratios are open.
