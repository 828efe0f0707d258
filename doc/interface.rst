.. ----------------------------------------------------------------------
.. interface.rst
.. Keta-SFP ports, protocols and registers
.. ----------------------------------------------------------------------

=============================
Keta-SFP interface datasheet
=============================

1. Overview
===========

Keta-SFP takes the pulse heights of one 32 x 32 pixel CdTe sensor module from
its front-end ASIC, corrects them, forms events in 3x3 windows and counts each
event in a 32-bin spectrum for its pixel. Events leave as list-mode records on
a forwarded-clock output, which also carries histogram dumps. An SPI slave
gives access to the registers, the calibration memory and the histograms.

This document gives what is seen at the ports and in the registers, fully
enough to verify the chip from. Every number that a test needs is stated once.

2. Ports
========

All signal pads are 3.3 V I/O cells of the kit. Inputs are sampled on the
rising edge of their clock. The signal ports are listed in the table below.

.. table:: Signal ports

   =================  ====  =====  ====  =========  ==============================================
   Port               Dir   Width  Side  Clock      Function
   =================  ====  =====  ====  =========  ==============================================
   ``pclk``           in    1      W                front-end forwarded clock, clocks the core
   ``pix_valid``      in    1      W     pclk       pair valid
   ``pix_sof``        in    1      W     pclk       first pair of a frame, with ``pix_valid``
   ``pix_a``          in    14     W     pclk       even pixel of the pair (scan inputs 0 to 7)
   ``pix_b``          in    14     N     pclk       odd pixel of the pair
   ``out_clk``        out   1      E     pclk       forwarded clock of the output bus
   ``out_valid``      out   1      E     out_clk    output word valid
   ``out_data``       out   26     E     out_clk    list record or dump word (scan outputs 0 to 7)
   ``spi_sck``        in    1      S                SPI clock, mode 0
   ``spi_cs_n``       in    1      S     spi_sck    SPI chip select, active low
   ``spi_mosi``       in    1      S     spi_sck    SPI data in
   ``spi_miso``       out   1      S     spi_sck    SPI data out
   ``rst_n``          in    1      S     async      chip reset, active low
   ``test_mode``      in    1      S     static     scan test mode
   ``scan_en``        in    1      S     pclk       scan shift enable
   ``mbist_done``     out   1      S     pclk       memory self-test finished
   ``mbist_fail``     out   1      S     pclk       memory self-test found a fault
   =================  ====  =====  ====  =========  ==============================================

``test_mode`` and ``scan_en`` must be low in operation. In test mode
(``test_mode`` high) ``pix_a[7:0]`` are the scan inputs and ``out_data[7:0]``
the scan outputs of chains 0 to 7, and every flop is clocked by ``pclk``.

3. Clocks and resets
====================

3.1 Clocks
----------

``pclk`` runs at up to 100 MHz, and the SPI figures of section 5 hold at
100 MHz. It clocks the whole core apart from the SPI shift register.
``out_clk`` is ``pclk`` forwarded from the east edge of the core, with the same
phase as the output registers. The FPGA samples ``out_valid`` and ``out_data``
on the rising edge of ``out_clk``.

``spi_sck`` runs at up to 20 MHz and is asynchronous to ``pclk``. It runs only
while ``spi_cs_n`` is low. Every SPI access needs ``pclk`` running.

Inside the core the clock of each idle part of the logic is stopped. This is
invisible at the ports. Every port behaves the same whether a part is clocked
or not, no transfer waits for a part to wake, and ``out_clk`` runs whenever
``pclk`` runs.

3.2 Resets
----------

Three resets act on the chip. Each is described below, with its minimum
length and what it clears.

