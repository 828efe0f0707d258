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

The die is 3,240 um square with 88 pads on an 80 um pitch. The signal pads of
each side are listed below. The pixel pads cluster at the north-west corner,
with ``pix_a`` on the upper half of the west side and ``pix_b`` on the western
half of the north side.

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

3. Clocks and reset from the board
==================================

3.1 pclk
--------

``pclk`` comes from the front end and clocks the whole core. It runs at up to
100 MHz, and the chip is timed for a 50% duty cycle with 0.3 ns of setup
uncertainty, which must cover the clock's jitter. Only rising edges are used.
``pclk`` must run for reset release, every SPI access, clears, dumps and the
memory self-test, not only while frames are sent.

The pixel bus is captured at the pins on the rising edge of ``pclk``.
``pix_valid``, ``pix_sof``, ``pix_a`` and ``pix_b`` must change between 1.0 ns
and 4.5 ns after each rising edge of ``pclk`` as seen at the Keta-SFP pins,
board skew included.

3.2 spi_sck
-----------

``spi_sck`` runs at up to 20 MHz and is asynchronous to ``pclk``. It must stay
low while ``spi_cs_n`` is high and may run only inside a transaction. The chip
is timed for a 50% duty cycle with 1.5 ns of setup uncertainty.

3.3 rst_n and test pins
-----------------------

``rst_n`` is asynchronous and must be low for at least 100 ns. It may change
only while ``spi_cs_n`` is high. The ``pclk`` domain leaves reset on the third
rising edge of ``pclk`` after ``rst_n`` rises, and a transaction before then
returns NOT_READY. ``test_mode`` and ``scan_en`` must be tied low on the board
for operation. ``mbist_done`` and ``mbist_fail`` are outputs that may be left
unconnected, since MBIST_RESULT and STATUS carry the same information.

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
   STATUS.MBIST_DONE, about 45,000 cycles (0.45 ms). MBIST_RESULT names the
   failing memories. No frames may be sent meanwhile.
5. Write CONTROL.CLEAR and wait until STATUS.CLEAR_BUSY reads 0, which takes
   8,192 cycles (82 us).
6. Write the 1,024 calibration entries over SPI space 1. With no frames
   running each write lands at once, and the load takes about 3 ms at
   20 MHz. Check afterwards that ERRORS.CAL_REFUSED is 0.
7. Write BIN_CONFIG with BASE and SHIFT, and write 1 to every bit of ERRORS to
   clear it.
8. Write CONTROL with ENABLE set, and with LIST_ENABLE set when list records
   are wanted. The chip takes frames from the next pair with ``pix_sof``.

The histograms can then be read after a run by a dump (section 6.3) or by SPI
reads of single counts. An SPI read of one count takes 64 bits, 3.2 us at
20 MHz, so the whole histogram takes about 105 ms by SPI and 0.33 ms by a dump.

5. SPI timing at the FPGA
=========================

5.1 Transactions
----------------

The slave works in mode 0, most significant bit first. Each transaction
carries an 8-bit command, a 16-bit address and a data field, and the number of
bits that the master clocks depends on the command, as listed below.

.. table:: Transaction lengths

   ======================  ==========  ======  ====================
   Transaction             Dummy bits  Bits    Time at 20 MHz
   ======================  ==========  ======  ====================
   any write               none        56      2.8 us
   register read           8           64      3.2 us
   histogram read          8           64      3.2 us
   calibration read        112         168     8.4 us
   ======================  ==========  ======  ====================

Every transaction shifts out a status nibble at its start. A transaction that
returns BUSY had its request ignored and must be repeated. NOT_READY means
that the ``pclk`` domain is still in reset, which also shows a stopped
``pclk``. The status bits are given in section 5.3 of the interface datasheet.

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
for at least 100 ns before the next transaction, which also lets a write be
acknowledged so that the next transaction does not return BUSY.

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
``out_data``. It runs whenever ``pclk`` runs. Its delay from ``pclk`` at the
input pin includes the tree's insertion delay of up to 3.5 ns and an output
pad into 10 pF, so its phase against the front end's clock varies with the
corner. The FPGA must capture the output bus with ``out_clk`` and not with a
copy of ``pclk``.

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
them. A dump takes at least 32,769 cycles (0.33 ms).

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

8. Known limits
===============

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
