.. ----------------------------------------------------------------------
.. physical.rst
.. Keta-SFP physical design datasheet
.. ----------------------------------------------------------------------

====================================
Keta-SFP physical design datasheet
====================================

1. Stages and databases
=======================

Keta-SFP is laid out as one flat level, ``keta_sfp``, in IHP SG13G2. The die
is 3,240 um square with a ring of 88 pads, and its core holds nine SRAM macros
and about 30,000 placed standard cells clocked by ``pclk`` at 100 MHz.

Synthesis runs in OpenROAD-flow-scripts with the project's own Yosys script.
Every later stage is a project script that the Makefile runs in OpenROAD. It
reads the database of the stage before it and writes its own into
``build/keta_sfp``, with reports in ``build/keta_sfp/reports`` and logs in
``build/keta_sfp/logs``. A stage is rebuilt only when the checksum of its
inputs changes, so a kept build folder is reused after a fresh checkout. The
stages are listed below in flow order.

.. table:: Stages

   =========================  =============  ==================================================================  ===========================================
   Stage                      Make target    Script                                                              Database written
   =========================  =============  ==================================================================  ===========================================
   Synthesis                  ``synth``      ``flow/synth/synth.tcl``                                            ``1_synth.odb``, ``1_synth.v``
   Pad ring, die and core     ``floorplan``  ``flow/scripts/2_1_floorplan.tcl``                                  ``2_1_floorplan.odb``
   Macro placement            ``floorplan``  ``flow/scripts/2_2_macro_place.tcl``                                ``2_2_macro_place.odb``
   Scan replacement           ``floorplan``  ``flow/scripts/2_3_scan_replace.tcl``                               ``2_3_scan_replace.odb``
   Power grid                 ``floorplan``  ``flow/scripts/2_4_power_grid.tcl``                                 ``2_floorplan.odb``
   Placement and scan chains  ``place``      ``flow/scripts/3_place.tcl``, ``scan_stitch.tcl``                   ``3_place.odb``, ``3_place.def``
   Clock tree and repair      ``cts``        ``flow/scripts/4_cts.tcl``, ``cts_leaves.tcl``, ``cts_trunk.tcl``   ``4_1_tree.odb``, ``4_cts.odb``
   Routing                    ``route``      ``flow/scripts/5_route.tcl``                                        ``5_route.odb``
   Clock region balance       ``skew``       ``flow/scripts/5_0_skew.tcl``                                       ``5_0_skew.odb``
   ECO, first session         ``eco``        ``flow/scripts/5_1_eco.tcl``                                        ``5_1_eco_1.odb``
   ECO, second session        ``eco``        ``flow/scripts/5_1_eco.tcl``                                        ``5_1_eco.odb``
   Finishing                  ``finish``     ``flow/scripts/6_finish.tcl``, ``seal_fill.py``, ``activ_fill.py``  ``6_final.odb``, ``.def``, ``.v``, ``.gds``
   Hand-off views             ``handoff``    ``flow/scripts/7_handoff.tcl``                                      none (the script is not in the repository)
   =========================  =============  ==================================================================  ===========================================

The four floorplan steps run in one session from
``flow/scripts/2_floorplan.tcl``, and each can also be run alone on the
database before it. The clock tree stage and the routing stage load the slow
and fast views ahead of the database, so each needs a session of its own.

Synthesis is flat, with the slang front end and ABC's area script at a 10 ns
target. Yosys maps every register enable to an sg13g2_slgcp_1 clock gate and
wires each gate's test enable (SCE) to the core's ``scan_en`` net. Registers
keep their RTL names for the equivalence and scan reports. Every pad cell
carries a keep attribute, so that the pad ring finds all 88, and the pad cells
are barred from mapping, because ABC would otherwise take input pads for
buffers. The buffers that ABC leaves are removed at the start of the floorplan
stage, and repair puts back the ones that timing needs.

The stages read the kit's technology, standard-cell, I/O, 70 um bond-pad and
SRAM LEF. Synthesis, floorplan and placement time at slow_1p08V_125C, and the
clock tree, routing and ECO stages add fast_1p32V_m40C. The SRAM fast views
are named for -55 C and stand in for the fast corner. The kit's SRAM views
give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is 1 pF,
which stops repair_design (RSZ-0169). The Makefile therefore writes run-time
copies into the build folder with 0.064 pF, and every stage reads those.

2. Floorplan
============

2.1 Die and core
----------------

The pad script derives the die from the longest pad row. A row holds its pads
at 80 um and 5 um of I/O filler on each side of every supply pad. The east row
is the longest, with 32 pads and four supply pads that each stand between
signal pads, so it needs 2,600 um. Each end of a row adds a corner cell of 180
um and 140 um for the 70 um bond pad and the 70 um seal-ring offset. The die
is therefore 2,600 um + 2 x 180 um + 2 x 140 um, which is 3,240 um square, and
the pad ring's inner edge lies 320 um inside the die edge.

The core is sized for 52% utilization from the synthesized cell area, the area
that scan replacement will add and the macro area. The bank stack sets a floor
under it. The stack's height is four bank rows of 336.46 um, two channels of
200 um, four halos of 20 um and a north band of 520 um, which comes to
2,345.84 um. Its width is two banks of 784.48 um, two halos, the 60 um east
strip and a west band as deep as the north band. The larger of the area figure
and the floor is rounded to whole sites of 0.48 um and rows of 3.78 um, and
the core is centred in the die on the same grid, which also keeps the rows on
the 0.42 um track grid. For the frozen netlist the floor is the larger. The
core is then 2,345.76 um wide and 2,347.38 um tall, with its origin at x =
447.36 um and y = 446.04 um, and it leaves 126 um to 127 um between the core
and the pad ring on every side.

2.2 Pad ring
------------

The pad order of each side is listed below. West and east run from bottom to
top, north and south from west to east. Each group spreads its pads evenly
over its share of the row. Core supply pads stay off the row ends, where a
straight link from the pad would pass beside the core ring rather than meet
it.

.. list-table:: Pad order
   :header-rows: 1
   :widths: 8 14 78

   * - Side
     - Share of the row
     - Pads in order
   * - West
     - lower half
     - IOVSS, VSS, VDD, ``pix_valid``, ``pix_sof``, IOVDD, VDD, VSS
   * - West
     - upper half
     - ``pclk``, ``pix_a[0]`` to ``pix_a[13]``
   * - North
     - western half
     - ``pix_b[0]`` to ``pix_b[13]``
   * - North
     - eastern half
     - IOVDD, VDD, VSS, IOVSS
   * - East
     - whole row
     - ``out_data[0]`` to ``out_data[7]``, IOVDD, ``out_data[8]`` to
       ``out_data[12]``, VDD, ``out_valid``, ``out_clk``, VSS,
       ``out_data[13]`` to ``out_data[17]``, IOVSS, ``out_data[18]`` to
       ``out_data[25]``
   * - South
     - whole row
     - IOVSS, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD,
       VSS, ``rst_n``, ``test_mode``, ``scan_en``, VSS, VDD,
       ``mbist_done``, ``mbist_fail``, IOVDD

The pad counts by side follow. Six VDD and six VSS core pads are spread over
all four sides, two of each on the west and south sides.

.. table:: Pads by side

   =====  ======  ===  ===  =====  =====  =====
   Side   Signal  VDD  VSS  IOVDD  IOVSS  Total
   =====  ======  ===  ===  =====  =====  =====
   West   17      2    2    1      1      23
   North  14      1    1    1      1      18
   East   28      1    1    1      1      32
   South  9       2    2    1      1      15
   All    68      6    6    4      4      88
   =====  ======  ===  ===  =====  =====  =====

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. The supply pads are
sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss, and
the corners sg13g2_Corner. Signal pads are found through the port on their pad
pin, and a supply pad whose name ends in a side letter and a number
(``u_pad_vdd_w0``) goes to that side. The script stops if a port has no pad or
a pad has no place in the plan. The full port list is in the interface
datasheet, section 2.

Every gap in the rows is filled with I/O fillers from sg13g2_Filler10000 down
to sg13g2_Filler200. The kit's supply pads break its rules where they abut
another pad, so each keeps at least 5 um of filler on both sides. The pad
supply pins are connected to VDD, VSS, IOVDD and IOVSS before abutment joins
the ring, so that the ring's rails carry those names. A bondpad_70x70 is
placed on the outer edge of every pad cell. The bond pad brings its port up on
TopMetal2, and each signal port is moved to the bond pad's Metal5, since
signals stay at or below Metal5. Supply ports stay on TopMetal2.

2.3 Macro placement
-------------------

The eight banks stand in two columns and four rows in the south-east of the
core, and the calibration macro sits on the north band. The slots are listed
below. Rows are numbered from the south, and the channel is the one that the
macro's pins face.

