.. ----------------------------------------------------------------------
.. integration.rst
.. Keta-SFP integration notes for the detector head
.. ----------------------------------------------------------------------

==============================
Keta-SFP integration notes
==============================

1. Placement on the detector head
=================================

A detector head carries one Keta-SFP per sensor module. Each chip sits between
the front-end ASIC of its 32 x 32 pixel module and the acquisition FPGA. The
front end drives the pixel bus and ``pclk`` on the west and north sides, the
FPGA receives the output bus on the east side and runs the SPI, reset and test
lines on the south side. Ports, protocols and registers are specified in the
Keta-SFP interface datasheet, and this document gives what the board and the
FPGA must provide around them.

2. Pads and supplies
====================

2.1 Pads by side
----------------

The die is 3,240 um square with 88 pads. The 32 pads of the east side stand
on an 80 um pitch, and the pads of the other sides are spread wider. The
signal pads of each side are listed below. The pixel pads cluster at the
north-west corner, with ``pix_a`` on the upper half of the west side and
``pix_b`` on the western half of the north side. The Keta-SFP pin list gives
the position of every bond pad, its pad cell and its use in test mode.

.. table:: Signal pads by side

   =====  =====  =============================================================================
   Side   Pads   Signals
   =====  =====  =============================================================================
   West   17     ``pclk``, ``pix_valid``, ``pix_sof``, ``pix_a[13:0]``
   North  14     ``pix_b[13:0]``
   East   28     ``out_clk``, ``out_valid``, ``out_data[25:0]``
   South  9      ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``, ``test_mode``,
                 ``scan_en``, ``mbist_done``, ``mbist_fail``
   =====  =====  =============================================================================

2.2 Supply pads
---------------

The supply pads are listed below. Every supply pad must be bonded, because the
static IR drop analysis assumes six VDD and six VSS pads feeding the core from
all four sides.

.. table:: Supply pads

   =====  ===  ===  =====  =====
   Side   VDD  VSS  IOVDD  IOVSS
   =====  ===  ===  =====  =====
   West   2    2    1      1
   North  1    1    1      1
   East   1    1    1      1
   South  2    2    1      1
   Total  6    6    4      4
   =====  ===  ===  =====  =====

VDD is the 1.2 V core supply, and the chip is timed from 1.08 V to 1.32 V.
IOVDD is the 3.3 V pad supply, characterized from 3.0 V to 3.6 V. All signal
pads are 3.3 V CMOS. The core power figures exclude the pad supply, which the
board must budget apart, since each output pad drives its board load.

3. Clocks and resets from the board
===================================

3.1 pclk
--------

``pclk`` comes from the front end and clocks the whole core. It runs at up to
100 MHz, and the chip is timed for a 50% duty cycle with 0.3 ns of setup
uncertainty, which must cover the clock's jitter. Only rising edges are used.
``pclk`` must run for reset release, every SPI access, clears, dumps and the
memory self-test, not only while frames are sent. The chip stops the clocks of
its idle parts itself (section 8), so ``pclk`` is left running between runs.

The pixel bus is captured at the pins on the rising edge of ``pclk``.
``pix_valid``, ``pix_sof``, ``pix_a`` and ``pix_b`` must change between 1.0 ns
and 4.5 ns after each rising edge of ``pclk`` as seen at the Keta-SFP pins,
board skew included.

3.2 spi_sck
-----------

``spi_sck`` runs at up to 20 MHz and is asynchronous to ``pclk``. It must stay
low while ``spi_cs_n`` is high and may run only inside a transaction. The chip
is timed for a 50% duty cycle with 1.5 ns of setup uncertainty.

3.3 Resets
----------

Three resets act on the chip. The table below gives what the board or the
FPGA does for each and how long it must last.

.. table:: Resets

   ==================  ===============================  ==============================================  ==================================================
   Reset               Asserted by                      Minimum length                                  Clears
   ==================  ===============================  ==============================================  ==================================================
   Chip reset          ``rst_n`` low                    100 ns, and two ``pclk`` cycles while ``pclk``  every register of both clock domains
                                                        runs
   SPI shifter reset   ``spi_cs_n`` high                100 ns                                          the SPI shifter, restarted at the next transaction
   Datapath reset      writing 1 to CONTROL.SOFT_RESET  16 ``pclk`` cycles                              the pixel path, queues, list FIFO and counters
   ==================  ===============================  ==============================================  ==================================================