.. table:: Resets

   ===================  =========================  ==============================================  ===========================================================
   Reset                Asserted by                Minimum length                                  Clears
   ===================  =========================  ==============================================  ===========================================================
   Chip reset           ``rst_n`` low              100 ns, and two ``pclk`` cycles while ``pclk``  every register of both clock domains (not the memories)
                                                   runs
   SPI shifter reset    ``spi_cs_n`` high          100 ns                                          the SPI shifter, which restarts at the next transaction
   Datapath reset       CONTROL.SOFT_RESET = 1     16 pclk cycles                                  the pclk datapath (section 3.3)
   ===================  =========================  ==============================================  ===========================================================

``rst_n`` is asynchronous and clears the ``spi_sck`` domain at once. The
``pclk`` domain takes the chip reset at a rising edge of ``pclk``, the first or
the second after ``rst_n`` falls, and clears its registers just after it. At
the edge that takes the reset a memory completes the access that was due, and
after it no memory word changes. A chip reset given while ``pclk`` is stopped
is taken at the first rising edge once ``pclk`` runs again. The ``pclk`` domain's reset ends with the second rising edge of
``pclk`` after ``rst_n`` rises, so the third is the first edge that it acts on. A transaction whose first rising edge of
``spi_sck`` comes after that third edge is served, one whose first edge comes
before the second returns NOT_READY, and one in between may return either.
``rst_n`` may change only while ``spi_cs_n`` is high. A chip reset also clears
a request that is still crossing between the clocks and a calibration write
that is still pending (STATUS.CAL_PENDING), and neither then has an effect.

``spi_cs_n`` high resets only the SPI shifter. The held request, its address
and data and the acknowledge synchronizer are reset by ``rst_n`` alone, so
raising ``spi_cs_n`` directly after the last bit of a write never loses the
write.

Writing 1 to CONTROL.SOFT_RESET resets the pclk datapath for 16 pclk cycles.
The bit reads 1 until the reset ends and then clears itself. The datapath
reset keeps the registers of section 6 apart from the counters, the
calibration memory, a calibration write that is pending, and the histogram
memories.

3.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset.

* ``pix_valid`` is ignored during a chip reset and a datapath reset, and
  until the first pair with ``pix_sof`` after either reset ends.
* During a chip reset ``spi_miso`` is low and SPI transactions have no effect.
* An SPI transaction while the pclk domain is in chip reset returns status
  bit NOT_READY (section 5.3) and has no effect.
* A histogram read, a dump or a clear that arrives during a datapath reset is
  refused. It sets ERRORS.REFUSED, and a histogram read returns 0.
* ``out_valid`` is low from the first rising edge of ``pclk`` after either
  reset is taken until the reset ends. ``out_data`` holds its last word
  through a datapath reset, and a chip reset clears it. A dump or clear that
  is running when a datapath reset starts is stopped.

The datapath reset clears the pixel receiver, the correction lanes, the
neighbourhood window, the event former, the bank queues and bank pipelines
(an update that is in flight is lost), the list FIFO, the dump sequencer, the
clear sweep and the counters FRAME_COUNT, FRAME_ERRORS, EVENT_COUNT,
BELOW_BASE, LIST_DROPS and DROP_COUNT0 to DROP_COUNT7.

4. Pixel input
==============

4.1 Frames
----------

The front end sends a frame of 1,024 pixels as 512 pairs in raster order.
Pair ``n`` (0 to 511) holds pixels ``(x, y)`` with ``y = n / 16`` and
``x = 2 (n mod 16)`` on ``pix_a`` and ``x + 1`` on ``pix_b``. The pixel index
is ``p = 32 y + x``. ``pix_sof`` is high with pair 0.

A pair is taken on each rising edge of ``pclk`` with ``pix_valid`` high.
Pairs of one frame may follow on consecutive cycles or with idle cycles
between them. A frame may start on the cycle after the last pair of the
previous one. CONTROL.ENABLE is sampled with each ``pix_sof``. A frame that
starts while it is 0 is ignored whole, and a frame that was taken is finished
even if ENABLE falls during it.

4.2 Frame errors
----------------