.. table:: Macro slots

   =========  ================================  ======  ==========  ===========  =========  =======
   Macro      Master                            Column  Row         Orientation  Pins face  Channel
   =========  ================================  ======  ==========  ===========  =========  =======
   bank 4     RM_IHPSG13_1P_1024x64_c2_bm_bist  west    0           MX           north      lower
   bank 6     RM_IHPSG13_1P_1024x64_c2_bm_bist  east    0           MX           north      lower
   bank 5     RM_IHPSG13_1P_1024x64_c2_bm_bist  west    1           R0           south      lower
   bank 7     RM_IHPSG13_1P_1024x64_c2_bm_bist  east    1           R0           south      lower
   bank 0     RM_IHPSG13_1P_1024x64_c2_bm_bist  west    2           MX           north      upper
   bank 2     RM_IHPSG13_1P_1024x64_c2_bm_bist  east    2           MX           north      upper
   bank 1     RM_IHPSG13_1P_1024x64_c2_bm_bist  west    3           R0           south      upper
   bank 3     RM_IHPSG13_1P_1024x64_c2_bm_bist  east    3           R0           south      upper
   ``u_cal``  RM_IHPSG13_1P_512x64_c2_bm_bist   west    north band  R0           south      lanes
   =========  ================================  ======  ==========  ===========  =========  =======

Bit 2 of the bank number picks the channel, bit 1 the column and bit 0 the
side of the channel. The event bus from ``bin_map`` therefore splits once at
the north-west mouth of the stack, and the upper channel, the nearer one to
``bin_map``, takes banks 0 to 3. Each MBIST pair (banks 0 and 1, 2 and 3, and
so on) faces itself across one channel.

The east column's east edge lies 60 um inside the core's east edge, which
keeps a strip clear of macros for the output registers. The west column stands
two halos (40 um) west of it. Both are snapped down to the site grid from the
core origin. Row 0 starts one halo above the core's south edge, row 1 one
channel of 200 um above row 0, row 2 two halos above row 1 and row 3 one
channel above row 2, each rounded up to the row grid. ``u_cal`` sits in the
west column with its top one halo below the core's top edge. The script stops
if the north band is shorter than ``u_cal`` with two halos and 100 um of rows
for the lanes. All nine macros are locked once placed.

2.4 Rows, halos and blockages
-----------------------------

Rows use the kit's CoreSite of 0.48 um by 3.78 um and are cut around every
macro with a halo of 20 um on all sides. The kit's standard-cell library has
no tap or end-cap cell, and the flow places none. Routing tracks on Metal1 to
Metal5 are made at 0.48 um in x and 0.42 um in y from the die origin, because
the kit's own pitches miss the cell grid. TopMetal1 has tracks at 2.28 um from
1.46 um and TopMetal2 at 4.0 um from 2.0 um.

The macros obstruct Metal1 to Metal3 whole but leave slivers of Metal4 between
their supply pins. A Metal4 obstruction over each macro outline, which excepts
the supply nets, keeps signal routes off the macros while the grid still lands
on their pins. No other routing or placement blockage is made. The fence that
holds the output registers at the east edge is described in section 7.1.

3. Power grid
=============

3.1 Core grid
-------------

The grid is built by pdngen in one voltage domain with VDD and VSS. The
standard cells' VDD and VSS, the SRAMs' VDD! and VDDARRAY! (to VDD) and VSS!
(to VSS), and the pad cells' supply pins are joined to the chip's nets by
global connections. The parts of the grid are listed below.

.. table:: Grid

   ============  ================================================  =======  =======================================  =====================
   Part          Layer                                             Width    Pitch and spacing                        Offset
   ============  ================================================  =======  =======================================  =====================
   Core ring     TopMetal1 (west, east), TopMetal2 (north, south)  10.0 um  5.0 um between VDD and VSS               10.0 um from the core
   Rails         Metal1, along the rows                            0.44 um  every row, extended to the ring
   Straps        TopMetal1, vertical                               6.0 um   100 um pitch, 44 um between VDD and VSS  25 um
   Straps        TopMetal2, horizontal                             4.0 um   100 um pitch, 46 um between VDD and VSS  25 um
   SRAM stripes  Metal5, horizontal, over each macro               2.0 um   30 um pitch, 13 um between VDD and VSS   8 um
   ============  ================================================  =======  =======================================  =====================

The rails connect to the TopMetal1 straps through via stacks, and TopMetal1
connects to TopMetal2. TopMetal2 lines wider than 5 um need 5 um to a parallel
neighbour over 50 um of run (TM2.bR). The rings are 10 um wide and keep
exactly that spacing, and the TopMetal2 straps stay at 4 um so that they never
bring the rule in. The script measures this rule on the finished grid and
stops on any violation, and ``check_power_grid`` traces VDD and VSS from the
grid itself.

3.2 Macro grids
---------------

The SRAMs bring their supplies up only on Metal4, as vertical pins over the
whole array, and the core grid does not reach them. A macro grid over each of
the nine SRAMs crosses those pins with the horizontal Metal5 stripes of the
table above, connects Metal4 to Metal5 and Metal5 to the TopMetal1 straps.

3.3 Pad connections
-------------------

The core supply pads' supply pins stop short of the pad's inner edge, so
pdngen finds no pin to join. The script draws a 30 um wide link from every VDD
pad's TopMetal2 pin and every VSS pad's TopMetal1 rail straight to the pad's
own ring. Where that ring is the inner one and on the link's layer, the link
changes to the other TopMetal layer 5 um before the outer ring and overlaps
itself there by 10 um. The link starts at the middle of the pad pin and moves
outward along it until it meets its ring over its whole width and clears the
other net by 5 um. A second pdngen pass adds the vias where the links meet the
rings. IOVDD and IOVSS run only in the pad ring, joined by abutment. The
supply ports stay on the bond pads' TopMetal2.

The supply pads and bond pads hold their own TopVia2 arrays. The second
pdngen pass takes their supply pins into its grid and would lay a second array
over those cuts, which breaks TV2.a and TV2.b. The script therefore removes
every supply via that lies over a pad-ring cell after that pass, and stops if
one remains. The links join the pads through the pads' pin metal alone.

In run 10, sign-off's grid check passed and its static IR drop at the power of
the workload window was 0.33% on VDD and 0.36% on VSS, against the
specification's 1.6% at full-load power. Run 12 showed no TM2.bR violation in
the project's own check on the GDS.

4. Scan
=======

4.1 Scan flops
--------------

Every flop is replaced by its scan twin in the floorplan stage, ahead of the
power grid, because scan replacement crashes on this kit once the grid exists.
The step stops if any flop is left without scan. Every scan flop's SCE is
connected to the core-side net of the ``scan_en`` pad. The clock gates' test
enables follow ``scan_en`` from synthesis on, so every gate is open while the
chains shift and keeps its function in the capture cycle.

The RTL ties the scan outputs low, and the step removes those ties before any
timing is run. The timer keeps a pin that was once tied as a constant after it
is reconnected, and the chain ends would otherwise stay untimed.

4.2 Chains
----------

Eight chains are stitched after global placement, by location, with
flow/scripts/scan_stitch.tcl. Their ports are listed below.

.. table:: Scan ports

   ===========================  ==============================================================================
   Port                         Use in test mode
   ===========================  ==============================================================================
   ``test_mode``                held high, selects the scan outputs at the pads and ``pclk`` for the SPI flops
   ``scan_en``                  shift enable, drives every scan flop's SCE and every clock gate's test enable
   ``pix_a[k]``, k = 0 to 7     scan input of chain k, taken from the pad's core-side net
   ``out_data[k]``, k = 0 to 7  scan output of chain k, through the A1 input of the pad's output mux
   ``rst_n``                    drives every asynchronous reset directly, held while the chains shift
   ===========================  ==============================================================================

A synchronizer's first stage must never end a chain, so it is kept directly
ahead of its second stage, whose D input it already drives, and the pair moves
as one unit. The units are sorted from south to north and cut into eight bands
of equal flop count, and chain k takes band k. Inside a band the units run
west to east in columns of 50 um, up one column and down the next. The chains
and their order are written to ``build/keta_sfp/reports/scan_chains.rpt``.

No lockup latch is inserted. In test mode every flop is clocked by ``pclk`` on
its rising edge, the SPI flops through the clock mux, so the chains need none
on paper. The branch behind the clock mux is not balanced to the rest of the
tree, which section 6.6 describes.

In run 12 the eight chains held 700 or 701 flops each, 5,603 in all, and the
project's shift simulation passed every chain at 40 ns.

5. Constraints
==============

5.1 Modes
---------

One SDC serves every mode. Sign-off sets ``SIGNOFF_MODE`` to ``func``,
``shift`` or ``mbist``. Without it the file gives the flow's repair mode,
``flow``, which has the functional clocks and leaves ``test_mode`` and
``scan_en`` free, so that shift paths get hold repair. The modes are listed
below.

.. table:: Modes

   =========  ====================================  =====  ===========  =============  ===========  ===========
   Mode       Used by                               pclk   sck          ``test_mode``  ``scan_en``  BIST enable
   =========  ====================================  =====  ===========  =============  ===========  ===========
   ``func``   sign-off, ECO timing                  10 ns  50 ns        0              0            0
   ``mbist``  sign-off, ECO timing                  10 ns  50 ns        0              0            1
   ``shift``  sign-off, ECO timing                  40 ns  not created  1              free         free
   ``flow``   placement, tree, routing, ECO repair  10 ns  50 ns        free           free         free
   =========  ====================================  =====  ===========  =============  ===========  ===========

