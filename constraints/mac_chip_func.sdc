# ==============================================================================
# mac_chip_func.sdc
# Chip constraints in functional mode, also read by layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 7.2727

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name rx_clk   -period 14.5454      [get_ports rx_clk]
create_clock -name ring_clk -period 50.0         [get_ports ring_clk]

# The forwarded clock is timed at its own pad, where the PHY sees it. The
# port carries no delay, since the PHY takes it as its clock.
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 2 [get_ports tx_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# test_mode is a strap, 0 in functional mode. The sign-off holds scan_en at 0
# too, and the scan inputs, which the board ties low in this mode. Layout
# leaves them free so that the shift paths get hold repair.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports {scan_en scan_in*}]
}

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
# Receive interface, rx_clk
# ------------------------------------------------------------------------------

# Port budgets hold against the clock at its pad
set receive [get_ports {rx_data* rx_valid rx_strobe}]
set_input_delay -clock rx_clk -max 6.5 $receive
set_input_delay -clock rx_clk -min 1.5 $receive

# ------------------------------------------------------------------------------
# Transmit interface, tx_clk
# ------------------------------------------------------------------------------

set transmit [get_ports {tx_data* tx_valid}]
set_output_delay -clock tx_clk -max 7.3 $transmit
set_output_delay -clock tx_clk -min 0.0 $transmit

# The tx registers launch on the falling edge of clk a quarter tx period after
# tx_clk rises, and load only on that edge, so the PHY samples them one tx_clk
# period after launch. A testbench assertion checks that tx data changes only
# in that quarter period. Without the pair the timer checks setup against the
# tx_clk edge a quarter period after the other falling edge.
set_multicycle_path -setup 2 -start -fall_from [get_clocks clk] -to $transmit
set_multicycle_path -hold  1 -start -fall_from [get_clocks clk] -to $transmit

# ------------------------------------------------------------------------------
# Register ring, ring_clk
# ------------------------------------------------------------------------------

set_input_delay -clock ring_clk -max 22.0 [get_ports ring_din]
set_input_delay -clock ring_clk -min 2.0  [get_ports ring_din]

# 12 ns clock-to-out in a 50 ns period, and 2 ns of hold at the next chip
set_output_delay -clock ring_clk -max 38.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min -2.0 [get_ports ring_dout]

# ------------------------------------------------------------------------------
# Test ports, clk
# ------------------------------------------------------------------------------

# In functional mode the scan ports carry no meaning, and are held to the
# tester's budget of shift mode, 5% to 40% of the period.
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay  -clock clk -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay  -clock clk -min [expr {0.05 * $core_period}] $scan_inputs
set_output_delay -clock clk -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay -clock clk -min 0.0                          [get_ports scan_out*]

# scan_out follows the last flip-flop of its chain and carries no function in
# this mode, and its pad alone takes about 4.5 ns into the tester's load. Its
# setup is judged in shift mode, its hold stays checked here.
set_false_path -setup -to [get_ports scan_out*]

# Layout reads this file with scan_en free, so that the shift paths get their
# hold repair. Their setup at the functional period means nothing, since the
# chains shift at 25 MHz, so only hold is kept for the scan inputs there.
# scan_en reaches every scan flip-flop, and a bound of one functional period
# on it makes repair build it a buffer tree rather than a chain.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -setup -from [get_ports scan_in*]
    set_max_delay $core_period -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous. It asserts at once and is released through each
# domain's reset synchronizer, so only a bound of one core period applies.
# The input delay of 0 against clk only starts that bound at the pad.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# rx_clk and clk are asynchronous. Reports cross in a Gray-pointer FIFO, the
# strobe in a synchronizer and the resets of either half through the other
# domain's reset synchronizer, each bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk]    -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]    -to [get_clocks rx_clk]

# ring_clk and clk are asynchronous. Accesses cross in a request and
# acknowledge handshake with held data, and the soft resets through the
# reset synchronizers, each bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]

# rx_clk and ring_clk are asynchronous. Only the rx domain's running flag
# crosses, into a synchronizer for RING_STATUS, with the same bound. The
# ring's soft reset of the rx domain passes through clk.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ring_clk]