A pair with ``pix_sof`` low after the 512th pair of a frame is ignored and
counts the frame once as a long frame in FRAME_ERRORS. A pair with ``pix_sof`` high before
the 512th pair starts a new frame and counts the cut frame as short. The
events of a short frame are not specified: the histogram and the list may or
may not hold any of them. The next frame is processed exactly. FRAME_COUNT
counts frames whose 512 pairs were all taken.

4.3 Correction
--------------

Each pixel ``p`` has a calibration entry of 32 bits: a 12-bit offset, a
12-bit gain in Q2.10 (1024 is a gain of 1) and an 8-bit threshold. The raw
pulse height ``r`` (14 bits) is corrected as follows.

.. code-block:: text

   d = max(r - offset, 0)                        14 bits, clamped at 0
   e = min((d * gain) >> 10, 16383)              14 bits
   hit = (e >= 1) and (e >= threshold)

A pixel that is not a hit has energy 0 for the event former.

A pair whose two raw heights are both below RAW_FLOOR (``pix_a < RAW_FLOOR``
and ``pix_b < RAW_FLOOR``) is skipped. Its calibration entries are not read,
and both pixels have energy 0, exactly as two pixels that are not hits. A
pair with one raw height at or above RAW_FLOOR is corrected as above. The
floor saves power at low occupancy and changes no result as long as no pixel
below it could be a hit. Set RAW_FLOOR at or below the lowest raw height that
any pixel's calibration can turn into a hit. For pixel ``p`` that height is
the smallest ``r`` with ``e >= 1`` and ``e >= threshold``, which is above its
offset. RAW_FLOOR resets to 0, which skips no pair, and the datapath reset
keeps it.

4.4 Events
----------

An event is formed for each local maximum in the 3x3 window of a hit.

* A hit is a local maximum when no hit among its eight neighbours has a larger
  energy, or an equal energy and a smaller pixel index.
* The event has the local maximum's pixel index, the sum of the energies of
  the hits in its 3x3 window saturated at 32767 (15 bits), and the shared flag
  set when any neighbour is a hit.
* Every other hit is dropped.
* Pixels outside the array and pixels of the previous or the next frame are
  not hits.

The shared group of an event is therefore the hits in the 3x3 window of its
largest pixel. A group that reaches further is not summed whole. The examples
below are exact and are tested.

.. table:: Event examples (one row of hits, all other pixels empty)

   ==================  ====================================================
   Hits in a row       Events
   ==================  ====================================================
   10                  one event of 10 at the hit, not shared
   10, 6, 3            one event of 16 at the 10, shared; the 3 is dropped
   10, 5, 9            two events, 15 at the 10 and 14 at the 9, both shared
   7, 7                one event of 14 at the left 7, shared
   ==================  ====================================================

Two horizontally adjacent pixels cannot both be local maxima, so at most one
event is formed per pair and at most 256 per frame. Events are formed in
raster order of their pixel.

5. SPI
======

5.1 Transactions
----------------

The SPI slave works in mode 0 (CPOL 0, CPHA 0), most significant bit first.
``spi_mosi`` is sampled on the rising edge of ``spi_sck``. ``spi_miso`` changes
after each rising edge, for the master to sample on the next rising edge, and
is low while ``spi_cs_n`` is high. A transaction starts when ``spi_cs_n``
falls and ends when it rises. Its fields are listed below in the order sent.

.. table:: Transaction fields

   ========  ========  ===============================================================
   Bits      Field     Meaning
   ========  ========  ===============================================================
   0 to 7    COMMAND   bit 7 is 1 for a read; bits 5 and 4 select the space; others 0
   8 to 23   ADDRESS   address within the space
   24 on     DATA      write: 32 data bits; read: DUMMY bits, then 32 data bits on MISO
   ========  ========  ===============================================================

The three spaces are listed below.