``make check_sdc`` reads all four modes on the synthesized netlist and fails
on any warning or error of the timer, so a pattern that matches nothing stops
it.

5.2 Clocks
----------

The clocks are listed below. ``out_clk`` is a generated clock on its output
port, divided by one from ``pclk``. In shift mode it is timed as an output of
``pclk`` like the scan outputs beside it, and ``sck`` is not created, because
the SPI flops take ``pclk`` through the clock mux.

.. table:: Clocks

   ===========  ===============================  =====================  =================  ================
   Clock        Source                           Period                 Setup uncertainty  Hold uncertainty
   ===========  ===============================  =====================  =================  ================
   ``pclk``     port ``pclk``                    10 ns, 40 ns in shift  0.30 ns            0.05 ns
   ``out_clk``  port ``out_clk``, from ``pclk``  10 ns, not in shift    0.30 ns            0.05 ns
   ``sck``      port ``spi_sck``                 50 ns, not in shift    1.50 ns            0.05 ns
   ===========  ===============================  =====================  =================  ================

Clocks are ideal until the tree is built. The flow then sets
``clock_tree_built`` and reads the SDC again, and every clock is propagated
from there on. Before the tree, ``out_clk`` gets a latency of 4.5 ns, which
stands in for its own output pad into 10 pF at the slow corner, since an ideal
``out_clk`` would leave out the pad that every data path carries. Cell and net
delays are derated by 5%, early by 0.95 and late by 1.05.

5.3 Port budgets
----------------

Every input is driven by an sg13g2_buf_4, and every output carries 10 pF. Port
delays are given against the clock at its pin. The budgets are listed below.

.. table:: Port budgets

   ================================================  ===============================  =========================================  ==============================
   Ports                                             Clock                            Delay, func and mbist                      Delay, shift
   ================================================  ===============================  =========================================  ==============================
   ``pix_valid``, ``pix_sof``, ``pix_a``, ``pix_b``  ``pclk``                         input 4.5 ns max, 1.0 ns min               input 10.0 ns max, 1.0 ns min
   ``out_valid``, ``out_data``                       ``out_clk`` (``pclk`` in shift)  output 5.0 ns max, 0.0 ns min              output 10.0 ns max, 0.0 ns min
   ``out_clk``                                       ``pclk``, shift only             generated clock                            output 10.0 ns max, 0.0 ns min
   ``spi_cs_n``, ``spi_mosi``                        ``sck`` (``pclk`` in shift)      input 20.0 ns max, 0.0 ns min              input 10.0 ns max, 1.0 ns min
   ``spi_miso``                                      ``sck`` (``pclk`` in shift)      output 20.0 ns max, 0.0 ns min             output 10.0 ns max, 0.0 ns min
   ``spi_sck``                                       ``pclk``, shift only             clock                                      input 10.0 ns max, 1.0 ns min
   ``test_mode``, ``scan_en``, ``rst_n``             ``pclk``                         input 4.5 ns max, 1.0 ns min               input 10.0 ns max, 1.0 ns min
   ``mbist_done``, ``mbist_fail``                    ``pclk``                         output 5.0 ns max, 0.0 ns min, two cycles  output 10.0 ns max, 0.0 ns min
   ================================================  ===============================  =========================================  ==============================

The output pads' Liberty limits of 2.1 pF and 1.2 ns lie below the 10 pF board
load, although their tables reach 30 pF. The SDC sets a maximum capacitance of
10 pF and a maximum transition of 4.0 ns on every output, and the sign-off
configuration lists the pads' outside pins, so that these board limits bind
them.

5.4 Exceptions
--------------

Every exception in the SDC carries a comment beside it, and so does every
exception in ``constraints/reset_arcs.tcl``, which the flow's stages and the
reset path check read after the SDC and sign-off does not read, since it
does not time the clear arcs. They are listed below with their reason and
with where the assumption behind each is checked. The rows that name the
clear arcs are those of ``reset_arcs.tcl``.

.. list-table:: Exceptions
   :header-rows: 1
   :widths: 26 12 32 30

   * - Exception
     - Modes
     - Reason
     - Where it is checked
   * - Case analysis with ``test_mode`` 0, ``scan_en`` 0 and A_BIST_EN 0
     - ``func``
     - Defines the functional mode.
     - Sign-off times each mode with its own case analysis.
   * - Case analysis with ``test_mode`` 0, ``scan_en`` 0 and A_BIST_EN 1
     - ``mbist``
     - Defines the self-test mode, in which the macros run from their BIST
       ports.
     - As above.
   * - Case analysis with ``test_mode`` 1
     - ``shift``
     - Puts every flop on ``pclk``. ``scan_en`` stays free, so that shift
       and capture paths are both timed.
     - As above.
   * - Test clock arc A1 to X of the SPI clock mux disabled
     - ``func``, ``mbist``
     - The constraint check sees ``pclk`` on the SPI flops through the mux
       in spite of the case analysis.
     - ``test_mode`` is 0 by case analysis in both modes.
   * - Multicycle 2 for setup (1 for hold) to ``mbist_done`` and
       ``mbist_fail``
     - ``func``, ``mbist``, ``flow``
     - The outputs are levels held from the end of a self-test until the
       next command. One cycle cannot hold the tree and 4.5 ns of output pad
       into 10 pF.
     - An assertion in ``mbist_ctrl`` states that a status output never
       changes on two consecutive cycles. It runs in every testbench
       simulation, and ``tests/mbist_formal`` proves it with all inputs of
       ``mbist_ctrl`` free (run 30, after the release). Both ports come
       straight from its registers through output pads.
   * - Maximum delay of one ``pclk`` period from ``rst_n``, with clock
       latency ignored, and no hold check
     - all
     - ``rst_n`` is asynchronous to both clocks. The bound keeps the reset
       network to one period of wire and buffering, and the reset
       synchronizer and the stopped ``sck`` absorb any hold skew.
     - Sign-off's crossing check, from the crossings listed in the sign-off
       configuration, which passed in run 10. The release into the ``sck``
       domain without a synchronizer is asserted in ``spi_sync``
       (``spi_cs_n`` high whenever that reset is released, outside test
       mode).
   * - Maximum delay of 10 ns between ``pclk`` and ``sck`` in both
       directions, with clock latency ignored, and no hold check
     - ``func``, ``mbist``, ``flow``
     - The request and acknowledge toggles pass two-flop synchronizers, and
       the held words stay stable until acknowledged. The bound lets a held
       word settle before the synchronized toggle samples it.
     - Sign-off's crossing check, with the toggles listed as synchronized
       and the held words as qualified crossings in the sign-off
       configuration. The check passed in run 10.
   * - False path from ``test_mode`` to ``out_data``
     - ``flow``
     - ``test_mode`` is static, so its select of the scan outputs never
       switches while ``out_clk`` samples them.
     - Repair mode only. Shift mode times these pads against ``pclk``.
   * - False path from ``pclk`` to ``spi_miso``, and from ``spi_cs_n`` and
       ``spi_mosi`` to ``pclk``
     - ``flow``
     - These paths run through the clock mux and occur only in test mode.
     - Repair mode only. Shift mode times these ports against ``pclk``.
   * - Multicycle 4 for setup (3 for hold) from ``scan_en`` and
       ``test_mode``
     - ``flow``
     - ``scan_en`` changes only with the 40 ns shift clock.
     - Repair mode only. Shift mode times these paths at 40 ns.
   * - False setup path from the chip reset's ``data_out``, and from
       ``settled``, which clears the output registers an edge later, through
       the clear arcs
     - ``func``, ``mbist``, ``flow``
     - The chip reset clears every register of both domains, so what its
       clears change is taken only by registers held in reset. The status
       outputs are levels read at rest.
     - Hold stays timed. That every register is cleared by the chip reset
       follows from the RTL, and ``tests/reset_x`` shows every control
       output known after it.
   * - False setup path through the clear arcs to the macro inputs, the
       read issue flags and the output registers
     - ``func``, ``mbist``, ``flow``
     - ``access_allow`` and ``bist_allow`` hold the macro enables low, and
       the registers load nothing, while the clears ripple.
     - An assertion in ``reset_ctrl`` checks in every cycle that both are
       low while a reset is asserted. ``tests/reset_formal`` proves that the
       registers and macro enables take nothing from the cleared logic then.
   * - False setup path from ``dp_reset_active`` through the clear arcs to
       the SPI read data
     - ``func``, ``mbist``, ``flow``
     - While ``dp_reset_active`` is high, ``regs`` answers with the values
       that the reset leaves.
     - ``tests/reset_formal`` proves the answer independent of the
       datapath's outputs then.
   * - False setup path from ``dp_reset_active`` through the clear arcs to
       the registers and clock gates that the datapath reset holds
     - ``func``, ``mbist``, ``flow``
     - Those registers are held in reset while the clears ripple.
       ``constraints/reset_arcs.tcl`` finds them by a walk from
       ``dp_reset_active`` to the clear pins, and the gates whose registers
       are all among them.
     - The script stops with an error if it finds fewer than 1,000
       registers. It runs in every stage and in the reset path check.
   * - False setup path from ``rst_n``, and from ``spi_cs_n`` to
       ``spi_miso``, through the clear arcs
     - ``func``, ``mbist``, ``flow``
     - ``rst_n`` changes only while ``spi_sck`` stands still, and the master
       samples ``spi_miso`` only while ``spi_cs_n`` is low.
     - Assertions in ``spi_sync`` on every ``rst_n`` release and every
       ``spi_sck`` edge, in every testbench simulation.
   * - False setup path through the clear arcs to scan data inputs, and in
       the repair mode from ``test_mode`` and from ``dp_reset_active`` to
       ``out_data``
     - ``func``, ``mbist``, ``flow``
     - ``scan_en`` is low in operation, and the scan outputs reach the bus
       and the resets follow ``test_mode`` only in test mode.
     - Case analysis in ``func`` and ``mbist``. Shift mode times these
       paths at 40 ns.

