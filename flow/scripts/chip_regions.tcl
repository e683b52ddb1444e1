# ==============================================================================
# chip_regions.tcl
# Unit regions of the middle band and the east pads, and the DOUT bands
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

# Each register that drives a transmit pad is held beside its pad. The scan
# chain that the falling-edge output registers lead starts at the south
# pads, and left free it drew them together about 850 um into the core,
# which cost the transmit outputs 0.8 ns.
set pad_reach [ord::microns_to_dbu 60.0]
set transmit_count 0
foreach pad [$block getInsts] {
    if {![string match u_pad_tx_* [$pad getName]]} {
        continue
    }
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
        continue
    }
    set box [$pad getBBox]
    set region [odb::dbRegion_create $block transmit_[$pad getName]]
    odb::dbBox_create $region [expr {[$core xMax] - $pad_reach}] [$box yMin] [$core xMax] [$box yMax]
    $region setRegionType INCLUSIVE
    [odb::dbGroup_create $region transmit_[$pad getName]] addInst [$driver getInst]
    incr transmit_count
}
puts "Transmit registers held at their pads: $transmit_count"
