# ----------------------------------------------------------------------
# keta_sfp.toml
# Keta-SFP sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/keta_sfp.limits.toml"
design  = "design.json"
patience = 4

# A run on an earlier stage's database: signoff run ... -D stage=3_place
[vars]
build      = "build/keta_sfp"
stage      = "6_final"
power_run  = "test=workload"
power_from = "load_start_ns"
power_to   = "load_end_ns"

[files]
synth = "$build/1_synth.v"
odb   = "$build/$stage.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/keta_sfp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/keta_sfp.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/keta_sfp.sdc"]

# ----------------------------------------------------------------------
# Corners: pad views beside the kit's cells
# ----------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------
# Layout decks
# ----------------------------------------------------------------------

# The kit's extra rule sets are left out, as sign-off leaves them out of a
# release of over 10,000 cells. On run 25's GDS the first of them, 181
# rules from NW.a to LBE.f that run flat on one thread, had not ended
# after more than four hours, which would take a sign-off run past five.
# The main, density, well, front-end and back-end rules all run.
[decks]
extra_rules = false

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The idle and partial-load ratios are measured by the same check on the
# runs idle and partial (-D power_run=test=idle -D power_from=idle_start_ns
# -D power_to=idle_end_ns), see scripts/power_ratio.py.
[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Board drivers of every input, as in the SDC's set_driving_cell
[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_reset_ctrl.u_sync_reset.*"]
modes  = ["func", "mbist"]
reason = "chip reset, released into pclk by its two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_slave.*", "u_core.u_spi_sync.held_*", "u_core.u_spi_sync.request_toggle", "u_core.u_spi_sync.u_sync_acknowledge.*"]
modes  = ["func", "mbist"]
reason = "released into spi_sck without a synchronizer: spi_sck stops while spi_cs_n is high, and rst_n may change only then, which spi_sync asserts"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode every asynchronous reset comes from rst_n directly, so that scan controls it; rst_n is held while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_sync.request_toggle", "u_core.u_spi_sync.acknowledge_toggle", "u_core.u_regs.error_flag", "u_core.u_reset_ctrl.u_sync_reset.data_out"]
reason = "request and acknowledge toggles, the ERRORS flag and the pclk reset state, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_sync.held_*"]
to     = ["u_core.u_spi_sync.request_*"]
reason = "request fields held from the request toggle until the acknowledge, taken into pclk when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_sync.read_data"]
to     = ["u_core.u_spi_slave.shift_data"]
reason = "read data held in pclk until the next request, loaded into the shifter after the synchronized acknowledge"

# ----------------------------------------------------------------------
# Pads and scan
# ----------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_out_clk.u_cell/pad", "u_pad_out_valid.u_cell/pad", "u_pad_out_data*.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_mbist_done.u_cell/pad", "u_pad_mbist_fail.u_cell/pad"]
reason = "the output pads' Liberty limits of 2.1 pF and 1.2 ns lie below the 10 pF board load that their tables cover; the SDC's board limits bind them"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops and chains are added after synthesis; with scan_en and test_mode low the chains and the scan output muxes carry no function"
