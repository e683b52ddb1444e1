# ==============================================================================
# chip_dout_room.tcl
# DOUT bands cut out of the chip's unit regions
# ==============================================================================

# The legalizer gives each site to one region only. The ring and
# configuration region covers the DOUT band of u_history_ram0, and the
# region of the tx_data3 register that of u_desc_ram, so 22 DOUT registers
# found no site. Every other region gives up the bands before legalization.
set block [ord::get_db_block]

# The channels' density limits shape global placement only. The legalizer
# takes them as full blockages, which held the transmit registers in the
# east channels off their pads, so they go before legalization.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

set bands {}
foreach region [$block getRegions] {
    if {[string match dout_* [$region getName]]} {
        foreach box [$region getBoundaries] {
            lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc rectangle_minus {rectangle cut} {
    lassign $rectangle left bottom right top
    lassign $cut cut_left cut_bottom cut_right cut_top
    if {$cut_left >= $right || $cut_right <= $left || $cut_bottom >= $top || $cut_top <= $bottom} {
        return [list $rectangle]
    }
    set pieces {}
    if {$cut_bottom > $bottom} {
        lappend pieces [list $left $bottom $right $cut_bottom]
    }
    if {$cut_top < $top} {
        lappend pieces [list $left $cut_top $right $top]
    }
    set middle_bottom [expr {max($bottom, $cut_bottom)}]
    set middle_top    [expr {min($top, $cut_top)}]
    if {$cut_left > $left} {
        lappend pieces [list $left $middle_bottom $cut_left $middle_top]
    }
    if {$cut_right < $right} {
        lappend pieces [list $cut_right $middle_bottom $right $middle_top]
    }
    return $pieces
}

# Regions cannot lose a box, so a cut region is made anew and takes over
# the groups of the old one
foreach region [$block getRegions] {
    set name [$region getName]
    if {[string match dout_* $name]} {
        continue
    }
    set pieces {}
    foreach box [$region getBoundaries] {
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set original $pieces
    foreach band $bands {
        set pieces [concat {*}[lmap piece $pieces {rectangle_minus $piece $band}]]
    }
    if {$pieces eq $original} {
        continue
    }

    set cut_region [odb::dbRegion_create $block ${name}_cut]
    $cut_region setRegionType [$region getRegionType]
    foreach piece $pieces {
        odb::dbBox_create $cut_region {*}$piece
    }
    foreach group [$region getGroups] {
        $region removeGroup $group
        $cut_region addGroup $group
    }
    odb::dbRegion_destroy $region
    puts "Region $name: DOUT bands cut out, [llength $pieces] boxes"
}
