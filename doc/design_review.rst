.. ----------------------------------------------------------------------
.. design_review.rst
.. Keta-SFP design review findings and their coverage
.. ----------------------------------------------------------------------

==========================
Keta-SFP design review
==========================

1. Findings
===========

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets. Each
finding holds a failing case that was shown step by step. Findings R1 to R10
come from that review, and C1 to C3 are further cases found after it. The
fixes are part of the Keta-SFP specification.

The findings, their severity, the fix and the run or check that covers each are
listed in the table below. Bench runs are named as in the testbench, and
sign-off checks by their names in the sign-off report.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An SPI write flips the request toggle on its last sck edge and the host
       raises ``spi_cs_n`` 25 ns later. With the whole sck domain reset by
       ``spi_cs_n``, the held word and toggle were cleared before ``pclk`` took
       them, and the toggle's fall arrived as a second request of reset
       values.
     - high
     - ``spi_cs_n`` resets only the shifter. The toggle, held word and
       acknowledge synchronizer are reset by ``rst_n`` alone, which changes
       only while ``spi_cs_n`` is high. A transaction during a pending request
       shifts out BUSY and is ignored.
     - spi run (``spi_cs_n`` raised half an sck period after the last bit,
       back-to-back transactions), resets run (each domain reset in each
       cycle of the handshake), crossings check
   * - R2
     - A falling-edge MISO launch leaves 3.5 ns from the sck pin to the MISO
       pin at 20 MHz, against 4.05 ns to 4.27 ns for the output pad into
       10 pF and 0.7 ns for the sck input pad. Every read failed by 2 ns to
       3 ns.
     - high
     - MISO is launched on the rising edge for the next rising edge, which
       leaves 28.5 ns. The first read bit leaves on the last dummy bit.
     - timing check on ``spi_miso`` in func and mbist at the slow and fast
       corners, spi run
   * - R3
     - With frames back to back the lanes read the calibration macro in every
       cycle, so a calibration write waiting for a free cycle waited as long as
       the front end streamed and blocked all SPI traffic behind it.
     - high
     - The write is taken into a ``pclk`` register and acknowledged at once,
       then written as a write-through in the lanes' read of that word, or in
       a free cycle. A second pending write is refused and flagged.
     - calibration run (writes and reads during continuous frames, the first
       frame that uses the new value checked against the model)
   * - R4
     - Word W holds 500. Update A reads W at t-1, a clear writes 0 to W at t,
       and A writes 501 at t+1 from stale data, which matches neither order.
     - medium
     - A clear waits until any update of its bank that has read the same word
       has written. An update in flight is counted before the clear.
     - clear and counts runs (clears during 18 frames of full-load updates,
       checked against the model). The ports do not show the sweep's phase,
       so a clear cannot be aimed at each cycle of an update, and the order
       is covered over many random phases rather than cycle by cycle
   * - R5
     - A dump starts a few cycles after its SPI command at a cycle the FPGA
       cannot know, and every 26-bit pattern is a valid list record, so the
       first dump word cannot be found.
     - medium
     - The dump waits until the list FIFO is empty, holds records back and
       opens with a header whose energy field is 0, which no record has.
     - dump run (a dump started during list-mode traffic, the output stream
       parsed)
   * - R6
     - Hits 10, 6, 3 in a row give one event of 16 and the 3 is dropped. Hits
       10, 5, 9 give two events, 15 and 14, with the 5 counted twice. Both
       groups are connected and fit in a 1 x 3 box.
     - medium
     - None to the window, because the requirements fix 3x3 windows from row
       buffers. The shared group is defined as the hits in the window of its
       largest pixel, both cases are given as examples, and the window stays
       a listed limit.
     - shapes run (both cases, L-shaped and 2 x 2 groups, checked against the
       model)
   * - R7
     - March C- on all nine macros at once draws about 885 pJ a cycle of SRAM
       energy against about 170 pJ at full load, from the typical SRAM
       Liberty, so the IR check at full load never covered the heaviest mode.
     - medium
     - MBIST tests two banks at a time, with the calibration macro in the
       first group (about 20 mW of SRAM power per pair of banks).
     - mbist run on the final netlist, power ratios script on the MBIST
       activity, held under full-load power
   * - R8
     - At a 3.2 mm die each pad row is 3,200 um less 280 um and 360 um, which
       is 2,560 um, exactly the 32 east pads with no room for the fillers
       that the supply pads need.
     - medium
     - The die is 3,240 um, derived by the pad script from the pad count and
       the fillers. The core stays about 2.37 mm at 52%.
     - drc check of the pad ring, floorplan check in CI
   * - R9
     - sg13g2_slgcp_1 reaches the 150 ps clock-pin slew limit at about 35 fF.
       Eight read-data flops spread along 110 um of a bank's A_DOUT edge load
       it with about 38 fF.
     - low
     - A gate drives at most six flops where they are spread along a macro
       edge, or drives a buffer. Leaves are clustered to 22 fF, since at
       30 fF the routed clock pins reached 162 ps at the typical corner
       (run 14).
     - clocks check (clock-pin slew), electrical check, clock tree
       measurement script
   * - R10
     - Four bank rows, two 200 um channels and the halos take about 1,826 um,
       and with a 550 um north band that overran a core of about 2,367 um.
       The core centre, where the clock root was planned, fell on a bank.
     - low
     - The north band takes the rest of the core height, about 540 um, the
       macro origins are derived from the core height in the script, and the
       clock root sits in the middle of the upper bank channel.
     - floorplan check in CI, clock tree measurement script, placed layout
       picture
   * - C1
     - In test mode the SPI flops and the core flops share ``pclk``, but no
       mode timed the capture paths between them. Shift mode held
       ``scan_en`` at 1 and func mode applied the crossing exceptions.
     - medium
     - Shift mode leaves ``scan_en`` free, so that both scan-input and capture
       paths are timed, and applies no functional crossing exceptions.
     - timing check in shift at the slow and fast corners, crossings check
   * - C2
     - A histogram clear that took every free bank slot during frames left the
       queues too few slots, so updates were dropped while the sweep ran.
     - medium
     - The clear writes one word per bank every eight cycles and leaves the
       other slots to the queues. The sweep takes 8,192 cycles.
     - clear run (a clear during full load that must drop nothing)
   * - C3
     - The SPI BUSY status was taken from the acknowledge synchronizer at the
       start of a transaction. ``spi_sck`` does not run between transactions,
       so the synchronizer still showed a request that had been acknowledged,
       and the transaction was reported BUSY and ignored.
     - high
     - BUSY and NOT_READY are decided on the third sck edge, after two edges
       of the synchronizer.
     - spi run (a transaction at the minimum ``spi_cs_n`` high time after a
       write, and one during a pending read), crossings check
   * - G1
     - The group enables left out each group's own last edge. A single list
       record after idle would set ``out_valid`` and then stop the output
       group's clock, so the record stayed on the bus while ``out_clk`` ran.
       A histogram read of a sleeping bank would issue its read and stop
       the edge that loads the read-data register.
     - high
     - Each group's enable also holds its own unfinished work (``clock_due``
       of each unit): ``out_valid`` high for the output group, and a macro
       read issued in the last cycle for each bank and for ``u_cal``. An RTL
       assertion checks that no group's clock stops while a register in it
       must change.
     - idle run (a single list record after idle, records apart, the last
       dump word, histogram reads of sleeping banks), mbist run (an MBIST
       read of a sleeping bank), dump and shapes runs, the RTL assertion in
       every run
   * - G2
     - The insertion-delay budget had no line for the leaf gate, and the far
       sinks priced at the trunk's rate came to 3.9 to 4.6 ns.
     - medium
     - The budget starts from the measured delay to the latest sink, leaf
       gate included, plus the group gate and its driver. The tree is judged
       on its measured insertion delay before routing and again with
       sign-off's extraction.
     - clock tree check on the tree stage and the routed layout (runs 20 and
       21: 3.380 ns at the tree, 4.571 ns routed and extracted; run 25 after
       the skew stage: 3.318 ns and 0.452 ns extracted, pass; run 27: 3.311 ns
       and 0.455 ns, pass), sign-off's clocks check (runs 25 and 27: 21 of
       21)
   * - G3
     - With the tree gated, partial-load power could stay near its limit,
       since the front end reads the calibration memory on every pair.
     - medium
     - SRAM power is counted by access, since the power engine counted bank
       accesses at about one eighth of their energy. The front end rests on
       pairs whose two raw heights lie below RAW_FLOOR, which resets to 0.
     - power ratio check (runs 21 and 25: partial load 29.6%; run 27: 29.5%), shapes run (a pair
       with one raw height below and one above the floor, checked against
       the model), partial run with the floor set as the integration notes
       tell a host

