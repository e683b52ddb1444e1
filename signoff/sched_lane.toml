# ==============================================================================
# sched_lane.toml
# Scheduler lane partition sign-off configuration
# ==============================================================================

include = "signoff/sched_lane.limits.toml"
design  = "designs/sched_lane.json"

[vars]
layout = "build/sched_lane/layout/results/ihp-sg13g2/sched_lane/base"
io     = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"

[files]
synth = "build/sched_lane/synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The lane is tested where it stands, in the chip's bench, whose pads need
# their Liberty at every corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$io/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$io/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$io/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sched_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sched_lane.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The chip's profile memory, for the bench alone
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The timer weighs an SRAM's clock-pin energy by the product of the MEN, WEN
# and REN probabilities, as if they were independent. The wrappers raise REN
# and WEN only together with MEN, so a read or a write counts at about
# P(MEN) of its energy. The difference that the counted accesses of the
# workload run give (u_lane0's, whose activity the lane's run takes), the
# mean over the lane's instances of each macro, is added to each instance;
# make sram-power recomputes it from the count and fails on a value more
# than 5 % away.
[power]
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.5452
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.2697

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every lane input is captured by a flip-flop at its pin and every output is
# driven by one. The top's leg between its own flip-flop and the pin takes
# 60% of the period, so the lane keeps 40% on its side.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "sg13g2_buf_4"
load_ff    = 50

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chain segments are stitched after global placement, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane has no clock mux and no reset of its own to bypass in test mode, and keeps the port of the specification's lane interface"

[[allow]]
what   = "unread_input"
names  = ["vrd_bytes[14]", "vrd_bytes[15]"]
reason = "PLACED is at most 32 tiles of at most 511 bytes, 16,352, so it fits the 14 bits of CHARGE that the lane keeps, and the two top bits of the specification's 16-bit port are always 0"

# ------------------------------------------------------------------------------
# Release 1.2 targets
# ------------------------------------------------------------------------------

# Set from the baseline of run 011 (the lane laid out by the flow as it
# stood, design specification, section 14.2) before the first power change:
# the lane's clock network drew 1.253 mW in its own run.
[[goal]]
figure = "clock_power_mw"
max    = 0.877

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.30

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min    = 0.03

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.03

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min    = 0.03

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.03