Sign-off never reads the repair mode, so the exceptions of that mode bind no
result. The sign-off configuration also lists ``scan_en`` and ``test_mode`` as
controls inserted at layout, because the chains and the scan output muxes are
added after synthesis and carry no function while both are low.

The flow adds two exceptions of its own in its sessions, outside the SDC. With
the slow and fast views loaded in one session, the latency of ``out_clk``
mixes the corners, so the output bus shows fast data against a slow
``out_clk`` and a hold miss that no corner has. The clock tree stage therefore
sets a false hold path to ``out_valid`` and ``out_data`` before its hold
repair, and the routing stage sets a false path to the same ports before its
repair at global route and leaves the output hold delay cells of section 6.5
untouched. The bus is judged one corner at a time by the ECO's timing sessions
and by sign-off.

6. Clock tree
=============

6.1 Plan
--------

The tree is built by the project's own scripts rather than by the tree builder
over the whole core, whose own topology missed both clock targets in run 6
(section 6.7). ``pclk`` runs from its west pad on a buffered trunk to a root
in the middle of the upper bank channel. At the root each clock group of the
RTL (front, bank0 to bank7 and output) has its group gate, sg13g2_slgcp_1,
followed by a driver buffer, and the always group has two matching buffers in
their place. Each group's sinks form one branch, split into regions of at
most 64 sinks, each ending in leaf buffers. Clock gate copies and clock taps
form the sinks of the leaves. The cells are listed below.

.. table:: Clock tree cells

   =================================  ===============================================================  ====================================================
   Role                               Cell                                                             Setting
   =================================  ===============================================================  ====================================================
   Trunk, root splitters              sg13g2_buf_16                                                    one stage every 700 um (CTS_STAGE_DISTANCE)
   Group gates                        sg13g2_slgcp_1                                                   from the RTL, at the root, test_mode opens them
   Branch drivers, hubs and legs      sg13g2_buf_4, sg13g2_buf_8, sg13g2_buf_16                        sized to the estimated load of each buffer
   Leaf buffers                       sg13g2_buf_8                                                     at most 8 sinks
   Clock gate copies                  sg13g2_slgcp_1                                                   at most 8 sinks and 22 fF
   Taps for ungated flops and macros  sg13g2_buf_2                                                     at most 8 sinks and 22 fF, one tap a macro
   Tap for ``out_clk``                sg13g2_buf_8                                                     10 um inside the core's east edge
   Balance ladder                     sg13g2_buf_16 to sg13g2_buf_1, then sg13g2_dlygate4sd1_1 to sd3  steps limited by the load that each cell can drive
   Output hold delay                  sg13g2_dlygate4sd3_1                                             one ahead of each ``out_valid`` and ``out_data`` pad
   SPI clock mux branch               sg13g2_buf_4, sg13g2_buf_8, sg13g2_buf_16                        tree builder, clusters of 8, 100 um
   =================================  ===============================================================  ====================================================

6.2 Gate copies and taps
------------------------

Synthesis gives one clock gate to each register enable, however many registers
it has and however far they are spread. Each gate is copied until every copy
drives one compact cluster of at most eight sinks whose estimated load is at
most 22 fF. The estimate is 3 fF for each clock pin and 0.145 fF for each um
of the cluster's half perimeter. A cluster is halved across the longer side of
its bounding box, or cut at a gap of more than 150 um where it spans a macro
row, so that no cluster draws wire across a macro. Each copy shares the
original's clock, enable and test enable and is placed at its cluster's
centre.

Sinks that sit on the ``pclk`` net itself get taps. The ungated flops are
clustered in the same way, with one tap for each cluster. Both clock pins of
each macro (A_CLK and A_BIST_CLK) hang on one tap placed 4 um outside the
macro's pin edge. The ``out_clk`` pad gets a tap of its own at the east edge.
Every sink of the root net is then a gate, a tap or the ``pclk`` input of the
SPI clock mux. The copies load the enable and test enable nets beyond the
fanout limit, which repair mends before the tree is built.

The leaf load was 30 fF up to run 14. There, 51 flop clock pins behind gate
copies reached 161.7 ps of slew at the typical corner once routed, against the
limit of 150 ps, so the load was lowered to 22 fF.

6.3 Trunk and branches
----------------------

The root lies at the core's middle in x, in the first gap of more than 100 um
between macro edges above the core centre, which is the upper bank channel.
The trunk's first buffer stands 5 um inside the core's west edge at the root's
height, and the trunk runs east along the channel to the root, with one
sg13g2_buf_16 for every 700 um of the distance from the pad to the root. At
the root, splitters of fanout eight feed the group gates, the always
branch, the ``out_clk`` spoke and the SPI clock mux spoke.

Each branch splits its regions into compact parts of at most six
(CTS_BRANCH_FANOUT). A hub buffer stands one stage out on the way to each
part and is shared by its regions. Each region then has a leg of its own,
with as many stages as it takes to reach the common depth of all branches,
so every region is reached through the same number of buffers. Each branch
buffer is sized to its estimated load, at 0.2 fF for each um of wire and
8 fF for each pin. A buffer whose point falls inside a macro's 22 um margin
moves to the macro's upper or lower edge, the one on the way to the end of
its chain. Inside a region, an sg13g2_buf_8 leaf buffer drives each cluster
of at most eight sinks.

Stages stand 700 um apart. Wire delay over a stage is small next to a
buffer's delay, so the stage count sets the insertion delay. At 400 um the
group gate and its driver put the latest sink at 3.71 ns in run 20, at the
placement estimate.

The trunk and the branches above the group gates route with the default
rule, at 0.20 um width and 0.21 um spacing, on Metal2 to Metal5 like every
other net. On run 28's final layout the 1.57 mm from the pad to the root ran
50% on Metal5, with the first stage on Metal3 along the core's west edge. In
the typical corner's extraction, coupling made up 44% to 70% of the
capacitance of the trunk, the root splitters, the branch drivers and the
hubs. Metal2 to Metal5 have the same thickness in this stack, and the Metal3
leg read 0.08 fF/um against 0.19 fF/um on Metal5, so the neighbours rather
than the layer set the trunk's load.

Run 35 tried the specification's earlier plan at global route, on run 28's
tree database. The router offers one layer range for every clock net, so
holding the trunk to Metal5 holds all 2,804 clock nets, with about 123 mm of
leaf and region wire, to Metal4 and Metal5. A rule of double spacing, the
usual guard against crosstalk without a shielding command, was tried on the
49 trunk, root, group gate, branch and hub nets. The table below gives the
estimates before repair, with the platform's layer values of that time.

.. table:: Clock routing variants at global route (run 35)

   =================================  =========  =======  ========================  ===========  =========
   Variant                            Wire (mm)  Vias     Trunk and root on Metal5  Latest sink  Setup WNS
   =================================  =========  =======  ========================  ===========  =========
   Metal2 to Metal5, default rule     4,066      292,729  61%                       3.548 ns     -0.923 ns
   Clocks on Metal4 and Metal5        4,068      300,972  80%                       3.335 ns     -0.644 ns
   Double spacing only                4,120      297,588  0%                        4.488 ns     -0.966 ns
   Metal4 and Metal5, double spacing  4,114      303,763  79%                       3.380 ns     -1.372 ns
   =================================  =========  =======  ========================  ===========  =========

The layer range gained 0.21 ns of latest sink on the platform's old layer
table, which read Metal4 and Metal5 at about half the resistance and
capacitance of the lower layers, where the extraction does not. It would
also put three more cuts on each end of every leaf net, whose sinks are held
to 150 ps of clock-pin slew. With the layers open, the spacing rule drove
the spaced nets down to Metal2 and Metal3 and made the latest sink 0.94 ns
later. With the layer range it cost 0.73 ns of setup before repair, for a
reason not found. No variant went on to detailed route. The trunk therefore
keeps the default rule and the router's layers, and the specification's
clock tree section says so. Sign-off does not time crosstalk, so the
coupling above stays an open point (section 12).

6.4 Balance
-----------

Regions beside the root are reached over short hops and arrive ahead of those
beyond the bank rows with the same stage count. Once clocks propagate, the
stage steps each early leg down a ladder of weaker buffers and delay cells,
one stage a region and pass, until its latest sink comes within 0.05 ns
(CTS_BALANCE_MARGIN) of the latest sink of the whole tree. A stage steps only
to a cell that can drive its net, counted at 0.25 fF for each um of wire. A
step that overshoots is taken back, and that stage stays where it is. A
region whose stages can step no further gets a delay cell ahead of its leg,
beside the leg's first stage. Parasitics are estimated again after every
pass. The balance runs for at most 40 passes.

