.. ----------------------------------------------------------------------
.. units.rst
.. Keta-SFP unit boundaries and signals
.. ----------------------------------------------------------------------

==========================
Keta-SFP unit boundaries
==========================

1. Hierarchy
============

The chip is one flat layout level. Its RTL hierarchy is given below. Every kit
cell sits behind a wrapper. All pclk logic is rising-edge, with an
asynchronous active-low reset. Register enables are written as plain
``if (enable)`` conditions and become leaf clock gates (sg13g2_slgcp_1) at
synthesis. The only clock gates in the RTL are the ten group gates of
``clock_groups`` (section 9), each in a ``clock_gate`` wrapper.

.. code-block:: text

   keta_sfp                    pads, scan output muxes
     pad_in, pad_out, pad_supply
     keta_core                 all logic
       reset_ctrl              reset synchronizer, datapath reset, test bypass
         sync_2ff
       clock_mux               SPI clock: spi_sck, or pclk in test mode
       spi_slave               spi_sck domain shifter and command decode
       spi_sync                request and acknowledge toggles
         sync_2ff
       regs                    register file, request routing
       mbist_ctrl              March C-, two banks at a time
       clock_groups            group enables and group clock gates
         clock_gate x10
       pix_rx                  input capture, pair and frame counters, empty pairs
       cal_port                calibration memory access
         sram_cal
       cal_lane x2             offset, gain, threshold
       nbr_window              row buffers and 3x4 window
       clu_event               local maximum and 3x3 sum
       bin_map                 bin, bank, word and lane
       hist_array              eight queues and banks
         hist_queue x8
         hist_bank x8
           sram_bank
       out_stream              list FIFO, dump sequencer, output registers

Reset names used below: ``rst_n`` is the chip reset after its synchronizer
(pclk domain), ``dp_rst_n`` the datapath reset (chip reset or
CONTROL.SOFT_RESET). The datapath units use ``dp_rst_n``. ``regs``,
``mbist_ctrl``, ``cal_port``, ``clock_groups`` and the pclk side of
``spi_sync`` use ``rst_n``.

2. Pixel path signals
=====================

Pulses are one pclk cycle long. The signals that cross unit boundaries on the
pixel path are listed below.

.. table:: Front end to histogram and output

   =====================  =====  ===========  ============================================
   Signal                 Width  From -> to   Meaning
   =====================  =====  ===========  ============================================
   ``update_valid``       1      bin_map ->   binned event, one cycle
                                 hist_array
   ``update_bank``        3      bin_map      ``x[3:1] ^ y[2:0]``
   ``update_word``        10     bin_map      ``{y[4:0], x[4], x[0], bin[4:2]}``
   ``update_lane``        2      bin_map      ``bin[1:0]``
   ``event_valid``        1      bin_map ->   every event, for the list
                                 out_stream
   ``event_record``       26     bin_map      ``{pixel, energy, shared}``
   =====================  =====  ===========  ============================================

3. Control signals
==================

``regs`` holds the register file of the interface datasheet, section 6. It
drives the configuration to the units and reads their counters and flags.

.. table:: Configuration and status

   =======================  =====  ======================  ===========================================
   Signal                   Width  From -> to              Meaning
   =======================  =====  ======================  ===========================================
   ``enable``               1      regs -> pix_rx          CONTROL.ENABLE
   ``list_enable``          1      regs -> out_stream      CONTROL.LIST_ENABLE
   ``bin_base``             15     regs -> bin_map         BIN_CONFIG.BASE
   ``bin_shift``            4      regs -> bin_map         BIN_CONFIG.SHIFT
   ``raw_floor``            14     regs -> pix_rx          RAW_FLOOR
   ``soft_reset``           1      regs -> reset_ctrl      pulse, starts the 16-cycle datapath reset
   ``dp_reset_active``      1      reset_ctrl -> regs      datapath reset in progress
   ``dump_start``           1      regs -> out_stream      pulse
   ``dump_busy``            1      out_stream -> regs
   ``clear_start``          1      regs -> hist_array      pulse
   ``clear_busy``           1      hist_array -> regs
   ``mbist_start``          1      regs -> mbist_ctrl      pulse
   ``mbist_busy``           1      mbist_ctrl -> regs      also holds pix_rx idle
   ``mbist_done``           1      mbist_ctrl -> port
   ``mbist_fail``           1      mbist_ctrl -> port
   ``mbist_result``         9      mbist_ctrl -> regs      bit 0 calibration, bits 1 to 8 banks
   ``frame_count``          32     pix_rx -> regs
   ``short_frames``         16     pix_rx -> regs
   ``long_frames``          16     pix_rx -> regs
   ``in_frame``             1      pix_rx -> regs
   ``event_count``          32     bin_map -> regs
   ``below_base``           32     bin_map -> regs
   ``list_drops``           32     out_stream -> regs
   ``drop_count``           8x16   hist_array -> regs
   ``cal_pending``          1      cal_port -> regs
   =======================  =====  ======================  ===========================================

