# ==============================================================================
# flat_timing.tcl
# Flat setup and hold across the chip and its lanes
# ==============================================================================

# Inputs come from the environment: DESIGN, MODE, CORNER, LIB_FILES,
# TOP_NETLIST, TOP_SPEF, BLOCK_NETLIST, BLOCK_SPEFS (pairs of instance and
# file), SDC_FILE, REPORT_FILE and UNANNOTATED_LIMIT. One session times one
# mode at one corner, with only that corner's views loaded.
set_thread_count 4

proc fail {message} {
    puts stderr "flat_timing: $message"
    exit 1
}

foreach variable {DESIGN MODE CORNER LIB_FILES TOP_NETLIST TOP_SPEF BLOCK_NETLIST BLOCK_SPEFS
                  SDC_FILE REPORT_FILE UNANNOTATED_LIMIT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set block_spefs $::env(BLOCK_SPEFS)
if {[llength $block_spefs] % 2 != 0} {
    fail "BLOCK_SPEFS must pair each instance with a file"
}

set inputs [concat $::env(LIB_FILES) [list $::env(TOP_NETLIST) $::env(BLOCK_NETLIST) $::env(TOP_SPEF)] \
                [dict values $block_spefs] [list $::env(SDC_FILE)]]
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# No LEF is read, so the lanes are linked from their own netlist and keep
# their hierarchy for read_spef -path
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(DESIGN)

# Cells without a timing view may only be physical ones, such as bond pads,
# whose nets reach nothing but pad cells, ports and other such cells
proc is_pad_cell {instance} {
    string match sg13g2_IOPad* [get_property $instance ref_name]
}
set physical [dict create]
foreach leaf [sta::network_leaf_instances] {
    if {[[$leaf cell] liberty_cell] ne "NULL"} {
        continue
    }
    set leaf_name [get_full_name $leaf]
    foreach pin [get_pins -quiet -of_objects $leaf] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            continue
        }
        foreach other [get_pins -quiet -of_objects $net] {
            set cell [get_cells -of_objects $other]
            if {[get_full_name $cell] ne $leaf_name && ![is_pad_cell $cell]
                && [llength [get_lib_cells -quiet -of_objects $cell]] > 0} {
                fail "$leaf_name ([get_property $leaf ref_name]) has no Liberty view at $::env(CORNER)\
                      and meets [get_full_name $other]"
            }
        }
    }
    dict incr physical [get_property $leaf ref_name]
}
foreach instance [dict keys $block_spefs] {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] == 0 || ![get_property $cell is_hierarchical]} {
        fail "$instance is not a hierarchical instance of $::env(DESIGN)"
    }
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        fail "$instance holds no cells"
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC sees the same variables as in sign-off, where SIGNOFF_MODE holds
# scan_en and drops the layout's own exceptions
set role [lindex [split $::env(CORNER) _] 0]
foreach {name value} [list SIGNOFF_MODE $::env(MODE) SIGNOFF_CORNER $::env(CORNER) SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
read_sdc $::env(SDC_FILE)

foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_crpr_enabled 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Read after the constraints, as in sign-off, so that no net keeps a model
# reduced before the loads were set
read_spef $::env(TOP_SPEF)
dict for {instance spef} $block_spefs {
    read_spef -path $instance $spef
}

set failures {}

# Hold, removal and the other early checks may be held to a margin above 0
set hold_target [expr {[info exists ::env(HOLD_TARGET_NS)] && $::env(HOLD_TARGET_NS) ne "" ? $::env(HOLD_TARGET_NS) : 0.0}]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    fail "cannot read the parasitic annotation report"
}

# Drivers without parasitics that matter: a net with no load, or one that
# only joins a port to its pad and bond pad, has no wire to extract
set unannotated {}
set partial {}
set section none
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated} $name]} {
        set section whole
        continue
    }
    if {[regexp {^Found \d+ partially} $name]} {
        set section partial
        continue
    }
    if {$name eq "" || $section eq "none"} {
        continue
    }
    if {$section eq "partial"} {
        lappend partial $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
        lappend unannotated "$name (not found)"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    set loads [expr {[llength $pins] + [llength $ports] - 1}]
    if {$loads == 0} {
        continue
    }
    set pad_net [expr {[llength $ports] > 0}]
    foreach other $pins {
        set cell [get_cells -of_objects $other]
        if {![is_pad_cell $cell] && [llength [get_lib_cells -quiet -of_objects $cell]] > 0} {
            set pad_net 0
        }
    }
    if {!$pad_net} {
        lappend unannotated $name
    }
}
set missing_count [expr {[llength $unannotated] + [llength $partial]}]
if {$missing_count > $::env(UNANNOTATED_LIMIT)} {
    lappend failures "$missing_count drivers without full parasitics (limit $::env(UNANNOTATED_LIMIT))"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Region of an endpoint: a lane copy or the top
proc region {pin_name} {
    foreach instance [dict keys $::block_spefs] {
        if {[string match "$instance/*" $pin_name]} {
            return $instance
        }
    }
    return top
}

set regions [concat top [dict keys $block_spefs]]
set rows {}
set worst_paths {}
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                   -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no timed $check path"
    }

    # Worst slack at each endpoint, over its path groups
    set endpoint_slack [dict create]
    set endpoint_path [dict create]
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $endpoint_slack $endpoint] || $slack < [dict get $endpoint_slack $endpoint]} {
            dict set endpoint_slack $endpoint $slack
            dict set endpoint_path $endpoint $path
        }
    }

    set worst 1e9
    set total 0.0
    set violations 0
    set by_region [dict create]
    set region_worst [dict create]
    foreach region $regions {
        dict set by_region $region 0
    }
    dict for {endpoint slack} $endpoint_slack {
        set worst [expr {min($worst, $slack)}]
        set region [region $endpoint]
        if {![dict exists $region_worst $region] || $slack < [lindex [dict get $region_worst $region] 0]} {
            dict set region_worst $region [list $slack $endpoint [get_property [dict get $endpoint_path $endpoint] endpoint]]
        }
        if {$slack < 0.0} {
            set total [expr {$total + $slack}]
            incr violations
            dict incr by_region $region
        }
    }
    lappend rows [list $check $worst $total $violations [dict size $endpoint_slack] $by_region]
    if {$violations > 0} {
        lappend failures "$violations $check violations"
    } elseif {$check eq "hold" && $worst < $hold_target} {
        lappend failures [format "hold or removal %.3f ns under the target of %.3f ns" $worst $hold_target]
    }

    # Ten worst endpoints
    set ranked [lsort -real -index 1 [lmap {endpoint slack} $endpoint_slack {list $endpoint $slack}]]
    foreach entry [lrange $ranked 0 9] {
        lassign $entry endpoint slack
        set path [dict get $endpoint_path $endpoint]
        set start [get_property $path startpoint]
        lappend worst_paths [list $check $slack [get_full_name $start] $endpoint]
    }
    dict set worst_by_side $check $region_worst
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained_text [sta::redirect_string_end]
set unconstrained {}
if {[string trim $unconstrained_text] ne ""} {
    if {![regexp {(\d+) unconstrained endpoints?} $unconstrained_text -> unconstrained_count]} {
        fail "cannot read the unconstrained endpoint check"
    }
    foreach line [lrange [split [string trim $unconstrained_text] \n] 1 end] {
        lappend unconstrained [string trim $line]
    }
    if {[llength $unconstrained] != $unconstrained_count} {
        fail "the unconstrained endpoint check lists [llength $unconstrained] of $unconstrained_count"
    }
}