6.5 Forwarded clock
-------------------

``out_clk`` must reach its pad ahead of the output registers' clocks, or
``out_data`` misses hold at the board. The ``out_clk`` tap gets a spoke of its
own from the last root splitter, with the stage count of its own length and no
balance. Its tap then moves up that spoke one stage at a time until the pad's
input arrives 0.9 ns (CTS_OUT_CLK_LEAD) before the earliest output register's
clock, or the first stage is reached. The fast corner needs more of this
margin than the slow corner, because there the data pads fall faster than the
clock pad rises.

At the fast corner the ``out_clk`` pad rises slower than the data pads fall,
by more than the spoke can gain. After hold repair, the stage therefore places
one sg13g2_dlygate4sd3_1 ahead of each of the 27 output pads (``out_valid``
and ``out_data``), 12 um inside the core's east edge at the pad's height. The
delay is taken from the bus's setup margin at the slow corner.

6.6 SPI clock mux branch
------------------------

The tree builder makes only the branch behind the SPI clock mux
(``u_core.u_clock_mux.u_cell``), which carries ``sck`` in operation and
``pclk`` in test mode. It uses clusters of eight, a cluster diameter of 100
um, a buffer every 100 um and sg13g2_buf_16 at its root. The mux takes
``pclk`` from a spoke of its own. With the mux select held to ``pclk`` for the
measurement, the mux input moves up its spoke while the SPI flops arrive
after the rest of the tree, and the spoke steps down the ladder, or a delay
cell goes ahead of the mux, while they arrive early. In run 14 the branch
arrived about 1 ns after the rest of the tree in shift mode, which left the
``scan_en`` paths into three ``u_spi_sync.held_data`` registers 0.166 ns short
of hold.

6.7 Balance on the routed layout
--------------------------------

The balance of section 6.4 judges on placement estimates, which missed the
extracted arrival of single regions by up to 0.41 ns in run 23. The skew
stage therefore balances the region legs again once the layout is routed.
It extracts the layout with the kit's rule file and the via resistances of
the technology LEF, and writes the SPEF with a capacitance unit of 1.12 pF,
which is how sign-off derives its slow corner from the nominal extraction.
Every region is then timed at the slow corner in func mode.

Each pass steps every open leg one step along the same ladder at once,
times the tree once, and takes back each step that went the wrong way or
past the target. A swapped cell keeps its routed wire, so the timing read
before the swap holds after it. In the first round, legs whose latest sink
lies more than 0.12 ns above the median step up the ladder, and then every
leg more than 0.06 ns (SKEW_BALANCE_MARGIN) below the latest sink of the
tree steps down. A leg with no step left gets a delay cell ahead of its
first stage. The steps are applied again under the incremental global
route, only the resized cells may move, and the nets at them are routed
again. While the extracted skew is over 0.45 ns (SKEW_GOAL), a second
round trims the legs at either end of the spread. The stage fails if
routing leaves a violation or an antenna net.

The leaf clusters of section 6.2 are sized on an estimate of their wire,
which the router exceeds where it detours round a crowded patch. The skew
stage therefore also reads the slew at every flop clock pin on its first
extraction. A gate copy or tap that drives a pin over 0.225 ns
(SKEW_LEAF_SLEW), about 140 ps at the typical corner, is split in the
first round. A second copy of its cell shares its inputs, takes the half
of its sinks farther from it, stands at their centre and is routed with
the round's other changes. Run 41's routed layout had no leaf over the
limit, and sign-off read at most 124.8 ps of clock pin slew at the typical
corner. The record of runs 40 to 42 gives the trial in which a split
took place.

6.8 Results
-----------

The project's clock tree check measures insertion delay and skew at the slow
corner from the ``pclk`` pad to every flop and macro clock pin. Its results
are listed below.

.. table:: Clock tree results

   ===============  ================================================  ==========================  =========  ========
   Run              Tree                                              Parasitics                  Insertion  Skew
   ===============  ================================================  ==========================  =========  ========
   6                stock tree builder                                placement                   4.052 ns   2.051 ns
   8                planned trunk, first tree                         placement                   3.024 ns   0.767 ns
   12               balanced spokes, ``out_clk`` ahead, 30 fF leaves  estimated, routed database  3.007 ns   0.402 ns
   trial of run 14  as run 12, 22 fF leaves                           placement                   3.096 ns   0.474 ns
   15               as the trial, full pass                           estimated, routed database  2.846 ns   0.316 ns
   21               clock groups, 700 um stages, routed trial         estimated, routed database  3.255 ns   0.353 ns
   21               the same                                          extracted (sign-off)        4.571 ns   1.779 ns
   23               load-limited balance, on run 21's placement       extracted (sign-off)        3.376 ns   0.645 ns
   24               run 23 after the skew stage's two rounds          extracted (skew stage)      3.309 ns   0.431 ns
   25               closing pass, final layout                        extracted (sign-off)        3.318 ns   0.452 ns
   39               reset crossings' mend, final layout               extracted (sign-off)        3.312 ns   0.590 ns
   41               the same with the leaf split, final layout        extracted (sign-off)        3.217 ns   0.438 ns
   Limit                                                                                          3.5 ns     0.6 ns
   ===============  ================================================  ==========================  =========  ========

Up to run 15 the check read placement estimates on the routed database. Run
21 shows how far that can be from the extracted figure: the balance had put
an sg13g2_buf_1 on a 700 um leg, which drove 385 fF once routed with 2.43 ns
of slew. Run 21 added 1,805 gate copies, 38 taps, 9 hubs, 56 regions and 328
leaf buffers.

Run 12 added 1,345 gate copies, 21 taps and 295 leaf buffers, and the trial
with 22 fF leaves 1,831, 27 and 337. Run 15 added 1,798 gate copies, 27
taps and 324 leaf buffers, and sign-off found every clock pin within the
slew limit of 150 ps at the typical corner.

7. Placement, routing and repair
================================

7.1 Placement
-------------

The dump and list buses pull ``out_stream`` west towards the banks, and its
output registers went with it, far from their pads. An inclusive fence 60 um
wide along the core's east edge, between the lowest and highest output pads,
therefore holds every register that feeds an ``out_`` pad, with the pad's scan
output mux.

Global placement runs timing-driven and routability-driven at a target density
of 0.55, with one site of padding on each side of every cell. The scan chains
are stitched on the globally placed design (section 4.2). One tie cell would
drive the A_BIST_BM pins of all nine macros, and repair does not buffer tie
nets, so each load gets a tie cell of its own within 5 um. The design is then
repaired for slew, capacitance and fanout with placement parasitics and
legally placed. After the database is saved, a global route estimate gives the
overflow figure, and a picture of the placement is drawn.

7.2 Layers
----------

Signals and clocks route on Metal2 to Metal5. Metal1 carries the cells' pins
and rails, and TopMetal1 and TopMetal2 carry the grid. Global route reduces
each layer's capacity as listed below. Metal2 carries the cells' pin access
and is the slowest layer for the detailed router, so most of its tracks are
left free. The placement stage sets the same values for its routability
estimate, and the ECO for its incremental route.

.. table:: Layer adjustments

   ======  ==========
   Layer   Adjustment
   ======  ==========
   Metal2  0.65
   Metal3  0.50
   Metal4  0.15
   Metal5  0.15
   ======  ==========

7.3 Repair at the tree
----------------------

The clock tree stage repairs in the repair mode with the slow and fast views
loaded. After the tree and the spoke balance it repairs setup with a margin of
0.0 ns (SETUP_SLACK_MARGIN) over all negative endpoints, and hold with a
margin of 0.05 ns (HOLD_SLACK_MARGIN), with the output bus left out of hold as
section 5.4 describes. The pad cells, both clock gate cells, sg13g2_sighold
and sg13g2_dfrbp_2 are barred from repair here and at global route.

7.4 Repair at global route
--------------------------

Global route runs up to 30 congestion iterations and stops on any overflow, so
the detailed router only starts from clean guides. Timing is then reported for
each corner with parasitics estimated from the guides.

Repair follows on the guides, with the output bus left out. The guides run
shorter than the routed wire, so slew and capacitance are repaired to 80% of
their limits (margins of 20%). Setup is then repaired over all negative
endpoints with the margin SETUP_SLACK_MARGIN, which the flow settings give as
0.0 ns. The script's own default of 0.1 ns applies only when the stage runs
outside make. After each repair the changed nets are routed again by an
incremental global route around a detailed placement.

In run 13 slew and capacitance were repaired only in the ECO, on the extracted
routed database, where a net that repair changes loses its wire load. Sign-off
then found its new repeaters driving up to 461 fF (run 14), so that repair now
runs here on the guides.

7.5 Antennas
------------

The flow's antenna check reads the SRAMs and pads from their LEF views. It
sees neither the wire inside a macro or pad nor the gates that this wire
reaches, and an SRAM's own wire takes up to 41% of the antenna limit. Before
antenna repair, the stage therefore places an sg13g2_antennanp beside each
signal input of every SRAM and pad, and beside each cell input that an SRAM or
pad drives. An SRAM input's diode is placed 22 um off the pin edge, just
outside the macro's 20 um halo, and a pad input's diode at the nearest point
of the core. A detailed placement then legalizes them before the incremental
global route. Run 44 placed 3,216 such diodes, 2,603 at macro and pad inputs
and 613 at the inputs that they drive.

