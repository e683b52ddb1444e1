# ==============================================================================
# placed_checks.tcl
# Constraints, macros, supplies and scan enable of the placed design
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

# A forwarded clock's output port is where its generated clock starts. The
# timer lists it as an endpoint without a delay, but it carries a clock, as
# the sign-off takes it, so such ports are left out of the count.
set gaps {}
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
    }
    lappend gaps "$heading: $name"
}
check_result constraint_gaps [llength $gaps] \
    "[llength $gaps] gaps [lrange $gaps 0 4] (list in [file tail $setup_file])"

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

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The scan enable reaches every scan input enable (SCE of the flip-flops and
# clock gates, a block's scan_en) through buffers and inverter pairs, and no
# net of its tree has more loads than the kit's fanout limit
set fanout_limit 8
set enable_name $::env(SCAN_ENABLE)
if {[string first / $enable_name] >= 0} {
    lassign [split $enable_name /] enable_inst enable_pin
    set enable_net [[[$block findInst $enable_inst] findITerm $enable_pin] getNet]
} else {
    set enable_net [[$block findBTerm $enable_name] getNet]
}

set enable_pins 0
foreach inst [$block getInsts] {
    foreach pin_name {SCE scan_en} {
        if {[$inst findITerm $pin_name] ne "NULL"} {
            incr enable_pins
        }
    }
}

set pending [list $enable_net 0]
set reached 0
set inverted 0
set crowded {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net parity]
    set loads 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$pin getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
            lappend pending [[$inst getFirstOutput] getNet] \
                [expr {$parity ^ [string match sg13g2_inv_* $cell]}]
        } elseif {[[$pin getMTerm] getName] in {SCE scan_en}} {
            incr reached
            incr inverted $parity
        }
    }
    if {$loads > $fanout_limit} {
        lappend crowded "[$net getName] ($loads)"
    }
}
check_result scan_enable [expr {($reached != $enable_pins) + $inverted + [llength $crowded]}] \
    "[$enable_net getName] reaches $reached of $enable_pins enable pins, $inverted inverted,\
 [llength $crowded] nets over $fanout_limit loads [lrange $crowded 0 3]"

close $::placed_checks_channel
