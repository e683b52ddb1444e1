# ==============================================================================
# chip_macros.tcl
# Lanes and top-level memories in the core
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# Instances by cell, each list in name order
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    switch -glob $cell {
        sched_lane                      { lappend lanes     [$inst getName] }
        RM_IHPSG13_1P_256x32_c2_bm_bist { lappend histories [$inst getName] }
        RM_IHPSG13_1P_64x64_c2_bm_bist  { set profile_ram   [$inst getName] }
        RM_IHPSG13_2P_256x32_c2_bm_bist { set desc_ram      [$inst getName] }
    }
}
set lanes     [lsort $lanes]
set histories [lsort $histories]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Both lanes are centred across the core, which leaves a channel at each end
# for the north and south pad signals. Lane 1 is mirrored so that the pin
# edges of both face the middle band.
lassign [macro_size [lindex $lanes 0]] lane_width lane_height
set lane_left [expr {($core_left + $core_right - $lane_width) / 2}]

place_macro -macro_name [lindex $lanes 0] -orientation R0 \
    -location [list $lane_left [expr {$core_top - $lane_height}]]
place_macro -macro_name [lindex $lanes 1] -orientation MX \
    -location [list $lane_left $core_bottom]

# ------------------------------------------------------------------------------
# Middle band
# ------------------------------------------------------------------------------

# The memories stand in two rows along the lanes with their pins facing the
# corridor between the rows, which carries the flow from the west pads to the
# east pads. The west end of the band is kept for the receive side and for
# the ring and configuration units.
set band_bottom [expr {$core_bottom + $lane_height}]
set band_top    [expr {$core_top - $lane_height}]
set lane_gap    20.0
set macro_gap   30.0
set west_room   185.0

# Grant histories between the report receiver and the packer
lassign [macro_size [lindex $histories 0]] history_width history_height
set history_left [expr {$core_left + $west_room}]

place_macro -macro_name [lindex $histories 0] -orientation R0 \
    -location [list $history_left [expr {$band_top - $lane_gap - $history_height}]]
place_macro -macro_name [lindex $histories 1] -orientation MX \
    -location [list $history_left [expr {$band_bottom + $lane_gap}]]

# Profile memory beside the tile converter in the centre
lassign [macro_size $profile_ram] profile_width profile_height
set profile_left [expr {$history_left + $history_width + $macro_gap}]

place_macro -macro_name $profile_ram -orientation R0 \
    -location [list $profile_left [expr {$band_top - $lane_gap - $profile_height}]]

# Descriptor FIFO at the east pads
lassign [macro_size $desc_ram] desc_width desc_height

place_macro -macro_name $desc_ram -orientation MX \
    -location [list [expr {$core_right - $lane_gap - $desc_width}] [expr {$band_bottom + $lane_gap}]]

foreach name [concat $lanes $histories [list $profile_ram $desc_ram]] {
    [$block findInst $name] setPlacementStatus FIRM
}
