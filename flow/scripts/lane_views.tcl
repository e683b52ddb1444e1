# ==============================================================================
# lane_views.tcl
# Lane abstract and timing view of one corner
# ==============================================================================

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNERS)
set source_stage $::env(VIEW_SOURCE)
set view_dir $::env(RESULTS_DIR)
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir $::env(VIEW_DIR)
}

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed lane is extracted and timed on its clock tree, whose mean arrival
# the port delays count from. A placed one has ideal clocks and estimated
# wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set ::clock_tree_built 1
}

# The constraints leave out the input drivers for views, since the model
# would count the clock driver into every arc.
set ::env(LANE_VIEWS) 1
read_sdc $::env(SDC_FILE)
if {$routed} {
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model $view_dir/sched_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/sched_lane.lef
