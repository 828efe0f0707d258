.. ----------------------------------------------------------------------
.. 002_placement.rst
.. First placement and the forwarded clock
.. ----------------------------------------------------------------------

=====================================
Runs 3 to 5: first placement
=====================================

1. Cause
========

The first placement of the full design (run 3) reported a WNS of -2.565 ns
in the flow's repair mode. Every negative path ended at a port. Paths from
registers and macros to registers had at least +1.425 ns. Two effects made
up the miss.

* With ideal clocks, the generated clock out_clk left out its own output
  pad, while each data path carried a pad of about 4.6 ns into 10 pF. The
  out_data paths then missed their 5.0 ns budget by up to 0.7 ns.
* The repair mode leaves test_mode and scan_en free, so the scan outputs
  into the out_data[7:0] muxes were timed as 10 ns paths. Chains 4 to 7 end
  up to 1.5 mm from their pads.

2. Fix
======

Before the tree, the SDC now gives out_clk a latency of 4.5 ns, which
stands in for its output pad until clocks are propagated. Sign-off reads the
SDC with the tree built, so the estimate never reaches it. The scan paths
stay as they are in the repair mode, because the shift mode times them at
40 ns and the functional mode disables them.

3. Report lines
===============

The func-mode report on the placed database of run 5 gave these lines.

.. code-block:: text

   worst slack max -0.05
   tns max -0.05
   _33956_/GATE (sg13g2_slgcp_1)           9.47    9.52   -0.05 (VIOLATED)
   ...bank_slice[3]...read_data[0]$_DFF_PN0_/D   9.34    7.92    1.43 (MET)
   out_data[5] (output)                    9.20    8.90    0.30 (MET)

The remaining miss is the enable of the clock gate of one bank's MBIST fail
flag. Its compare tree runs from mbist_ctrl in the south-west through
unrepaired buffers with slews of 2 to 3 ns, which timing repair after the
tree removes.

4. Before and after
===================

The table gives the placed slack at the slow corner.

.. table:: Placed slack

   =====================  ==========  ==========  ==========
   Figure                 Run 3       Run 4       Run 5
   =====================  ==========  ==========  ==========
   Mode                   flow        flow        func
   WNS (ns)               -2.565      -0.937      -0.05
   TNS (ns)               -33.6       -170.8      -0.05
   Worst register path    +1.425      +1.43       +1.43
   Utilization            51%         51%         51%
   Global-route overflow  0           0           0
   =====================  ==========  ==========  ==========

The flow mode's TNS grew in run 4 because its test_mode and rst_n inputs
fan out to every reset pin with 4.5 ns of input delay and no case analysis.
Sign-off never reads that mode.

5. Not checked
==============

Hold was not judged before the tree. The placed figures use placement
parasitics and ideal clocks.