``rst_n`` is asynchronous and may change only while ``spi_cs_n`` is high. The
``pclk`` domain's reset ends with the second rising edge of ``pclk`` after
``rst_n`` rises, so the third is the first edge that it acts on. A transaction
whose first rising edge of ``spi_sck`` comes after that third edge is served,
one whose first edge comes before the second returns NOT_READY, and one in
between may return either (interface datasheet, section 3.2). ``pclk`` need not
run while ``rst_n`` is low, but it must run for the release. The ``pclk``
domain takes the reset at a rising edge of ``pclk``, the first or second after
``rst_n`` falls or the first once a stopped ``pclk`` runs again
(interface datasheet, section 3.2). A chip reset
returns CONTROL, BIN_CONFIG and RAW_FLOOR to 0, so the FPGA writes them again
after it. The memories keep their contents through every reset, so the
calibration memory need not be loaded again after a reset unless the memory
self-test has run.

The datapath reset is timed by the chip. The FPGA writes CONTROL.SOFT_RESET
and reads CONTROL until the bit is 0 again. A histogram read, a dump or a
clear given during the datapath reset is refused and sets ERRORS.REFUSED.
After either the chip reset or the datapath reset, pairs are taken from the
next pair with ``pix_sof``.

3.4 Test pins
-------------

``test_mode`` and ``scan_en`` must be tied low on the board for operation.
``mbist_done`` and ``mbist_fail`` are outputs that may be left unconnected,
since MBIST_RESULT and STATUS carry the same information. The use of these
pins for production test is given in section 9.

4. Power-up and configuration
=============================

The chip is brought up in the steps below. The memories power up with random
contents, so the clear must come before the first run, and the self-test, if
it is run, must come before the clear and the calibration.

1. Bring up VDD and IOVDD with ``rst_n`` low, ``spi_cs_n`` high, ``spi_sck``
   low and ``test_mode`` and ``scan_en`` low, and start ``pclk``.
2. Hold ``rst_n`` low for at least 100 ns after the supplies are stable, then
   release it while ``spi_cs_n`` is high.
3. After at least three ``pclk`` cycles, read register ID and check that it
   returns 0x4B535001.
4. To test the memories, write CONTROL.MBIST and wait for ``mbist_done`` or
   STATUS.MBIST_DONE, about 41,000 cycles (0.41 ms). MBIST_RESULT names the
   failing memories. No frame, dump or clear may run meanwhile.
5. Write CONTROL.CLEAR and wait until STATUS.CLEAR_BUSY reads 0, which it
   does within 16 cycles of 8,192 cycles (82 us) after the request.
6. Write the 1,024 calibration entries over SPI space 1. With no frames
   running each write lands at once, and the load takes about 3 ms at
   20 MHz. Check afterwards that ERRORS.CAL_REFUSED is 0.
7. Write RAW_FLOOR from the calibration just loaded (section 8.2), or leave
   it at 0.
8. Write BIN_CONFIG with BASE and SHIFT, and write 1 to every bit of ERRORS to
   clear it.
9. Write CONTROL with ENABLE set, and with LIST_ENABLE set when list records
   are wanted. The chip takes frames from the next pair with ``pix_sof``.

The histograms can then be read after a run by a dump (section 6.3) or by SPI
reads of single counts. An SPI read of one count takes 64 bits, 3.2 us at
20 MHz, and with 100 ns between transactions the whole histogram takes about
108 ms by SPI, against 0.33 ms by a dump.

5. SPI at the FPGA
==================

5.1 Transactions
----------------

The slave works in mode 0, most significant bit first. Each transaction
carries an 8-bit command, a 16-bit address and a data field. Bit 7 of the
command selects a read and bits 5 and 4 select the address space, and every
other bit is 0. The transactions and the number of bits that the master
clocks for each are listed below.

.. table:: Transactions

   ====================  =======  ========================================  ==========  ====  ==============
   Transaction           Command  Address                                   Dummy bits  Bits  Time at 20 MHz
   ====================  =======  ========================================  ==========  ====  ==============
   register write        0x00     register number in bits 7 to 0            none        56    2.8 us
   register read         0x80     register number in bits 7 to 0            8           64    3.2 us
   calibration write     0x10     pixel index in bits 9 to 0                none        56    2.8 us
   calibration read      0x90     pixel index in bits 9 to 0                112         168   8.4 us
   histogram read        0xA0     pixel in bits 14 to 5, bin in 4 to 0      8           64    3.2 us
   ====================  =======  ========================================  ==========  ====  ==============

