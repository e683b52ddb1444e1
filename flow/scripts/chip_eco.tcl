# ==============================================================================
# chip_eco.tcl
# Timing ECO on the routed chip, every mode
# ==============================================================================

set block_reports $::env(REPORTS_DIR)
set modes         $::env(ECO_MODES)
set corners       {slow typ fast}

# Sign-off extracts once with the nominal rules and scales capacitance for
# the outer corners
set cap_scale     {slow 1.12 typ 1.0 fast 0.88}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc read_corner_parasitics {name} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    set nominal $::env(OBJECTS_DIR)/eco_$name.spef
    write_spef $nominal
    foreach corner $::corners {
        set scaled $::env(OBJECTS_DIR)/eco_${name}_$corner.spef
        exec sed -e "s/^\\*C_UNIT .*/*C_UNIT [dict get $::cap_scale $corner] PF/" $nominal > $scaled
        read_spef -name ${name}_$corner $scaled
    }
}

proc define_scenes {parasitics} {
    foreach mode $::modes {
        foreach corner $::corners {
            define_scene ${parasitics}_${mode}_$corner -mode $mode \
                -liberty $::corner_libs($corner) -spef ${parasitics}_$corner
        }
    }
}

proc slack_table {title parasitics} {
    set lines [list $title [format "%-6s %-5s %9s %9s" mode corner setup hold]]
    foreach mode $::modes {
        foreach corner $::corners {
            lappend lines [format "%-6s %-5s %9.3f %9.3f" $mode $corner \
                [expr {1e9 * [sta::worst_slack_scene [sta::find_scene ${parasitics}_${mode}_$corner] max]}] \
                [expr {1e9 * [sta::worst_slack_scene [sta::find_scene ${parasitics}_${mode}_$corner] min]}]]
        }
    }
    return [join $lines \n]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc placement_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [cell_state $inst]
    }
    return $state
}

proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::placed_before $name] && [dict get $::placed_before $name] eq [cell_state $inst]}]
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
            string cat [[$term getInst] getName] / [[$term getMTerm] getName]
        }]]
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

set corner_libs(slow) $::env(SLOW_LIB_FILES)
set corner_libs(typ)  [concat $::env(TYP_LIB_FILES) $::env(ECO_LANE_TYP_LIB)]
set corner_libs(fast) $::env(FAST_LIB_FILES)
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty $lib
    }
}

read_db $::env(ECO_SOURCE)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# The constraints see the same variables as in sign-off. Port budgets
# count from the built tree.
set ::clock_tree_built 1
foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(ECO_SDC_$mode)
    set_mode $mode
    set_propagated_clock [all_clocks]
}

read_corner_parasitics before
define_scenes before

set report [open $block_reports/eco.rpt w]
puts $report [slack_table "Worst slack before the ECO (ns)" before]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
set placed_before [placement_state]
set pins_before   [net_pins]
set cells_before  [llength [[ord::get_db_block] getInsts]]

global_route -start_incremental

# Slew and capacitance first, on the extracted wires. A detour in routing
# left a 1 mm net behind a small gate 0.29 ns over the kit's slew limit.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Each repair sees every mode and corner at once, so that it keeps the
# other scenes' slack
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves

# Only the new and resized cells are legalized
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Touched nets lose their wires and are routed again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $inst]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]

global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_args [list -output_drc $block_reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break antenna rules again
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas $::env(ECO_DIODE_CELL)
    detailed_route {*}$route_args
    incr antenna_rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

read_corner_parasitics after
define_scenes after

detailed_route -check_only -output_drc $block_reports/eco_check_drc.rpt
set drc_file   [open $block_reports/eco_check_drc.rpt]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
set antennas   [check_antennas -report_file $block_reports/eco_antennas.rpt]

puts $report ""
puts $report [slack_table "Worst slack after the ECO (ns)" after]
puts $report ""
puts $report [format "%-20s %d" touched_nets [dict size $touched]]
puts $report [format "%-20s %d" cells_added $cells_added]
puts $report [format "%-20s %s" route_violations $violations]
puts $report [format "%-20s %s" antenna_violations $antennas]
close $report

foreach mode $modes {
    foreach corner $corners {
        report_checks -path_delay min_max -scenes after_${mode}_$corner -group_path_count 3 \
            -format full_clock_expanded > $block_reports/eco_${mode}_$corner.rpt
    }
}

write_db $::env(RESULTS_DIR)/5_route.odb

if {$violations > 0 || $antennas > 0} {
    error "ECO left $violations routing and $antennas antenna violations"
}
