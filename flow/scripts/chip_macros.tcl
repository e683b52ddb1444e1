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
# Lane channels
# ------------------------------------------------------------------------------

# Over a memory only Metal5 runs, east-west, so a lane pin in front of one is
# reached only along the channel between the two. The channel carries one
# horizontal track for each signal and clock pin of the lane, on Metal3 and
# Metal5 at the share that the global route leaves them (50 % and 85 %, as
# in routing_layers.tcl), filled to 75 % so that detailed routing has room,
# and rounded up to whole rows. Its rows take the cells at the lane's pins.
set tech       [ord::get_db_tech]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set track_use  0.75

set lane_pins 0
foreach term [[$block findInst [lindex $lanes 0]] getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] in {SIGNAL CLOCK}} {
        incr lane_pins
    }
}

set tracks_per_micron 0.0
foreach {layer free_share} {Metal3 0.50 Metal5 0.85} {
    set pitch [lindex [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternY 0] 2]
    set tracks_per_micron [expr {$tracks_per_micron + $free_share / [ord::dbu_to_microns $pitch]}]
}

set channel_rows [expr {int(ceil($lane_pins / $tracks_per_micron / $track_use / $row_height))}]
set lane_channel [expr {$channel_rows * $row_height}]
puts [format "Lane channel: %d pins at %.2f tracks per um, %d rows, %.2f um" \
    $lane_pins $tracks_per_micron $channel_rows $lane_channel]

# Merge pins
# The walk, request and verdict pins of both lanes stand at the same x, since
# lane 1 is mirrored only in y. The memory rows leave a gap in front of them,
# so that lane_merge reaches both lanes straight across the band.
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set merge_left  1e9
set merge_right -1e9
foreach mterm [$lane_master getMTerms] {
    if {[regexp {^(req_|vrd_|walk_start|walk_first_step|walk_parity|walk_busy|walk_active)} \
             [$mterm getName]]} {
        set box [$mterm getBBox]
        set merge_left  [expr {min($merge_left, $lane_left + [ord::dbu_to_microns [$box xMin]])}]
        set merge_right [expr {max($merge_right, $lane_left + [ord::dbu_to_microns [$box xMax]])}]
    }
}
if {$merge_right < $merge_left} {
    error "chip_macros: the lane has no merge pins"
}

# ------------------------------------------------------------------------------
# Middle band
# ------------------------------------------------------------------------------

# The memories stand in two rows beyond the lane channels with their pins
# facing the corridor between the rows, which carries the flow from the west
# pads to the east pads. The west end of the band is kept for the receive
# side and for the ring and configuration units.
set rows_bottom [expr {$core_bottom + $lane_height + $lane_channel}]
set rows_top    [expr {$core_top - $lane_height - $lane_channel}]
set edge_gap    20.0
set pin_margin  20.0
set west_room   185.0

# Grant histories between the report receiver and the packer
lassign [macro_size [lindex $histories 0]] history_width history_height
set history_left  [expr {$core_left + $west_room}]
set history_right [expr {$history_left + $history_width}]

place_macro -macro_name [lindex $histories 0] -orientation R0 \
    -location [list $history_left [expr {$rows_top - $history_height}]]
place_macro -macro_name [lindex $histories 1] -orientation MX \
    -location [list $history_left $rows_bottom]

# Profile memory beside the tile converter, east of the merge gap
lassign [macro_size $profile_ram] profile_width profile_height
set profile_left [expr {$merge_right + $pin_margin}]

place_macro -macro_name $profile_ram -orientation R0 \
    -location [list $profile_left [expr {$rows_top - $profile_height}]]

# Descriptor FIFO at the east pads
lassign [macro_size $desc_ram] desc_width desc_height
set desc_left [expr {$core_right - $edge_gap - $desc_width}]

place_macro -macro_name $desc_ram -orientation MX \
    -location [list $desc_left $rows_bottom]

# The gap must clear the merge pins in both rows, and the profile memory must
# stay clear of the east edge
if {$history_right > $merge_left - $pin_margin
    || $desc_left < $merge_right + $pin_margin
    || $profile_left + $profile_width > $core_right - $edge_gap} {
    error [format "chip_macros: merge pins %.2f to %.2f um do not fit the gap of the memory rows" \
        $merge_left $merge_right]
}
puts [format "Merge gap: pins %.2f to %.2f um, north row open %.2f to %.2f um, south %.2f to %.2f um" \
    $merge_left $merge_right $history_right $profile_left $history_right $desc_left]

foreach name [concat $lanes $histories [list $profile_ram $desc_ram]] {
    [$block findInst $name] setPlacementStatus FIRM
}