A calibration entry holds the offset in bits 31 to 20, the gain in bits 19 to
8 and the threshold in bits 7 to 0. A histogram read returns the count in
bits 15 to 0. A write to the histogram space, a command with space 3 and a
command with a reserved bit set are ignored and set ERRORS.BAD_COMMAND
(interface datasheet, section 5.1).

Every transaction shifts out a status nibble at its start. A transaction that
returns BUSY had its request ignored and must be repeated. NOT_READY means
that the ``pclk`` domain is still in reset. The status bits are given in section 5.3 of the interface datasheet.

5.2 Timing at the pins
----------------------

The chip samples ``spi_mosi`` and ``spi_cs_n`` on the rising edge of
``spi_sck``. It is timed for inputs that change no earlier than a rising edge
and settle at most 20 ns after it, as seen at the Keta-SFP pins, which leaves
them 30 ns of setup to the next rising edge at 20 MHz. At 20 MHz the master
must therefore change ``spi_mosi`` just after its rising edge of ``spi_sck``
and not on the falling edge, which comes 25 ns after it. A master that changes
``spi_mosi`` on the falling edge keeps the 30 ns of setup at 14 MHz or slower,
if its own output and board delays stay under 5 ns.

``spi_cs_n`` must fall at least 30 ns before the first rising edge of
``spi_sck`` and may rise at any time after the last one. It must then stay high
for at least 100 ns before the next transaction, which at a ``pclk`` of
100 MHz also lets a write be acknowledged so that the next transaction does not
return BUSY.

``spi_miso`` changes after each rising edge of ``spi_sck`` and is sampled by
the master on the next rising edge. At the Keta-SFP pin it is valid at least
20 ns before that edge at 20 MHz and does not change before the edge that
launches it. The round trip of ``spi_sck`` out and ``spi_miso`` back on the
board comes out of those 20 ns.

``spi_miso`` is driven low while ``spi_cs_n`` is high and is never
high-impedance. Chips on one head therefore need separate MISO lines or a
multiplexer on the board, and can share ``spi_sck`` and ``spi_mosi`` only.

6. Output bus
=============

6.1 Forwarded clock
-------------------

``out_clk`` is ``pclk`` forwarded from a leaf of the chip's clock tree beside
the output registers, so it has the same phase as ``out_valid`` and
``out_data``. It is taken ahead of the clock gates and runs whenever ``pclk``
runs, also while the chip is idle. Its delay from ``pclk`` at the input pin
includes the tree's insertion delay of up to 3.5 ns and an output pad into
10 pF, so its phase against the front end's clock varies with the corner. The
FPGA must capture the output bus with ``out_clk`` and not with a copy of
``pclk``.

6.2 Timing at the pins
----------------------

``out_valid`` and ``out_data`` change between 0 ns and 5.0 ns after each
rising edge of ``out_clk`` at the Keta-SFP pins, so they are stable from 5.0 ns
after one edge until the next. The FPGA should place its sampling point in the
middle of that window, about 2.5 ns before each rising edge of ``out_clk``,
for example with a phase-shifted capture clock. The board skew between
``out_clk`` and the data lines comes out of the window, so the lines should be
matched in length.

6.3 List records and dumps
--------------------------

A word is valid in each cycle with ``out_valid`` high. With list mode on, each
word is a list record (PIXEL in bits 25:16, ENERGY in 15:1, SHARED in bit 0),
and ENERGY is never 0. List records leave at most one per cycle and at most
256 per frame.

A dump started by CONTROL.DUMP waits until the list FIFO is empty and then
sends a header and 32,768 count words with no list record between them. The
header is 0x3FF0001, whose ENERGY field is 0. The FPGA finds the header as the
first word with bits 15:1 at 0 after it has set CONTROL.DUMP, and must then
count the 32,768 words that follow, because a count word of 0 or 1 also has
bits 15:1 at 0. Count words are ``{pixel[9:0], count[15:0]}``, for pixels 0
to 1023 and within each pixel bins 0 to 31, and may have idle cycles between
them. With no frames running, a dump ends within 33,000 cycles (0.33 ms) of
its request.

List records are held back while a dump runs, and events that find the list
FIFO full are counted in LIST_DROPS and lost from the list. A dump during
list-mode traffic therefore loses list records, and the FPGA should dump
between runs or accept the loss.

7. Board loads
==============

Every output is timed into a board load of 10 pF, and every input against
the delays of sections 3 and 5. The output pads are 16 mA drivers. The loads
and budgets that the chip is timed for are listed below.

