# ==============================================================================
# clock_tree_report.tcl
# Flat clock trees of the chip and its lanes
# ==============================================================================

# Inputs come from the environment, as for flat timing: DESIGN, MODE, CORNER,
# LIB_FILES, TOP_NETLIST, TOP_SPEF, BLOCK_NETLIST, BLOCK_SPEFS (pairs of
# instance and file), SDC_FILE and REPORT_FILE. One session reports one mode
# at one corner, with only that corner's views loaded.
set_thread_count 4

proc fail {message} {
    puts stderr "clock_tree_report: $message"
    exit 1
}

foreach variable {DESIGN MODE CORNER LIB_FILES TOP_NETLIST TOP_SPEF BLOCK_NETLIST BLOCK_SPEFS
                  SDC_FILE REPORT_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set block_spefs $::env(BLOCK_SPEFS)

# Optional skew bounds, pairs of clock and limit in ns
set skew_limits [expr {[info exists ::env(SKEW_LIMITS)] ? $::env(SKEW_LIMITS) : {}}]
if {[llength $skew_limits] % 2 != 0} {
    fail "SKEW_LIMITS must pair each clock with a limit"
}
if {[llength $block_spefs] % 2 != 0} {
    fail "BLOCK_SPEFS must pair each instance with a file"
}
set lanes [dict keys $block_spefs]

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

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(DESIGN)

foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] == 0 || ![get_property $cell is_hierarchical]} {
        fail "$lane is not a hierarchical instance of $::env(DESIGN)"
    }
}

proc region {name} {
    foreach lane $::lanes {
        if {[string match "$lane/*" $name]} {
            return $lane
        }
    }
    return top
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC sees the same variables as in sign-off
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

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
dict for {instance spef} $block_spefs {
    read_spef -path $instance $spef
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    fail "cannot read the parasitic annotation report"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
        dict set unannotated $name 1
    }
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

set failures {}

# Clock pin of every flip-flop and macro, with its instance, kind and region
set registers [dict create]
set flop_clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance [get_cells -of_objects $pin]
    set instance_name [get_full_name $instance]
    set kind flop
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
        set kind macro
    } else {
        dict set flop_clock_pin $instance_name $name
    }
    set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
    dict set registers $name [list $pin $instance_name $kind [region $name] $clock_names]
}
if {[dict size $flop_clock_pin] == 0} {
    fail "no flip-flop in $::env(DESIGN)"
}

set unclocked {}
dict for {name entry} $registers {
    if {[llength [lindex $entry 4]] == 0} {
        lappend unclocked $name
    }
}
if {[llength $unclocked] > 0} {
    lappend failures "[llength $unclocked] registers without a clock, first [lindex $unclocked 0]"
}

set check_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict set check_pins [get_full_name $pin] 1
}
foreach pin [all_registers -async_pins] {
    dict unset check_pins [get_full_name $pin]
}

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

