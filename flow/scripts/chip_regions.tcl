# ==============================================================================
# chip_regions.tcl
# Unit regions of the middle band, and the DOUT bands
# ==============================================================================

source $::env(PROJECT_FLOW_SCRIPTS)/dout_regions.tcl

# Left free, placement put the receive interface 100 to 240 um from its pads
# and the configuration registers north of the centre. Two inclusive regions
# hold them where the floorplan has them, at about a fifth more wire length
# for the configuration bus. Only registers and kept cells carry their
# unit's name in the flat netlist, so the regions hold those, and the logic
# between them follows.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Band between the lanes
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sched_lane"} {
        lappend lane_boxes [$inst getBBox]
    }
}
set band_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMax}]]
set band_top    [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box yMin}]]

proc unit_region {name patterns box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "Region $name: $count instances"
}

# Receive side at the west pads, over the whole height of the band
set west_width [ord::microns_to_dbu 150.0]
unit_region receive_side {u_rx_if.* u_report_rx.*} \
    [list [$core xMin] $band_bottom [expr {[$core xMin] + $west_width}] $band_top]

# Ring and configuration in the north-west corner of the band
set corner_width  [ord::microns_to_dbu 450.0]
set corner_height [ord::microns_to_dbu 350.0]
unit_region ring_and_registers {u_ring_if.* u_cfg_regs.*} \
    [list [$core xMin] [expr {$band_top - $corner_height}] [expr {[$core xMin] + $corner_width}] $band_top]
