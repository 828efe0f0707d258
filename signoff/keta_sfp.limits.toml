# ----------------------------------------------------------------------
# keta_sfp.limits.toml
# Keta-SFP specification limits
# ----------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the planned 31,000 placed cells
cells = 62000

[limits]
# Static drop scales with current, so 2% per rail at 1.25 times
# full-load power is 1.6% at full-load power.
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks
[[timing.clock]]
name           = ["pclk", "out_clk"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["sck"]
modes          = ["func", "mbist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["sck"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.5]
optional       = true

# Pixel input
[[timing.port]]
name     = ["pix_*"]
modes    = ["func", "mbist"]
input_ns = [1.0, 4.5]

# List-mode and dump output, against the forwarded clock
[[timing.port]]
name      = ["out_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 5.0]
load_ff   = 10000.0

# SPI
[[timing.port]]
name      = ["spi_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff   = 10000.0

# Remaining pins in functional modes
[[timing.port]]
name      = ["*"]
modes     = ["func", "mbist"]
input_ns  = [1.0, 4.5]
output_ns = [0.0, 5.0]
load_ff   = 10000.0

# Scan shift at 25 MHz, a quarter of the period on each side
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [1.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10000.0

# Throughput on the full-load workload run
[[goal]]
figure = "bench_updates_per_cycle"
min    = 0.5

[[goal]]
figure = "bench_dropped_updates"
max    = 0

# Outline at RTL freeze: a 3,240 um square die, whose core holds the
# frozen netlist and the nine macros at 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 10500000
