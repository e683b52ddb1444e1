# ==============================================================================
# sched_lane.limits.toml
# Scheduler lane partition sign-off limits
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 10000                      # twice the lane's planned 5,000 cells

[limits]
ir_drop_pct = 1.0                  # lane share of the 3% static drop per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Lane strip of 1,450.08 x 378.00 um
[[goal]]
figure = "die_area_um2"
max    = 548140