4. SPI request path
===================

``spi_slave`` decodes a transaction in the spi_sck domain and hands one
request to ``spi_sync``, which holds it and toggles ``request_toggle``. On
the pclk side ``spi_sync`` gives a one-cycle ``request_valid`` to ``regs``
with the held fields, and returns the acknowledge when ``regs`` answers with
``response_valid``. A write is answered at once. A read is answered when its
data is there.

.. table:: pclk-side request

   =====================  =====  =======================  ===================================
   Signal                 Width  From -> to               Meaning
   =====================  =====  =======================  ===================================
   ``request_valid``      1      spi_sync -> regs         pulse
   ``request_write``      1      spi_sync -> regs
   ``request_space``      2      spi_sync -> regs         0 registers, 1 calibration, 2 histogram
   ``request_address``    16     spi_sync -> regs
   ``request_data``       32     spi_sync -> regs
   ``response_valid``     1      regs -> spi_sync         pulse
   ``response_data``      32     regs -> spi_sync
   =====================  =====  =======================  ===================================

``regs`` forwards space 1 to ``cal_port`` and space 2 to ``hist_array``.

.. table:: Calibration and histogram access

   =====================  =====  =======================  ===================================
   Signal                 Width  From -> to               Meaning
   =====================  =====  =======================  ===================================
   ``cal_request``        1      regs -> cal_port         pulse
   ``cal_write``          1      regs -> cal_port
   ``cal_pixel``          10     regs -> cal_port
   ``cal_write_data``     32     regs -> cal_port
   ``cal_done``           1      cal_port -> regs         pulse; for a write, the cycle after
                                                          the request, or with ``cal_refused``
   ``cal_refused``        1      cal_port -> regs         with ``cal_done``: write refused
   ``cal_read_data``      32     cal_port -> regs         with ``cal_done`` for a read
   ``hist_request``       1      regs -> hist_array       pulse, a read of one count
   ``hist_pixel``         10     regs -> hist_array
   ``hist_bin``           5      regs -> hist_array
   ``hist_done``          1      hist_array -> regs       pulse, at most four cycles later
   ``hist_count``         16     hist_array -> regs       with ``hist_done``
   =====================  =====  =======================  ===================================

5. Calibration port and lanes
=============================

``cal_port`` owns ``u_cal`` (sram_cal). ``pix_rx`` gives it the pair index
one cycle ahead of the lanes, and it returns the 64-bit word ``{odd pixel
entry, even pixel entry}`` (bits 31:0 for the even pixel). For an empty pair
(both raw heights below RAW_FLOOR) ``pix_rx`` leaves ``lane_read`` low and
raises ``pair_empty`` with ``pair_valid``. The lanes then carry the pair
index and the empty flag down their valid chain, keep their data registers
and give the window energy 0 for both pixels. A pending SPI
write of pixel ``p`` is done as a write-through in the lanes' read of word
``p >> 1`` with the byte mask selecting that pixel's half, or in any cycle
without a lane read.

6. Dump read port
=================

``out_stream`` reads the histograms for a dump through ``hist_array``. One
request reads one 64-bit word of four counts.

.. table:: Dump read port

   =====================  =====  =========================  ==========================================
   Signal                 Width  From -> to                 Meaning
   =====================  =====  =========================  ==========================================
   ``dump_request``       1      out_stream -> hist_array   pulse
   ``dump_pixel``         10     out_stream -> hist_array
   ``dump_group``         3      out_stream -> hist_array   ``bin[4:2]`` of the word
   ``dump_done``          1      hist_array -> out_stream   pulse, at most four cycles later
   ``dump_data``          64     hist_array -> out_stream   lane n in bits ``16n+15:16n``
   =====================  =====  =========================  ==========================================

``out_stream`` keeps at most two dump requests outstanding.

7. Memory self-test port
========================

``mbist_ctrl`` drives the BIST pins of every macro through the wrapper that
owns it. Address, data and the read and write strobes are shared. Each macro
has its own BIST enable and memory enable. The owning unit compares the
registered read data with the expected solid pattern and keeps a sticky fail
flag.

