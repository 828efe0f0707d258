.. ----------------------------------------------------------------------
.. spec.rst
.. Keta-SFP specification, floorplan and clocking
.. ----------------------------------------------------------------------

===========================
Keta-SFP specification
===========================

1. Design
=========

Keta-SFP is a spectroscopic frame processor for one 32 x 32 pixel CdTe
sensor module. It takes two 14-bit pulse heights per cycle from the front-end
ASIC on the front end's forwarded clock (``pclk``, 100 MHz), corrects them in
two lanes, forms events in 3x3 windows and counts every event in a 32-bin
spectrum for its pixel. Events also leave as 26-bit list-mode records on a
forwarded-clock output, which carries histogram dumps as well. An SPI slave on
its own clock (``spi_sck``, up to 20 MHz) gives access to the registers, the
calibration memory and the histograms.

The chip is one flat layout level, ``keta_sfp``, in IHP SG13G2. It holds
about 31,000 placed cells, nine single-port SRAM macros and a ring of 88 pads.
Ports, protocols and registers are given in the Keta-SFP interface datasheet,
and the RTL units and their signals in the Keta-SFP unit boundaries document.

2. Function
===========

2.1 Frames and correction
-------------------------

A frame is 1,024 pixels sent as 512 pairs in raster order, one pair per
``pclk`` cycle at most (Keta-SFP interface datasheet, section 4.1). At the
full rate a frame takes 5.12 us, which is 195,312 frames per second.

Each pixel is corrected in its lane with its own calibration entry. The offset
is subtracted and the difference clamped at zero, the result is multiplied by
the gain (Q2.10), shifted right by ten bits and saturated at 16,383. The pixel
is a hit when its corrected energy is at least 1 and at least its threshold. A
pixel that is not a hit has energy 0 for the event former. The exact rule is
in section 4.3 of the interface datasheet.

2.2 Events
----------

An event is defined on the 3x3 window around a hit.

* A hit is a local maximum when no hit among its eight neighbours has a larger
  energy, or an equal energy and a smaller pixel index.
* A local maximum emits one event at its own pixel. Its energy is the sum of
  the hits in its window, saturated at 32,767, and its shared flag is set when
  any neighbour is a hit.
* Every other hit is dropped.
* Pixels outside the array, in the previous frame or in the next frame are not
  hits.

The shared group of an event is therefore the hits in the 3x3 window of its
largest pixel. An isolated hit is the case of a local maximum with no hit
neighbour. A group that reaches beyond the window of its largest pixel is not
summed whole. The examples below are exact, and the reference model and the
testbench follow them.

.. table:: Event examples (one row of hits, all other pixels empty)

   ==============  ======================================  ===============================================================
   Hits in a row   Events                                  Reason
   ==============  ======================================  ===============================================================
   10              10 at the hit, not shared               isolated hit
   10, 6, 3        16 at the 10, shared                    the 3 lies outside the 10's window and is no local maximum
   10, 5, 9        15 at the 10 and 14 at the 9, shared    the 10 and the 9 are not neighbours, and both windows hold the 5
   7, 7            14 at the left 7, shared                equal energies go to the smaller pixel index
   ==============  ======================================  ===============================================================

The local maxima of a frame are never neighbours of each other, so they form
an independent set on the 32 x 32 array with eight-neighbour adjacency. Such a
set holds at most 16 x 16 pixels, so a frame forms at most 256 events.
Two horizontally adjacent pixels cannot both be local maxima, so at most one
event is formed per pair, and events leave the event former in raster order.

2.3 Binning and histograms
--------------------------

An event of energy ``E`` below BIN_CONFIG.BASE is counted in BELOW_BASE and not
binned. Otherwise its bin is ``min((E - BASE) >> SHIFT, 31)``. Each pixel has
32 bins of 16-bit counts that saturate at 65,535. At the full frame rate a
pixel gains at most one count per frame, so its busiest bin can saturate after
65,535 frames, which is 0.34 s.

2.4 List records and dumps
--------------------------

With list mode on, each event leaves as one record ``{pixel[9:0],
energy[14:0], shared}``, binned or not. An event that finds the list FIFO full
is left out of the list only and counted in LIST_DROPS. Every event has an
energy of at least 1.

A dump requested over SPI waits until the list FIFO is empty, holds list
records back while it runs and opens with a header word whose energy field is
0, which no event can produce. It then sends one word per count, 32,768 in
all. The word formats and order are in section 8 of the interface datasheet.

2.5 Empty pairs
---------------

A pair whose two raw heights, ``pix_a`` and ``pix_b`` as received, are both
strictly below RAW_FLOOR is an empty pair. Its calibration word is not read,
the lane registers keep their contents, and both pixels reach the event former
with energy 0, as two pixels that are not hits. Frame counting, the window and
the events treat an empty pair exactly as such a pair. A pair with one raw
height at or above the floor is read and corrected in full.

RAW_FLOOR resets to 0, which makes no pair empty, so the chip then behaves as
it would without the floor. The datapath reset keeps it, as configuration.
The host sets it at or below the lowest raw height that any pixel's
calibration can turn into a hit (interface datasheet, section 4.3). The floor
saves the calibration read and the lane activity of the empty pairs, which
dominate the front end's power at low occupancy (section 11).

3. Units and pipeline
=====================

The datapath is one ``pclk`` pipeline, and every kit cell sits behind a
wrapper (``sram_cal``, ``sram_bank``, ``clock_gate``, ``sync_2ff``,
``clock_mux`` and the pad cells). The units and their estimated sizes in synthesized cells, before
scan, clock tree and repair, are listed below, hardest first.

