# ==============================================================================
# chip_pads.tcl
# Pad ring of the 56-lead QFN, 14 pads a side
# ==============================================================================

# Supply pins of the ring
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
# The bond pads stand 70 um outside the pad cells and the seal ring keeps
# another 70 um from the die edge.
set pad_depth   180.0
set pad_width   80.0
set ring_offset 140.0

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth

make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $ring_offset

# ------------------------------------------------------------------------------
# Pad order
# ------------------------------------------------------------------------------

# Leads count counter-clockwise from the top of the west side, so each list
# runs in lead order: west top to bottom, south left to right, east bottom to
# top and north right to left.
set west_pads {
    u_pad_iovdd_west u_pad_rx_clk u_pad_rx_strobe u_pad_rx_valid u_pad_rx_data7
    u_pad_rx_data6 u_pad_vdd_west u_pad_rx_data5 u_pad_rx_data4 u_pad_rx_data3
    u_pad_rx_data2 u_pad_rx_data1 u_pad_rx_data0 u_pad_iovss_west
}
set south_pads {
    u_pad_iovdd_south u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2 u_pad_scan_in3
    u_pad_vdd_south u_pad_scan_en u_pad_test_mode u_pad_vss_south u_pad_scan_out0
    u_pad_scan_out1 u_pad_scan_out2 u_pad_scan_out3 u_pad_iovss_south
}
set east_pads {
    u_pad_iovdd_east u_pad_tx_data0 u_pad_tx_data1 u_pad_tx_data2 u_pad_vss_east
    u_pad_tx_data3 u_pad_tx_data4 u_pad_tx_clk u_pad_tx_valid u_pad_vdd_east
    u_pad_tx_data5 u_pad_tx_data6 u_pad_tx_data7 u_pad_iovss_east
}
set north_pads {
    u_pad_iovdd_north u_pad_vdd_north0 u_pad_vss_north0 u_pad_vdd_north1
    u_pad_vss_north1 u_pad_vdd_north2 u_pad_vss_north2 u_pad_vss_north3
    u_pad_ring_dout u_pad_ring_din u_pad_ring_clk u_pad_rst_n u_pad_clk
    u_pad_iovss_north
}

# ------------------------------------------------------------------------------
# Pad places
# ------------------------------------------------------------------------------

# Every side is divided into 14 equal slots and each pad is centred in its
# slot, on whole microns so that the fillers close each gap exactly. The gaps
# also keep every supply pad from abutting its neighbour.
set die       [[ord::get_db_block] getDieArea]
set die_size  [ord::dbu_to_microns [$die dx]]
set row_begin [expr {$ring_offset + $pad_depth}]
set slot      [expr {($die_size - 2 * $row_begin) / 14.0}]

for {set lead 0} {$lead < 14} {incr lead} {
    set ascending  [expr {round($row_begin + ($lead + 0.5) * $slot - $pad_width / 2)}]
    set descending [expr {round($die_size - $row_begin - ($lead + 0.5) * $slot - $pad_width / 2)}]

    place_pad -row IO_WEST  -location $descending [lindex $west_pads $lead]
    place_pad -row IO_SOUTH -location $ascending  [lindex $south_pads $lead]
    place_pad -row IO_EAST  -location $ascending  [lindex $east_pads $lead]
    place_pad -row IO_NORTH -location $descending [lindex $north_pads $lead]
}

# Corners, fillers and bond pads
place_corners sg13g2_Corner

set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}

# Signal ports stand on the bond pads' Metal5, since no signal may use a
# layer above Metal5. The bond pad joins its own layers, and the supply
# ports stay on TopMetal2.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set shapes [lmap box [$bpin getBoxes] {
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            lassign $shape layer left bottom right top
            if {[$layer getRoutingLevel] > [$metal5 getRoutingLevel]} {
                set layer $metal5
            }
            odb::dbBox_create $pin $layer $left $bottom $right $top
        }
        $pin setPlacementStatus $status
    }
}

remove_io_rows
