# ==============================================================================
# nufenen.limits.toml : specification limits for the chip level
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"

# planned size 31,000 placed instances; ceiling at twice that
cells = 62000

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# four latency-buffer and two derandomizer macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Power, routing and decks
# ------------------------------------------------------------------------------

# Static drop scales with current, so 2% at 1.25 times the workload's power
# is 1.6% at the workload's power.
[limits]
ir_drop_pct = 1.6

# The peak workload is the workload run's burst of triggers at the minimum
# spacing, between the two times that the testbench prints.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 8.51

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "bist"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_fe"
modes          = ["func", "bist"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name           = "clk_spi"
modes          = ["func", "bist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_out"
modes          = ["func", "bist"]
period_ns      = 17.02
uncertainty_ns = [0.05, 0.26]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# front-end lanes against clk_fe at the pins
[[timing.port]]
name     = ["fe_data*", "fe_trig"]
modes    = ["func", "bist"]
input_ns = [0.0, 5.6]
against  = "pin"

# output lanes against the forwarded clk_out at the pins
[[timing.port]]
name      = "out_data*"
modes     = ["func", "bist"]
output_ns = [0.0, 8.5]
load_ff   = 5000
against   = "pin"

[[timing.port]]
name    = "out_clk"
modes   = ["func", "bist"]
load_ff = 5000

# SPI against clk_spi at the pins
[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["func", "bist"]
input_ns = [0.0, 40.0]
against  = "pin"

[[timing.port]]
name      = "spi_miso"
modes     = ["func", "bist"]
output_ns = [0.0, 40.0]
load_ff   = 5000
against   = "pin"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# engine cycles per event, from the workload run
[[goal]]
figure = "bench_event_cycles"
max    = 11

# trigger capture to header write, from the workload run
[[goal]]
figure = "bench_trigger_latency_cycles"
max    = 24

# die outline at RTL freeze: 52% starting utilization gives a 1,481.76 um
# core and a 2,160 um square die
[[goal]]
figure = "die_area_um2"
max    = 4665600