The detailed wiring runs longer than the guides, and a ratio margin of 10% at
global route left 47 nets over the limit after detailed route in run 9.
Antennas are therefore repaired at global route, where a diode costs no
rerouting, with sg13g2_antennanp diodes in five iterations and a ratio margin
of 30%. After detailed route, up to three rounds follow while any net breaks
the rule. Each round removes the fill cells, adds diodes with a ratio margin
of 10%, fills again and routes again.

7.6 Fill cells and detailed route
---------------------------------

Fill cells are placed before detailed route, with sg13g2_fill_2 and
sg13g2_fill_1 only. The kit's decap cells break M1.b beside some cells and are
not used. Detailed route writes its violation report every five iterations.
The stage saves its database and then stops on any router violation or antenna
net.

7.7 Wire and via parasitics
---------------------------

Up to release 1.0 the stages estimated wire load and delay with the
platform's layer table, which gives Metal5 0.086 fF/um. The kit's extraction
reads 0.207 fF/um on Metal5, where coupling makes up more than half of a long
net's capacitance. Run 36 fitted the extraction of run 28's routed database
against the routed length on each layer, over the 2,598 nets longer than
200 um. The table below gives the result beside the platform's values.

.. table:: Wire parasitics, platform table against extraction (run 36)

   ======  =======================  ===================  =====================  ===================
   Layer   Share of long-net wire   Platform C (fF/um)   Extracted C (fF/um)    Platform R (ohm/um)
   ======  =======================  ===================  =====================  ===================
   Metal2  10%                      0.169                0.136                  2.54
   Metal3  21%                      0.183                0.161                  1.54
   Metal4  31%                      0.166                0.184                  0.63
   Metal5  38%                      0.086                0.207                  0.68
   ======  =======================  ===================  =====================  ===================

Extraction reads about 0.44 ohm/um on every layer and 20 ohms a via. Nets
with more than 60% of their wire on Metal5 read 2.07 times their estimated
load at the slow corner's capacitance unit of 1.12. Repair at global route
had therefore left small drivers on nets of 1 mm to 2.2 mm, and run 28's
routed database read +0.60 ns of setup with the placement estimate and
-2.85 ns with sign-off's extraction, with 95 pins over their slew limit and
128 over their capacitance limit. The worst path ran from
``u_regs.hist_request`` through four such nets to a group gate's enable at
the root.

From release 1.1 every stage that reads the constraints scales each layer's
capacitance and resistance and the two wire models to the extraction, and
multiplies the capacitance by sign-off's unit for each corner, 1.12 at the
slow corner and 0.88 at the fast one. The factors stand in
``flow/scripts/load.tcl``. On run 28's tree database the route stage then
read -3.11 ns before repair on the path that sign-off finds, and its repair
added 377 buffers and resized 245 cells, against 241 and 10 before.

The platform's RC script also gives Via1 to Via4 2 ohms a cut and writes it
into the database, where the technology LEF gives 20 ohms. In run 14 the
ECO's own extraction, with 2 ohms, read a via-heavy path 0.74 ns faster than
sign-off did. Every stage that reads the constraints, and the ECO's
extraction session, therefore sets each cut layer back to the technology
LEF's resistance after the RC script. That is 20 ohms a cut on Via1 to Via4,
4 ohms on TopVia1 and 2.2 ohms on TopVia2.

7.8 Results
-----------

The routed results are listed below.

.. table:: Routing results

   ===  ============================  ========  =================  =================================
   Run  Database                      Overflow  Router violations  Antenna nets
   ===  ============================  ========  =================  =================================
   9    stand-in tree, first routing  0         0                  47 after route, 2 after one round
   10   first tree, routed in 41 min  0         0                  0 after two rounds
   12   balanced tree                 0         0                  0
   44   diodes at macro and pad pins  0         0                  26 after route, 0 after 2 rounds
   ===  ============================  ========  =================  =================================

Run 10 failed sign-off's electrical check with 223 pins over slew and 259 over
capacitance at the slow corner, because the route stage then repaired nothing
after global route. The repair at global route of section 7.4 has not yet been
through a sign-off run.

7.9 Spare cells
---------------

From release 1.1 the core carries spare cells in its base layers, so that a
fix found after the masks are made can be made in metal alone. The placement
stage creates them with ``flow/scripts/spare_cells.tcl`` after global
placement, scan stitching and the tie repair, and ahead of design repair,
legal placement and the clock tree. The tree, repair, routing, fill, the
layout checks and every sign-off check therefore see them. Their names start
with ``spare_`` and give the group and the kind, such as
``spare_07_nand2_1`` or ``spare_07_tie_0``.

The mix follows what a gate-level fix in this netlist would draw on. In run
28's final netlist two-input NAND (3,004), inverters (2,102), AND-OR-invert
(1,480 sg13g2_a21oi_1), two-input NOR (1,460), XNOR and XOR (1,348, in the
counters, the saturating bins and the Gray pointers) and buffers of 1, 2, 4
and 8 drive strength (5,965) are the most common logic cells, and every
register is an sg13g2_dfrbpq_1 before scan replacement, with an
asynchronous active-low reset. Each group holds the cells below, 43.2 um of
row in all, with three tie cells beside them.

.. table:: Contents of one spare group

   ===============  =====  ========================================================
   Master           Count  Use in a fix
   ===============  =====  ========================================================
   sg13g2_nand2_1   2      any two-input function, with the inverters
   sg13g2_nor2_1    2      any two-input function, with the inverters
   sg13g2_inv_1     2      polarity, and NAND or NOR into AND or OR
   sg13g2_a21oi_1   1      AND-OR term, such as an added enable or clear term
   sg13g2_mux2_1    1      a select, or a hold term ahead of a flop
   sg13g2_xor2_1    1      counter, saturation and parity terms
   sg13g2_buf_2     1      a short added net
   sg13g2_buf_8     1      a long added net or a heavy load
   sg13g2_dfrbpq_1  1      a register with the design's asynchronous reset
   sg13g2_tielo     3      tie cells of the group's inputs
   ===============  =====  ========================================================

There are 40 groups, 480 spare cells and 120 tie cells. The 480 spares are
1.5% of the placed standard cells, within the 1% to 2% that a block usually
carries. The groups follow the logic. The core is divided into six by six
tiles, and each tile with at least 20 functional cells after global placement
gets one group. The other groups of the first 32 are shared among those tiles
by their cell count, largest remainder first. A tile with several groups is
cut into strips of equal cell count along its longer spread, and each group
goes to the median cell of its strip. The last eight groups go one at a time
to the functional cell farthest from every group placed so far, which
shortens the longest reach. Each group is set down as one strip on the
nearest row segment that holds it. The rows are cut around every macro with
its 20 um halo (section 2.4), so no group stands in a halo, and the stage
fails if a spare cell lies within 20 um of a macro. The pixel path in the
north-west, the bank channels with their update engines and the output
stream's fence in the east all hold groups, as the second picture of the
final layout shows.

Every input of a spare gate and the data and reset pins of the spare flop are
tied low, eight inputs at most to a tie cell, which is the kit's fanout
limit. Outputs are left open. The spare flop stays in reset and its output
never toggles. Its clock pin is joined to the group clock of the logic
around it, which is the clock of the nearest functional flop followed up
through the register enables' gates to a group gate or to the ``pclk`` root.
A fix that uses it adds its enable in logic and leaves the tree as it is.
A spare flop on a tie would be an unclocked register, which sign-off's
constraints check does not allow. The spare gates, the tie cells and the tie
nets are held against repair. The flops are not held, because a held flop
stops the tree builder (ODB-0370). The supplies of the spares are joined
before they are held, since ``global_connect`` skips a held cell.

The placement stage reports the Manhattan distance from each functional cell
to the centre of its nearest group. Every group holds every kind, so this is
the distance to the nearest spare of each kind. In run 33 it was at most
342 um, 213 um at the 95th percentile and 111 um at the median. A fix that
runs from a driver to a spare and on to a load adds up to about twice the
largest figure, 700 um of wire, which is about 1.5 kOhm and 120 fF with the
platform's signal wire values. Driven by the group's sg13g2_buf_8, that costs
about 0.3 ns at the slow corner, which a path with that much slack can take
at 100 MHz.

The hand-off views include ``keta_sfp_spares.txt``, which lists each spare
and tie cell with its master, its origin in um, its orientation and the net
on each input. A metal-only change reads its spares from that list.

Spares count as follows in the project's checks.

.. table:: Spare cells in the checks

   ==========================  =========================================================================
   Check                       Treatment
   ==========================  =========================================================================
   Gated share                 the 40 spare flops count as flops behind their group gate
   Scan chains                 spare flops are plain flops off the chains; the floorplan check requires it
   Floorplan check             requires 40 groups of 15 cells and one spare flop a group
   Power runs                  spares are in the netlist; only the spare flops' clock pins switch
   Four-state check            spare outputs are constant from the first cycle, with reset held low
   ==========================  =========================================================================

