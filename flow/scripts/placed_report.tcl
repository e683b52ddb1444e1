# ==============================================================================
# placed_report.tcl
# Placed timing, area and DEF after global placement
# ==============================================================================

# Worst slack of each path group, setup at the slow corner and hold at the
# fast one, with ideal clocks since no tree is built yet
set summary_file $::env(REPORTS_DIR)/3_3_place_gp_summary.rpt
report_check_types -max_delay -scenes slow -format slack_only > $summary_file
report_check_types -min_delay -scenes fast -format slack_only >> $summary_file

set summary [open $summary_file a]
puts $summary "setup_wns_ns [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]]"
puts $summary "setup_tns_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]]"
puts $summary "hold_wns_ns  [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]]"
close $summary

# Paths
set timing_file $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $timing_file
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 \
    -digits 3 >> $timing_file

report_design_area

# Views for the floorplan check, the pictures and the sign-off's early run
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} \
    $::env(RESULTS_DIR)/3_3_place_gp.v