.. table:: Units

   ========================  =========================================================================  ==========
   Module                    Function                                                                   Est. cells
   ========================  =========================================================================  ==========
   ``hist_bank`` x8          read, registered read data, saturating increment, lane merge, forwarding   8,000
   ``nbr_window``            two 32-pixel row buffers in flops, 3 x 4 window for two centres            2,500
   ``clu_event``             local-maximum test and 3x3 sum for two centres, shared flag                2,500
   ``cal_lane`` x2           offset, two-stage gain multiply, threshold                                 3,000
   ``hist_queue`` x8         QUEUE_DEPTH entries of word address and lane, drop counter                 3,200
   ``bin_map``               bin, bank, word and lane                                                   600
   ``out_stream``            list FIFO, dump sequencer, output registers                                1,500
   SPI and registers         shifter, handshake, registers (``spi_slave``, ``spi_sync``, ``regs``)      1,500
   ``mbist_ctrl``            March C- through the BIST ports, two banks at a time                       1,200
   ``pix_rx``                input capture, pair and frame counters, frame errors, empty pairs          300
   ``clock_groups``          group enables and the ten group clock gates (section 6.1)                  100
   ========================  =========================================================================  ==========

The units add up to about 24,400 synthesized cells at a QUEUE_DEPTH of 8. The
clock tree, hold buffers and repair add about a quarter, which gives about
30,400 placed cells. QUEUE_DEPTH is set after the first synthesis, within 4 to
16, to come nearest 31,000 placed cells. It sets the burst tolerance of a bank
and not the sustained rate (section 5).

A pair passes the units in this order. ``pix_rx`` registers it at the pins and
gives ``cal_port`` the pair index one cycle ahead, so the calibration word is
read in the cycle before the pair reaches the lanes. The read data is
registered at the macro pins. The two ``cal_lane`` instances subtract, multiply
in two stages and compare with the threshold. ``nbr_window`` writes the pair
into the row buffers and presents a 3 x 4 window, from which ``clu_event``
decides the two centres of the pair. ``bin_map`` bins the event and computes
its bank, word and lane, and sends the event to ``out_stream`` for the list.
``hist_array`` queues the update for its bank and ``hist_bank`` carries it
out.

4. Memories
===========

The nine macros are listed below. Each has A_DLY tied to 1, and its A_MEN is
high only in a cycle with an access.

.. table:: SRAM macros

   ================  ================================  ===================  ===========================================
   Instance          Macro                             Size (um)            Contents
   ================  ================================  ===================  ===========================================
   ``u_cal``         RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34      word n holds the entries of pair n
   ``u_bank[0..7]``  RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46      four 16-bit counts per word
   ================  ================================  ===================  ===========================================