7.10 Plan for a metal-only change
---------------------------------

A metal-only change on release 1.1 starts from the final database rebuilt
from the release commit. Every stage runs at the thread count that the flow
settings pin, so the rebuild repeats the release's databases exactly, and
sign-off's frozen check can compare the changed layout with it cell by
cell, fill cells included, with ``keep = ["base_layers", ...]``.

The change takes its cells from the spare list of the release's hand-off
views, the nearest group of each kind first. For each spare it uses, it
disconnects the inputs from their tie net and joins them to the nets of the
fix, and it joins the output to the loads. A spare flop keeps its group
clock and takes its enable in logic. The change then takes out no fill cell,
moves and resizes nothing, and reroutes only the nets whose pins changed,
by incremental global route and detailed route on the saved database. It
writes its own final database and GDS in a build folder of its own. Finishing
redraws the metal fill, which the frozen check judges with the metal
layers. Sign-off then runs every check on the changed layout, the frozen
check among them.

8. ECO stage
============

8.1 Sessions
------------

The ECO mends on the routed database what routing and the skew stage leave.
It runs in two sessions, because in run 13 a second round in the same session
stalled for over half an hour removing fill cells. The first session reads
``5_0_skew.odb``, runs one round and writes ``5_1_eco_1.odb``. The second
reads that and writes ``5_1_eco.odb``, and only the second fails the stage on
a timing miss. The second session may take up to three rounds. A round after
the first mends only hold endpoints left under half the margin and drivers
near their limits, and it takes out only the fill cells within 10 um of its
pins and its new cells. Each session repairs in the repair mode at the slow
corner.

8.2 Timing sessions
-------------------

With several corners loaded, the latency of a forwarded clock mixes them, and
``out_clk`` is one. Each corner and mode is therefore timed in a child session
that loads its own views alone. The slow, typical and fast corners in
``func``, ``mbist`` and ``shift`` make nine sessions, and as many run at a
time as the stage has threads. Parasitics come from an extraction session of their own, which
reads the database, sets the via resistances of section 7.7 and extracts with
the platform's rules into a SPEF. Extraction drops the router's patches from
the database in memory, so that session saves nothing else. The slow corner
reads the SPEF with sign-off's capacitance unit of 1.12 pF, the fast corner
with 0.88 pF and the typical corner with the nominal 1 pF. Up to release 1.0
the typical corner was not timed here.

Every session of every stage reads ``constraints/reset_arcs.tcl`` after the
SDC and times the arcs from the flops' clear pins to their outputs, which
the timer leaves out by default. Repair therefore sees the datapath reset's
paths into the registers that it does not clear, and the hold of the last
``spi_sck`` edge of a transaction against ``spi_cs_n`` clearing ``bit_seen``,
as the reset path check times them after sign-off.

8.3 Setup repair
----------------

Setup is repaired when any corner and mode misses. The session reads the
extracted SPEF, holds the clock nets and the nets at the pads with
``set_dont_touch``, and bars registers, latches and clock gates as masters,
since a held cell refuses a buffer on its data pins (RSZ-3006) and a new
master would move a clock pin. It lowers the maximum slew to 1.5 ns for the
session, so that every weak driver of a long net is sized up or buffered from
its extracted load, and then repairs setup with a margin of 0.30 ns and
without buffer removal. A net that repair changes is estimated without wire,
and the margin covers those nets.

8.4 Hold delay chains
---------------------

Every hold endpoint with less than 0.08 ns of slack gets a chain of delay
cells. The margin is the gap by which sign-off had read hold worse than the
ECO before both used the same capacitance units. The chain is chosen for
0.05 ns more hold than that, so its delay must reach 0.13 ns less the slack, at every corner where the endpoint is short,
because chains have delayed less than the table shows. The chain goes on the
register's own pin, or on the first load after the launching register where
the endpoint is an output port, and it is placed at the register. The lightest
chain is taken whose slow-corner delay at its heaviest load leaves at least
0.20 ns of the setup slack through the pin, read in every corner and mode. The
delays are the kit's Liberty values at 0.1 ns of input slew, at the lightest
and heaviest load.

.. table:: Delay cells

   ====================  ====================  ====================  ====================
   Cell                  Slow corner           Typical corner        Fast corner
   ====================  ====================  ====================  ====================
   sg13g2_dlygate4sd1_1  0.222 ns to 0.394 ns  0.149 ns to 0.257 ns  0.103 ns to 0.174 ns
   sg13g2_dlygate4sd2_1  0.301 ns to 0.476 ns  0.204 ns to 0.322 ns  0.144 ns to 0.215 ns
   sg13g2_dlygate4sd3_1  0.584 ns to 0.780 ns  0.386 ns to 0.512 ns  0.273 ns to 0.352 ns
   ====================  ====================  ====================  ====================

The nine chains, from the lightest, are sd1, sd2, sd3, sd3 with sd1, sd3 with
sd2, two sd3, two sd3 with sd2, three sd3 and four sd3, where sd1 stands for
sg13g2_dlygate4sd1_1 and so on. A pin on a clock net, or one for which no
chain fits, is reported and left. Delay cells keep the serial names that
``insert_buffer`` gives them (``eco_hold_`` and a number), since the detailed
router of a later round still knows a renamed cell by its first name
(DRT-0297 in run 27).

8.5 Legal placement and incremental route
-----------------------------------------

Before the edits the fill cells are removed and an incremental global route is
opened. The new and resized cells are legalised with every other instance
locked, and the others are set back to placed afterwards. A delay cell for a
macro pin starts inside the macro's 20 um halo, beyond the fill that a later
round clears, so a failed legalisation (DPL-0036) takes out the fill within
40 um of the edits and tries again, and then all fill. Every net whose
pins, masters or places differ from the layout before the edits loses its
wiring and is routed again by the incremental global route and the detailed
router, after the fill cells are placed again. Where the router finds a pin
without an access point (DRT-1231) on a net that the ECO did not touch, that
net's wiring is destroyed as well and the route runs again, up to three times.
Up to three antenna rounds follow as in section 7.5, and the result is timed
again in every corner and mode.

8.6 Stage checks and results
----------------------------

Each session fails on a router violation or an antenna net. The second session
also fails on any hold or setup miss in any mode at any corner. The stage's
report gives the timing before and after, the cells added and resized, every
delay cell with its pin, and every pin left unrepaired. The ECO runs so far
are listed below, with the worst figures over all modes and both corners.

.. table:: ECO results

   ===  ===========================================  ======================  =========  =========
   Run  ECO                                          Judged by               Setup WNS  Hold WNS
   ===  ===========================================  ======================  =========  =========
   11   hold only, 134 delay cells                   the stage's own timing  -1.633 ns  +0.001 ns
   13   setup repair and 191 delay cells, one round  the stage's own timing  +0.900 ns  -0.167 ns
   14   database of run 13                           sign-off                +0.159 ns  -0.166 ns
   25   two sessions, 389 delay cells, 1 pF units    sign-off                -0.085 ns  +0.047 ns
   27   two sessions, 519 delay cells, sign-off's    sign-off                +0.412 ns  +0.050 ns
   ===  ===========================================  ======================  =========  =========

In run 13 the setup repair added 119 buffers and resized 320 cells, and the
router rebuilt 1,191 nets. In run 14, sign-off found three groups of hold
misses on that database: ``pix_b[7]`` at -0.005 ns in ``func`` at the slow
corner, eight A_BM pins of bank 5 at -0.037 ns at the fast corner, and the
``scan_en`` paths of section 6.6 at -0.166 ns in ``shift``. It also found 30
pins over slew and 19 over capacitance at the slow corner, among them
repeaters from the ECO's repair that drove 461 fF and 407 fF against 300 fF.
The two sessions and the hold margin were introduced after run 14. Run 25
timed both corners at a capacitance unit of 1 pF and read its one setup
miss at +0.616 ns. Run 27 times the slow corner at 1.12 pF and the fast
corner at 0.88 pF as sign-off does, and its last figures equal sign-off's
to the picosecond.

9. Finishing
============

The finishing stage saves ``6_final.odb`` and writes ``6_final.def`` and the
netlist ``6_final.v``. The netlist leaves out fill, diodes, pad fillers,
corners and bond pads, and any other cell that has neither a timing view nor a
signal pin, as the stock flow does.

The GDS is merged by KLayout from the DEF and the kit's standard-cell, I/O,
bond-pad and SRAM GDS. KLayout reads the LEF paths of a layer technology file
relative to the DEF's folder, and a GDS streamed with a missing LEF loses its
vias with only a warning. The stage therefore writes a run-time copy of the
kit's technology file that names every LEF and the layer map by absolute path.
The SRAM layouts hold bit-cell frames that are empty by design, and those are
allowed. The stage stops on any error line in the merge log.

The seal ring and fill follow on the merged GDS, in three steps.

* The kit's seal-ring script draws the ring with its outer boundary on the die
  edge, so that every shape lies inside it.
* The kit's fill script fills the metal layers with its Activ and GatPoly step
  turned off, because that step flattens every device of the SRAMs and does
  not finish on a die of this size.