.. table:: Address spaces

   =====  ============  ========================================  =====  ======================================
   Space  Name          ADDRESS                                   DUMMY  DATA
   =====  ============  ========================================  =====  ======================================
   0      registers     register number in bits 7 to 0            8      register value
   1      calibration   pixel index in bits 9 to 0                112    offset 31:20, gain 19:8, threshold 7:0
   2      histogram     pixel index in bits 14 to 5, bin 4 to 0   8      count in bits 15 to 0 (read only)
   =====  ============  ========================================  =====  ======================================

Space 3 is reserved, and a command with it is ignored and sets
ERRORS.BAD_COMMAND. ADDRESS bits above the field of each space are ignored.

A read hands over its request with its 24th bit, the last address bit, and a
write with its 56th bit. Later bits are ignored, and a transaction that ends
before that has no effect and sets no ERRORS bit. A write to the histogram
space and a command with a reserved bit set are ignored and set
ERRORS.BAD_COMMAND.

A read returns the 32 data bits on the rising edges that follow its dummy
bits, so the master clocks 24 + DUMMY + 32 bits. The dummy bits cover the
crossing to ``pclk`` and back, the wait for the memory and, for calibration,
the wait for the lanes' own read of that word, which comes at least once in
every 512 pairs while frames run. These figures hold for ``pclk`` at 100 MHz and
``spi_sck`` at 20 MHz or slower. A read whose data has not come back by its first data
bit returns 0, and the next transaction then reports BUSY until it has.

5.2 Handshake and order
-----------------------

Each transaction hands at most one request to the pclk domain. The request is
taken by ``pclk`` within 40 ns of the bit that completes it. A request stays
pending until the pclk domain has acknowledged it and the acknowledge has
passed back through its synchronizer on ``spi_sck``. A transaction that starts
while the previous request is still pending reports BUSY and is ignored.

Requests are carried out in the order of their transactions. A read returns
the state after every earlier write.

5.3 Status bits
---------------

Every transaction shifts out a status nibble at the start, on the MISO bits
listed below. Bits not listed are 0, apart from read data.

.. table:: MISO status bits (bit n is sampled by the master on rising edge n + 1)

   =====  ==========  ===============================================================
   Bit    Name        Meaning
   =====  ==========  ===============================================================
   0 - 2              0
   3      BUSY        the previous request is still pending; this transaction is ignored
   4      NOT_READY   the pclk domain is in chip reset; this transaction is ignored
   5      ERROR       ERRORS is not zero
   6, 7               0
   =====  ==========  ===============================================================

BUSY and NOT_READY are decided on the third rising edge of ``spi_sck`` of the
transaction, after the acknowledge synchronizer has had two edges. BUSY is
launched on that edge and NOT_READY on the next. A request that was acknowledged before the transaction
started therefore never shows as BUSY.

A transaction that is ignored, and a read with a bad command, return 0 in
their data bits.

6. Registers
============

Registers are 32 bits wide. Bits not named read 0 and are ignored on write.
Writing a read-only register is ignored. The register map is below.

.. table:: Register map

   =======  ==============  ======  ===========  ==========================================================
   Number   Name            Access  Reset        Fields
   =======  ==============  ======  ===========  ==========================================================
   0x00     ID              RO      0x4B535001   chip identifier
   0x01     CONTROL         RW      0x00000000   0 ENABLE, 1 LIST_ENABLE, 2 SOFT_RESET, 3 DUMP, 4 CLEAR, 5 MBIST
   0x02     BIN_CONFIG      RW      0x00000000   14:0 BASE, 19:16 SHIFT
   0x03     STATUS          RO      0x00000000   0 DUMP_BUSY, 1 CLEAR_BUSY, 2 MBIST_BUSY, 3 MBIST_DONE, 4 MBIST_FAIL, 5 CAL_PENDING, 6 IN_FRAME
   0x04     ERRORS          W1C     0x00000000   0 CAL_REFUSED, 1 REFUSED, 2 BAD_COMMAND
   0x05     FRAME_COUNT     RO      0            frames taken whole, wraps at 2^32
   0x06     FRAME_ERRORS    RO      0            15:0 short frames, 31:16 long frames, each saturating
   0x07     EVENT_COUNT     RO      0            events formed, wraps at 2^32
   0x08     BELOW_BASE      RO      0            events with energy below BASE, saturating
   0x09     LIST_DROPS      RO      0            events left out of the list, saturating
   0x0A     MBIST_RESULT    RO      0            8:0 failing macros (bit 0 calibration, bits 1 to 8 banks 0 to 7)
   0x0B     RAW_FLOOR       RW      0x00000000   13:0 floor on raw pulse heights, pairs below it skipped (section 4.3)
   0x10-17  DROP_COUNT0-7   RO      0            15:0 updates dropped by bank queue n, saturating
   =======  ==============  ======  ===========  ==========================================================