.. table:: Self-test signals (macro 0 is the calibration memory, 1 to 8 the banks)

   ======================  =====  ====================================================
   Signal                  Width  Meaning
   ======================  =====  ====================================================
   ``bist_enable``         9      drives A_BIST_EN of each macro
   ``bist_memory_enable``  9      drives A_BIST_MEN of each macro
   ``bist_write``          1      A_BIST_WEN
   ``bist_read``           1      A_BIST_REN
   ``bist_address``        10     A_BIST_ADDR (bit 9 unused on u_cal)
   ``bist_data``           1      A_BIST_DIN is 64 copies of it; A_BIST_BM is all ones
   ``bist_check``          9      compare registered read data this cycle
   ``bist_expect``         1      expected solid value of the word
   ``bist_clear``          1      clear the sticky fail flags
   ``bist_fail``           9      sticky fail flag of each macro
   ======================  =====  ====================================================

``bist_check[n]`` is high in the cycle after the read data of macro ``n`` has
been registered, that is two cycles after the cycle in which ``bist_read``
and ``bist_memory_enable[n]`` were high. ``mbist_ctrl`` keeps A_MEN and
A_BIST_MEN low for one cycle before and after any change of A_BIST_EN. While
``mbist_busy`` is high the units leave A_MEN low.

8. Scan ports
=============

``keta_core`` has ``scan_in[7:0]`` (the core side of ``pix_a[7:0]``) and
``scan_out[7:0]``, tied low in the RTL. The layout flow stitches chain ``k``
from ``scan_in[k]`` to ``scan_out[k]``. In ``keta_sfp`` the pad of
``out_data[k]`` takes ``scan_out[k]`` when ``test_mode`` is high.

9. Clock groups
===============

``clock_groups`` holds the group enable registers and the ten group gates. It
takes ``pclk`` and gives ``front_clock``, ``bank_clock[7:0]`` and
``output_clock``. The clock input of each unit is listed below. A unit with
two clock inputs keeps the registers named in the table on ``pclk``.

.. table:: Clock inputs

   ==================  ====================================  ==========================================
   Unit                Clock inputs                          On ``pclk``
   ==================  ====================================  ==========================================
   ``reset_ctrl``      ``pclk``                              all
   ``spi_sync``        ``spi_clock``, ``pclk``               pclk side
   ``regs``            ``pclk``                              all
   ``mbist_ctrl``      ``pclk``                              all
   ``clock_groups``    ``pclk``                              enable registers
   ``pix_rx``          ``pclk``, ``front_clock``             input register
   ``cal_port``        ``clock`` = ``front_clock``           none (``sram_cal`` on the same clock)
   ``cal_lane`` x2     ``clock`` = ``front_clock``           none
   ``nbr_window``      ``clock`` = ``front_clock``           none
   ``clu_event``       ``clock`` = ``front_clock``           none
   ``bin_map``         ``clock`` = ``front_clock``           none
   ``hist_array``      ``pclk``, ``bank_clock[7:0]``         SPI and dump read slots, clear pacing
   ``hist_queue`` k    ``clock`` = ``bank_clock[k]``         none
   ``hist_bank`` k     ``clock`` = ``bank_clock[k]``         none (``sram_bank`` on the same clock)
   ``out_stream``      ``clock`` = ``output_clock``          none
   ==================  ====================================  ==========================================

Every unit on a group clock has a ``clock_due`` output, high in each cycle in
which one of its registers changes at the next edge or its macro is
accessed. The signals that feed the enables are listed below. Each is
registered in ``clock_groups``, so a term seen in cycle t opens the group's
gate for the edge that ends cycle t + 1.

.. table:: Enable inputs of clock_groups

   =======================  =====  ==============================  ============================================
   Signal                   Width  From                            Meaning
   =======================  =====  ==============================  ============================================
   ``front_due``            7      pix_rx, cal_port, both lanes,   ``clock_due`` of each front unit
                                   nbr_window, clu_event, bin_map
   ``pix_valid``            1      pin                             pair in the input register next cycle
   ``cal_request_next``     1      regs                            ``cal_request`` next cycle
   ``bank_due``             8      hist_array                      ``clock_due`` of hist_queue k or hist_bank k
   ``slot_pending``         8      hist_array                      SPI or dump read offered to or held for bank k
   ``event_found``          1      clu_event                       event, with ``event_pixel`` giving its bank
   ``hist_request_next``    1      regs                            ``hist_request`` next cycle, bank from
                                                                   ``hist_pixel``
   ``dump_request_next``    1      out_stream                      ``dump_request`` next cycle, bank from
                                                                   ``dump_pixel``
   ``clear_start_next``     1      regs                            ``clear_start`` next cycle
   ``output_due``           1      out_stream                      ``clock_due`` of out_stream
   ``list_enable``          1      regs                            list mode, with ``request_valid`` for a
                                                                   CONTROL write in the same cycle
   ``dump_start_next``      1      regs                            ``dump_start`` next cycle
   ``mbist_start``          1      regs                            wakes every group for the fail-flag clear
   ``bist_enable``          9      mbist_ctrl                      macro n under test
   =======================  =====  ==============================  ============================================
