.. ----------------------------------------------------------------------
.. 019_ir_access.rst
.. Static IR drop with SRAM power counted by access
.. ----------------------------------------------------------------------

==================================================================
Run 32: static IR drop with the SRAM power counted by access
==================================================================

1. Cause
========

Sign-off's IR check drives the grid with the power of its own power check.
That engine weighs each ``when`` condition of a macro's clock pin by the
product of its pins' static probabilities, so it counts a bank access at
about P(A_MEN) of its Liberty energy. At run 28's full load it gave each
bank 0.039 mW where its accesses need 0.966 mW, and the calibration memory
its full 5.588 mW. The core power is then 22.68 mW against 30.10 mW counted
by access. Release 1.0 stated the IR drop at sign-off's power and a linear
estimate of 0.49% on the worse rail for the counted power.

2. Fix
======

``scripts/power_ratio.py`` already rebuilds the engine's term for each
macro and counts its accesses. Its new option ``--ir-config`` writes a
sign-off configuration that includes ``signoff/keta_sfp.toml`` and adds,
under ``[power] macro_mw``, the mean correction of each SRAM master's
instances at full load. Sign-off adds that power to each instance of the
master, so the grid carries each bank's access current at the bank. The
calibration memory needs no entry, and sign-off takes no entry of zero.
``make ir_access`` writes the configuration and runs sign-off's power and
IR checks with it into ``build/signoff/ir_access``.

The first run through make stopped after 11 minutes, because the script
wrote an entry of 0.0000 mW for the calibration memory, which sign-off
refuses. The script now leaves such a master out. A trial with a
hand-written configuration of the same entry had given the same drops as
run 32 before.

3. Results
==========

Run 32 ran ``make ir_access`` at commit fb6cfe6 on run 28's final layout in
the release clone, on 6 cores. The configuration it wrote and the IR
check's lines are below::

   [power]
   macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 0.9271

   PASS  power        4 of 4 items passed, 663 s
   PASS  ir           2 of 2 items passed, 963 s
   drop/VSS 0.38139 % (at most 1.6), 4.12 mV at _35115__leaf_15 (1012.77, 2585.18)
   drop/VDD 0.40074 % (at most 1.6), 4.33 mV at eco_hold_16103 (1101.68, 2581.4)

The drop before and after is compared below. The 1.25 x column scales the
worst drop linearly, as static drop grows with the current.

=============================  ==========  ======  ===============  ================  ==========
Power                          Core power  Rail    Worst drop       At 1.25 x power   Limits
=============================  ==========  ======  ===============  ================  ==========
Sign-off's engine, run 28      22.68 mW    VDD     3.97 mV, 0.37%   4.96 mV, 0.46%    1.6%, 2%
Sign-off's engine, run 28      22.68 mW    VSS     3.69 mV, 0.34%   4.61 mV, 0.43%    1.6%, 2%
Counted by access, run 32      30.10 mW    VDD     4.33 mV, 0.40%   5.41 mV, 0.50%    1.6%, 2%
Counted by access, run 32      30.10 mW    VSS     4.12 mV, 0.38%   5.15 mV, 0.48%    1.6%, 2%
=============================  ==========  ======  ===============  ================  ==========

The worst point of each rail stays at the same instance as in run 28, in
the north-west of the core beside the pixel path, since the added current
sits at the banks. The worse rail rose from 0.37% to 0.40%, less than the
linear estimate of 0.49% that release 1.0 gave, because the linear
estimate raised the current of every cell and the run raised only the
banks'.

4. Not checked
==============

The entry is the mean over the eight banks, whose corrections differ by
under 0.3%. Each bank's current is spread over its power pins as
sign-off spreads a macro's power, not placed at its access circuits. The
pads' own current is left out, as in every IR run. The drop is static,
with ideal supplies at the pads' pin shapes.