# ------------------------------------------------------------------------------
# Constraints as timed
# ------------------------------------------------------------------------------

set report_stem [file rootname $::env(REPORT_FILE)]
write_sdc $report_stem.sdc
set timed_constraints {}
set sdc [open $report_stem.sdc]
foreach line [split [read $sdc] \n] {
    if {[regexp {^(set_timing_derate|set_clock_uncertainty) } $line]} {
        lappend timed_constraints $line
    }
}
close $sdc

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
set report [open $::env(REPORT_FILE) w]
proc out {line} {
    puts $line
    puts $::report $line
}
set rule [string repeat - 100]

# The first line is the summary's row
set setup_row [lindex $rows 0]
set hold_row [lindex $rows 1]
out [format "%-6s %-16s %8.3f %10.3f %6d %8.3f %10.3f %6d %6d %6d  %s" \
    $::env(MODE) $::env(CORNER) [lindex $setup_row 1] [lindex $setup_row 2] [lindex $setup_row 3] \
    [lindex $hold_row 1] [lindex $hold_row 2] [lindex $hold_row 3] $missing_count [llength $unconstrained] \
    [expr {$verdict eq "PASS" ? "PASS" : "FAIL: [join $failures {, }]"}]]
out ""
out "Flat timing of $::env(DESIGN), mode $::env(MODE), corner $::env(CORNER), propagated clocks, times in ns"
out $rule
foreach file $inputs {
    out [format "%-24s %s" [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] $file]
}
dict for {instance spef} $block_spefs {
    out "read_spef -path $instance $spef"
}
dict for {cell count} $physical {
    out "$count physical cells $cell without a timing view"
}
out ""

out [format "Hold, removal and other early checks are held to %.3f ns" $hold_target]
set format "%-6s %10s %10s %10s %10s  %s"
out [format $format Check "Worst" "TNS" "Failing" "Endpoints" "Failing by region"]
out $rule
foreach row $rows {
    lassign $row check worst total violations endpoints by_region
    set spread [join [lmap {region count} $by_region {format "%s %d" $region $count}] ", "]
    out [format $format $check [format %.3f $worst] [format %.3f $total] $violations $endpoints $spread]
}
out ""

out "Worst endpoint of each region"
out $rule
foreach check {setup hold} {
    foreach region $regions {
        if {![dict exists $worst_by_side $check $region]} {
            continue
        }
        lassign [dict get $worst_by_side $check $region] slack endpoint
        out [format "%-6s %-8s %8.3f  %s" $check $region $slack $endpoint]
    }
}
out ""

out "Ten worst endpoints of each check"
out $rule
foreach entry $worst_paths {
    lassign $entry check slack start endpoint
    out [format "%-6s %8.3f  %s -> %s" $check $slack $start $endpoint]
}
out ""

out [format "Drivers without full parasitics: %d unannotated in all (%d with a load, outside pad nets), %d in part, limit %d" \
    $unannotated_count [llength $unannotated] [llength $partial] $::env(UNANNOTATED_LIMIT)]
out $rule
foreach name $unannotated {
    out "unannotated  $name"
}
foreach name $partial {
    out "in part      $name"
}
out ""

out "Unconstrained endpoints: [llength $unconstrained]"
out $rule
foreach name $unconstrained {
    out $name
}
out ""

out "Derates and uncertainty as timed"
out $rule
foreach line $timed_constraints {
    out $line
}
out ""
out "FLAT $verdict"
close $report

# Full worst paths of each path group, and of each region
set paths_file $report_stem.paths.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $paths_file
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $paths_file
foreach {check side} {setup max hold min} {
    dict for {region entry} [dict get $worst_by_side $check] {
        report_checks -path_delay $side -to [lindex $entry 2] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $paths_file
    }
}

if {$verdict ne "PASS"} {
    exit 1
}
exit 0