Register numbers that the map does not list read 0 and ignore writes.

CONTROL.DUMP, CLEAR, MBIST and SOFT_RESET are commands. Writing 1 starts the
command, and the bit reads 1 until it has finished (the same as DUMP_BUSY,
CLEAR_BUSY and MBIST_BUSY). Writing 0 to a command bit has no effect, and
writing 1 while it runs is ignored. ENABLE and LIST_ENABLE are plain bits.

IN_FRAME is 1 from the first to the last pair of a frame that is taken. A
write of BIN_CONFIG or LIST_ENABLE during a frame takes effect from one of its
events on, in raster order, and a write of RAW_FLOOR from one of its pairs on.

ERRORS bits are set by the events named in this document and cleared by
writing 1.

7. Histograms
=============

7.1 Binning
-----------

Each event is binned by its energy ``E`` with BASE and SHIFT.

.. code-block:: text

   E < BASE:   not binned, BELOW_BASE counts it
   otherwise:  bin = min((E - BASE) >> SHIFT, 31)

Each pixel has 32 counts of 16 bits, which saturate at 65535. The counts are
in eight banks. Pixel ``(x, y)`` is in bank ``x[3:1] ^ y[2:0]``, at word
``{y[4:0], x[4], x[0], bin[4:2]}``, lane ``bin[1:0]``. This layout is visible
only through the drop counters, since a bank queue serves one bank.

7.2 Throughput and drops
------------------------

Each bank takes one update every second cycle. Every bank has a queue of
QUEUE_DEPTH updates. An update that finds its queue full is dropped and
counted in that bank's DROP_COUNT. At most one event is formed per pair, and
the sustained rate of one update every two cycles with hits on random pixels
is met without drops.

7.3 Reads, clears and order
---------------------------

A histogram read over SPI returns one count. It is served within four cycles of
its request. The counts and the counters of a frame are complete 64 cycles
after its last pair, and FRAME_ERRORS 64 cycles after the pair that cuts the
frame or runs it long. An exact read starts after that. A count read while an
update of that pixel and bin is queued or in flight may or may not include that
update; the order is free.

CONTROL.CLEAR sets every count of every pixel to 0. The clear sweeps the 1,024
words of each bank, one word per bank every eight cycles, leaving the other
slots to the queue, so the sweep takes 8,192 cycles and drops no update at the
sustained rate. CLEAR_BUSY falls within 16 cycles of 8,192 cycles after the
request. An update that has read its word before the clear of that word is
counted before the clear. An update that reads the word after it is counted
after the clear. The counts of updates whose events form while the clear runs
are kept or cleared depending on where the sweep is, so a clear is normally
given between runs.

The memories power up with random contents. A clear must be run before the
first run.

8. Output stream
================

8.1 List records
----------------

When CONTROL.LIST_ENABLE is 1, each event leaves as one list record on
``out_data``, with ``out_valid`` high for one ``out_clk`` cycle. Records leave
in the order of their events, whether binned or below BASE. An event that
finds the list FIFO full is left out of the list only, and counted in
LIST_DROPS. Outside a dump, every record of a frame has left 64 cycles after
its last pair. The record format is below.

