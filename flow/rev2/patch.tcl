# ==============================================================================
# patch.tcl
# Revision 2 logic patched into the released chip
# ==============================================================================

set block_reports $::env(REPORTS_DIR)
source $::env(REV2_CONES)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(REV2_SOURCE)
set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)


# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# The database keeps brackets that are part of a name escaped, as the
# release's registers show (u_cfg_regs.mem_rdata\[38\]...), and reads an
# unescaped bracket as a bus bit. Names from the netlist are looked up in
# both forms and created in the escaped one.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [odb_name $name]]
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [odb_name $name]]
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# A gate may go once nothing reads any of its outputs. Antenna diodes are
# not readers.
proc net_is_read {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![is_diode [$term getInst]]} {
            return 1
        }
    }
    return 0
}

proc removable {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![$master isSequential]}]
}

proc remove_net {net} {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[is_diode $inst]} {
            lappend ::removed_cells "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
}

# Dead logic behind a net, back to registers, macros and ports
proc sweep {nets} {
    set stack $nets
    while {[llength $stack] > 0} {
        set name [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [net_is_read $net]} {
            continue
        }
        set drivers {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend drivers $term
            }
        }
        foreach driver $drivers {
            set inst [$driver getInst]
            if {![removable $inst]} {
                continue
            }
            set outputs_read 0
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net
                    && [net_is_read [$term getNet]]} {
                    set outputs_read 1
                }
            }
            if {$outputs_read} {
                continue
            }
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    lappend stack [[$term getNet] getName]
                }
            }
            lappend ::removed_cells "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
        }
        if {[llength $drivers] == 0 || [llength [$net getITerms]] == 0 || ![net_is_read $net]} {
            remove_net $net
        }
    }
}

proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
            string cat [[$term getInst] getName] / [[$term getMTerm] getName]
        }]]
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]
set removed_cells {}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Old cones
# ------------------------------------------------------------------------------

# Every changed register is cut from its data input, and the logic that
# then reads nothing goes
set old_inputs {}
foreach entry $eco_rewire {
    lassign $entry name pin
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 501 "changed register $name is not in the layout"
    }
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        lappend old_inputs [[$term getNet] getName]
        $term disconnect
    }
}
sweep $old_inputs
puts "Patch: [llength $removed_cells] cells of the old cones removed"

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

# New registers take their scan twins, as the flow's scan replacement does
proc layout_master {master_name} {
    if {[string match sg13g2_df* $master_name]} {
        set master_name [regsub {^sg13g2_} $master_name sg13g2_s]
    }
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 502 "no master $master_name"
    }
    return $master
}

set new_cells {}
set new_insts {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    if {[find_inst $name] ne "NULL"} {
        utl::error FLW 503 "new cell $name is already in the layout"
    }
    set inst [odb::dbInst_create $block [layout_master $master_name] [odb_name $name]]
    dict set new_cells $name $pins
    dict set new_insts [$inst getName] 1
}

# Start places: the mean of the existing pins that each cell joins, then
# a few rounds in which each cell moves to the mean of all its neighbours
set anchors [dict create]
set links   [dict create]
set internal_nets [dict create]
dict for {name pins} $new_cells {
    foreach {pin connection} $pins {
        switch [lindex $connection 0] {
            pin {
                set inst [find_inst [lindex $connection 1]]
                if {$inst eq "NULL"} {
                    utl::error FLW 504 "[lindex $connection 1] is not in the layout"
                }
                dict lappend anchors $name [centre $inst]
            }
            new {
                dict lappend links $name [lindex $connection 1]
                dict lappend links [lindex $connection 1] $name
            }
            net {
                dict lappend internal_nets [lindex $connection 1] $name
            }
        }
    }
}
foreach entry $eco_rewire {
    lassign $entry name pin connection
    if {[lindex $connection 0] eq "net"} {
        dict lappend internal_nets [lindex $connection 1] $name
    }
}
dict for {net members} $internal_nets {
    foreach a $members {
        foreach b $members {
            if {$a ne $b} {
                if {[dict exists $new_cells $a]} {
                    dict lappend links $a $b
                }
            }
        }
    }
}

