# ==============================================================================
# mac_chip_rev2.toml
# Chip-level sign-off configuration, revision 2
# ==============================================================================

include = "signoff/mac_chip_rev2.limits.toml"
design  = "designs/mac_chip_rev2.json"

# The decks on a 2.4 mm die run far longer than on the lane
patience = 3

[vars]
layout = "build/mac_chip/layout/results/ihp-sg13g2/mac_chip/eco"
lane   = "build/sched_lane/layout/results/ihp-sg13g2/sched_lane/base"
views  = "build/sched_lane/layout/views"
io     = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"

[files]
synth = "build/mac_chip/synth.v"
def   = "$layout/6_final.def"
gds   = "build/mac_chip/mac_chip.gds"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's corners, with the pad ring's Liberty at the same supply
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
sdc  = ["constraints/mac_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mac_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mac_chip_capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The pad ring's cells and bond pads come with the kit's technology and cell
# views, as the layout flow reads them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "sched_lane"
lef  = "$views/sched_lane.lef"
gds  = "$lane/6_final.gds"
lib  = { slow = "$views/sched_lane_slow.lib", typical = "$views/sched_lane_typ.lib", fast = "$views/sched_lane_fast.lib" }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The timer weighs an SRAM's clock-pin energy by the product of the MEN, WEN
# and REN probabilities, as if they were independent. The wrappers raise REN
# and WEN only together with MEN, so a read or a write counts at about
# P(MEN) of its energy. The difference that the counted accesses of the
# workload run give, the mean over this level's instances of each macro, is
# added to each instance; make sram-power recomputes it from the count and
# fails on a value more than 5 % away.
[power]
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.5128
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.1221
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 0.1132

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 7.2727

# The board or the PHY drives every input
[[timing.port]]
name   = ["*"]
modes  = ["func", "shift", "capture"]
driver = "sg13g2_buf_4"

# Scan ports meet the tester's budget against clk at the pads, 5% to 40% of
# the period in from the edge and 40% before the next one, into a load of
# 10 pF. In functional mode they carry no meaning and keep the same shares.
[[timing.port]]
name       = ["scan_in*", "scan_en", "test_mode"]
modes      = ["func", "shift", "capture"]
input_pct  = [5, 40]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func", "shift", "capture"]
output_pct = [0, 40]
load_ff    = 10000

# The transmit registers launch at the falling edge, so in both scan modes
# the tester strobes their pads 10% of the period before the next rising
# edge
[[timing.port]]
name       = ["tx_data*", "tx_valid"]
modes      = ["shift", "capture"]
output_pct = [0, 10]

# In both scan modes the tester drives and strobes every other port alike,
# the reset pad included in capture
[[timing.port]]
name       = ["*"]
modes      = ["shift", "capture"]
input_pct  = [5, 40]
output_pct = [0, 40]

# Outputs with a board load lie beyond their pad's own capacitance limit but
# within its delay tables, which reach 30 pF (15 pF for the scan outputs).
[[timing.macro_pin]]
name   = ["u_pad_tx_clk/pad", "u_pad_tx_data*/pad", "u_pad_tx_valid/pad", "u_pad_ring_dout/pad", "u_pad_scan_out*/pad"]
reason = "board and tester loads of 8 to 10 pF, inside the pad's tables but above its Liberty limit"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "sched_lane/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement through each lane's segments, and the RTL ties scan_out and the lanes' scan inputs low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Report FIFO, rx_clk into clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_if.write_gray", "u_rx_if.strobe_toggle", "u_rx_if.overflow_toggle", "u_rx_if.double_toggle"]
reason = "Gray write pointer of the report FIFO, the strobe toggle and the two loss toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_if.g_entry*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_if.read_gray"]
reason = "Gray read pointer of the report FIFO, back into rx_clk"

# Register ring handshake, ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_if.core_request", "u_cfg_regs.acknowledge"]
reason = "request and acknowledge of the ring's core access"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_if.core_write", "u_ring_if.core_address", "u_ring_if.core_wdata", "u_cfg_regs.response_rdata"]
reason = "access fields and read data, held from request to acknowledge"

# Domain state
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_if.reset_core", "u_ring_if.reset_rx", "u_reset_ctrl.core_running", "u_reset_ctrl.rx_running"]
reason = "soft-reset bits of the RESET register and the running flags that RING_STATUS reads"

# Resets. In capture mode the test-mode reset mux passes rst_n straight to
# every reset pin, with no synchronizer, as the tester drives it on clk.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "test mode bypasses the reset synchronizers, so the tester releases rst_n against clk and capture mode times its recovery and removal at every reset pin"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_reset_ctrl.u_core_reset.release_n", "u_reset_ctrl.rx_clear"]
modes  = ["func"]
reason = "pad reset, and the core reset that clears both halves of the report FIFO and the ring's handshake"

# ------------------------------------------------------------------------------
# Release 1.2 targets
# ------------------------------------------------------------------------------

# Set from the baseline of run 011 (revision 2 laid out by the flow as it
# stood, design specification, section 14.2) before the first power change.
# The top's clock network drew 3.455 mW and the chip 15.223 mW outside the
# pads. The planned savings are 30 % of the top's clock (1.037 mW), 30 % of
# each lane's clock (2 x 0.376 mW) and the memories' held enables
# (0.703 mW), 2.491 mW in all.
[[goal]]
figure = "clock_power_mw"
max    = 2.418

[[goal]]
figure = "power_less_pads_mw"
value  = "power_mw - pad_power_mw"
max    = 12.732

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

[[goal]]
figure = "hold_slack_capture_slow_1p08V_125C_ns"
min    = 0.03

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min    = 0.03
