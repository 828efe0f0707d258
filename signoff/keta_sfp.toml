# ----------------------------------------------------------------------
# keta_sfp.toml
# Keta-SFP sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/keta_sfp.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/keta_sfp/1_synth.v"
odb   = "build/keta_sfp/6_final.odb"
gds   = "build/keta_sfp/6_final.gds"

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
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Board drivers of every input, as in the SDC's set_driving_cell
[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"