A calibration entry has a 12-bit offset, a 12-bit gain and an 8-bit threshold.
Word n holds the even pixel's entry in bits 31:0 and the odd pixel's in bits
63:32. An SPI calibration write is taken into a ``pclk`` register and
acknowledged at once. It is then written in the lanes' own read of that word as
a write-through (A_REN and A_WEN high, A_BM selecting the pixel's half), or in
any cycle without a lane read. The macro returns the merged word in a
write-through, so the pair that carries the write already uses the new value.
While whole frames stream, the lanes read every word once in 512 cycles, and
any gap between pairs leaves a free cycle, so a write lands within 5.12 us.
Calibration reads are served the same way. A continuous stream of short frames
never reaches the upper words and leaves no free cycle, so it can hold a
pending write or read back for as long as it lasts.

The bank of pixel (x, y) is ``x[3:1] ^ y[2:0]`` and its word is
``{y[4:0], x[4], x[0], bin[4:2]}``, with ``bin[1:0]`` selecting the lane. Each
bank holds 128 pixels in eight words each. In one row a bank holds four
pixels, in two pairs that are eight pairs apart, and a row of alternate pixels
spreads over all eight banks.

Both macros have a clock-to-output of 7.35 ns at the slow corner. Their read
data is therefore registered in flops placed at the macro pins, and nothing
else is done in that cycle.

5. Bank path
============

5.1 Update sequence
-------------------

A bank reads an update's word at cycle t, registers the read data at t+1 and
writes the word at t+2. The one-cycle bank path runs from that register
through the saturating increment, the lane merge and the same-word forwarding
mux to A_DIN and A_BM. A read may issue in any cycle in which no write is due,
so two updates are in flight in the pattern read, read, write, write, and a
bank completes one update every second cycle. Each update is written two
cycles after its read, within the four that the requirements allow.

When an update reads the word that the update before it writes one cycle
later, it takes that update's write data from a register in place of the stale
read data. Two updates of one word in flight are therefore both counted.

SPI reads and dump reads take the next free slot ahead of the queue, so they
are served within four cycles, and the queue absorbs the delay. A clear of a
word whose update has been read but not yet written waits until that update
has written, so an update in flight is counted before the clear.

5.2 Throughput
--------------

The event bound of section 2.2 sets the load. At most one event per cycle
reaches the queues, and at most 256 per 512-cycle frame, which is exactly one
update every two cycles on average. Eight banks can complete eight updates in
two cycles, so the sustained load is an eighth of their capacity.

A bank holds two pairs of each row, and a pair forms at most one event, so one
row brings each bank at most two updates. At one pair per cycle a row lasts 16
cycles, in which a bank can complete eight updates. The bank mapping therefore
limits bursts to one bank to a few entries, and QUEUE_DEPTH gives the margin
for the slots that SPI reads, clears and dump reads take ahead of the queue.

The workload run streams continuous frames of the worst case, hits on
alternate pixels of alternate rows (256 isolated events), with a random phase
and random energies in each frame and list mode on. It prints
``FIGURE updates_per_cycle`` (counts read back over the frame cycles) and
``FIGURE dropped_updates`` (the sum of the drop counters), which the
specification holds to at least 0.5 and to 0. The random run uses uniformly
random hit positions at high occupancy with shared groups, and must also drop
nothing.

5.3 Clears
----------

A clear sweeps the 1,024 words of every bank, one word per bank every eight
cycles, which takes 8,192 cycles (81.9 us). In eight cycles a bank can
complete four updates, so the clear leaves it three, against an average load
of one update per 16 cycles. A clear during full load therefore drops nothing.

6. Clocks
=========

``pclk`` clocks the whole core except the SPI shifter. ``spi_sck`` clocks only
the SPI shift register and its command decode, and it runs only while
``spi_cs_n`` is low. ``out_clk`` is ``pclk`` taken from a leaf of the tree
next to the output registers at the east edge, so that data and clock share
their insertion delay. The clocks of each mode are listed below as the
specification's limits set them.

.. table:: Clocks

   ===============  =====================  ===============  =============================
   Clock            Period func and mbist  Period shift     Uncertainty hold and setup
   ===============  =====================  ===============  =============================
   ``pclk``         10 ns                  40 ns            0.05 ns and 0.3 ns
   ``out_clk``      10 ns                  not used         0.05 ns and 0.3 ns
   ``sck``          50 ns                  40 ns, optional  0.05 ns and 1.5 ns
   ===============  =====================  ===============  =============================

``pclk`` and ``spi_sck`` are asynchronous. Every crossing between them uses one
request and acknowledge handshake with toggle synchronizers in ``sync_2ff``,
and the held address and data stay stable until acknowledged. The request is
taken by ``pclk`` within 40 ns of the bit that completes it, so every SPI
access needs ``pclk`` running. Crossing paths carry a bounded maximum delay
and no hold check.

Three corners are used. ``slow_1p08V_125C`` is timed for setup and hold,
``fast_1p32V_m40C`` for hold and ``typ_1p20V_25C`` for the clock-pin slew
limit and the SRAM energy estimates. The kit gives the SRAM macros a fast view
at 1.32 V and -55 C, which is used at the fast corner.

6.1 Clock groups
----------------

The core's ``pclk`` logic is split into eleven clock groups. The ``always``
group runs on ``pclk`` itself. Each of the other ten has a group clock gate
near the root of the tree, which stops the whole branch while the group has
nothing to do. This is a change made after RTL freeze. The first full layout
(run 15) gated the clock only at the leaves, so its tree drew about 9.8 mW at
every load, and its power report gave 38% of full-load power at idle and 79%
at partial load, against the specification's 15% and 65% (section 11.1). The leaf gates stay as
they were, since they carry the saving at full load.

The groups are listed below with their contents and clocks. ``out_clk`` is
taken ahead of the group gates and runs free.

.. table:: Clock groups

   ================  ===========================================================  ===================  =======================================
   Group             Contents                                                     Clock                Gate instance
   ================  ===========================================================  ===================  =======================================
   ``always``        ``pix_rx`` input register, ``reset_ctrl``, ``spi_sync``      ``pclk``             none
                     pclk side, ``regs``, ``mbist_ctrl``, the read slots and
                     clear pacing of ``hist_array``, the group enables
   ``front``         ``pix_rx`` datapath, ``cal_port`` with ``u_cal``, both       ``front_clock``      ``u_clock_groups.u_gate_front``
                     ``cal_lane``, ``nbr_window``, ``clu_event``, ``bin_map``
   ``bank0`` to      ``hist_queue`` k, ``hist_bank`` k with ``u_bank[k]``         ``bank_clock[k]``    ``u_clock_groups.u_gate_bank[k]``
   ``bank7``
   ``output``        ``out_stream``                                               ``output_clock``     ``u_clock_groups.u_gate_output``
   ================  ===========================================================  ===================  =======================================

Each group gate is an sg13g2_slgcp_1 whose enable comes from a register in
``clock_groups``. The register is set in the cycle before every edge that the
group needs. Its input is the OR of the group's own demand and of every source
outside the group that can write into it in the next cycle. A unit's demand
is high in every cycle in which one of its registers changes at the next edge,
or in which it accesses its macro. It therefore covers the group's unfinished
work, such as a record on the output registers that must be taken down, a
macro read whose read-data register needs the next edge, or the last word of
a dump. Sources outside the group are taken one cycle ahead of the register
that they reach. The enable sources of each group are listed below.

.. table:: Group enable sources (registered, so each opens the gate for the next edge)

   ==============  ==========================================================================================
   Group           Source, one cycle ahead of the edge it needs
   ==============  ==========================================================================================
   ``front``       demand of ``pix_rx``, ``cal_port``, both lanes, ``nbr_window``, ``clu_event`` or ``bin_map``
   ``front``       the ``pix_valid`` pin, for the pair that enters the input register
   ``front``       a calibration access that ``regs`` passes on in the next cycle
   ``front``       CONTROL.MBIST accepted, and MBIST testing ``u_cal``
   ``bank`` k      demand of ``hist_queue`` k or ``hist_bank`` k
   ``bank`` k      an SPI or dump read offered to bank k or held for it
   ``bank`` k      an event of a pixel of bank k leaving ``clu_event``
   ``bank`` k      an SPI histogram read or a dump read of bank k in the next cycle
   ``bank`` k      a clear in the next cycle
   ``bank`` k      CONTROL.MBIST accepted, and MBIST testing bank k
   ``output``      demand of ``out_stream``
   ``output``      an event leaving ``clu_event`` while list mode is on or a register write may turn it on
   ``output``      a dump in the next cycle
   ==============  ==========================================================================================

The demand terms include the state in flight: the pipeline valids, the
pending calibration write and read, the row-buffer flush, a queue that is not
empty, the bank's read and write stages and clear sweep, the list FIFO, the
dump sequencer and ``out_valid``.

A group wakes with no latency. Every source is seen in the cycle before the
group's first edge, so the first pair of a frame after idle, an SPI access, a
calibration write, a histogram read, a clear, a dump and an MBIST start all
find their group clocked. A group stops one edge after its last change,
because its demand in the last busy cycle also opens the gate for the edge
after. This one-cycle hold-over keeps the enable a plain OR of registered
terms.

While a group sleeps its registers hold, and no port sees a difference.
``out_valid`` is low, since the output group takes every record down before
it stops, and ``out_data`` holds its last word. ``spi_miso``, ``mbist_done``
and ``mbist_fail`` come from the ``always`` group and the ``spi_sck`` domain,
and ``out_clk`` runs free.

Every group is awake out of reset. The chip reset and the datapath reset clear
the group registers asynchronously, so they need no edge, and the enables
follow from the cleared state. The reset synchronizer, the datapath reset
counter, the SPI handshake and the registers stay in the ``always`` group, so
every reset is taken and released with the groups asleep. In test mode
``test_mode`` drives the group gates' test enables, so every group clocks in shift
and capture. An RTL assertion in ``clock_groups`` checks in every cycle that
no group with a register to change at the next edge has its enable low.

7. Resets
=========

Three resets act on the chip. The table below gives each reset's source, its
minimum length and what it clears. Their behaviour at the ports is in section
3 of the interface datasheet.

.. table:: Resets

   =================  ======================  ==============================================  ====================================================
   Reset              Source                  Minimum length                                  Clears
   =================  ======================  ==============================================  ====================================================
   Chip reset         ``rst_n`` low           100 ns, and two ``pclk`` cycles while ``pclk``  every register of both domains, not the memories
                                              runs
   SPI shifter reset  ``spi_cs_n`` high       100 ns                                          the transaction start flag and ``spi_miso``
   Datapath reset     CONTROL.SOFT_RESET      16 pclk cycles                                  pclk datapath, queues, list FIFO, dump, clear sweep
                                                                                              and the event and frame counters
   =================  ======================  ==============================================  ====================================================

In the ``spi_sck`` domain the chip reset clears the registers as soon as
``rst_n`` falls. Its release there needs no synchronizer, because the clock
does not run while ``spi_cs_n`` is high and ``rst_n`` may change only then.
This is a listed crossing with a testbench assertion.

In the ``pclk`` domain ``reset_ctrl`` passes the chip reset through
``reset_sync``. The pad clears its first flop at once, and a reset that comes
and goes while ``pclk`` is stopped is held there until ``pclk`` runs. The two
flops after it have no clear of their own. ``data_out``, the synchronizer's
second stage, takes the first flop at each edge and drives ``rst_n`` and
``dp_rst_n``, so the domain's reset is asserted just after a rising edge of
``pclk``, the first or second after ``rst_n`` falls, and held for at least one
cycle. The reset ends with the second rising edge of ``pclk`` after ``rst_n``
rises, and the third is the first edge that it acts on. ``settled`` follows
``data_out``, and ``access_out`` is high only when both are. ``data_out`` takes
the first flop also as the pad clears it and may go metastable then. It
resolves within the slack of its paths, which the reset path check times.

``access_allow``, the AND of ``access_out`` and the inverse of
``dp_reset_active``, holds A_MEN of all nine memories low. ``bist_allow``,
which is ``access_out`` alone, holds A_BIST_MEN low, since the datapath reset
clears nothing that the self-test drives. Both fall at the edge at which the
chip reset clears the registers and rise one edge after it ends, so even a
reset of one cycle holds the memories for two edges. ``access_allow``
also falls at the edge that starts the datapath reset and rises with its end.
A memory with both enables low takes none of its other inputs, so the clears
may ripple through the logic behind its pins for longer than a cycle, and a
memory never takes a write that is half changed. At the edge at which
``access_allow`` falls, a memory completes the access that was due.

Three kinds of register outside the cleared logic take nothing from it while
``access_allow`` is low. The read registers' issue flags follow the gated
enables. The calibration port counts no access as made, so a pending write
waits for the reset to end. ``out_valid`` and ``out_data`` are on the chip
reset alone and load no record, so both resets take ``out_valid`` low at an
edge and no clear reaches the bus while the FPGA may still take a word. A
histogram read answered while ``dp_reset_active`` is high returns 0. The
exceptions of section 13 make the paths through the clear arcs to all of
these false on this ground, which an assertion in ``reset_ctrl`` checks in
every cycle.

``spi_cs_n`` high clears only ``bit_seen``, the flag that marks the first
edge of a transaction, and ``spi_miso``. Their release at the falling edge of
``spi_cs_n`` is timed as a recovery check against ``spi_sck``. The bit
counter, shift register, command, address and status flops are reset by
``rst_n`` and restart from ``bit_seen`` at the first edge of each transaction,
which leaves them exactly as a clear would. The request toggle, the held
command, address and data and the acknowledge synchronizer are reset by
``rst_n`` alone. On the last edge of a write the hand-over registers therefore
read no flop that ``spi_cs_n`` clears apart from ``bit_seen``, whose path from
``spi_cs_n`` through its clear arc is timed for hold by the reset path check
and repaired by the flow. Raising ``spi_cs_n`` right after the last bit never
clears a request in flight. At a ``pclk`` of 100 MHz a write is
acknowledged in the ``pclk`` domain within about 60 ns of its last bit (40 ns
to take the request, one cycle to answer and the toggle), so 100 ns of
``spi_cs_n`` high lets the next transaction start without BUSY.

The datapath reset drives ``dp_rst_n`` from ``reset_ctrl`` for 16 cycles. It
keeps the configuration registers, MBIST results, the calibration memory, a
pending calibration write and the histogram memories. An update in flight is
lost. While a reset is active no port behind it accepts a transfer, in the way
that section 3.3 of the interface datasheet gives for each port.

In test mode ``reset_ctrl`` drives every asynchronous reset from ``rst_n``
directly, bypassing the synchronizer and the datapath reset.

8. Modes
========

Each mode is timed by its own case analysis, which is listed below.

.. table:: Modes

   =========  =============  ===========  ===========  ========  ==========================
   Mode       ``test_mode``  ``scan_en``  BIST enable  ``pclk``  Crossing exceptions
   =========  =============  ===========  ===========  ========  ==========================
   ``func``   0              0            0            100 MHz   pclk and sck handshake
   ``mbist``  0              0            1            100 MHz   pclk and sck handshake
   ``shift``  1              free         free         25 MHz    none
   =========  =============  ===========  ===========  ========  ==========================

In ``func`` the macros' BIST enables are held at 0 and both clocks run at
their full rates. In ``mbist`` the BIST enables are 1, so the paths from
``mbist_ctrl`` through the BIST pins are timed at 100 MHz.

In ``shift`` the clock mux feeds ``pclk`` to the ``spi_sck``-domain flops and
the resets come from ``rst_n``. The leaf clock gates' test enables follow
``scan_en``, so every leaf gate is open while the chains shift and keeps its
function in the capture cycle. The group gates' test enables follow
``test_mode``, so every group clocks in shift and in capture. Every chain
therefore shifts on ``pclk``. ``scan_en`` is left free, so that both the scan-input
paths and the capture paths are timed at 25 MHz. The SPI flops and the core
flops then share ``pclk``, and no functional crossing exception applies to the
paths between them. ``sck`` clocks no chain in this mode, which is why its
entry is optional.

9. Floorplan
============

9.1 Die and pads
----------------

The pad ring holds 68 signal pads and 20 supply pads. Inputs use
sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA, all behind one pad wrapper,
and an I/O filler separates each supply pad from its neighbours. The pads by
side are listed below.

.. table:: Pads by side

   =====  =======  ===========  =============  =====  ================================================
   Side   Signals  VDD and VSS  IOVDD, IOVSS   Total  Signals on the side
   =====  =======  ===========  =============  =====  ================================================
   West   17       2 and 2      1 and 1        23     ``pclk``, ``pix_valid``, ``pix_sof``, ``pix_a``
   North  14       1 and 1      1 and 1        18     ``pix_b``
   East   28       1 and 1      1 and 1        32     ``out_clk``, ``out_valid``, ``out_data``
   South  9        2 and 2      1 and 1        15     SPI, ``rst_n``, test and MBIST ports
   =====  =======  ===========  =============  =====  ================================================

The pixel pads cluster at the north-west corner, with ``pix_a`` on the upper
half of the west side, ``pix_b`` on the western half of the north side and
``pclk`` on the west side beside them.

The east side sets the die. Its 32 pads at 80 um take 2,560 um, and its four
supply pads need fillers on both sides, at least 40 um of fillers in all. Two
corners of 180 um and the seal ring with bond-pad offset of 140 um on each
side add 640 um. The die is therefore 3,240 um square, with 40 um of fillers
on the east side. The pad script derives the die from these figures.

9.2 Core
--------

The core is sized for 52% utilization at RTL freeze, counting standard cells
and macros over the core area. The macros take 2.262 mm2 (eight banks of
0.2639 mm2 and the calibration macro of 0.1501 mm2) and the cells about
0.65 mm2, so the core is 5.60 mm2, about 2,366 um square. The pad ring's inner
edge lies 320 um inside the die edge, so about 122 um remain between the core
and the pads on each side for pad routing.

9.3 Macro placement
-------------------

The banks sit in the south-east of the core as two facing pairs of rows, two
banks per row. In each pair the lower row is flipped (MX) so that its pins face
up and the upper row is unflipped so that its pins face down. The 200 um
channel between the rows of a pair holds the ``hist_bank`` and ``hist_queue``
slices of its four banks next to their pins. Every macro keeps a 20 um halo
and lies on the manufacturing grid.

The rows are stacked from the core's south edge as listed below, in core
coordinates.

.. table:: Vertical stack of the core

   ====================  ===========  ==============
   Item                  Height (um)  Top edge (um)
   ====================  ===========  ==============
   halo                  20.00        20.00
   bank row 0 (MX)       336.46       356.46
   lower channel         200.00       556.46
   bank row 1            336.46       892.92
   two halos             40.00        932.92
   bank row 2 (MX)       336.46       1,269.38
   upper channel         200.00       1,469.38
   bank row 3            336.46       1,805.84
   halo                  20.00        1,825.84
   north band            540.2        2,366.0
   ====================  ===========  ==============

The bank stack takes 1,826 um, and the north band takes the rest of the core
height, about 540 um. The script derives the macro origins from the core
height, so the band follows any change of the core size.

In each row the east bank's edge lies 60 um inside the core's east edge, which
keeps a strip clear of macros for ``out_stream`` and the output registers. The
two banks of a row are 40 um apart, so the east bank starts at x = 1,521.5 um
and the west bank at x = 697.0 um. This leaves a south-west region about
677 um wide for the SPI slave, the registers and the MBIST controller, near
their pads.

The pixel pipeline runs west to east along the north band. The input
registers sit at the north-west pads. ``u_cal`` sits at the band's north edge,
unflipped so that its pins face south onto the lanes, and about 309 um of rows
lie between its halo and the banks. ``nbr_window``, ``clu_event`` and
``bin_map`` follow to the east, and the event bus enters both channels from
the north-west.

Each channel holds four slices of about 1,400 cells (a ``hist_bank`` of 1,000
and a ``hist_queue`` of 400), about 0.12 mm2 at the average of 21 um2 per
placed cell. Without the halos a channel offers 160 um by 1,609 um, so the
slices fill about 46% of it before the tree and repair.

9.4 Layers and power grid
-------------------------

Signals use Metal1 to Metal5. The grid uses TopMetal1 and TopMetal2 for the
core rings and straps, with Metal5 stripes over the macros that cross their
Metal4 supply pins (VDD, VDDARRAY and VSS). No Metal1 to Metal4 route crosses a
macro, so the bank buses leave only through the channel edges. TopMetal2
lines wider than 5 um that run side by side for more than 50 um keep 5 um
apart (TM2.bR), in the rings and straps too, and the project's own script
measures this on the final layout. The die has a seal ring and fill.

10. Clock tree
==============

``pclk`` enters at its west pad and runs on a buffered trunk to the
root at the middle of the upper bank channel, at about x = 1,180 um and
y = 1,370 um in core coordinates. The core centre falls on bank row 2, so the
root moves up into the channel. At the root the tree splits into one branch
for each clock group of section 6.1. Each gated branch starts with its group
gate within about 100 um of the root, sg13g2_slgcp_1 driving a buffer. The
branches reach every flop and both clock pins of each macro (A_CLK and
A_BIST_CLK), and a macro's clock pins hang on its group's branch. A branch
leaves the trunk where its sinks lie, so the ``front`` and ``always`` branches
may leave it near the west pads. The ``always`` branch is delay-matched to the
gated ones, so that skew is measured across all groups. The farthest core
corner is about 2.56 mm from the root in Manhattan distance.

The insertion delay from the pad to every clock pin is at most 3.5 ns at the
slow corner, with at most 0.6 ns of skew. The budget below starts from the
first full layout, which reached its latest sink through pad, trunk, spokes
and leaf gate.

.. table:: Insertion delay budget (slow corner)

   ==============================================  ==================
   Part                                            Budget
   ==============================================  ==================
   pad to the latest sink, leaf gate included      2.85 ns (measured)
   group gate and its buffer                       0.4 ns
   margin                                          0.25 ns
   total                                           3.5 ns
   ==============================================  ==================

The tree stage is judged on its measured insertion delay before routing. A
group enable is launched by a flop at about 2.9 ns and checked at its gate at
about 2.0 ns, so the clock-gating check leaves about 9 ns less the wire to the
root.

The trunk is 1.5 mm to 1.8 mm long, depending on where the ``pclk`` pad sits
in the west pixel group. The router chooses its layers from Metal2 to Metal5
like any clock net, and about half of it runs on Metal5. An earlier plan held
the trunk to Metal5. The router offers one layer range for all clock nets,
and the four layers have the same thickness in this stack, so the range
would move every leaf net up without lowering the trunk's load. The physical
design datasheet, section 6.3, gives the measurements.

Synthesis also gives one leaf clock gate to each register enable, and
placement puts it beside its registers. The leaf gates stay behind the group
gates, so a register in a group is clocked only when both are open. Leaves
have at most eight sinks, the Liberty fanout limit. sg13g2_slgcp_1 reaches the 150 ps clock-pin slew limit at about 35 fF.
Eight read-data flops spread along 110 um of a bank's A_DOUT edge load it with
about 38 fF, so a gate drives at most six flops where they are spread along a
macro edge, or drives a buffer.

The macros' clock pins are balanced to the flops on the same tree. The
registers on port paths stay near the mean clock arrival, and no useful skew
is applied to them. The project's clock tree script measures insertion delay,
skew and clock-pin slew on the routed design.

11. Power
=========

11.1 Targets
------------

Full-load power is measured on the workload run (continuous frames at the
sustained update rate, list mode on). The targets below are ratios of core
power, and pad power (IOVDD) is reported apart. Sign-off computes power at the
slow corner, as the specification's limits set it.

.. table:: Power targets

   ========================================================  ==========================
   Target                                                    Limit
   ========================================================  ==========================
   idle (clock running, no frames)                           at most 15% of full load
   partial load (full frame rate, 1% occupancy, no list)     at most 65% of full load
   flops behind clock gates                                  at least 90%
   SRAM enabled in a cycle without an access                 never
   MBIST                                                     at most full load
   ========================================================  ==========================

Flops are gated at the leaves by the pipeline valids, the queue and FIFO
write enables, the register write strobes and the MBIST enable. The row
buffers are written one pair slot per cycle, so only that slot is clocked in
each cycle. Above the leaves the group gates of section 6.1 stop whole
branches of the tree. At idle only the trunk, the ``always`` branch and
leakage remain. At partial load the ``front`` group runs, the banks wake for
their few updates and the output group sleeps with list mode off. In MBIST
only the groups of the macros under test run.

The risk for the partial-load ratio is the front end, because the calibration
read and the lanes run on every pair whatever the occupancy. The front end
therefore rests on empty pairs (section 2.5). With RAW_FLOOR set, an empty
pair costs no calibration read and no lane register load. The power ratio
script measures idle, partial and MBIST power against full load.

11.2 SRAM power estimates
-------------------------

The SRAM energies below come from the typical SRAM Liberty and are estimates.
A bank read takes 91.8 pJ and a write 110.9 pJ. A calibration read takes
68.9 pJ and a write 80.0 pJ. The resulting SRAM power at 100 MHz is listed
below.

.. table:: SRAM power estimates (typical Liberty)

   ======================================================  =============  ========
   Case                                                    Energy/cycle   Power
   ======================================================  =============  ========
   full load (0.5 update per cycle, calibration read)       170 pJ         17.0 mW
   partial load (1% occupancy, calibration read)            73 pJ          7.3 mW
   MBIST, all nine macros at once                           885 pJ         88.5 mW
   MBIST, calibration macro with banks 0 and 1              277 pJ         27.7 mW
   MBIST, any other pair of banks                           203 pJ         20.3 mW
   ======================================================  =============  ========

MBIST on all nine macros would draw about five times the SRAM power of full
load, so it tests two banks at a time, with the calibration macro in the first
group. The first group then draws about 10.7 mW more SRAM power than full
load. MBIST therefore stays below full-load core power only if the logic draws
at least that much more at full load than in MBIST, where the datapath is
idle. The power ratio script checks this on the MBIST activity.

11.3 IR drop
------------

Static drop is limited to 2% per rail at 1.25 times full-load power. Static
drop scales with current, so the drop at full-load power is held to 1.6%,
about 17 mV at 1.08 V. Six VDD and six VSS core pads feed the TopMetal rings,
two of each on the west and south sides and one on the north and east. The
chip is one level, so the whole limit applies to it.

12. Test
========

12.1 Scan
---------

Full scan replaces every flop with a scan flop before the power grid is built.
After placement a project script stitches eight chains by location, balanced
in length. Chain k runs from ``pix_a[k]`` to ``out_data[k]``, and the pad
wrapper selects the scan output onto ``out_data[k]`` when ``test_mode`` is
high. No chain ends on a synchronizer's first stage. Shift runs at 25 MHz on
``pclk``. A project script simulates a shift through every chain. A
four-state simulation checks that no control output and no enable or clock
pin of the nine macros is unknown, from reset through MBIST, calibration, a
clear and two frames.

12.2 Memory self-test
---------------------

``mbist_ctrl`` runs March C- through the BIST ports in the four groups listed
below. Each March C- element touches every word, ten operations per word in
all.

.. table:: MBIST groups

   =====  ===============================  ==================
   Group  Macros                           Cycles (March C-)
   =====  ===============================  ==================
   1      ``u_cal``, banks 0 and 1         10,240
   2      banks 2 and 3                    10,240
   3      banks 4 and 5                    10,240
   4      banks 6 and 7                    10,240
   =====  ===============================  ==================

The calibration macro has 512 words and finishes within the first group. With
the guard cycles and the read pipeline the test takes about 41,000 cycles
(0.41 ms). A_MEN and A_BIST_MEN stay low for one cycle before and after any
change of A_BIST_EN. The test is started from CONTROL.MBIST and reports on
``mbist_done``, ``mbist_fail`` and MBIST_RESULT. MBIST must pass in simulation
on the final netlist.

12.3 Testbench runs
-------------------

The testbench has twelve runs, named by their ``+test`` argument. Each is
checked against the reference model or against values that the
specification fixes. The runs that cover the resets, the clock groups and
the raw height floor are listed below.

.. table:: Reset, clock group and floor cases

   =================================================  ==============================================================
   Case                                               Runs
   =================================================  ==============================================================
   each reset alone in mid-traffic                    ``resets`` (chip and datapath resets in mid-frame, shifter
                                                      reset in mid-write during frames)
   an access in the first cycle after each reset      ``resets`` (SPI access at once after each chip reset, a
                                                      transaction 100 ns after ``spi_cs_n`` rises, frames swept
                                                      across the end of the datapath reset), ``idle``, ``spi``
   each reset at its minimum length, alone            ``resets`` (``rst_n`` low for 100 ns, ``spi_cs_n`` high for
                                                      100 ns, the datapath reset's 16 cycles), ``spi``
   resets together                                    ``resets`` (datapath and chip reset, chip reset during a
                                                      pending read with ``spi_cs_n`` high)
   resets from a random start state                   ``resets`` (row buffers, queues and list FIFO full of hits
                                                      when each reset strikes)
   each cycle of a transfer between pclk and sck      ``resets`` (chip reset in each step of a write's and a
                                                      pending read's crossing, ``spi_cs_n`` raised in each step of
                                                      a write's crossing)
   every transfer to sleeping groups                  ``idle`` (first pair of a frame, register access,
                                                      calibration write and read, clear, histogram reads and a
                                                      dump, each after the groups have gone to sleep)
   single list record, records apart, last dump word  ``idle``, ``shapes``, ``dump``
   each reset while the groups sleep                  ``idle``
   MBIST from idle and reads of sleeping banks        ``mbist``
   DUMP written while a dump runs, with SOFT_RESET    ``dump``
   raw height floor                                   ``shapes`` (floor of 200, pairs below, across and at the
                                                      floor), ``partial`` (floor from the calibration loaded),
                                                      ``spi``, ``resets``
   =================================================  ==============================================================

13. Timing budgets
==================

Logic paths close at the slow corner with a 5% OCV derate, 0.3 ns of
uncertainty and scan flops in place. The budgets below follow from the
periods and the specification's port delays.

.. table:: Timing budgets (slow corner)

   ===============================  ===================================  ======================================================
   Path                             Budget                               Derivation
   ===============================  ===================================  ======================================================
   macro read data to its register  about 1.5 ns of wire                 10 ns less 7.35 ns access, 0.37 ns derate, 0.3 ns
                                                                         uncertainty, setup and skew to the register
   bank path                        about 8 ns of logic and wire         10 ns less clock-to-output, derate, uncertainty and
                                                                         skew, with a negative data setup at the macro
   gain multiply (14 x 12 bits)     two pipeline stages                  subtraction, multiply and saturation exceed one cycle
   pixel input                      4.5 ns max and 1.0 ns min at pins    5.2 ns to the capture edge plus the insertion delay
   list output                      5.0 ns against ``out_clk`` at pin    4.7 ns for clock-to-output and the data and clock
                                                                         pad difference
   SPI in and out                   20 ns against ``spi_sck`` at pin     50 ns less 20 ns and 1.5 ns leaves 28.5 ns
   scan ports in ``shift``          10 ns in and out                     40 ns less 10 ns and 0.3 ns leaves 29.7 ns
   ===============================  ===================================  ======================================================

The pixel inputs are captured on ``pclk`` at pin timing, so the tree's
insertion delay shows up as hold padding on the ``pix_`` inputs, about the
insertion delay less 1.0 ns. On the output side ``out_clk`` comes from the same
leaves as the output registers, and the tree adds nothing to the budget.

``spi_miso`` is launched on the rising edge of ``spi_sck`` for the next rising
edge. A falling-edge launch would leave 25 ns less 20 ns and 1.5 ns, which is
3.5 ns, against the 4.05 ns to 4.27 ns of the output pad alone into 10 pF and
about 0.7 ns of the ``spi_sck`` input pad. The rising-edge launch leaves
28.5 ns, against about 6 ns of pads, tree and flop. Hold at the master is
covered by the output pad's fast-corner delay.

The timer leaves out the arcs from an asynchronous clear or preset pin to a
flop's output unless it is told to time them, and sign-off does not. Every
stage of the flow times them, and so does the reset path check, ``make
reset_paths``, in each mode and corner, failing on negative slack. The
exceptions below stand with their reasons in ``constraints/reset_arcs.tcl``,
which the flow's stages and the check read after the SDC. They stay out of
the SDC, since sign-off does not time these arcs. They apply in every mode
but shift, where the chains run from ``rst_n`` at 40 ns.

.. table:: Paths through the clear arcs left out of timing

   ==================================  ==========================================================
   Paths                               Reason
   ==================================  ==========================================================
   from the chip reset's ``data_out``  every register they reach is held in reset, and the
                                       status outputs are levels read at rest
   from ``settled``, the output        ``out_valid`` is already low from an edge
   registers' clear
   to the macro inputs, the read       ``access_allow`` and ``bist_allow`` hold the enables low
   issue flags and the output
   registers
   from ``dp_reset_active`` to the     those registers and clock gates are held in reset,
   registers it clears and to clock    found by a walk through the netlist
   gates of only those registers
   from ``rst_n``                      it changes only while ``spi_sck`` stands still
   from ``spi_cs_n`` to ``spi_miso``   the master samples ``spi_miso`` only while ``spi_cs_n``
                                       is low
   to scan data inputs                 ``scan_en`` is low
   ==================================  ==========================================================

The paths that remain are of two kinds. The datapath reset leaves
``dp_reset_active`` just after an edge and must reach the registers that it
does not clear within the cycle. In the ``spi_sck`` domain ``spi_cs_n`` may rise
0 ns after the last edge of a write and clear ``bit_seen``, and the hand-over
registers and the shifter must hold their inputs at that edge.

14. Design decisions
====================

The following decisions were taken after the first architecture and bind the
RTL and the flow.

* Leaf clock gates are not instantiated in the RTL. Register enables are
  written as plain conditions and mapped to sg13g2_slgcp_1 at synthesis, with
  the test enable (SCE) driven by ``scan_en``. The gates are then open while
  the chains shift, and the enable logic is still seen in capture.
* The ten group gates are instantiated in the RTL, in ``clock_gate``
  wrappers inside ``clock_groups``, with ``test_mode`` on SCE. They were added
  after RTL freeze for the power report of run 15 (section 6.1), together
  with the empty pairs of section 2.5 and RAW_FLOOR.
* The SPI status bits BUSY and NOT_READY are decided on the third rising edge
  of ``spi_sck`` of a transaction. The acknowledge synchronizer has then had
  two edges, because ``spi_sck`` does not run between transactions.
* A clear writes one word per bank every eight cycles, leaving the other slots
  to the queues (section 5.3).
* A calibration read has 112 dummy bits (5.6 us at 20 MHz). It covers the
  request crossing, a wait of up to 512 cycles for the lanes' read of the word,
  the memory access and the acknowledge synchronizer, about 5.34 us in all
  while whole frames stream (section 4).
* The 3x3 window limit of section 2.2 stays as a listed limit of the design,
  because the requirements fix 3x3 windows from row buffers.

15. Status of the figures
=========================

The figures of this document were first derived from the kit's LEF and
Liberty data and from the unit estimates. Where a section gives a figure as
measured, it comes from a layout run that names it, and the Keta-SFP run
table in ``runs/`` lists each run with its commit. The README's table of
targets gives the figures of the signed-off release against the limits.
Figures that rest on the typical SRAM Liberty (section 11.2) remain
estimates, and so do the power figures, which rest on the SRAM Liberty.
