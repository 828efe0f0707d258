.. ----------------------------------------------------------------------
.. 003_clock_tree.rst
.. First clock trees and the planned trunk
.. ----------------------------------------------------------------------

==================================
Runs 6 to 8: clock tree
==================================

1. Cause
========

The stock tree builder, run on the placed design with clusters of eight and
a buffer every 100 um, missed both clock targets. It put the 358 clock gates
on one tree and the 58 ungated flops on another that arrived at 2.0 ns,
while the gated subtrees added up to 1 ns more. The latest sinks were the
output registers at the east edge, 2.4 mm from the pclk pad.

.. code-block:: text

   sinks                count    min ns    max ns
   flop                  5479     2.001     4.052
   macro A_CLK              9     2.852     3.154
   insertion delay        4.052     3.500    FAIL
   skew                   2.051     0.600    FAIL

2. Fix
======

The stage now builds the tree the plan describes. Each clock gate is
copied until every copy drives at most eight sinks within about 30 fF, and
the ungated flops, the macro clock pins and the out_clk pad get taps. A
trunk of four sg13g2_buf_16 stages runs from the west pad along the upper
bank channel to a root at its middle. Splitters of fanout eight feed 44
regions, each spoke with the same seven stages, ending in sg13g2_buf_8
leaf buffers. The tree builder itself only builds the branch behind the
SPI clock mux.

3. Before and after
===================

The table gives the pclk figures measured by scripts/clock_tree.tcl at the
slow corner, with placement parasitics.

.. table:: Clock tree runs

   ====  ===========================================  ==============  ========
   Run   Tree                                         Insertion (ns)  Skew (ns)
   ====  ===========================================  ==============  ========
   6     stock, cluster size 8, 100 um                4.052           2.051
   7     planned trunk, on a copy of run 3            3.173           0.688
   8     planned trunk, make cts at commit 40e2bc4    3.024           0.767
   ====  ===========================================  ==============  ========

After timing repair, run 8 reads +1.24 ns of setup slack and no negative
setup endpoint in func mode at the slow corner. Hold misses by 0.46 ns on
out_data against out_clk, and by 0.02 ns on one pix_a input register.

4. Still open
=============

The skew misses its 0.6 ns limit. The spokes to the lower bank channel
cross two bank rows, where their buffers bunch at the macro edges, and the
regions near the root arrive early with the same stage count. The out_clk
tap arrives later than the output registers' clocks, which costs the
output bus its hold margin. Both are the next work on the tree. The
figures rest on placement parasitics, and the fast corner was not measured.
