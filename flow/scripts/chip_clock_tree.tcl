# ==============================================================================
# chip_clock_tree.tcl
# Timing repair against the chip's built clock tree
# ==============================================================================

# Port delays count from the registers' mean clock arrival, which the
# constraints find only once the tree is marked as built. The flow has unset
# SDC_FILE by this step, so the path comes under a name of its own.
set ::clock_tree_built 1

# The flow's constraints are the functional ones with scan_en left free, so
# that repair sees the shift paths too. Capture mode adds recovery and
# removal at every reset pin, from rst_n through the test-mode reset muxes,
# which no other mode times: release 1.0's flow never repaired it and missed
# removal by 0.498 ns at 13 reset synchronizer pins. Each mode named in
# CHIP_TREE_MODES is read beside the flow's and timed at both of its corners.
# The flow's own constraints become mode func first, since the first named
# mode replaces the unnamed one and drops what it held, and func stays the
# mode of commands, so that the stage writes its constraints.
read_sdc -mode func $::env(CHIP_TREE_SDC)
set_mode func
set_propagated_clock [all_clocks]
set ::clock_tree_corners [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach mode $::env(CHIP_TREE_MODES) {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(CHIP_TREE_SDC_$mode)
    set_mode $mode
    set_propagated_clock [all_clocks]
    foreach {corner libs} $::clock_tree_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
}
unset -nocomplain ::env(SIGNOFF_MODE)
set_mode func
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
set summary_extra [open $::env(REPORTS_DIR)/4_cts_repair.rpt a]
puts $summary_extra "Worst slack of the modes read beside the flow's (ns), hold including removal"
foreach mode $::env(CHIP_TREE_MODES) {
    foreach {corner libs} $::clock_tree_corners {
        set scene [sta::find_scene ${mode}_$corner]
        puts $summary_extra [format "%-8s %-5s setup %8.3f hold %8.3f" $mode $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
}
close $summary_extra
report_clock_skew >> $::env(REPORTS_DIR)/4_cts_repair.rpt
