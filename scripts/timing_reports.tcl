# ==============================================================================
# timing_reports.tcl
# Hand-off timing reports by clock and interface
# ==============================================================================

# Inputs come from the environment: DESIGN, MODE, CORNER, CHECKS (setup,
# hold or both), LIB_FILES, NETLISTS, SPEFS (pairs of instance and file, "."
# for the top), SDC_FILE and REPORT_FILE. One session times one mode at one
# corner, with only that corner's views loaded.
set_thread_count 4

proc fail {message} {
    puts stderr "timing_reports: $message"
    exit 1
}

foreach variable {DESIGN MODE CORNER CHECKS LIB_FILES NETLISTS SPEFS SDC_FILE REPORT_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set spefs $::env(SPEFS)
if {[llength $spefs] % 2 != 0} {
    fail "SPEFS must pair each instance with a file"
}
foreach check $::env(CHECKS) {
    if {$check ni {setup hold}} {
        fail "unknown check $check"
    }
}

set input_files [concat $::env(LIB_FILES) $::env(NETLISTS) [dict values $spefs] [list $::env(SDC_FILE)]]
foreach file $input_files {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC sees the variables that sign-off gives it. The tree is built, so
# port budgets count from the mean clock arrival at the registers.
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

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Read after the constraints, so that no net keeps a model reduced before
# the loads were set
dict for {instance spef} $spefs {
    if {$instance eq "."} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
}

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------

# A group is made only from what exists in this mode. The timer also puts
# a port's path in the group of its clock pair, so the slack of a clock pair
# counts only paths that start and end inside the design. Its query takes
# up to 20 paths at each endpoint, so that a register reached from ports
# still shows its worst path from another register.
set groups {}

set register_groups {}

proc clock_pair {name from to} {
    if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} {
        return
    }
    group_path -name $name -from [get_clocks $from] -to [get_clocks $to]
    lappend ::groups $name
    lappend ::register_groups $name
}

proc port_group {name inputs outputs} {
    set from [get_ports -quiet $inputs]
    set to [get_ports -quiet $outputs]
    if {[llength $from] > 0} {
        group_path -name $name -from $from
    }
    if {[llength $to] > 0} {
        group_path -name $name -to $to
    }
    if {[llength $from] + [llength $to] > 0} {
        lappend ::groups $name
    }
}

switch $::env(DESIGN) {
    mac_chip {
        clock_pair clk_registers      clk      clk
        clock_pair rx_clk_registers   rx_clk   rx_clk
        clock_pair ring_clk_registers ring_clk ring_clk

        port_group receive        {rx_data* rx_valid rx_strobe} {}
        port_group transmit       {} {tx_data* tx_valid}
        port_group forwarded      {} tx_clk
        port_group ring           ring_din ring_dout
        port_group scan           {scan_in* scan_en} scan_out*
        port_group reset          rst_n {}

        clock_pair rx_clk_to_clk      rx_clk   clk
        clock_pair clk_to_rx_clk      clk      rx_clk
        clock_pair ring_clk_to_clk    ring_clk clk
        clock_pair clk_to_ring_clk    clk      ring_clk
        clock_pair rx_clk_to_ring_clk rx_clk   ring_clk
    }
    sched_lane {
        clock_pair clk_registers clk clk

        port_group walk    {walk_start walk_first_step* walk_parity walk_init walk_quantum* walk_rate*
                            walk_deficit_cap* walk_token_cap*} {walk_busy walk_active}
        port_group report  {rpt_valid rpt_queue* rpt_backlog* rpt_parity} {rpt_ready rpt_stale}
        port_group request {req_ready vrd_valid vrd_bytes*} {req_valid req_step* req_bytes*}
        port_group config  {cfg_valid cfg_write cfg_target* cfg_index* cfg_wdata*} {cfg_ready cfg_rvalid cfg_rdata*}
        port_group scan    {scan_in* scan_en} scan_out*
        port_group reset   rst_n {}
    }
    default {
        fail "no path groups for $::env(DESIGN)"
    }
}

# Paths that fall in none of the groups above keep the timer's own groups
# (one for each capturing clock, asynchronous and gating checks). Those
# that hold paths are reported after the others.
set designed $groups
foreach name [sta::path_group_names] {
    if {$name ni $groups} {
        lappend groups $name
    }
}

# ------------------------------------------------------------------------------
# Slack by group
# ------------------------------------------------------------------------------

set sides {setup max hold min}
set rows {}
set worst_paths [dict create]
foreach check $::env(CHECKS) {
    set side [dict get $sides $check]
    foreach group $groups {
        set per_endpoint [expr {$group in $register_groups ? 20 : 1}]
        set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 10000000 \
                       -endpoint_path_count $per_endpoint -sort_by_slack]
        set endpoints [dict create]
        foreach path $paths {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            if {$group in $register_groups && ([$start is_top_level_port] || [$end is_top_level_port])} {
                continue
            }
            set endpoint [get_full_name $end]
            set slack [get_property $path slack]
            if {![dict exists $endpoints $endpoint] || $slack < [lindex [dict get $endpoints $endpoint] 0]} {
                dict set endpoints $endpoint [list $slack $start $end]
            }
        }
        if {[dict size $endpoints] == 0} {
            if {$group in $designed} {
                lappend rows [list $check $group {} 0.0 0 0]
            }
            continue
        }
        set worst 1e9
        set total 0.0
        set failing 0
        dict for {endpoint entry} $endpoints {
            set slack [lindex $entry 0]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0.0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        lappend rows [list $check $group $worst $total $failing [dict size $endpoints]]

        set ranked [lsort -real -index 0 [dict values $endpoints]]
        dict set worst_paths $check $group [lrange $ranked 0 4]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
set rule [string repeat - 100]

puts $report "Timing of $::env(DESIGN), mode $::env(MODE), corner $::env(CORNER), checks $::env(CHECKS)"
puts $report "Propagated clocks, on-chip variation with reconvergence removal, times in ns"
puts $report $rule
foreach file $input_files {
    puts $report [format "%-20s %12d  %s" \
        [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] [file size $file] $file]
}
dict for {instance spef} $spefs {
    puts $report "read_spef [expr {$instance eq {.} ? {} : "-path $instance "}]$spef"
}
puts $report "Drivers without parasitics, pad and unloaded nets included: $unannotated, in part: $partial"
puts $report ""

# Summary rows, one for each group and check, read by the summary writer.
# A group without endpoints has no path in this mode.
puts $report "Summary"
puts $report $rule
set format "%-6s %-6s %-16s %-6s %-22s %9s %10s %8s %10s"
puts $report [format $format Row Mode Corner Check Group WNS TNS Failing Endpoints]
foreach row $rows {
    lassign $row check group worst total failing count
    set worst_text -
    if {$count > 0} {
        set worst_text [format %.3f $worst]
    }
    puts $report [format $format GROUP $::env(MODE) $::env(CORNER) $check $group $worst_text \
        [format %.3f $total] $failing $count]
}
puts $report ""

# Five worst endpoints of each group, then the worst path in full
foreach check $::env(CHECKS) {
    set side [dict get $sides $check]
    foreach group $groups {
        if {![dict exists $worst_paths $check $group]} {
            continue
        }
        puts $report "Group $group, $check"
        puts $report $rule
        set listed [dict get $worst_paths $check $group]
        foreach entry $listed {
            lassign $entry slack start end
            puts $report [format "%8.3f  %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
        }
        puts $report ""
        close $report
        lassign [lindex $listed 0] slack start end
        report_checks -path_delay $side -path_group [list $group] -from $start -to $end \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(REPORT_FILE)
        set report [open $::env(REPORT_FILE) a]
        puts $report ""
    }
}

puts $report "END $::env(DESIGN) $::env(MODE) $::env(CORNER)"
close $report
exit 0
