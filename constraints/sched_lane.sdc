# ==============================================================================
# sched_lane.sdc
# Scheduler lane constraints, functional and scan shift modes
# ==============================================================================

# The sign-off names the mode in SIGNOFF_MODE. Without it the layout flow
# reads the file: functional clocks, with scan_en left free so that the
# shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period [expr {$mode eq "shift" ? 40.0 : 7.2727}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Both test inputs are straps of the mode: 0 in functional mode, 1 in shift
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The lane's timing views are written with LANE_VIEWS set, because
# a view would count the clock port's driver into every arc.
if {![info exists ::env(LANE_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# A top-level leg of about 500 um on Metal2 to Metal5
set_load 0.05 [all_outputs]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every input is captured by a flip-flop at the lane's edge and every output
# is driven by one, so the top's wire between its own flip-flop and the pin
# gets 60% of the period and the lane keeps 40% inside.
source /opt/signoff/sdc.tcl
set edge   [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

set walk   [get_ports {walk_start walk_first_step* walk_parity walk_init walk_quantum* walk_rate* walk_deficit_cap* walk_token_cap*}]
set report [get_ports {rpt_valid rpt_queue* rpt_backlog* rpt_parity}]
set result [get_ports {req_ready vrd_valid vrd_bytes*}]
set config [get_ports {cfg_valid cfg_write cfg_target* cfg_index* cfg_wdata*}]
set test   [get_ports {scan_in* scan_en}]

foreach inputs [list [get_ports rst_n] $walk $report $result $config $test] {
    set_input_delay {*}$edge -max $budget $inputs
    set_input_delay {*}$edge -min 0.0     $inputs
}

set_output_delay {*}$edge -max $budget [all_outputs]
set_output_delay {*}$edge -min 0.0     [all_outputs]