# Each clock is followed from its sources through every cell whose output it
# reaches, across the lane boundaries. Buffers and inverters count as levels
# of the region that they sit in, so a lane register's path has top levels
# and lane levels. Case analysis holds in the walk, since a pin counts only
# where the timer sees the clock.
proc walk_clock {clock} {
    set clock_name [get_name $clock]
    set reached [dict create]
    set cells [dict create]
    set other [dict create]
    set ends [dict create]
    set entries [dict create]
    set drivers {}
    set seen_pins [dict create]
    set seen_cells [dict create]

    set stack {}
    foreach source [get_property $clock sources] {
        lappend stack [list $source 0 0 0]
    }
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] driver top_levels lane_levels gates
        set stack [lrange $stack 0 end-1]
        set driver_name [get_full_name $driver]
        set driver_region [region $driver_name]
        if {![get_property $driver is_port]} {
            lappend drivers $driver_name
        }

        set iterator [$driver connected_pin_iterator]
        while {[$iterator has_next]} {
            set load [$iterator next]
            if {![$load is_leaf] || [get_property $load direction] eq "output"} {
                continue
            }
            set load_name [get_full_name $load]
            if {$load_name eq $driver_name || [dict exists $seen_pins $load_name]} {
                continue
            }
            dict set seen_pins $load_name 1
            if {[lsearch -exact [lmap item [get_property $load clocks] {get_name $item}] $clock_name] < 0} {
                continue
            }

            set load_region [region $load_name]
            if {$load_region ne "top" && $load_region ne $driver_region} {
                dict lappend entries $load_region [list $load_name [get_property $load arrival_max_rise] \
                    $top_levels $driver_name [get_property $driver arrival_max_rise]]
            }
            if {[dict exists $::registers $load_name]} {
                dict set reached $load_name [list $top_levels $lane_levels $gates]
                continue
            }

            set instance [get_cells -of_objects $load]
            set instance_name [get_full_name $instance]
            if {[dict exists $seen_cells $instance_name]} {
                continue
            }
            dict set seen_cells $instance_name 1
            set next_top $top_levels
            set next_lane $lane_levels
            set next_gates $gates
            if {[get_property $instance is_clock_gate]} {
                set kind gate
                incr next_gates
            } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
                set kind [expr {[get_property $instance is_buffer] ? "buffer" : "inverter"}]
                if {$load_region eq "top"} {
                    incr next_top
                } else {
                    incr next_lane
                }
            } else {
                set kind other
            }

            set outputs {}
            foreach pin [get_pins -of_objects $instance] {
                if {[get_property $pin direction] eq "output"
                    && [lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock_name] >= 0} {
                    lappend outputs $pin
                }
            }
            if {[llength $outputs] == 0} {
                dict incr ends [get_property $instance ref_name]
                continue
            }
            dict incr cells [list $load_region $kind]
            if {$kind eq "other"} {
                dict incr other [list $load_region [get_property $instance ref_name]]
            }
            foreach pin $outputs {
                lappend stack [list $pin $next_top $next_lane $next_gates]
            }
        }
        $iterator finish
    }
    return [dict create reached $reached cells $cells other $other ends $ends entries $entries drivers $drivers]
}

# Count, least, mean and largest of a list of times
proc spread {values} {
    if {[llength $values] == 0} {
        return {0 0.0 0.0 0.0}
    }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [llength $values] [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# Every figure is the late arrival at a register's clock pin, derated as the
# SDC sets it, less the time of the source edge that triggers the register.
# The kit has rising-edge flip-flops only, so a falling-edge register's pin
# rises on the source's falling edge.
set forwarded {}
set clocks {}
set trees [dict create]
set latency [dict create]
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set clock_name [get_name $clock]
    set output_sources 0
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
            incr output_sources
        }
    }
    if {$output_sources > 0 && $output_sources == [llength [get_property $clock sources]]} {
        lappend forwarded $clock_name
        continue
    }
    lappend clocks $clock_name

    set period [get_property $clock period]
    set waveform [$clock waveform]
    set fall_time [expr {$period * [lindex $waveform 1] / [$clock period]}]
    set falling [dict create]
    foreach pin [all_registers -clock_pins -fall_clock $clock] {
        dict set falling [get_full_name $pin] 1
    }

    set tree [walk_clock $clock]
    dict set trees $clock_name $tree
    set reached [dict get $tree reached]
    set off_tree {}
    set bad_latency {}
    dict for {name entry} $registers {
        if {[lsearch -exact [lindex $entry 4] $clock_name] < 0} {
            continue
        }
        if {![dict exists $reached $name]} {
            lappend off_tree $name
            continue
        }
        set arrival [get_property [lindex $entry 0] arrival_max_rise]
        set edge [expr {[dict exists $falling $name] ? $fall_time : 0.0}]
        set value [expr {$arrival - $edge}]
        if {$value < 0.0 || $value >= $period} {
            lappend bad_latency "$name ($value)"
        }
        dict set latency $clock_name $name $value
    }
    if {[llength $off_tree] > 0} {
        lappend failures "$clock_name: [llength $off_tree] registers that the walk did not reach, first [lindex $off_tree 0]"
    }
    if {[llength $bad_latency] > 0} {
        lappend failures "$clock_name: [llength $bad_latency] insertion delays outside one period, first [lindex $bad_latency 0]"
    }
    if {![dict exists $latency $clock_name]} {
        lappend failures "$clock_name reaches no register"
        dict set latency $clock_name [dict create]
    }

    set bare {}
    foreach driver [dict get $tree drivers] {
        if {[dict exists $unannotated $driver]} {
            lappend bare $driver
        }
    }
    if {[llength $bare] > 0} {
        lappend failures "$clock_name: [llength $bare] tree drivers without parasitics, first [lindex $bare 0]"
    }
}
if {[llength $clocks] == 0} {
    fail "no clock reaches a register"
}

