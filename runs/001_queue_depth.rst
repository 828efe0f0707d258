.. ----------------------------------------------------------------------
.. 001_queue_depth.rst
.. First synthesis and the queue depth
.. ----------------------------------------------------------------------

================================
Run 1 and 2: first synthesis
================================

1. Cause
========

The plan sets QUEUE_DEPTH after the first synthesis, within the accepted 4
to 16, to come nearest 31,000 placed cells. The tree, hold buffers and
repair were expected to add about a quarter to the synthesized count.

2. Result
=========

The first synthesis of the full design at QUEUE_DEPTH 8 gave the figures
below (``build/keta_sfp/reports/synth_summary.txt``).

.. code-block:: text

   cells, all                              21445
   cells, without buffers and ties         19684
   flops                                    4834
   gated share (%)                          98.7

A quarter added to 19,684 gives about 24,600 placed cells, short of 31,000
by 6,400. Depth 16 adds 1,700 cells of queue entries. It is the nearest to
31,000 in the accepted range, so keta_core's default was set to 16.

3. Before and after
===================

The table compares the two synthesis runs.

.. table:: Synthesis at both depths

   ==========================  ===========  ============
   Figure                      Depth 8      Depth 16
   ==========================  ===========  ============
   Cells without buffers       19,684       21,384
   All cells                   21,445       23,260
   Flops                       4,834        5,603
   Gated share                 98.7%        98.9%
   Clock gates                 293          358
   Logic area (um2)            376,762      424,786
   ==========================  ===========  ============

Placement of the depth-16 netlist (run 4) gave 26,618 standard cells. The
clock tree and hold repair come on top, so the final count is still open.

4. Not checked
==============

The depth-16 run also moved the clock gates' test enable from test_mode to
scan_en, which changes no cell count. Burst tolerance at each depth was not
measured, because no legal input fills a bank queue (interface datasheet,
section 7.2).
