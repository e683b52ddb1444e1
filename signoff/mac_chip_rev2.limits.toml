# ==============================================================================
# mac_chip_rev2.limits.toml
# Chip-level sign-off limits of revision 2 from the specification
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 42000                      # twice the top level's planned 21,000 cells

[limits]
ir_drop_pct = 2.0                  # top share of the 3% static drop per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["tx_clk"]
modes          = ["func"]
period_ns      = 14.5454
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["rx_clk"]
modes          = ["func"]
period_ns      = 14.5454
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------------------
# Clocks, scan shift mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------------------
# Clocks, scan capture mode
# ------------------------------------------------------------------------------

# The capture cycle of a scan test runs at the tester's shift rate
[[timing.clock]]
name           = ["clk"]
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------------------
# Any other clock
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["rx_data*", "rx_valid", "rx_strobe"]
modes    = ["func"]
input_ns = [1.5, 6.5]

[[timing.port]]
name      = ["tx_data*", "tx_valid"]
modes     = ["func"]
output_ns = [0.0, 7.3]

[[timing.port]]
name     = ["ring_din"]
modes    = ["func"]
input_ns = [2.0, 22.0]

[[timing.port]]
name      = ["ring_dout"]
modes     = ["func"]
output_ns = [-2.0, 38.0]           # 12 ns clock-to-out, 2 ns hold

# ------------------------------------------------------------------------------
# Board loads, every mode
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["tx_clk", "tx_data*", "tx_valid"]
load_ff = 8000

[[timing.port]]
name    = ["ring_dout"]
load_ff = 10000

# ------------------------------------------------------------------------------
# Latencies at the pads
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_max_first_grant_cycles"
max    = 24

[[goal]]
figure = "bench_max_full_map_cycles"
max    = 2100

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Square core of 1,652.16 x 1,651.86 um at 53% flat utilization, in a die of
# 2,372 x 2,372 um
[[goal]]
figure = "die_area_um2"
max    = 5626400