2. Release 1.0 review
=====================

Release 1.0 (commit e25ed89, run 28) was reviewed after its sign-off, and
the findings F1 to F6 came from that review. Release 1.1 takes their fixes.
The table below gives each with its failing case, its fix and the run or
check that covers it, in the same form as section 1.

.. list-table:: Release 1.0 review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - ``make signoff`` with no arguments ran every stage on 4 threads,
       while run 28 routed on 8 and ran the skew stage and the ECO on 10.
       A run repeats exactly only at the thread count it ran with, so the
       plain command did not rebuild the release.
     - medium
     - The flow settings pin each stage's thread count (8 to routing, 10
       from the skew stage on), and NUM_CORES no longer changes it. The
       README and the release notes give the plain command.
     - run 34, whose synthesis and floorplan repeated run 28's floorplan
       database byte for byte at the pinned count, and the release run of
       1.1 from a fresh clone
   * - F2
     - Run 28's skew stage database read -2.385 ns of setup with
       sign-off's units, with 95 pins over slew and 128 over capacitance,
       while the route stage had read +0.142 ns after its repair. The ECO
       then carried the closure.
     - high
     - The stages estimated wire load with the platform's layer table,
       which gives Metal5 0.086 fF/um against 0.207 fF/um extracted, and
       without sign-off's slow capacitance unit. Each layer and the wire
       models are now scaled to the extraction, with the unit of each
       corner on top (physical design datasheet, section 7.7).
     - run 36 (the cause, on run 28's databases), run 34 (routed database
       at +0.112 ns with sign-off's units and no slew or capacitance miss),
       ``make stage_timing``
   * - F3
     - The ECO timed the slow and fast corners, and sign-off also times the
       typical corner.
     - medium
     - The ECO's timing sessions read the typical views with the nominal
       extraction, and its delay chains carry typical delays.
     - run 34 (ECO tables with the typical corner)
   * - F4
     - The specification planned a Metal5 trunk, and the trunk routed on
       Metal2 to Metal5 with no routing rule stated.
     - medium
     - The plan now gives the router's layers. The router has one layer
       range for all clock nets, and a double-spacing rule pushed the
       trunk down to Metal2 and Metal3 and made the latest sink 0.94 ns
       later. The trunk keeps the default rule, and its coupling stays an
       open point (physical design datasheet, section 6.3).
     - run 35 (global-route variants on run 28's tree database)
   * - F5
     - Three surviving mutants only wake a clock group more often, and the
       bench had no check that a group's clock stops. A fourth, the MBIST
       result never updated, needs a memory fault.
     - medium
     - Sign-off's bench may not reach inside the design, and the group
       clocks reach no port, so ``tests/clock_stop`` wraps the unchanged
       bench and checks each group clock against its enable terms and at
       rest. The bench's memories are the kit's model, which offers no
       fault at its ports, and planting one would need the bench to write
       into the model's array. The MBIST fault test stays the run that
       catches the fourth.
     - ``tests/clock_stop`` on RTL and the final netlist (mutants 3, 19 and
       91 fail it), ``tests/mbist_fault``
   * - F6
     - The specification said that nothing had been measured on a layout,
       and the physical design datasheet sent the reader to the wrong
       README section for the functional limits.
     - low
     - Both texts now follow the runs.
     - the specification's status of the figures, the physical design
       datasheet's open points

3. Reset crossings
==================

Two reset-domain crossings were found after release 1.1 was built. Neither
shows in zero-delay simulation, and sign-off does not time the arcs from a
clear pin to a flop's output, through which both run. The table below gives
each in the same form as section 1.

.. list-table:: Reset crossing findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A chip reset asserted within a memory's setup time before a rising
       edge of ``pclk``, in a cycle at whose end a memory writes. The pad
       cleared every ``pclk`` register at once, so the enables, address,
       data and mask of the memory changed inside its setup window, and a
       kept word could be zeroed or a count written into another word. The
       calibration memory could take a pending write half changed.
     - high
     - The ``pclk`` domain takes the chip reset just after an edge, through
       ``reset_sync``, whose only asynchronous clear is on its first flop.
       ``access_allow`` holds every memory's enables and ``out_valid`` low
       from the edge that starts the chip reset or the datapath reset
       until one edge after it ends, so the clears may ripple behind the
       macro pins unread. A reset given while ``pclk`` is stopped is held
       and taken at the next edge (specification, section 7).
     - ``tests/reset_macro`` (random reset points under full load and with
       a calibration write pending, macro pins and memory contents, on the
       RTL and on run 41's final netlist), ``tests/reset_formal``, the reset
       path check and sign-off's recovery checks (run 41, SIGNOFF PASS)
   * - R2
     - ``spi_cs_n`` rising 0 ns to 2 ns after the last ``spi_sck`` edge of
       a write. It cleared the shifter's counter, command, address and data
       at once, and the hand-over registers took them on that same edge, so
       the write could be lost or land at another address.
     - high
     - ``spi_cs_n`` clears only ``bit_seen`` and ``spi_miso``. The shifter
       is on the chip reset and restarts from ``bit_seen`` at a
       transaction's first edge, so the hand-over registers read no other
       flop that ``spi_cs_n`` clears. The hold of the path through
       ``bit_seen``'s clear arc is timed by the reset path check and
       repaired by the flow, whose stages time the clear arcs.
     - the reset path check (run 41, hold through ``bit_seen`` +0.255 ns
       at the fast corner), the bench's ``spi`` and ``resets`` runs