.. table:: Board loads and budgets at the pins

   ==============================================  =========  ====================================
   Ports                                           Load       Budget
   ==============================================  =========  ====================================
   ``pix_*``                                       input      1.0 ns to 4.5 ns after ``pclk``
   ``out_clk``, ``out_valid``, ``out_data``        10 pF      0 ns to 5.0 ns after ``out_clk``
   ``spi_mosi``, ``spi_cs_n``                      input      0 ns to 20 ns after ``spi_sck``
   ``spi_miso``                                    10 pF      valid 20 ns before the next edge
   ``mbist_done``, ``mbist_fail``                  10 pF      static
   ==============================================  =========  ====================================

A load above 10 pF slows the output pads and takes margin from the output
bus and from ``spi_miso``.

8. Idle operation
=================

8.1 Clock groups
----------------

The core clock tree is gated near its root, one gate for each group of units
listed below. A group's gate opens in the cycle before the group has work and
closes when the work is done, so no register setting is needed and no delay
is seen at the ports. Pairs can arrive in any cycle after an idle period, and
SPI accesses, clears and dumps wake the groups that they reach. With
``pclk`` running and no frames, only the trunk of the tree, the ungated group
and leakage draw power.

.. table:: Clock groups

   ================  ==========================================================  ==========================================================
   Group             Contents                                                    Clocked while
   ================  ==========================================================  ==========================================================
   always            input register, reset control, SPI handshake, registers,    always
                     MBIST controller
   front             pixel receiver, calibration memory and both correction      a frame is in the pipeline or the row buffers, or a
                     lanes, neighbourhood window, event former, binning          calibration access is pending, or MBIST tests the
                                                                                 calibration memory
   bank0 to bank7    bank queue, update engine and histogram memory of bank k    an update for bank k is queued or in flight, an SPI
                                                                                 read, clear or dump of bank k is pending, or MBIST tests
                                                                                 bank k
   output            list FIFO, dump sequencer and output registers              a record or dump word is on its way or ``out_valid`` is
                                                                                 high
   ================  ==========================================================  ==========================================================

``out_clk`` is taken ahead of the gates, so the FPGA sees it run without a
break through idle periods. In test mode the gates let every flop shift and
capture on ``pclk``.

8.2 Raw height floor
--------------------

At low occupancy most pairs carry no hit, but the calibration read and the
correction lanes would still run on every pair. RAW_FLOOR lets the front end
rest on such pairs. A pair whose two raw heights both lie below RAW_FLOOR is
not read from the calibration memory, its lane registers hold, and both
pixels count as no hit. A pair with one raw height at or above the floor is
corrected in full. The register is listed below.

.. table:: RAW_FLOOR register

   =======  ==========  ======  =====  ==========================================
   Number   Name        Access  Reset  Fields
   =======  ==========  ======  =====  ==========================================
   0x0B     RAW_FLOOR   RW      0      13:0 raw height below which a pair rests
   =======  ==========  ======  =====  ==========================================

RAW_FLOOR must be set at or below the lowest raw height that the calibration
of any pixel can turn into a hit. A higher floor loses real hits. A pixel
with offset ``o``, gain ``g`` and threshold ``t`` first gives a hit at the raw
height below, and a pixel whose gain is 0 never gives one.

.. code-block:: text

   r_hit = o + ceil(max(t, 1) * 1024 / g)
   RAW_FLOOR = min over every pixel with g > 0 of r_hit, at most 16383

With offsets of 100, a gain of 1.0 (1024) and thresholds of 20, for example,
the floor is 120. The reset value of 0 skips nothing. When a calibration
change lowers the hit height of any pixel, RAW_FLOOR is lowered first and the
calibration written after it, and a raised floor is written only after the new
calibration has landed.

9. Production test
==================

9.1 Scan
--------

Every flop is a scan flop in one of eight balanced chains of about 700 flops.
Chain k runs from ``pix_a[k]`` to ``out_data[k]``, and the scan chain report
of the layout gives the length of each chain and the order of its flops. With ``test_mode`` high the
``spi_sck`` domain is clocked by ``pclk`` through a clock multiplexer,
every asynchronous reset is driven from ``rst_n`` directly and the clock
gates are held open for shifting, so every chain shifts on ``pclk``. The pins are set as listed
below.

.. table:: Pins in scan test

   =========================  ==========================================================
   Pin                        Setting
   =========================  ==========================================================
   ``test_mode``              high for the whole test, never changed during a pattern
   ``scan_en``                high to shift, low for the capture cycles
   ``pclk``                   scan clock, at most 25 MHz (40 ns)
   ``rst_n``                  high while the chains shift, since low clears every flop
   ``pix_a[7:0]``             scan inputs of chains 0 to 7
   ``out_data[7:0]``          scan outputs of chains 0 to 7
   ``spi_sck``                unused
   other inputs and outputs   primary inputs and outputs of the capture cycles
   =========================  ==========================================================