set all_x 0
set all_y 0
set all_count 0
dict for {name points} $anchors {
    foreach point $points {
        set all_x [expr {$all_x + [lindex $point 0]}]
        set all_y [expr {$all_y + [lindex $point 1]}]
        incr all_count
    }
}
set middle [list [expr {$all_x / max($all_count, 1)}] [expr {$all_y / max($all_count, 1)}]]

set place [dict create]
dict for {name pins} $new_cells {
    dict set place $name $middle
}
for {set round 0} {$round < 30} {incr round} {
    dict for {name pins} $new_cells {
        set points {}
        if {[dict exists $anchors $name]} {
            set points [dict get $anchors $name]
        }
        if {[dict exists $links $name]} {
            foreach other [lsort -unique [dict get $links $name]] {
                if {[dict exists $place $other]} {
                    lappend points [dict get $place $other]
                } else {
                    lappend points [centre [find_inst $other]]
                }
            }
        }
        if {[llength $points] == 0} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc net_named {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [odb_name $name]]
    }
    return $net
}

proc pin_net {inst_name pin} {
    set inst [find_inst $inst_name]
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        utl::error FLW 505 "$inst_name has no pin $pin"
    }
    if {[$term getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "rev2_[regsub -all {[^A-Za-z0-9_]} $inst_name _]_$pin"]
        $term connect $net
    }
    return [$term getNet]
}