.. table:: List record

   =======  ========  ============================
   Bits     Field     Meaning
   =======  ========  ============================
   25:16    PIXEL     pixel index ``32 y + x``
   15:1     ENERGY    event energy, 1 to 32767
   0        SHARED    a neighbour was a hit
   =======  ========  ============================

8.2 Dumps
---------

CONTROL.DUMP streams every count on the output bus. The dump waits until the
list FIFO is empty, holds list records back while it runs (new events that
find the FIFO full are counted in LIST_DROPS), and opens with a header word.
The header's ENERGY field is 0, which no list record has, so the FPGA can
find it in the stream. After the header come 32,768 dump words, one for each
count, for pixels 0 to 1023 and, within each pixel, bins 0 to 31. Dump words
may have idle cycles between them. With no frames running, a dump ends within
33,000 cycles of its request.

.. table:: Dump words

   =======  ===============================================
   Word     Format
   =======  ===============================================
   header   ``{10'h3FF, 15'h0000, 1'b1}`` (0x3FF0001)
   count    ``{pixel[9:0], count[15:0]}``
   =======  ===============================================

A dump runs while frames go on. A count that changes while the dump runs may
be read before or after the change, in the same way as an SPI read.

9. Calibration
==============

Calibration entries are written and read over SPI space 1. A write is taken
into a pclk register and acknowledged at once. It is written into the
memory within one frame (5.12 us) while frames run, or in the next free cycle.
It is written in the lanes' own read of its word whenever that read comes
first, so that pair already uses the new value. CAL_PENDING is 1 until
then. A second calibration write that arrives while one is pending is refused
and sets ERRORS.CAL_REFUSED.

A calibration read returns the entry, including a pending write to it.

10. Memory self-test
====================

CONTROL.MBIST runs March C- on all nine memories through their BIST ports. The
memories are tested in four groups: the calibration memory with banks 0 and 1,
then banks 2 and 3, banks 4 and 5, and banks 6 and 7. The test takes about
41,000 cycles (0.41 ms). ``mbist_done`` rises when it ends, and ``mbist_fail``
with it if any memory failed. MBIST_RESULT names the failing memories.
``mbist_done`` and ``mbist_fail`` stay until the next MBIST command or chip
reset.

The self-test overwrites the histograms and the calibration memory. No frame,
dump or clear may run while it runs. Pairs are ignored, and a frame in progress
when it starts is dropped without being counted. The receiver waits for the
next ``pix_sof`` after the test. A calibration and a clear must follow it.

11. Ordering summary
====================

Where requests can meet on one address or resource, the outcome is as listed
below.

.. table:: Outcomes where requests meet

   =========================================  =========================================================================
   Requests                                   Outcome
   =========================================  =========================================================================
   calibration write against the lanes' read  written in the lanes' read of that word (write-through) or a free cycle; the lanes use it from then on
   two calibration writes                     the second is refused and sets ERRORS.CAL_REFUSED
   histogram read against an update           order free: with or without the update
   clear against an update in flight          the update is counted first
   clear against a queued update              the update is counted after the clear
   dump against an update                     order free, as a read
   dump against list records                  records wait; the dump starts when the list FIFO is empty
   transaction during a pending request       BUSY, ignored
   two updates of one word in flight          both counted (same-word forwarding)
   dump or histogram read against a clear     order free: the count before or after the clear of its word
   DUMP and CLEAR while the other runs        both run; the dump reads each word before or after its clear
   SOFT_RESET with DUMP or CLEAR written      the command is refused and sets ERRORS.REFUSED, or is ignored if it runs
   SPI access during MBIST                    calibration access waits until the test ends, apart from a read of an entry with a pending write, which returns that write at once; histogram counts read are not specified
   =========================================  =========================================================================