# Latencies of one clock's registers, by kind and region (any for all)
proc latencies {clock_name kind region} {
    set values {}
    dict for {name value} [dict get $::latency $clock_name] {
        set entry [dict get $::registers $name]
        if {[lindex $entry 2] eq $kind && ($region eq "any" || [lindex $entry 3] eq $region)} {
            lappend values $value
        }
    }
    return $values
}

# Lanes that a clock reaches, by their flip-flops
set lane_clocks [dict create]
foreach clock_name $clocks {
    foreach lane $lanes {
        if {[llength [latencies $clock_name flop $lane]] > 0} {
            dict lappend lane_clocks $lane $clock_name
        }
    }
}
foreach lane $lanes {
    if {![dict exists $lane_clocks $lane]} {
        lappend failures "$lane: no clock reaches its flip-flops"
        dict set lane_clocks $lane {}
    }
}

# ------------------------------------------------------------------------------
# Lane ports
# ------------------------------------------------------------------------------

# The lane's port flip-flops capture its inputs or launch its outputs, and
# their partners at the top launch into the inputs or capture the outputs.
# Asynchronous pins are left out, so the reset does not make every lane
# flip-flop a port flip-flop. Pins held by case analysis reach nothing.
proc port_flops {pins direction} {
    set found {}
    if {[llength $pins] == 0} {
        return $found
    }
    if {$direction eq "capture"} {
        foreach pin [get_fanout -from $pins -endpoints_only -trace_arcs enabled] {
            set name [get_full_name $pin]
            if {[dict exists $::check_pins $name]} {
                set instance [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $::flop_clock_pin $instance]} {
                    lappend found [dict get $::flop_clock_pin $instance]
                }
            }
        }
    } else {
        foreach pin [get_fanin -to $pins -startpoints_only -trace_arcs enabled] {
            set name [get_full_name $pin]
            if {[dict exists $::registers $name] && [lindex [dict get $::registers $name] 2] eq "flop"} {
                lappend found $name
            }
        }
    }
    return [lsort -unique $found]
}