In shift mode every input is timed to change between 1.0 ns and 10 ns after a
rising edge of ``pclk`` at the pins, and every output, ``out_clk`` included,
is valid 10 ns before the next rising edge into 10 pF. The memories are not in
the chains and are covered by the self-test.

9.2 Memory self-test
--------------------

The self-test runs March C- through the BIST ports of all nine memories, in
four groups: the calibration memory with banks 0 and 1, then banks 2 and 3,
banks 4 and 5, and banks 6 and 7. It is started by a register write of
0x00000020 to CONTROL, with no frame, dump or clear running. It takes about
41,000 cycles (0.41 ms). ``mbist_done`` rises at the end, with
``mbist_fail`` if any memory failed, and both stay until the next self-test
command or chip reset. STATUS.MBIST_DONE and STATUS.MBIST_FAIL follow the
pins. The failing memories are named in MBIST_RESULT as listed below.

.. table:: MBIST_RESULT bits

   ======  ===========================
   Bit     Memory
   ======  ===========================
   0       calibration memory
   1 to 8  histogram banks 0 to 7
   ======  ===========================

The test overwrites the histograms and the calibration memory, so a clear and a
full calibration load must follow it. During the test a calibration access over
SPI waits until the test ends, apart from a read of an entry with a pending
write, which returns that write at once. Histogram counts read during the test
are not specified. Register accesses are served as usual. The project's own
fault test holds one stuck bit and, in a second run, one stuck address line in
each memory in turn, and each is reported in exactly that memory's bit.

10. Power
=========

The core power of the chip in its main cases is listed below. The figures
come from run 27, the final layout, and run 28 repeated them. They are at
the slow corner with the activity of the named testbench runs. They rest on the kit's SRAM Liberty, with each
SRAM access counted at its Liberty energy, and are estimates. Pad power on
IOVDD depends on the board loads and is given apart.

.. table:: Power at the slow corner (run 27)

   ===================================  =======================================  ==========  ==========  =================
   Case                                 Activity                                 Core (mW)   Share       Limit
   ===================================  =======================================  ==========  ==========  =================
   full load                            continuous frames, list mode on          30.10       100%
   idle                                 ``pclk`` running, no frames              1.25        4.2%        at most 15%
   partial load                         full frame rate, 1% occupancy, no list   8.89        29.5%       at most 65%
   memory self-test                     MBIST run                                16.99       56.5%       at most 100%
   pad supply at full load              IOVDD, 10 pF on every output             32.52
   ===================================  =======================================  ==========  ==========  =================

The static IR drop is held to 2% per rail at 1.25 times full-load power, fed
from the six VDD and six VSS pads of section 2.2. Run 27 gave 0.37% on VDD
and 0.34% on VSS at sign-off's full-load power. With the SRAM power counted
by access, run 32 gave 0.40% on VDD and 0.38% on VSS.

11. Known limits
================

The limits below are part of the design and are tested as stated in the
interface datasheet.

* Events are formed in 3x3 windows. A group of hits that reaches beyond the
  window of its largest pixel is not summed whole. Hits 10, 6, 3 in a row give
  one event of 16 and the 3 is lost, and hits 10, 5, 9 give two events of 15
  and 14 with the 5 counted in both.
* A short frame (``pix_sof`` before the 512th pair) is counted in
  FRAME_ERRORS, and its events may or may not reach the histograms and the
  list. The next frame is processed exactly. A continuous stream of short
  frames can also hold back a pending calibration write or read.
* A histogram read or a dump while updates are queued or in flight may or may
  not include them, since the order is free. Exact counts need the frames
  stopped before the read.
* A clear during a run keeps or clears the counts of new events depending on
  where the sweep is, so a clear is given between runs.
* Counts saturate at 65,535. A pixel hit in every frame at the full frame rate
  saturates a bin after 0.34 s.
* During frames a calibration write lands within 5.12 us, and a second write
  while one is pending is refused. Back-to-back writes during frames should
  wait for STATUS.CAL_PENDING to read 0.
* The memory self-test overwrites the histograms and the calibration memory,
  and pairs sent during it are ignored.
* A RAW_FLOOR above the lowest hit height of a pixel loses that pixel's hits
  below the floor whenever its pair partner is below the floor too.