* The project's own Activ and GatPoly fill places 5 um tiles on one grid from
  the die origin, window by window over 250 um squares. A tile holds a 3.4 um
  Activ square and a GatPoly bar of 4.2 um by 2.0 um, each at least 0.4 um
  inside the tile edge, so that tiles abut without breaking AFil.b or GFil.c.
  The bar is taller than the kit's 1.4 um, because the cells alone leave
  GatPoly close to its 15% minimum (GFil.g). Fill keeps 1.1 um from the
  outline of every cell that holds devices and 2 um inside the seal ring.

The result is ``6_final.gds``. A picture of it at 640 by 640 pixels, with
Metal2 to TopMetal2 and the seal ring shown and fill hidden, is written to
``build/keta_sfp/reports/6_final.png``.

The global densities of the first routed layout (run 9) are listed below. They
were measured with KLayout area queries, since the kit's density deck takes
about ten minutes for the window checks of each metal.

.. table:: Densities

   =========  ==============  =============  ============
   Layer      Global density  Share of fill  Limits
   =========  ==============  =============  ============
   Activ      38.5%           11.8%          35% to 55%
   GatPoly    19.1%                          at least 15%
   Metal1     39.7%           14.4%          35% to 60%
   Metal2     38.6%           22.1%          35% to 60%
   Metal3     44.8%           13.6%          35% to 60%
   Metal4     46.7%           14.9%          35% to 60%
   Metal5     44.7%           20.1%          35% to 60%
   TopMetal1  49.4%           21.7%          25% to 70%
   TopMetal2  42.9%           22.4%          25% to 70%
   =========  ==============  =============  ============

On run 10, sign-off's LVS, routing and antenna checks passed. Its DRC had not
finished when run 10 was recorded.

10. Hand-off views
==================

The views that the flow produces for chip integration are listed below.
``make handoff`` runs ``flow/scripts/7_handoff.tcl`` on the final database
and collects its views in ``handoff/`` of the build folder, with a manifest
that names the run, the commit and the checksum of each view. Views are
built, never committed.

.. table:: Hand-off views

   ======================  ==============================================  ============================================
   View                    File in ``handoff/``                            Notes
   ======================  ==============================================  ============================================
   Layout                  ``keta_sfp.gds``                                copy of the final GDS, seal ring and fill
   Database                ``keta_sfp.def``                                final placement and routing
   Abstract                ``keta_sfp.lef``                                written by write_abstract_lef
   Netlist                 ``keta_sfp.v``                                  without physical-only cells
   Netlist with supplies   ``keta_sfp_power.v``                            every cell, with supply pins
   Parasitics              ``keta_sfp_<corner>.spef``                      slow, typical and fast, one session each
   Timing models           ``keta_sfp_<corner>.lib``                       func mode, one session each
   Constraints             ``keta_sfp_func.sdc`` and the shift and mbist   written for each mode
   Spare list              ``keta_sfp_spares.txt``                         each spare's master, place and input nets
   Manifest                ``MANIFEST``                                    run, commit, tool version, checksums
   ======================  ==============================================  ============================================

The kit's extraction rules describe one nominal corner, and sign-off times
every corner on that extraction, so each corner's SPEF is the same
extraction written in that corner's own session. Each timing model is
written in a session with one corner loaded, since with several loaded the
fast view takes the slow corner's delays. The models leave out the SDC's
driving cell, which the chip's own driver would otherwise count twice. The
pin list of all 88 pads is ``doc/pin_list.rst``, generated from the final
database by ``make pin_list``.

``make signoff`` rebuilds to the GDS and runs sign-off on it, the power check
on the idle, partial-load and MBIST runs, and the project's own checks of
power ratios, clock tree, clock gating share, TM2.bR spacing, reset states,
scan shift and floorplan.

11. Results
===========

11.1 Power
----------

The core power of run 27's final layout is listed below by group, at the
slow corner, from sign-off's power check on the bench's workload, idle,
partial and mbist runs. The SRAM column counts each access at the Liberty
energy of the kit's SRAM models, so all figures are estimates. Pad power
on IOVDD is given apart.

.. table:: Core power by group, run 27 (mW)

   ============  =====  =====  ==========  =============  ==================  =======  ===========
   Run           Core   Clock  Sequential  Combinational  SRAM (counted)      Pads     Share
   ============  =====  =====  ==========  =============  ==================  =======  ===========
   Full load     30.10  7.70   6.08        2.26           14.05               32.52    100%
   Idle          1.25   1.01   0.19        0.01           0.04                10.18    4.2%
   Partial load  8.89   5.17   2.45        0.80           0.47                10.18    29.5%
   MBIST         16.99  3.14   0.51        0.37           12.97               10.18    56.5%
   ============  =====  =====  ==========  =============  ==================  =======  ===========

The limits are 15% at idle, 65% at partial load and 100% in MBIST. The
clock network at idle is the trunk, the always branch and the leaf gates of
the always group. At partial load the front group runs, and the floor keeps
the calibration memory and the lanes still on empty pairs. The full-load
figure comes from a power run of its own on the final database, with the
same configuration as the sign-off run.

11.2 Static IR drop
-------------------

Sign-off's IR check solves the static drop of VDD and VSS at the power of
its own power check on the workload, with ideal supplies at the six pin
shapes of each rail on TopMetal2 at the pads. The results of run 27 are
below, and equal run 25's to the digits that the check logs. The drop grows linearly with the current, so the figure at 1.25
times full-load power is the measured one scaled by 1.25. Sign-off's power
check weighs bank accesses at about one eighth of their Liberty energy, so
the core draws 22.68 mW in it against 30.10 mW counted by access.

.. table:: Static IR drop, run 27

   ======  ==============  ==============  ==================  =======
   Rail    Worst drop      Mean drop       At 1.25 x power     Limit
   ======  ==============  ==============  ==================  =======
   VDD     3.97 mV, 0.37%  1.66 mV, 0.15%  4.96 mV, 0.46%      1.6%
   VSS     3.69 mV, 0.34%  1.90 mV, 0.18%  4.61 mV, 0.43%      1.6%
   ======  ==============  ==============  ==================  =======

The worst drop of both rails lies in the north-west of the core, around
x = 1,000 um to 1,100 um and y = 2,580 um, where the pixel path is densest
and farthest from the supply pads. ``scripts/ir_map.py`` draws the map of
each rail, and ``runs/run27_ir_VDD.png`` is the map of VDD.

``make ir_access`` repeats sign-off's power and IR checks with each bank's
missing access power, 0.927 mW at full load, added to the bank through
sign-off's ``macro_mw`` setting. The core then draws its 30.10 mW counted
by access. Run 32 ran it on run 28's final layout after the release, with
the results below.

.. table:: Static IR drop with the SRAM power counted by access, run 32

   ======  ==============  ==================  =======
   Rail    Worst drop      At 1.25 x power     Limit
   ======  ==============  ==================  =======
   VDD     4.33 mV, 0.40%  5.41 mV, 0.50%      1.6%
   VSS     4.12 mV, 0.38%  5.15 mV, 0.48%      1.6%
   ======  ==============  ==================  =======

The worst point of each rail is the same instance as before.

11.3 MBIST
----------

MBIST runs March C- on all nine macros at once. The bench's mbist run
passes on the RTL and, in sign-off's gate-level check, on the final
netlist. The MBIST fault test runs the MBIST with a model of the SRAM
macro that holds a stuck bit or a stuck address line, one macro at a
time, and requires ``mbist_fail`` and the result register to name that
macro. It passes all 18 cases and a clean run on the RTL, and on run 28's
final netlist with the netlist mode of commit e863d39, where the
self-test takes 40,953 cycles.

12. Open points
===============

Run 27's sign-off at commit 05a558d ended in SIGNOFF PASS, and so did
run 28, the release run from a fresh clone of commit e25ed89, with the same
figures. The points below are open at hand-off.

* Sign-off leaves the kit's extra DRC rule sets out, as it does for a
  release of over 10,000 cells, and reads no cut inside a pad. The
  project's window check (``scripts/drc_windows.py``) runs the main rules
  and the extra rule sets on 36 windows of the GDS instead, in under two
  hours on 11 cores. It leaves density to sign-off, and it lists apart the
  markers inside the kit's own cells and the bond pad against its I/O cell
  (Pad.fR, Pad.d1R).
* The flow's antenna check reads the SRAMs and pads from their LEF views.
  The project's strict antenna check (``scripts/antenna_strict.py``) runs
  the kit's antenna rules on the whole GDS, with each diode and driver
  counted only where a layer at or below the one judged joins it. It lets a
  ratio of up to 220 stand, since its summed areas run slightly above the
  technology LEF's model. In run 44 one net, into a buffer at
  (1201.565, 1853.235) um, stands at 200.02 from Metal3 to TopMetal2.
* The clock trunk and the branches above the group gates route with the
  default rule. Coupling is 44% to 70% of their capacitance on run 28's
  layout, and sign-off does not time crosstalk (section 6.3).
* The skew stage's first round costs about 30 minutes of routing, half of
  it an antenna round that takes out and puts back about 600,000 fill
  cells.

The functional limits of the design, such as shared groups that reach beyond
the 3x3 window, are listed in the README, section 8, and do not depend on the
layout.