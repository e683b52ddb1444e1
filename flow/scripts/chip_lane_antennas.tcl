# ==============================================================================
# chip_lane_antennas.tcl
# Antenna diodes at the lanes' pins and the gates they drive
# ==============================================================================

# The lane's abstract carries no antenna areas, so the router's antenna check
# passes nets across its edge that the kit's rules fail. Each lane input gets
# a diode beside its pin, and each gate that a lane output drives one beside
# the gate. Diodes count as no fanout at the sign-off.
set block  [ord::get_db_block]
set offset [ord::microns_to_dbu 12.0]

# Hooks run inside a procedure, so the count lives in the global namespace
set ::lane_diode_count 0
proc add_lane_diode {net x y} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set inst [odb::dbInst_create [ord::get_db_block] $master "lane_antenna_$::lane_diode_count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::lane_diode_count
}

foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "sched_lane"} {
        continue
    }

    # The pins stand on the lane's inner edge, which faces down in R0 and
    # up in MX
    set lane_box [$lane getBBox]
    if {[$lane getOrient] eq "R0"} {
        set outside_y [expr {[$lane_box yMin] - $offset}]
    } else {
        set outside_y [expr {[$lane_box yMax] + $offset}]
    }

    foreach term [$lane getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term isInputSignal]} {
            add_lane_diode $net [[$term getBBox] xCenter] $outside_y
        } elseif {[$term isOutputSignal]} {
            foreach sink [$net getITerms] {
                set sink_inst [$sink getInst]
                if {[$sink isInputSignal] && [string match CORE* [[$sink_inst getMaster] getType]]} {
                    add_lane_diode $net {*}[$sink_inst getLocation]
                }
            }
        }
    }
}
puts "Lane antenna diodes: $::lane_diode_count"

global_connect
detailed_placement
check_placement -verbose

# Repairs take out cells that they did not place themselves unless told
# to keep them
set_dont_touch [get_cells lane_antenna_*]
