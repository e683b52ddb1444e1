# ==============================================================================
# dout_regions.tcl
# DOUT registers held at their memory's pins
# ==============================================================================

# Read data leaves a memory 5.3 ns after its clock, so each DOUT register
# must sit at its pin. Left alone, placement drew some of them over 200 um
# away, toward the logic that reads them. Each register is held in a short
# stretch of a band in front of the pin edge, beyond the row keep-out, that
# contains its own pin.
set block         [ord::get_db_block]
set band_start    [ord::microns_to_dbu $::env(MACRO_ROW_HALO)]
set band_depth    [ord::microns_to_dbu 15.0]
set stretch_width [ord::microns_to_dbu 20.0]

foreach memory [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
        continue
    }

    # The kit's memories have all pins on their lower edge, which faces up
    # once the memory is mirrored.
    set box [$memory getBBox]
    if {[$memory getOrient] in {R0 MY}} {
        set band_top    [expr {[$box yMin] - $band_start}]
        set band_bottom [expr {$band_top - $band_depth}]
    } else {
        set band_bottom [expr {[$box yMax] + $band_start}]
        set band_top    [expr {$band_bottom + $band_depth}]
    }

    # Registers that DOUT pins drive, by the stretch of their pin
    set stretches [dict create]
    foreach pin [$memory getITerms] {
        set net [$pin getNet]
        if {![string match *DOUT* [[$pin getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set stretch [expr {([[$pin getBBox] xCenter] - [$box xMin]) / $stretch_width}]
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {[$sink isInputSignal] && [[$sink_inst getMaster] isSequential]} {
                dict lappend stretches $stretch $sink_inst
            }
        }
    }

    # A stretch keeps its full width past the memory's end, where the edge
    # would leave less room than a scan flip-flop takes
    set prefix "dout_[string map {. _ / _ [ _ ] _} [$memory getName]]"
    dict for {stretch registers} $stretches {
        set left  [expr {[$box xMin] + $stretch * $stretch_width}]
        set right [expr {$left + $stretch_width}]

        set region [odb::dbRegion_create $block ${prefix}_$stretch]
        odb::dbBox_create $region $left $band_bottom $right $band_top
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region ${prefix}_$stretch]
        foreach register [lsort -unique $registers] {
            $group addInst $register
        }
    }
    puts "DOUT registers of [$memory getName] held in [dict size $stretches] stretches"
}