set port_sets [dict create]
foreach lane $lanes {
    set lane_inputs {}
    set lane_outputs {}
    foreach pin [get_pins $lane/*] {
        if {[get_property $pin direction] eq "input"} {
            lappend lane_inputs $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend lane_outputs $pin
        }
    }
    set inner {}
    set outer {}
    foreach name [concat [port_flops $lane_inputs capture] [port_flops $lane_outputs launch]] {
        if {[region $name] eq $lane} {
            lappend inner $name
        }
    }
    foreach name [concat [port_flops $lane_inputs launch] [port_flops $lane_outputs capture]] {
        if {[region $name] eq "top"} {
            lappend outer $name
        }
    }
    dict set port_sets $lane [list [lsort -unique $inner] [lsort -unique $outer] \
                                   [llength $lane_inputs] [llength $lane_outputs]]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set all_tree_figures [dict create]
set clock_rows {}
set region_rows {}
set tree_rows {}
set extreme_rows {}
foreach clock_name $clocks {
    set clock [get_clocks $clock_name]
    set tree [dict get $trees $clock_name]
    set reached [dict get $tree reached]

    lassign [spread [latencies $clock_name flop any]] flops least mean largest
    lassign [spread [latencies $clock_name macro any]] macros macro_least macro_mean macro_largest
    set by_region {}
    foreach region [concat top $lanes] {
        lappend by_region [llength [latencies $clock_name flop $region]]
    }

    # Tree cells, levels and gated flip-flops of each region
    set gated_all 0
    set gates_all 0
    set tree_figures [dict create]
    foreach region [concat top $lanes] {
        set levels {}
        set gated 0
        set count 0
        dict for {name value} [dict get $latency $clock_name] {
            set entry [dict get $registers $name]
            if {[lindex $entry 2] ne "flop" || [lindex $entry 3] ne $region} {
                continue
            }
            lassign [dict get $reached $name] top_levels lane_levels gates
            lappend levels [expr {$region eq "top" ? $top_levels : $lane_levels}]
            incr count
            if {$gates > 0} {
                incr gated
            }
        }
        set counts {}
        foreach kind {buffer inverter gate other} {
            set key [list $region $kind]
            lappend counts [expr {[dict exists $tree cells $key] ? [dict get $tree cells $key] : 0}]
        }
        if {$count == 0 && [tcl::mathop::+ {*}$counts] == 0} {
            continue
        }
        set sorted [lsort -integer $levels]
        set level_range [expr {$count > 0 ? [list [lindex $sorted 0] [lindex $sorted end]] : {0 0}}]
        incr gated_all $gated
        incr gates_all [lindex $counts 2]
        dict set tree_figures $region [concat $counts $level_range $count $gated]
        lappend tree_rows [concat $clock_name $region $counts $level_range $count $gated]
        if {[lindex $counts 0] + [lindex $counts 1] == 0 || [lindex $level_range 1] == 0} {
            lappend failures "$clock_name: the $region tree has no buffer level"
        }
    }

    # Earliest and latest flip-flop of each region
    foreach region [concat top $lanes] {
        set earliest {}
        set latest {}
        dict for {name value} [dict get $latency $clock_name] {
            set entry [dict get $registers $name]
            if {[lindex $entry 2] ne "flop" || [lindex $entry 3] ne $region} {
                continue
            }
            if {$earliest eq "" || $value < [lindex $earliest 1]} {
                set earliest [list $name $value]
            }
            if {$latest eq "" || $value > [lindex $latest 1]} {
                set latest [list $name $value]
            }
        }
        if {$earliest ne ""} {
            lassign [spread [latencies $clock_name flop $region]] count region_least region_mean region_largest
            lappend region_rows [list $clock_name $region $count $region_least $region_mean $region_largest]
            lappend extreme_rows [list $clock_name $region earliest {*}$earliest] [list $clock_name $region latest {*}$latest]
        }
    }

    if {$flops == 0} {
        lappend failures "$clock_name reaches no flip-flop"
        continue
    }
    dict set all_tree_figures $clock_name $tree_figures
    if {![dict exists $tree_figures top]} {
        lappend failures "$clock_name has no tree at the top"
        continue
    }
    set top_tree [dict get $tree_figures top]
    set share [expr {100.0 * $gated_all / $flops}]
    lappend clock_rows [list $clock_name [get_property $clock period] $flops $by_region $macros \
        $least $mean $largest [expr {$largest - $least}] $macro_least $macro_largest \
        [expr {[lindex $top_tree 0] + [lindex $top_tree 1]}] [lindex $top_tree 5] \
        $gates_all $gated_all $share]

    # Skew bound over every flip-flop of both levels, where the session is
    # given one for this clock
    if {[dict exists $skew_limits $clock_name]} {
        set limit [dict get $skew_limits $clock_name]
        if {$largest - $least > $limit} {
            lappend failures [format "%s: flat skew %.3f ns over %d flip-flops exceeds %.3f ns" \
                $clock_name [expr {$largest - $least}] $flops $limit]
        }
    }
}

set clock_names [lmap row $clock_rows {lindex $row 0}]
foreach {clock_name limit} $skew_limits {
    if {[lsearch -exact $clock_names $clock_name] < 0} {
        lappend failures "a skew limit names $clock_name, which clocks no flip-flop here"
    }
}

# Each lane as the top's tree balanced it, and its port flip-flops
set lane_rows {}
set entry_rows {}
foreach lane $lanes {
    lassign [dict get $port_sets $lane] inner outer input_count output_count
    foreach clock_name [dict get $lane_clocks $lane] {
        set tree [dict get $trees $clock_name]
        if {![dict exists $tree entries $lane]} {
            lappend failures "$lane: $clock_name reaches its flip-flops but not its clock pin"
            continue
        }
        set pin_arrival 0.0
        foreach entry [dict get $tree entries $lane] {
            lassign $entry load arrival top_levels driver driver_arrival
            set pin_arrival [expr {max($pin_arrival, $arrival)}]
            lappend entry_rows [list $lane $clock_name $driver $driver_arrival $load $arrival $top_levels]
        }
        set internal [lmap value [latencies $clock_name flop $lane] {expr {$value - $pin_arrival}}]
        lassign [spread $internal] count internal_least internal_mean internal_largest
        if {$internal_least <= 0.0} {
            lappend failures "$lane: a flip-flop is clocked before the lane's clock pin ($internal_least)"
        }

        set lane_values [lmap name $inner {
            if {![dict exists $latency $clock_name $name]} continue
            dict get $latency $clock_name $name
        }]
        set top_values [lmap name $outer {
            if {![dict exists $latency $clock_name $name]} continue
            dict get $latency $clock_name $name
        }]
        lassign [spread $lane_values] lane_count lane_least lane_mean lane_largest
        lassign [spread $top_values] top_count top_least top_mean top_largest
        if {$lane_count == 0 || $top_count == 0} {
            lappend failures "$lane: $clock_name has $lane_count port flip-flops in the lane and $top_count at the top"
            continue
        }
        set offset [expr {$lane_mean - $top_mean}]
        set widest [expr {max($lane_largest - $top_least, $top_largest - $lane_least)}]

        set lane_tree [dict get $all_tree_figures $clock_name $lane]
        lassign $lane_tree buffers inverters gates other level_least level_largest flops gated
        lappend lane_rows [list $lane $clock_name $lane_count $top_count $widest $offset \
            $pin_arrival $internal_least $internal_largest [expr {$buffers + $inverters}] $level_largest \
            $gates [expr {100.0 * $gated / $flops}] \
            $lane_least $lane_mean $lane_largest $top_least $top_mean $top_largest $input_count $output_count]
    }
}

# ------------------------------------------------------------------------------
# Tool's own view
# ------------------------------------------------------------------------------

sta::redirect_string_begin
report_clock_latency -digits 3
set tool_latency [sta::redirect_string_end]
if {![regexp {latency} $tool_latency]} {
    lappend failures "report_clock_latency printed no latency"
}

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

# Summary rows, gathered by the make target
foreach row $clock_rows {
    lassign $row clock_name period flops by_region macros least mean largest skew macro_least macro_largest \
        buffers levels gates gated share
    if {$macros > 0} {
        set macro_least [format %.3f $macro_least]
        set macro_largest [format %.3f $macro_largest]
    } else {
        set macro_least -
        set macro_largest -
    }
    out [format "clock %-6s %-16s %-9s %6d %7.3f %7.3f %7.3f %7s %7s %7d %6d %6d %6.1f" \
        $::env(MODE) $::env(CORNER) $clock_name $flops $least $largest $skew $macro_least $macro_largest \
        $buffers $levels $gates $share]
}
foreach row $lane_rows {
    lassign $row lane clock_name lane_count top_count widest offset pin_arrival internal_least internal_largest \
        buffers levels gates share
    out [format "lane  %-6s %-16s %-9s %-8s %6d %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7d %6d %6d %6.1f" \
        $::env(MODE) $::env(CORNER) $lane $clock_name $lane_count $top_count $widest $offset \
        $pin_arrival $internal_least $internal_largest $buffers $levels $gates $share]
}
out ""
out "Clock trees of $::env(DESIGN), mode $::env(MODE), corner $::env(CORNER), counted flat with [join $lanes { and }]"
out "Late clock arrivals with the SDC's derates, less the source edge's time, in ns"
out "Early arrivals, common path pessimism and the SRAMs' internal clock delay are not counted"
out $rule
foreach file $inputs {
    out [format "%-24s %s" [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] $file]
}
dict for {instance spef} $block_spefs {
    out "read_spef -path $instance $spef"
}
out ""

out "1. Insertion delay over every flip-flop"
out $rule
set format "%-9s %8s %6s %-20s %6s %7s %7s %7s %7s %7s %7s"
out [format $format Clock Period Flops "By region" Macros Least Mean Largest Skew "Mac min" "Mac max"]
foreach row $clock_rows {
    lassign $row clock_name period flops by_region macros least mean largest skew macro_least macro_largest
    if {$macros > 0} {
        set macro_least [format %.3f $macro_least]
        set macro_largest [format %.3f $macro_largest]
    } else {
        set macro_least -
        set macro_largest -
    }
    out [format $format $clock_name [format %.4f $period] $flops [join $by_region /] $macros \
        [format %.3f $least] [format %.3f $mean] [format %.3f $largest] [format %.3f $skew] $macro_least $macro_largest]
}
out "By region counts the flip-flops at the top and in [join $lanes { and }]."
foreach clock_name $forwarded {
    out "$clock_name is a forwarded clock on an output port and clocks no register"
}
out ""

out "2. Insertion delay by region"
out $rule
set format "%-9s %-8s %6s %7s %7s %7s %7s"
out [format $format Clock Region Flops Least Mean Largest Skew]
foreach row $region_rows {
    lassign $row clock_name region count least mean largest
    out [format $format $clock_name $region $count [format %.3f $least] [format %.3f $mean] [format %.3f $largest] \
        [format %.3f [expr {$largest - $least}]]]
}
out ""
foreach row $extreme_rows {
    lassign $row clock_name region which name value
    out [format "%-9s %-8s %-8s %7.3f  %s" $clock_name $region $which $value $name]
}
out ""

out "3. Lane port flip-flops against their top partners"
out $rule
set format "%-8s %-9s %6s %7s %7s %7s %6s %7s %7s %7s %8s %8s"
out [format $format Lane Clock Lane Least Mean Largest Top Least Mean Largest Widest Offset]
foreach row $lane_rows {
    lassign $row lane clock_name lane_count top_count widest offset
    lassign [lrange $row 13 20] lane_least lane_mean lane_largest top_least top_mean top_largest input_count output_count
    out [format $format $lane $clock_name $lane_count [format %.3f $lane_least] [format %.3f $lane_mean] \
        [format %.3f $lane_largest] $top_count [format %.3f $top_least] [format %.3f $top_mean] \
        [format %.3f $top_largest] [format %.3f $widest] [format %+.3f $offset]]
}
out "Widest is the largest difference between a lane port flip-flop and a top partner, offset the lane's mean less the top's."
dict for {lane sets} $port_sets {
    out "$lane: [lindex $sets 2] input and [lindex $sets 3] output pins traced, without asynchronous pins or pins held by case analysis"
}
out ""

out "4. Lane insertion as the top's tree balanced it"
out $rule
set format "%-8s %-9s %7s %7s %7s %7s  %s"
out [format $format Lane Clock Driver Pin Levels Wire "Driver and pin"]
foreach row $entry_rows {
    lassign $row lane clock_name driver driver_arrival load arrival top_levels
    out [format $format $lane $clock_name [format %.3f $driver_arrival] [format %.3f $arrival] $top_levels \
        [format %.3f [expr {$arrival - $driver_arrival}]] "$driver -> $load"]
}
out ""
set format "%-8s %-9s %7s %9s %9s %9s %9s"
out [format $format Lane Clock Pin "Int least" "Int max" "Total min" "Total max"]
foreach row $lane_rows {
    lassign $row lane clock_name lane_count top_count widest offset pin_arrival internal_least internal_largest
    out [format $format $lane $clock_name [format %.3f $pin_arrival] [format %.3f $internal_least] \
        [format %.3f $internal_largest] [format %.3f [expr {$pin_arrival + $internal_least}]] \
        [format %.3f [expr {$pin_arrival + $internal_largest}]]]
}
out "The pin arrival is taken at the first cell inside the lane, so it holds the wire on both sides of the lane's edge."
out ""

out "5. Tree cells and levels"
out $rule
set format "%-9s %-8s %7s %9s %6s %6s %7s %6s %6s %6s"
out [format $format Clock Tree Buffers Inverters Gates Other Levels Flops Gated Share]
foreach row $tree_rows {
    lassign $row clock_name region buffers inverters gates other level_least level_largest count gated
    set share [expr {$count > 0 ? [format %.1f [expr {100.0 * $gated / $count}]] : "-"}]
    out [format $format $clock_name $region $buffers $inverters $gates $other "$level_least-$level_largest" \
        $count $gated $share]
}
foreach clock_name $clocks {
    set tree [dict get $trees $clock_name]
    dict for {key count} [dict get $tree other] {
        lassign $key region cell
        out [format "%-9s %-8s %6d other %s" $clock_name $region $count $cell]
    }
    dict for {cell count} [dict get $tree ends] {
        out [format "%-9s %-8s %6d load  %s" $clock_name - $count $cell]
    }
}
out "Levels count buffers and inverters from the tree's root to a flip-flop, the top's from the pad, a lane's from its pin."
out "Gated flip-flops have at least one clock gate on their path."
out ""

out "6. Tool's own latency, flat"
out $rule
foreach line [split [string trimright $tool_latency] \n] {
    out $line
}
out ""

out "7. Checks"
out $rule
out "[dict size $registers] register clock pins, [llength $unclocked] without a clock"
foreach {clock_name limit} $skew_limits {
    out [format "Flat skew of %s bounded at %.3f ns in this session" $clock_name $limit]
}
foreach failure $failures {
    out "FAIL: $failure"
}
out ""
out "CLOCK TREE $verdict"
close $report

if {$verdict ne "PASS"} {
    exit 1
}
exit 0
