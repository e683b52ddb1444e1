# ==============================================================================
# lane_views.tcl
# Lane abstract and timing view of one corner
# ==============================================================================

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNERS)
set source_stage $::env(VIEW_SOURCE)

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$source_stage.odb

# The constraints leave out the input drivers for views, since the model
# would count the clock driver into every arc.
set ::env(LANE_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/sched_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/sched_lane.lef
