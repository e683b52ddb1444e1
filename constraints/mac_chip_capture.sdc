# ==============================================================================
# mac_chip_capture.sdc
# Chip constraints in scan capture mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The clock muxes put every flip-flop on clk, so rx_clk and ring_clk reach
# nothing. The capture cycle runs at the shift rate.
set capture_period 40.0

create_clock -name clk -period $capture_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The tester holds test_mode at 1 and scan_en at 0 for the capture cycle, so
# every flip-flop takes its functional input and every clock gate follows
# its enable. rst_n stays live and is timed below.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# The same budgets as in shift mode, against the clock at its pad: every
# input is driven between 5% and 40% of the period after the edge and every
# output strobed 40% of the period before the next one. The transmit
# registers launch at the falling edge, so their pads are strobed 10% of the
# period before the next edge. tx_clk is the divider's output here, and is
# strobed like any other output.
set tester_inputs [get_ports {scan_in* ring_din rx_data* rx_valid rx_strobe}]
set transmit_outputs [get_ports {tx_data* tx_valid}]
set_input_delay  -clock clk -max [expr {0.40 * $capture_period}] $tester_inputs
set_input_delay  -clock clk -min [expr {0.05 * $capture_period}] $tester_inputs
set_output_delay -clock clk -max [expr {0.40 * $capture_period}] [all_outputs]
set_output_delay -clock clk -max [expr {0.10 * $capture_period}] $transmit_outputs
set_output_delay -clock clk -min 0.0                          [all_outputs]

# ------------------------------------------------------------------------------
# Reset, clk
# ------------------------------------------------------------------------------

# In test mode each reset synchronizer and its output mux pass rst_n
# straight to the reset pins of every domain, so a release is no longer
# synchronized and must meet recovery and removal against clk. The tester
# drives rst_n like its other inputs, 5% to 40% of the period after the
# edge, and those budgets start the recovery and removal paths at the pad.
set_input_delay -clock clk -max [expr {0.40 * $capture_period}] [get_ports rst_n]
set_input_delay -clock clk -min [expr {0.05 * $capture_period}] [get_ports rst_n]
