.. ----------------------------------------------------------------------
.. 021_reset_crossings.rst
.. Reset crossings at the memories and the SPI hand-over
.. ----------------------------------------------------------------------

======================================================================
Run 38: reset crossings at the memories and the SPI hand-over
======================================================================

1. Cause
========

Two reset-domain crossings were found in release 1.1 (findings R1 and R2 of
the design review, section 3). The pad cleared every ``pclk`` register at
once, so a chip reset asserted inside a memory's setup window changed its
enables, address, data and mask there. ``spi_cs_n`` rising right after the
last ``spi_sck`` edge of a write cleared the shifter, whose counter, command,
address and data the hand-over registers took on that same edge. Neither
shows in zero-delay simulation, and neither the flow nor sign-off timed the
arcs from a clear pin to a flop's output, through which both run.

``tests/reset_macro`` asserts ``rst_n`` at random points inside the ``pclk``
cycle, under full load, with a calibration write pending and with ``pclk``
stopped, and checks the 9 macros' inputs and contents. On the RTL of release
1.1 (commit d839506) it failed every one of its 24 resets, with seed 22::

   reset_macro: load reset 1: 9 macro input changes away from a rising edge of pclk in 9 macros, the first bank0 A_ADDR[1] at 21239254.242 ns
   reset_macro: stopped reset 4: 9 macro input changes away from a rising edge of pclk in 9 macros, the first bank0 A_MEN at 49086594.539 ns
   reset_macro: FAIL: 24 problems

2. Fix
======

The ``pclk`` domain takes the chip reset through ``reset_sync``, whose only
asynchronous clear is on its first flop. ``access_allow`` and ``bist_allow``
hold the memories' enables low from one edge before the chip reset clears
the registers until one edge after it ends, and ``access_allow`` also while
the datapath reset runs. The output registers, the read issue flags and the
calibration port's bookkeeping take nothing while ``access_allow`` is low,
and a register or histogram read during the datapath reset answers with the
values that the reset leaves. ``spi_cs_n`` clears only ``bit_seen`` and
``spi_miso`` (specification, section 7).

Every stage of the flow now times the clear arcs, with the exceptions that
the specification lists in section 13, in ``constraints/reset_arcs.tcl``.
Run 38 is a series of trials of these steps, each built from RTL to the
tree stage on 4 threads and timed in ``func`` at the slow corner with
placement parasitics and the clear arcs on. The last, at commit 0bfa0dc, went
on through the route stage.

3. Results
==========

The table below gives the worst setup slack of a path through a clear arc
after each step. The first row is the first trial, with the reset taken on
``pclk`` and the macro enables gated, before any exception.

.. code-block:: text

   step                                         worst path through a clear arc               slack
   reset on pclk, no exceptions                 rst_n to spi_miso                         -23.50 ns
                                                datapath reset to a bank's A_MEN           -2.25 ns
                                                datapath reset to out_data                 -2.45 ns
   exceptions of section 13, flow without arcs  datapath reset to a clock gate enable      -1.93 ns
   flow times the arcs                          datapath reset to SPI read data            -0.58 ns
   output registers on the chip reset           datapath reset to SPI read data            -0.44 ns
   register reads during the datapath reset     datapath reset to a clock gate enable      +0.08 ns

On the last trial the fast corner's hold through the clear arcs was at
least +0.33 ns, on the bit counter against ``spi_cs_n`` clearing
``bit_seen``, and ``shift`` and ``mbist`` had no path under +0.08 ns.
The walk of ``reset_arcs.tcl`` found 4,622 registers and 1,863 clock gates held by the
datapath reset. The RTL bench of sign-off passed its 16 runs, and
``tests/reset_macro`` passed its 24 resets on the changed RTL::

   reset_macro: 3 runs, 24 resets, seed 22, in 60 s
   reset_macro: PASS

The route stage of commit 0bfa0dc ended with no overflow, no routing
violation and no antenna violation, at +0.001 ns of setup and -0.429 ns of
hold in the flow's mode after its repair, against +0.024 ns and -0.233 ns
in release 1.1's route stage. The reset path check, run on that routed
database with global-route estimates, passed in every mode and corner::

   mode   corner            setup ns  failing   hold ns  failing
   func   slow_1p08V_125C      4.152        0     0.365        0
   func   fast_1p32V_m40C      7.385        0     0.157        0
   shift  slow_1p08V_125C      7.000        0      none        0
   reset_paths: PASS

On release 1.1's final layout, with sign-off's extraction and that release's
constraints, the same check failed with 57,506 endpoints, the worst at
-23.9 ns from ``rst_n``. Its SPI hand-over held at the fast corner by
+0.210 ns there.

4. Not checked
==============

The trials stop at the route stage and use estimated parasitics. The ECO,
finishing and sign-off of the change were not run in these trials, so the
figures above are estimates. Run 39, one ``make signoff`` from a fresh
clone of commit 4010a3b, builds them.
