.. ----------------------------------------------------------------------
.. 017_mbist_proof.rst
.. Proof of the MBIST sequencer's assertions
.. ----------------------------------------------------------------------

==========================================================
Run 30: proof of the MBIST sequencer's assertions
==========================================================

1. Cause
========

The SDC gives ``mbist_done`` and ``mbist_fail`` two cycles for setup in the
func and mbist modes, since one cycle cannot hold the clock tree and the
output pad into 10 pF. A multicycle path inside one clock needs a proof or
a testbench assertion. In release 1.0 it rested on an assertion in
``mbist_ctrl`` that the bench runs exercise, which shows only the
sequences those runs drive.

2. Fix
======

Commit 62a85a6 adds ``tests/mbist_formal`` after the release. It proves
the three assertions of ``mbist_ctrl`` with SymbiYosys, the abc pdr engine
and the RTL as read by ``read_slang``. The harness leaves every input of the
sequencer free and holds reset low for the first two cycles only, so that
the assertions' past values start from the reset state. The run script
stops when the RTL holds other than three assertions, or when the lines it
changes for the bad inputs are missing. A proof that ends in anything but
PASS, or takes over 600 s, fails the check.

The assertion behind the multicycle path states that a status output never
changes on two consecutive cycles. Both ports come straight from the
sequencer's registers through output pads, and the reset that clears them
is asserted from ``rst_n`` asynchronously, not by a ``pclk`` edge. The
proof therefore covers every change that a ``pclk`` edge can launch to
these ports.

The check was made to fail once. The option ``--no-guard`` removes the
term that ignores a start in the cycle after the end. A counterexample
then needs a whole March C- of some 41,000 cycles. In a first trial on the
full sweep the engine found one, and writing its trace out had not ended
after 15 minutes. A second trial without the trace had not ended after
300 s. The option therefore also shortens the sweep to two words.
``--short-march`` alone gives that sweep with the guard in place.

3. Results
==========

Run 30 ran the check at commit 62a85a6 on one thread. The lines of the run
on the RTL as written are below::

   mbist_formal: rtl/mbist_ctrl.sv
   summary: engine_0 (abc pdr) returned PASS
   summary: engine_0 did not produce any traces
   DONE (PASS, rc=0)
   mbist_formal: PASS, the three assertions of mbist_ctrl hold in every reachable state

The three runs are listed below.

==================================  ========  ====================================================
RTL                                 Verdict   Detail
==================================  ========  ====================================================
As written                          PASS      three assertions proved, about 1 s
Two-word sweep                      PASS      three assertions proved, about 1 s
Two-word sweep, guard removed       FAIL      status assertion fails at step 97, trace written
==================================  ========  ====================================================

The basis of the multicycle path before and after is compared below.

==========================  ============================  ==============================================
Item                        Release 1.0                   Commit 62a85a6
==========================  ============================  ==============================================
Status output assertion     run in the bench simulations  proved for every input sequence
Other two assertions        run in the bench simulations  proved for every input sequence
In CI and make signoff      no                            yes
==========================  ============================  ==============================================

4. Not checked
==============

The proof covers ``mbist_ctrl`` alone. That its registers drive the ports
with no logic between rests on the RTL of ``keta_core`` and ``keta_sfp`` and
on sign-off's equivalence check between the RTL and the netlist, which
compares with ``scan_en`` and ``test_mode`` at 0. The shift mode has no
multicycle path and needs no proof. The guard's removal was not run on the
full 1,024-word sweep to a counterexample.
