# ==============================================================================
# mac_chip_shift.sdc
# Chip constraints in scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The clock muxes put every flip-flop on clk, so rx_clk and ring_clk reach
# nothing and tx_clk is a plain output of its divider.
set shift_period 40.0

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The tester holds both test straps at 1 and the reset inactive for a shift.
# The reset is timed in functional mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Board loads, and the tester's load on the scan outputs
set_load 8.0  [get_ports {tx_clk tx_data* tx_valid}]
set_load 10.0 [get_ports ring_dout]
set_load 10.0 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Tester budgets, clk
# ------------------------------------------------------------------------------

# Against the clock at its pad, the tester drives every input between 5% and
# 40% of the period after the edge and strobes every output 40% of the
# period before the next one. The transmit registers launch at the falling
# edge, so their pads are strobed 10% of the period before the next edge.
set tester_inputs [get_ports {scan_in* ring_din rx_data* rx_valid rx_strobe}]
set transmit_outputs [get_ports {tx_data* tx_valid}]
set_input_delay  -clock clk -max [expr {0.40 * $shift_period}] $tester_inputs
set_input_delay  -clock clk -min [expr {0.05 * $shift_period}] $tester_inputs
set_output_delay -clock clk -max [expr {0.40 * $shift_period}] [all_outputs]
set_output_delay -clock clk -max [expr {0.10 * $shift_period}] $transmit_outputs
set_output_delay -clock clk -min 0.0                          [all_outputs]
