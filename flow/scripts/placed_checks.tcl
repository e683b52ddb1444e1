# ==============================================================================
# placed_checks.tcl
# Constraints, macros and supplies of the placed design
# ==============================================================================

# Run after global placement. Every check writes one line to the report,
# and any FAIL line fails the make target that runs this script.
set corner [lindex $::env(CORNERS) 0]
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# The constraints are read at global scope, so the report's channel has a
# name that no constraint file would use.
set ::placed_checks_channel [open $::env(REPORTS_DIR)/3_3_place_gp_checks.rpt w]

proc check_result {name failures detail} {
    set line [format "%-4s %-24s %s" [expr {$failures == 0 ? "PASS" : "FAIL"}] $name $detail]
    puts $::placed_checks_channel $line
    puts $line
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow's own copy of the constraints was rewritten by the timer, which
# drops what matched nothing, so the project's file is read again here with
# every object query recorded.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query original_$query
    proc $query {args} [string map [list @QUERY@ $query] {
        set found [original_@QUERY@ {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "@QUERY@ $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
check_result unmatched_constraints [llength $::unmatched] \
    "[llength $::unmatched] queries match nothing [lrange $::unmatched 0 4]"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set setup_file $::env(REPORTS_DIR)/3_3_place_gp_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -generated_clocks -loops > $setup_file
set setup_text [read [set channel [open $setup_file]]]
close $channel
set warnings [regexp -all -line {^Warning} $setup_text]
check_result constraint_gaps $warnings \
    "[join [regexp -all -inline -line {^Warning: .*$} $setup_text] { }] (list in [file tail $setup_file])"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every macro placed and fixed, inside the core, on the manufacturing grid,
# and clear of every other macro
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend illegal [$macro getName]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro
            && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
            && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
            lappend illegal "[$macro getName]/[$other getName]"
        }
    }
}
check_result macros [llength $illegal] "[llength $macros] macros, illegal: [lrange $illegal 0 3]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance on a net, and each supply grid joined
# in one piece to the macros' pins. Cells are not judged on the rails yet,
# since global placement leaves them off the rows.
set open_pins {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
check_result supply_pins [llength $open_pins] "[llength $open_pins] unconnected [lrange $open_pins 0 3]"

foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -floorplanning \
        -error_file $::env(REPORTS_DIR)/3_3_place_gp_grid_$net.rpt} message]
    check_result supply_grid_$net $failed [expr {$failed ? $message : "connected"}]
}

close $::placed_checks_channel