# Clock, reset and scan enable come from the nearest cell that shares the
# signal, so that they join the leaves of the existing trees. A leaf that
# already drives the kit's fanout limit of 8 is passed over.
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc nearest_sibling {signal point} {
    set best {}
    set best_distance Inf
    foreach pair [dict get $::eco_siblings $signal] {
        lassign $pair inst_name pin
        set inst [find_inst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL" || [load_count [$term getNet]] >= 8} continue
        set d [distance [centre $inst] $point]
        if {$d < $best_distance} {
            set best_distance $d
            set best [$term getNet]
        }
    }
    if {$best eq ""} {
        utl::error FLW 506 "no cell in the layout carries $signal"
    }
    return $best
}

set tie_count 0
proc tie_net {value point} {
    set master [$::db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set inst [odb::dbInst_create $::block $master "rev2_tie[incr ::tie_count]"]
    $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "rev2_tie_net$::tie_count"]
    [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    dict set ::new_insts [$inst getName] 1
    return $net
}

proc connect_pin {term connection point} {
    switch [lindex $connection 0] {
        net     { set net [net_named [lindex $connection 1]] }
        new     { set net [pin_net [lindex $connection 1] [lindex $connection 2]] }
        pin     { set net [pin_net [lindex $connection 1] [lindex $connection 2]] }
        sibling { set net [nearest_sibling [lindex $connection 1] $point] }
        tie     { set net [tie_net [lindex $connection 1] $point] }
        port    {
            set port [$::block findBTerm [lindex $connection 1]]
            if {$port eq "NULL"} {
                utl::error FLW 507 "no port [lindex $connection 1]"
            }
            set net [$port getNet]
        }
        default { utl::error FLW 508 "connection [lindex $connection 0] not understood" }
    }
    $term connect $net
}

dict for {name pins} [dict filter $new_cells script {name pins} {expr {[llength $pins] > 0}}] {
    set inst  [find_inst $name]
    set point [dict get $place $name]
    $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $inst setPlacementStatus PLACED
    foreach {pin connection} $pins {
        connect_pin [$inst findITerm $pin] $connection $point
    }
}

foreach entry $eco_rewire {
    lassign $entry name pin connection
    set inst [find_inst $name]
    connect_pin [$inst findITerm $pin] $connection [centre $inst]
}

# ------------------------------------------------------------------------------
# Clock gate outputs
# ------------------------------------------------------------------------------

# A new clock gate that drives more flip-flops than the kit's fanout limit
# of 8 gets two buffers, each taking the sinks on one side of their mean
set clock_buffers 0
dict for {name pins} $new_cells {
    set inst [find_inst $name]
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach term [$gated getITerms] {
        if {[$term isInputSignal]} {
            lappend sinks $term
        }
    }
    if {[llength $sinks] <= 8} continue
    set by_x [lsort -integer -index 1 [lmap term $sinks {
        list $term [lindex [centre [$term getInst]] 0]
    }]]
    set half [expr {[llength $by_x] / 2}]
    foreach group [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "rev2_clkbuf[incr clock_buffers]"]
        set net [odb::dbNet_create $block "rev2_clknet$clock_buffers"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach pair $group {
            set term [lindex $pair 0]
            lassign [centre [$term getInst]] sink_x sink_y
            set x [expr {$x + $sink_x / [llength $group]}]
            set y [expr {$y + $sink_y / [llength $group]}]
            $term disconnect
            $term connect $net
        }
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        dict set new_insts [$buffer getName] 1
    }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each new flip-flop goes into the chain just ahead of the nearest flip-flop
# of its own unit that runs on the same edge, and takes that one's scan
# enable. Synchronizer stages are passed over.
set stitched {}
dict for {name pins} $new_cells {
    set inst [find_inst $name]
    if {[$inst findITerm SCD] eq "NULL"} continue
    set unit [lindex [split $name .] 0]
    set master_name [[$inst getMaster] getName]
    set point [centre $inst]
    set best {}
    set best_distance Inf
    foreach other [$block getInsts] {
        set other_name [$other getName]
        if {[dict exists $new_insts $other_name] || ![string match $unit.* $other_name]} continue
        if {[string match *sync* $other_name] || [string match *stage* $other_name]} continue
        if {[[$other getMaster] getName] ne $master_name} continue
        if {[[$other findITerm SCD] getNet] eq "NULL"} continue
        set d [distance [centre $other] $point]
        if {$d < $best_distance} {
            set best_distance $d
            set best $other
        }
    }
    if {$best eq ""} {
        utl::error FLW 509 "no scan flip-flop of $unit near $name"
    }
    set next_input [$best findITerm SCD]
    set chain_net  [$next_input getNet]
    $next_input disconnect
    [$inst findITerm SCD] connect $chain_net
    $next_input connect [pin_net $name Q]
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    lappend stitched "$name ahead of [$best getName]"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Only the new cells move. The placer spreads them from their start places
# into the free room around their nets, and the legalizer puts them on
# sites. Left to the legalizer alone, the read multiplexer's cells sat in
# one heap that took them up to 240 um away.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

# The new gates come from synthesis at its smallest sizes, which cannot
# drive the wires they now have. They are sized and buffered here, on the
# wires that placement estimates, against the functional constraints.
# Every cell and net of the release that the patch does not reach is kept
# as it is, since the estimate reads their finished wires worse than they
# are: an open repair buffered 1,400 of them.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
read_sdc $::env(REV2_SDC_func)
set_propagated_clock [all_clocks]

set kept {}
foreach inst [$block getInsts] {
    if {![dict exists $new_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set patched 0
    foreach term [$net getITerms] {
        if {[dict exists $new_insts [[$term getInst] getName]]} {
            set patched 1
            break
        }
    }
    if {!$patched} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
foreach inst $kept {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        dict set new_insts [$inst getName] 1
    }
}
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets of new cells and nets whose pins changed lose their wires
set touched [dict create]
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -end_incremental
detailed_route -output_drc $block_reports/rev2_patch_route_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set added 0
set resized 0
set moved_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved_cells
    }
}

set report [open $block_reports/rev2_patch.rpt w]
puts $report [format "%-24s %d" changed_registers [llength $eco_changed]]
puts $report [format "%-24s %d" cells_added $added]
puts $report [format "%-24s %d" cells_removed [llength $removed_cells]]
puts $report [format "%-24s %d" cells_resized $resized]
puts $report [format "%-24s %d" cells_moved $moved_cells]
puts $report [format "%-24s %d" nets_rerouted [dict size $touched]]
puts $report ""
puts $report "Scan"
foreach line $stitched {
    puts $report "  $line"
}
puts $report ""
puts $report "Removed"
foreach line $removed_cells {
    puts $report "  $line"
}
close $report

write_db $::env(RESULTS_DIR)/rev2_1_patch.odb
