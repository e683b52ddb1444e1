# ==============================================================================
# chip_channel_room.tcl
# Routing room in the channels at the lanes' ends
# ==============================================================================

# The channels between the lanes' ends and the core edge carry the pad
# signals and the clock trunk into the band. Left free, placement filled the
# west channel of u_lane0 up to 96 % with configuration logic, and the
# global route overflowed by 4,345 tracks around its mouth. Each channel
# keeps to a low cell density, so that its buffers still fit.
set channel_density 25

set block [ord::get_db_block]
set core  [$block getCoreArea]

foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "sched_lane"} {
        continue
    }
    set box [$lane getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top    [ord::dbu_to_microns [$box yMax]]

    create_blockage -max_density $channel_density -region [list \
        [ord::dbu_to_microns [$core xMin]] $bottom [ord::dbu_to_microns [$box xMin]] $top]
    create_blockage -max_density $channel_density -region [list \
        [ord::dbu_to_microns [$box xMax]] $bottom [ord::dbu_to_microns [$core xMax]] $top]
}
