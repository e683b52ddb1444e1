# ==============================================================================
# chip_clock_tree.tcl
# Timing repair against the chip's built clock tree
# ==============================================================================

# Port delays count from the registers' mean clock arrival, which the
# constraints find only once the tree is marked as built. The flow has unset
# SDC_FILE by this step, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(CHIP_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrivals at the lanes and memories beside the registers' own
set latency_file [open $::env(REPORTS_DIR)/4_cts_latency.rpt w]
foreach pin [get_pins {u_lane*/clk *u_macro/A_CLK *u_macro/B_CLK}] {
    puts $latency_file [format "%-44s %7.3f %7.3f" [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $latency_file
report_clock_latency >> $::env(REPORTS_DIR)/4_cts_latency.rpt

# Setup and hold
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack after repair, setup at the slow corner and hold at the fast one
set summary [open $::env(REPORTS_DIR)/4_cts_repair.rpt w]
puts $summary "setup_wns_ns [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]]"
puts $summary "setup_tns_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]]"
puts $summary "hold_wns_ns  [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]]"
close $summary
report_check_types -max_delay -scenes slow -format slack_only >> $::env(REPORTS_DIR)/4_cts_repair.rpt
report_check_types -min_delay -scenes fast -format slack_only >> $::env(REPORTS_DIR)/4_cts_repair.rpt
report_clock_skew >> $::env(REPORTS_DIR)/4_cts_repair.rpt
