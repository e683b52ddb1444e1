# ==============================================================================
# timing_endpoints.tcl
# Every timed endpoint with its check, kind and slack
# ==============================================================================

# Inputs come from the environment: DESIGN, MODE, CORNER, LIB_FILES,
# NETLISTS, SPEFS (pairs of instance and file, "." for the top), SDC_FILE
# and ENDPOINT_FILE. One session reads one mode at one corner, as
# timing_reports.tcl does, and writes one row for each endpoint and check.
set_thread_count 4

proc fail {message} {
    puts stderr "timing_endpoints: $message"
    exit 1
}

foreach variable {DESIGN MODE CORNER LIB_FILES NETLISTS SPEFS SDC_FILE ENDPOINT_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set spefs $::env(SPEFS)
if {[llength $spefs] % 2 != 0} {
    fail "SPEFS must pair each instance with a file"
}
foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) [dict values $spefs] [list $::env(SDC_FILE)]] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

set role [lindex [split $::env(CORNER) _] 0]
foreach {name value} [list SIGNOFF_MODE $::env(MODE) SIGNOFF_CORNER $::env(CORNER) SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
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

dict for {instance spef} $spefs {
    if {$instance eq "."} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

# ------------------------------------------------------------------------------
# Endpoint kinds
# ------------------------------------------------------------------------------

# Kind of an endpoint, from its cell and pin: flip-flop inputs, clock gate
# enables, memory inputs and output ports
proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
        return output
    }
    set name [get_full_name $pin]
    set pin_name [lindex [split $name /] end]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
        return memory_input
    }
    set kinds {}
    if {[string match sg13g2_*lgcp* $cell]} {
        set kinds {GATE gate_enable SCE gate_test_enable}
    } elseif {[string match sg13g2_*df* $cell]} {
        set kinds {D functional_input SCD scan_input SCE scan_enable RESET_B asynchronous_reset}
    }
    if {[dict exists $kinds $pin_name]} {
        return [dict get $kinds $pin_name]
    }
    return "other:$cell/$pin_name"
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# An endpoint counts once for each check, with its worst slack over the
# timer's path groups
set rows [dict create]
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                   -sort_by_slack]
    foreach path $paths {
        set end [get_property $path endpoint]
        set check [string map {" " _} [$path check_role]]
        set key [list [get_full_name $end] $check]
        set slack [get_property $path slack]
        if {![dict exists $rows $key] || $slack < [lindex [dict get $rows $key] 0]} {
            dict set rows $key [list $slack [endpoint_kind $end] [get_full_name [get_property $path startpoint]]]
        }
    }
}
if {[dict size $rows] == 0} {
    fail "no timed endpoint"
}

set out [open $::env(ENDPOINT_FILE) w]
puts $out "# Timed endpoints of $::env(DESIGN), mode $::env(MODE), corner $::env(CORNER), times in ns"
puts $out [join {check kind slack endpoint startpoint} \t]
dict for {key entry} $rows {
    lassign $key endpoint check
    lassign $entry slack kind start
    puts $out [join [list $check $kind [format %.3f $slack] $endpoint $start] \t]
}
puts $out "# END [dict size $rows] rows"
close $out
exit 0
