.. ----------------------------------------------------------------------
.. 016_four_state.rst
.. Four-state memory enables on the release netlist
.. ----------------------------------------------------------------------

===================================================================
Run 29: four-state memory enables from reset through operation
===================================================================

1. Cause
========

Release 1.0 listed an open item: no netlist run could see an unknown SRAM
enable. The SRAM enable check and the MBIST fault test run in Verilator,
which has two states, and the four-state reset check in Icarus sampled only
five control outputs, for 40 cycles after reset. An enable that depends on
a flop without reset, or on a word never written, takes an arbitrary value
in the chip. Only a four-state run shows such a dependence, and the
enables of the nine macros had none.

2. Fix
======

Commit ab2e1a5 extends the reset check in ``tests/reset_x`` after the
release. Its run script writes one check for each of eight pins of each of
the nine macros: A_CLK, A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN,
A_BIST_WEN and A_BIST_REN. The RTL run names them by hierarchy and the
netlist run by their flat instance names. The script stops when the
netlist's macros differ from the nine. The pins are sampled in the middle
of each clock phase from the third cycle of reset to the end of the run,
and the control outputs, with ``out_data`` while ``out_valid`` is high,
from release on.

After the reset window the bench reads ID and runs MBIST over SPI. It then
writes the calibration of eight isolated hits, one in each bank, with
offset 0, gain 1 and threshold 1. A clear and two frames follow. At the
end it reads FRAME_COUNT, EVENT_COUNT and the eight counts back. MBIST runs
first because it leaves every word of the nine memories at zero. The kit's
models start with unknown words, and updates from unwritten words would be
unknown for a reason that the chip does not have.

The option ``--unknown-enable`` ties the calibration memory's A_MEN to an
unknown value in the run's copy of the RTL or netlist. The check must fail
with it.

3. Results
==========

Run 29 ran the check at commit ab2e1a5 on the RTL and on run 28's final
netlist, from the release clone of commit e25ed89, one thread each. The
report lines of the netlist run are below. ``runs/run29_reset_x.txt`` holds
the lines of all four runs::

   reset_x: netlist .../build/keta_sfp/6_final.v
   RESET_X rst_n released at 101.0 ns
   RESET_X checked 40 cycles from 5 cycles after release, out_data 00000000000000000000000000
   RESET_X MBIST ended after 40954 cycles, mbist_fail 0
   RESET_X operation: MBIST, 8 calibration writes, clear, 2 frames of 8 hits, 13 reads
   RESET_X checked control outputs in 58174 cycles
   RESET_X checked 9 memories in 116371 samples from cycle 3 of reset
   RESET_X PASS

The four runs are listed below.

=================  ===================  ===============  =======  =======
Design             A_MEN of cal memory  Unknown samples  Values   Seconds
=================  ===================  ===============  =======  =======
RTL                as designed          0                right    26
RTL                tied unknown         116,371          9 wrong  26
Final netlist      as designed          0                right    78
Final netlist      tied unknown         116,371          9 wrong  92
=================  ===================  ===============  =======  =======

With the enable tied unknown, every sample of the calibration memory's
A_MEN is unknown, no pixel is calibrated, and EVENT_COUNT and the eight
counts read 0 in place of 16 and 2.

The check before and after the change is compared below.

==========================  ================================  ==============================================
Item                        Release 1.0                       Commit ab2e1a5
==========================  ================================  ==============================================
Control outputs             5, for 40 cycles after release    5 and ``out_data``, for 58,174 cycles
Memory pins                 none                              72, from the third cycle of reset
Operation                   idle after reset                  MBIST, calibration, clear, two frames, reads
Run time, RTL and netlist   1 s and 8 s                       26 s and 78 s
In CI                       no                                RTL run
==========================  ================================  ==============================================

4. Not checked
==============

The run covers one path through the chip. A dump, list output under load,
the workload's random traffic, SOFT_RESET, resets during traffic, and the
shift and capture modes are not run in four states. The twelve bench runs
and the SRAM enable check stay two-state. Release 1.0's own ``make
signoff`` ran the earlier form of the check, so run 29 is the only run of
this form on the final netlist.
