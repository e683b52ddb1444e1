# ==============================================================================
# bus_report.tcl
# Length, delay and layers of the chip's long buses
# ==============================================================================

# Inputs come from the environment: LIB_FILES, SDC_FILE, REPORT_FILE, the
# layout as ODB_FILE or as LEF_FILES and DEF_FILE, and RC_FILE for a placed
# layout or SPEF_FILE for a routed one. A placed chip has ideal clocks, since
# no tree is built before that point of the flow. A routed chip has its tree,
# so its clocks are propagated. SIGNOFF_MODE and SIGNOFF_CORNER read the
# constraints as the sign-off does, and TABLE_FILE asks for the routed legs
# as a reStructuredText table.
set_thread_count 4

proc fail {message} {
    puts stderr "bus_report: $message"
    exit 1
}

proc env_or_empty {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

set routed [expr {[env_or_empty SPEF_FILE] ne ""}]
set from_odb [expr {[env_or_empty ODB_FILE] ne ""}]
set inputs [list LIB_FILES SDC_FILE REPORT_FILE [expr {$routed ? "SPEF_FILE" : "RC_FILE"}]]
lappend inputs {*}[expr {$from_odb ? "ODB_FILE" : "LEF_FILES DEF_FILE"}]
foreach variable $inputs {
    if {[env_or_empty $variable] eq ""} {
        fail "$variable is not set"
    }
}
set layout_file [expr {$from_odb ? $::env(ODB_FILE) : $::env(DEF_FILE)}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$from_odb} {
    read_db $layout_file
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {!$from_odb} {
    read_def $layout_file
}

# The constraints see the variables that the sign-off sets, which hold
# scan_en and the scan inputs at 0 and drop the layout's own exceptions
set signoff_mode [env_or_empty SIGNOFF_MODE]
if {$signoff_mode ne ""} {
    set corner [env_or_empty SIGNOFF_CORNER]
    if {$corner eq ""} {
        fail "SIGNOFF_MODE needs SIGNOFF_CORNER"
    }
    foreach {name value} [list SIGNOFF_MODE $signoff_mode SIGNOFF_CORNER $corner \
                              SIGNOFF_ROLE [lindex [split $corner _] 0]] {
        set ::$name $value
        set ::env($name) $value
    }
}
read_sdc $::env(SDC_FILE)

if {$routed} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_crpr_enabled 1
    set ::sta_recovery_removal_checks_enabled 1
    read_spef $::env(SPEF_FILE)

    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "cannot read the parasitic annotation report"
    }
} else {
    source $::env(RC_FILE)
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set half_core [expr {([$core xMax] - [$core xMin]) / double($dbu) / 2.0}]

set core_period   [get_property [get_clocks clk] period]
set shift_period  40.0
set station_share 0.6

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Lanes block Metal1 to TopMetal1, so no top-level wire crosses them. SRAMs
# block Metal1 to Metal4, and Metal5 runs east-west between their straps, so
# a wire crosses an SRAM only on a horizontal stretch.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set name [$inst getName]
    regsub {\.u_macro$} $name {} name
    set name [lindex [split $name .] end]
    set kind [expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? "sram" : "lane"}]
    lappend macros [list $name $kind $inst \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Clock arrivals at every register, memory and lane clock pin of a routed
# chip. They are read before any search with -from or -through, because
# such a search leaves arrivals that a later query recomputes, and the
# paths already found then point at freed data.
set clock_arrivals [dict create]
if {$routed} {
    set clock_pins [all_registers -clock_pins]
    foreach macro $macros {
        set inst [lindex $macro 2]
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0} {
                lappend clock_pins $pin
            }
        }
    }
    foreach pin $clock_pins {
        dict set clock_arrivals [get_full_name $pin] \
            [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    }
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Pins or ports by pattern. Every pattern must match.
proc find_objects {patterns} {
    set found {}
    foreach pattern $patterns {
        if {[string first / $pattern] >= 0} {
            set matched [get_pins -quiet $pattern]
        } else {
            set matched [get_ports -quiet $pattern]
        }
        if {[llength $matched] == 0} {
            fail "no pin or port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# Placed location of a pin in microns
proc pin_location {pin} {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
        fail "no placed pin for [get_full_name $pin]"
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
        fail "[get_full_name $pin] has no shape"
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Unit of a pin: the lane or the top unit that the instance name begins with
proc pin_unit {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit] || [regexp {^(u_lane[01])$} $name -> unit]} {
        return $unit
    }
    return top
}

# Macros that a straight segment crosses, shrunk by a micron so that a pin
# on a macro's edge does not count
proc crossed_macros {x1 y1 x2 y2} {
    set crossed {}
    foreach macro $::macros {
        lassign $macro name kind inst xmin ymin xmax ymax
        set xmin [expr {$xmin + 1.0}]
        set ymin [expr {$ymin + 1.0}]
        set xmax [expr {$xmax - 1.0}]
        set ymax [expr {$ymax - 1.0}]
        if {$y1 == $y2} {
            set hit [expr {$y1 > $ymin && $y1 < $ymax
                           && max($x1, $x2) > $xmin && min($x1, $x2) < $xmax}]
            set direction h
        } else {
            set hit [expr {$x1 > $xmin && $x1 < $xmax
                           && max($y1, $y2) > $ymin && min($y1, $y2) < $ymax}]
            set direction v
        }
        if {$hit} {
            lappend crossed [list $name $kind $direction]
        }
    }
    return $crossed
}

# Layer class of a two-pin route, the better of its two L shapes: 0 clear on
# Metal2 to Metal5, 1 on Metal5 over an SRAM, 2 a detour around a lane or
# around an SRAM that it would cross north-south
proc route_class {x1 y1 x2 y2} {
    set best {}
    foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
        lassign $corner xc yc
        set rank 0
        set names {}
        foreach hit [concat [crossed_macros $x1 $y1 $xc $yc] [crossed_macros $xc $yc $x2 $y2]] {
            lassign $hit name kind direction
            if {$kind eq "lane" || $direction eq "v"} {
                set rank 2
            } elseif {$rank < 1} {
                set rank 1
            }
            lappend names $name
        }
        if {$best eq "" || $rank < [lindex $best 0]} {
            set best [list $rank [lsort -unique $names]]
        }
    }
    return $best
}

# Clock arrival, rising and falling, at the clock pin of the register,
# memory or lane that drives a path's first pin
proc launch_clock_arrival {pin} {
    set found {}
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[dict exists $::clock_arrivals [get_full_name $other]]
            && [llength [get_timing_edges -from $other -to $pin]] > 0} {
            lappend found [dict get $::clock_arrivals [get_full_name $other]]
        }
    }
    if {[llength $found] != 1} {
        fail "[get_full_name $pin] has [llength $found] clock pins"
    }
    return [lindex $found 0]
}

# Routed length of the nets of a timed path on each layer, in microns,
# walked along each wire
proc path_layers {path} {
    set nets {}
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net] > 0} {
            lappend nets [sta::sta_to_db_net $net]
        }
    }

    set lengths [dict create]
    foreach net [lsort -unique $nets] {
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set previous {}
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                set previous {}
            } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                lassign [$decoder getPoint] x y
                if {$previous ne ""} {
                    lassign $previous x0 y0
                    set layer [[$decoder getLayer] getName]
                    set length [expr {(abs($x - $x0) + abs($y - $y0)) / double($::dbu)}]
                    if {[dict exists $lengths $layer]} {
                        set length [expr {$length + [dict get $lengths $layer]}]
                    }
                    dict set lengths $layer $length
                }
                set previous [list $x $y]
            }
        }
    }
    return $lengths
}

# Figures of one timed path: launch (clock to output), wire, repeaters
# (buffer, inverter and delay cells), logic (other cells), the total from
# the launching edge, the repeater count, the driver and receiver pins and
# the repeaters' cell names
proc path_figures {path} {
    set points [get_property $path points]
    set first  [get_property [lindex $points 0] pin]

    # Points begin at the driver's output. The launching edge is read from
    # the path's tag, since a falling-edge register launches half a period in.
    if {[llength [get_ports -quiet [get_full_name $first]]] > 0} {
        set edge_time [get_property [lindex $points 0] arrival]
    } else {
        set tag [[[$path path] start_path] tag]
        if {![regexp { [v^](?:max|min) (\S+) ([v^]) } $tag -> clock_name edge]} {
            fail "no launching clock in the tag of [get_full_name $first]"
        }
        lassign [[get_clocks $clock_name] waveform] rise fall
        set edge_time [expr {1e9 * ($edge eq "^" ? $rise : $fall)}]

        # A propagated clock reaches the launching clock pin later, by the
        # latency of its tree. A path under set_max_delay -ignore_clock_latency
        # (the crossings between functional clocks) starts at the ideal edge:
        # its driver's output then arrives before the clock pin does, which
        # no path with the latency counted can.
        if {$::routed} {
            lassign [launch_clock_arrival $first] rise_arrival fall_arrival
            set clock_arrival [expr {$edge eq "^" ? $rise_arrival : $fall_arrival}]
            if {[get_property [lindex $points 0] arrival] >= $clock_arrival} {
                set edge_time $clock_arrival
            }
        }
    }

    set launch 0.0
    set wire 0.0
    set repeat 0.0
    set logic 0.0
    set repeaters 0
    set repeater_cells {}
    set source {}
    set sink {}
    set previous_arrival $edge_time
    set previous_kind start
    foreach point $points {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        set step    [expr {$arrival - $previous_arrival}]
        set is_port [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
        if {$is_port} {
            set kind port
        } elseif {[get_property $pin direction] eq "input"} {
            set kind input
            set sink $pin
        } else {
            set kind output
            if {$source eq ""} {
                set source $pin
            }
        }

        if {$previous_kind eq "start"} {
            set launch [expr {$launch + $step}]
        } elseif {$kind eq "output" && $previous_kind in {input port}} {
            set cell_name [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell_name]} {
                set repeat [expr {$repeat + $step}]
                incr repeaters
                lappend repeater_cells $cell_name
            } else {
                set logic [expr {$logic + $step}]
            }
        } elseif {$kind eq "port" && $previous_kind eq "input"} {
            set logic [expr {$logic + $step}]
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous_arrival $arrival
        set previous_kind $kind
    }
    if {$source eq "" || $sink eq ""} {
        fail "path to [get_full_name [get_property $path endpoint]] has no placed driver or receiver"
    }
    set delay [expr {$previous_arrival - $edge_time}]
    return [list $launch $wire $repeat $logic $delay $repeaters $source $sink $repeater_cells]
}

# One row per leg: the worst path by delay, the longest by distance, and
# the layers that its routes need
set rows {}
proc measure_leg {bus leg bits period first_grant args} {
    set selection {}
    foreach {option patterns} $args {
        lappend selection $option [find_objects $patterns]
    }
    set paths [find_timing_paths {*}$selection -path_delay max \
                   -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        fail "$bus, $leg: no timed path"
    }

    set worst_delay -1.0
    set worst_wire  0.0
    set worst_slack 1e9
    set longest     -1.0
    set route_rank  0
    set route_names {}
    set endpoints   {}
    foreach path $paths {
        set figures [path_figures $path]
        lassign $figures launch wire repeat logic delay repeaters source sink
        lappend endpoints [get_full_name [get_property $path endpoint]]

        lassign [pin_location $source] x1 y1
        lassign [pin_location $sink] x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        lassign [route_class $x1 $y1 $x2 $y2] rank names
        if {$rank > $route_rank} {
            set route_rank $rank
            set route_names $names
        } elseif {$rank == $route_rank} {
            set route_names [lsort -unique [concat $route_names $names]]
        }

        if {$delay > $worst_delay} {
            set worst_delay $delay
            set worst $figures
            set worst_path $path
        }
        set worst_wire [expr {max($worst_wire, $wire)}]
        set worst_slack [expr {min($worst_slack, [get_property $path slack])}]
        if {$length > $longest} {
            set longest $length
            set longest_ends [list [get_full_name $source] $x1 $y1 [get_full_name $sink] $x2 $y2]
        }
    }

    # A period of 0 marks a leg that only its slack judges. At the shift
    # period the slack of the functional constraints means nothing.
    set slack [format %.2f $worst_slack]
    if {$period == $::shift_period} {
        set slack -
    }
    # A station answers for the bus's own wire, the largest interconnect
    # delay of any of the leg's paths. Launch, repeaters and logic belong to
    # the units at its ends, so a leg whose whole path passes the same share
    # is only watched.
    set share      [expr {$period > 0 ? $worst_delay / $period : 0.0}]
    set wire_share [expr {$period > 0 ? $worst_wire / $period : 0.0}]
    if {$period <= 0} {
        set station "by slack"
    } elseif {$wire_share > $::station_share} {
        set station [expr {$first_grant ? "OVER, none allowed" : "yes"}]
    } elseif {$wire_share > $::station_share - 0.1} {
        set station [expr {$first_grant ? "near, none allowed" : "near"}]
    } else {
        set station [expr {$first_grant ? "no, none allowed" : "no"}]
    }
    # The reason that the routed table gives for its station column
    set wire_percent [format %.1f [expr {100.0 * $wire_share}]]
    if {$period <= 0} {
        set reason [format "no: judged by slack, %+.2f ns" $worst_slack]
    } elseif {$wire_share > $::station_share} {
        set reason [expr {$first_grant ? "yes, but none allowed" : "yes"}]
    } else {
        set reason [format "%s: wire %s%% of %.2f ns" \
                        [expr {$wire_share > $::station_share - 0.1 ? "near" : "no"}] $wire_percent $period]
        if {$first_grant} {
            append reason ", none allowed"
        }
    }

    if {$period <= 0} {
        set watch [expr {$worst_slack < 0.0 ? "watch" : "-"}]
    } else {
        set watch [expr {$share > $::station_share ? "watch" : "-"}]
    }
    set layers [lindex {"Metal2-Metal5" "Metal5 over" "detour at"} $route_rank]
    if {$route_rank > 0} {
        append layers " [join $route_names ,]"
    }

    # A routed chip gives the worst path's own wires, in percent of their
    # length on each layer
    set routed_length -
    if {$::routed} {
        set lengths [path_layers $worst_path]
        set routed_length 0.0
        dict for {layer length} $lengths {
            set routed_length [expr {$routed_length + $length}]
        }
        set layers {}
        foreach layer [lsort [dict keys $lengths]] {
            set percent [expr {$routed_length > 0.0 ? 100.0 * [dict get $lengths $layer] / $routed_length : 0.0}]
            if {$percent >= 0.5} {
                lappend layers [string map {Metal M TopMetal TM} $layer] [format %.0f $percent]
            }
        }
        set layers [join $layers " "]
        set routed_length [format %.0f $routed_length]
    }

    lassign $worst launch wire repeat logic delay repeaters source sink repeater_cells
    set cell_counts [dict create]
    foreach cell $repeater_cells {
        dict incr cell_counts [string map {sg13g2_ ""} $cell]
    }
    set cell_list {}
    foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing \
                              [lsort -stride 2 -index 0 [dict get $cell_counts]]] {
        lappend cell_list [expr {$count > 1 ? "$cell x$count" : $cell}]
    }
    lappend ::rows [list $bus $leg $bits [llength [lsort -unique $endpoints]] \
        [format %.0f $longest] [format %.2f $launch] [format %.2f $wire] [format %.2f $repeat] \
        [format %.2f $logic] [format %.2f $delay] \
        [expr {$period > 0 ? [format %.0f [expr {100.0 * $share}]] : "-"}] \
        $slack $repeaters [format %.2f $worst_wire] \
        [expr {$period > 0 ? [format %.1f [expr {100.0 * $wire_share}]] : "-"}] \
        $layers $station $watch \
        [list [get_full_name $source] [get_full_name $sink]] $longest_ends $routed_length \
        [join $cell_list ", "] $reason]
}

# ------------------------------------------------------------------------------
# Report and history lookup
# ------------------------------------------------------------------------------

set bus "Report and history lookup"
foreach lane {u_lane0 u_lane1} {
    measure_leg $bus "report_rx to $lane rpt_" 26 $core_period 0 \
        -from {u_report_rx.*/CLK} \
        -to [list $lane/rpt_valid $lane/rpt_queue* $lane/rpt_backlog* $lane/rpt_parity]
    measure_leg $bus "$lane rpt_ to report_rx, cfg_regs" 2 $core_period 0 \
        -through [list $lane/rpt_ready $lane/rpt_stale]
}
measure_leg $bus "report_rx to history SRAMs" 10 $core_period 0 \
    -from {u_report_rx.*/CLK} \
    -to {u_desc_fmt.u_history_ram*.u_macro/A_*}
measure_leg $bus "desc_fmt history to report_rx" 44 $core_period 0 \
    -from {u_desc_fmt.*/CLK} \
    -to {u_report_rx.*/D}
measure_leg $bus "report_rx heard_, swap to poll_ctrl" 8 $core_period 0 \
    -from {u_report_rx.*/CLK} \
    -to {u_poll_ctrl.*/D}

# ------------------------------------------------------------------------------
# Lane requests and verdicts
# ------------------------------------------------------------------------------

set bus "Lane requests and verdicts"
foreach lane {u_lane0 u_lane1} {
    measure_leg $bus "$lane req_ to lane_merge" 17 $core_period 1 \
        -through [list $lane/req_valid $lane/req_bytes*]
    measure_leg $bus "lane_merge to $lane req_ready, vrd_" 18 $core_period 0 \
        -to [list $lane/req_ready $lane/vrd_valid $lane/vrd_bytes*]
    measure_leg $bus "lane_merge to $lane walk_ step, parity" 9 $core_period 0 \
        -to [list $lane/walk_first_step* $lane/walk_parity]
    measure_leg $bus "$lane walk_busy, walk_active" 2 $core_period 0 \
        -through [list $lane/walk_busy $lane/walk_active]
}

# ------------------------------------------------------------------------------
# Walk start
# ------------------------------------------------------------------------------

# The strobe synchronizer's last flip-flop drives walk_start and
# strobe_accepted through the merge's gate with no register, on the
# first-grant latency path
set bus "Walk start"
foreach lane {u_lane0 u_lane1} {
    measure_leg $bus "strobe sync to $lane walk_start" 1 $core_period 1 \
        -from {u_rx_if.u_strobe_sync.data_out*/CLK} \
        -to [list $lane/walk_start]
}
measure_leg $bus "strobe sync to tile_conv, frame_packer" 1 $core_period 1 \
    -from {u_rx_if.u_strobe_sync.data_out*/CLK} \
    -to {u_tile_conv.*/D u_frame_packer.*/D}
measure_leg $bus "strobe sync to merge, poll, desc_fmt, tx_if" 1 $core_period 1 \
    -from {u_rx_if.u_strobe_sync.data_out*/CLK} \
    -to {u_lane_merge.*/D u_poll_ctrl.*/D u_desc_fmt.*/D u_tx_if.*/D}

# The merge's own state gates strobe_accepted and ends the walk, so its
# paths into the polling controller keep step with the leg above
measure_leg $bus "merge walk_done, strobe gate to poll_ctrl" 2 $core_period 1 \
    -from {u_lane_merge.*/CLK} \
    -to {u_poll_ctrl.*/D u_poll_ctrl.*/GATE}

# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

set bus "Configuration"
foreach lane {u_lane0 u_lane1} {
    measure_leg $bus "cfg_regs to $lane cfg_" 44 $core_period 0 \
        -from {u_cfg_regs.*/CLK} \
        -to [list $lane/cfg_valid $lane/cfg_write $lane/cfg_target* $lane/cfg_index* $lane/cfg_wdata*]
    measure_leg $bus "$lane cfg_ to cfg_regs" 34 $core_period 0 \
        -through [list $lane/cfg_ready $lane/cfg_rvalid $lane/cfg_rdata*]
    measure_leg $bus "cfg_regs to $lane walk_ defaults" 65 $core_period 0 \
        -from {u_cfg_regs.*/CLK} \
        -to [list $lane/walk_init $lane/walk_quantum* $lane/walk_rate* $lane/walk_deficit_cap* \
                 $lane/walk_token_cap*]
}
measure_leg $bus "cfg_regs to tile_conv pcfg_, profile" 137 $core_period 0 \
    -from {u_cfg_regs.*/CLK} \
    -to {u_tile_conv.*/D u_tile_conv.u_profile_ram.u_macro/A_*}
measure_leg $bus "tile_conv pcfg_ to cfg_regs" 67 $core_period 0 \
    -from {u_tile_conv.*/CLK} \
    -to {u_cfg_regs.*/D}
measure_leg $bus "cfg_regs to desc_fmt history read" 10 $core_period 0 \
    -from {u_cfg_regs.*/CLK} \
    -to {u_desc_fmt.*/D u_desc_fmt.u_history_ram*.u_macro/A_*}
measure_leg $bus "desc_fmt history read to cfg_regs" 26 $core_period 0 \
    -from {u_desc_fmt.*/CLK} \
    -to {u_cfg_regs.*/D}
measure_leg $bus "tile_conv poll_interval_ to poll_ctrl" 11 $core_period 0 \
    -from {u_tile_conv.*/CLK} \
    -to {u_poll_ctrl.*/D}
measure_leg $bus "cfg_regs to packer, poll, merge" 113 $core_period 0 \
    -from {u_cfg_regs.*/CLK} \
    -to {u_frame_packer.*/D u_poll_ctrl.*/D u_lane_merge.*/D}
measure_leg $bus "unit status to cfg_regs" 29 $core_period 0 \
    -from {u_lane_merge.*/CLK u_frame_packer.*/CLK u_poll_ctrl.*/CLK u_tx_if.*/CLK u_report_rx.*/CLK} \
    -to {u_cfg_regs.*/D}

# ------------------------------------------------------------------------------
# Packing
# ------------------------------------------------------------------------------

set bus "Packing"
measure_leg $bus "lane_merge conv_ to tile_conv" 20 $core_period 1 \
    -from {u_lane_merge.*/CLK} \
    -to {u_tile_conv.*/D u_tile_conv.u_profile_ram.u_macro/A_*}
measure_leg $bus "tile_conv conv_ results to lane_merge" 25 $core_period 1 \
    -from {u_tile_conv.*/CLK} \
    -to {u_lane_merge.*/D}
measure_leg $bus "tile_conv place_, row_runs to frame_packer" 119 $core_period 1 \
    -from {u_tile_conv.*/CLK} \
    -to {u_frame_packer.*/D}
measure_leg $bus "frame_packer result_ to merge, tile_conv" 11 $core_period 1 \
    -from {u_frame_packer.*/CLK} \
    -to {u_lane_merge.*/D u_tile_conv.*/D}

# ------------------------------------------------------------------------------
# Descriptor path
# ------------------------------------------------------------------------------

set bus "Descriptor path"
measure_leg $bus "merge, packer grant_desc to desc_fmt" 25 $core_period 1 \
    -from {u_lane_merge.*/CLK u_frame_packer.*/CLK u_tile_conv.*/CLK} \
    -to {u_desc_fmt.*/D u_desc_fmt.u_desc_ram.u_macro/A_* u_desc_fmt.u_history_ram*.u_macro/A_*}
measure_leg $bus "poll_ctrl opportunities to desc_fmt" 26 $core_period 0 \
    -from {u_poll_ctrl.*/CLK} \
    -to {u_desc_fmt.*/D u_desc_fmt.u_desc_ram.u_macro/A_* u_desc_fmt.u_history_ram*.u_macro/A_*}
measure_leg $bus "desc_fmt to history SRAMs" 44 $core_period 0 \
    -from {u_desc_fmt.*/CLK} \
    -to {u_desc_fmt.u_history_ram*.u_macro/A_*}

# The tx output registers load on the falling edge, half a period after the
# formatter launches
measure_leg $bus "desc_fmt tx_desc to tx_if output registers" 25 [expr {$core_period / 2.0}] 1 \
    -from {u_desc_fmt.*/CLK} \
    -to {u_tx_if.tx_data*/D u_tx_if.tx_valid*/D}
measure_leg $bus "tx_if take to desc_fmt" 1 $core_period 0 \
    -from {u_tx_if.*/CLK} \
    -to {u_desc_fmt.*/D u_desc_fmt.u_desc_ram.u_macro/B_*}

# The tx registers launch on the falling edge and the PHY samples a tx_clk
# period later, so the slack, not the share of the period, counts here
measure_leg $bus "tx_if to east pads" 9 0 1 \
    -from {u_tx_if.*/CLK} \
    -to {tx_data* tx_valid}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Scan enable and the chains change at the shift period. The functional
# constraints drop setup on the scan ports, or the sign-off holds them at 0,
# which leaves their paths without arrival times, so they are freed here to
# measure them.
if {$signoff_mode ne ""} {
    unset_case_analysis [get_ports {scan_in* scan_en}]
} else {
    unset_path_exceptions -setup -from [get_ports {scan_in* scan_en}]
}
unset_path_exceptions -setup -to [get_ports scan_out*]

set bus "Scan"
measure_leg $bus "scan_en pad to every scan enable" 1 $shift_period 0 \
    -from {scan_en}

# ------------------------------------------------------------------------------
# Core reset release
# ------------------------------------------------------------------------------

# Not a bus, but a net that spans the core like scan_en and is released
# within one clk period (recovery checks)
set bus "Reset"
measure_leg $bus "core reset release to every flip-flop" 1 $core_period 0 \
    -from {u_reset_ctrl.u_core_reset.release_n*/CLK}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Next scan sink on a net: a flip-flop's SCD, a lane's scan_in or the
# chain's scan-out pad, found through the buffers and inverters that
# placement inserted and the delay cells of hold repair
proc next_scan_sink {term out_pad} {
    set drivers [list $term]
    for {set depth 0} {$depth < 16 && [llength $drivers] > 0} {incr depth} {
        set next_drivers {}
        foreach driver $drivers {
            set net [$driver getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set inst   [$sink getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$sink getMTerm] getName]
                if {$pin eq "SCD"
                    || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])
                    || ([$inst getName] eq $out_pad && $pin eq "c2p")} {
                    return $sink
                }
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    lappend next_drivers [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
                }
            }
        }
        set drivers $next_drivers
    }
    return NULL
}

proc term_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc term_location {term} {
    lassign [$term getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set chain_rows {}
foreach chain {0 1 2 3} {
    set in_pad [$block findInst u_pad_scan_in$chain]
    if {$in_pad eq "NULL"} {
        fail "no scan-in pad u_pad_scan_in$chain"
    }
    set term [$in_pad findITerm p2c]
    set flops 0
    set total 0.0
    set longest -1.0
    set segments {}
    while {1} {
        set sink [next_scan_sink $term u_pad_scan_out$chain]
        if {$sink eq "NULL"} {
            fail "chain $chain ends at [term_name $term] without its scan-out pad"
        }
        lassign [term_location $term] x1 y1
        lassign [term_location $sink] x2 y2
        set hop [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        set total [expr {$total + $hop}]
        if {$hop > $longest} {
            set longest $hop
            set longest_hop [list $term $sink]
        }

        set inst [$sink getInst]
        set pin  [[$sink getMTerm] getName]
        if {$pin eq "c2p"} {
            break
        }
        if {[[$inst getMaster] isBlock]} {
            regexp {\[(\d+)\]} $pin -> segment
            lappend segments "[$inst getName]/$segment"
            set term [$inst findITerm "scan_out\[$segment\]"]
        } else {
            incr flops
            set term [$inst findITerm Q]
        }
        if {$flops > 100000} {
            fail "chain $chain does not end"
        }
    }

    # Timed path of the longest hop
    lassign $longest_hop from_term to_term
    set from_inst [$from_term getInst]
    if {[[$from_inst getMaster] isBlock] || [[$from_term getMTerm] getName] eq "p2c"} {
        set start [list -through [find_objects [list [term_name $from_term]]]]
    } else {
        set start [list -from [find_objects [list "[$from_inst getName]/CLK"]]]
    }
    if {[[$to_term getMTerm] getName] eq "c2p"} {
        set end [list -through [find_objects [list [term_name $to_term]]]]
    } else {
        set end [list -to [find_objects [list [term_name $to_term]]]]
    }
    set paths [find_timing_paths {*}$start {*}$end -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        fail "chain $chain: no timed path on its longest hop"
    }
    lassign [path_figures [lindex $paths 0]] launch wire repeat logic delay repeaters

    lappend chain_rows [list $chain $flops [join $segments ,] [format %.0f $total] \
        [format %.0f $longest] [format %.2f $delay] \
        [format %.0f [expr {100.0 * $delay / $shift_period}]] \
        [term_name $from_term] [term_name $to_term]]
}

# ------------------------------------------------------------------------------
# Screen of every unit pair
# ------------------------------------------------------------------------------

# The worst path to every endpoint of clk from a register or macro, grouped
# by the units of its driver and receiver, shows any long connection that
# the legs above leave out
set screen [dict create]
set paths [find_timing_paths -from [get_clocks clk] -to [get_clocks clk] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
    set first [get_property [lindex [get_property $path points] 0] pin]
    if {[llength [get_ports -quiet [get_full_name $first]]] > 0} {
        continue
    }
    lassign [path_figures $path] launch wire repeat logic delay repeaters source sink
    lassign [pin_location $source] x1 y1
    lassign [pin_location $sink] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set pair "[pin_unit $source] [pin_unit $sink]"
    if {![dict exists $screen $pair]} {
        dict set screen $pair [list 0 0.0 0.0]
    }
    lassign [dict get $screen $pair] count pair_length pair_delay
    dict set screen $pair [list [incr count] [expr {max($pair_length, $length)}] \
                                [expr {max($pair_delay, $delay)}]]
}

# ------------------------------------------------------------------------------
# Transmit pads with propagated clocks
# ------------------------------------------------------------------------------

# Ideal clocks leave out the forwarded clock's own register and pad, which
# delay the edge that the PHY samples on. Without a clock tree the latencies
# are those of the unbuffered clock nets, so this is only a bound on sign.
set_propagated_clock [all_clocks]
set paths [find_timing_paths -from [find_objects {u_tx_if.*/CLK}] -to [find_objects {tx_data* tx_valid}] \
               -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
    fail "no timed path from tx_if to the tx pads"
}
set tx_propagated_slack [get_property [lindex $paths 0] slack]

# ------------------------------------------------------------------------------
# Lane pin edges
# ------------------------------------------------------------------------------

# Connected signal pins of each lane that face an SRAM within 50 um of the
# lane's pin edge, which leaves them only the gap between the two
set edge_rows {}
foreach macro $macros {
    lassign $macro lane kind inst
    if {$kind ne "lane"} {
        continue
    }
    set pins 0
    set blocked 0
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        incr pins
        lassign [term_location $term] x y
        foreach other $macros {
            lassign $other name other_kind other_inst xmin ymin xmax ymax
            if {$other_kind eq "sram" && $x > $xmin && $x < $xmax
                && min(abs($ymin - $y), abs($ymax - $y)) < 50.0} {
                incr blocked
                break
            }
        }
    }
    lappend edge_rows [list $lane $pins $blocked]
}

# Standard cells that global placement left on a macro, to be moved by
# legalization
set covered [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach macro $macros {
        lassign $macro name kind other xmin ymin xmax ymax
        if {$x > $xmin * $dbu && $x < $xmax * $dbu && $y > $ymin * $dbu && $y < $ymax * $dbu} {
            dict incr covered $name
            break
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
proc out {line} {
    puts $line
    puts $::report $line
}
set rule [string repeat - 212]

out "Bus report of $layout_file, written [clock format [file mtime $layout_file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
out [format "Core %.2f x %.2f um, half core %.0f um. Period %.4f ns (clk), %.1f ns (shift). Station where the wire takes over %.0f%% of the period, watch where the path does." \
    [expr {([$core xMax] - [$core xMin]) / double($dbu)}] [expr {([$core yMax] - [$core yMin]) / double($dbu)}] \
    $half_core $core_period $shift_period [expr {100.0 * $station_share}]]
if {$routed} {
    out "Delays from $::env(SPEF_FILE) at the slow corner with propagated clocks, in ns. Drivers without parasitics: $unannotated, in part: $partial."
    out "Route is the routed length of the nets of the worst path, and Layers their share of it on each layer (%)."
} else {
    out "Delays from estimate_parasitics -placement at the slow corner with ideal clocks, in ns."
}
out [format "Worst slack from tx_if to the tx pads with propagated clocks: %.2f ns" $tx_propagated_slack]
out ""

if {$routed} {
    set format "%-26s %-44s %4s %5s %6s %6s %6s %5s %5s %5s %5s %4s %6s %3s %6s %5s  %-38s %-20s %s"
    out [format $format Bus Leg Bits Ends "Len" "Route" "Launch" "Wire" "Rptr" "Logic" "Path" "%T" "Slack" "N" \
        "Wmax" "%W" Layers Station Watch]
    out $rule
    foreach row $rows {
        out [format $format {*}[lrange $row 0 4] [lindex $row 20] {*}[lrange $row 5 17]]
    }
} else {
    set format "%-26s %-44s %4s %5s %6s %6s %5s %5s %5s %5s %4s %6s %3s %6s %5s  %-38s %-20s %s"
    out [format $format Bus Leg Bits Ends "Len" "Launch" "Wire" "Rptr" "Logic" "Path" "%T" "Slack" "N" \
        "Wmax" "%W" Layers Station Watch]
    out $rule
    foreach row $rows {
        out [format $format {*}[lrange $row 0 17]]
    }
}
out ""

out "Worst and longest path of each leg (um)"
out $rule
foreach row $rows {
    lassign $row bus leg
    lassign [lindex $row 18] worst_from worst_to
    lassign [lindex $row 19] long_from x1 y1 long_to x2 y2
    out [format "%-44s worst   %s -> %s" $leg $worst_from $worst_to]
    out [format "%-44s longest %s (%.0f, %.0f) -> %s (%.0f, %.0f)" "" $long_from $x1 $y1 $long_to $x2 $y2]
    out [format "%-44s repeaters %s" "" [expr {[lindex $row 21] eq "" ? "none" : [lindex $row 21]}]]
}
out ""

set format "%-5s %6s %-20s %9s %8s %6s %4s  %s"
out "Scan chains at the shift period (um, ns)"
out [format $format Chain Flops "Lane segments" "Total" "Longest" "Delay" "%T" "Longest hop"]
out $rule
foreach row $chain_rows {
    lassign $row chain flops segments total longest delay share from to
    out [format $format $chain $flops $segments $total $longest $delay $share "$from -> $to"]
}
out ""

set format "%-16s %-16s %6s %8s %6s  %s"
out [format "Unit pairs of clk whose worst paths span more than half the core (%.0f um)" $half_core]
out [format $format From To Paths "Longest" "Path" ""]
out $rule
foreach pair [lsort [dict keys $screen]] {
    lassign [dict get $screen $pair] count pair_length pair_delay
    if {$pair_length > $half_core} {
        out [format $format {*}$pair $count [format %.0f $pair_length] [format %.2f $pair_delay] ""]
    }
}
out ""

set format "%-16s %-6s %10s %10s %10s %10s %8s"
out "Macros (um) and the standard cells placed on them"
out [format $format Name Kind "x min" "y min" "x max" "y max" Cells]
out $rule
foreach macro $macros {
    lassign $macro name kind inst xmin ymin xmax ymax
    set cells [expr {[dict exists $covered $name] ? [dict get $covered $name] : 0}]
    out [format $format $name $kind [format %.2f $xmin] [format %.2f $ymin] [format %.2f $xmax] \
        [format %.2f $ymax] $cells]
}
out ""

out "Lane pins in front of an SRAM"
out [format "%-12s %8s %8s" Lane Pins Blocked]
out $rule
foreach row $edge_rows {
    out [format "%-12s %8s %8s" {*}$row]
}

close $report

# ------------------------------------------------------------------------------
# Table for the bus plan
# ------------------------------------------------------------------------------

# A name that ends in an underscore is a reference in reStructuredText, so
# the underscore is escaped
proc rst_text {text} {
    regsub -all {_(?=[ ,]|$)} $text {\\_} text
    return $text
}

if {[env_or_empty TABLE_FILE] ne ""} {
    if {!$routed} {
        fail "TABLE_FILE needs a routed layout and its SPEF_FILE"
    }
    set header [list Leg Bits "Pins um" "Route um" "Layers (%)" "Repeaters" "Wire ns" "Path ns" \
                    "Slack ns" "Station"]
    set table_rows [list $header]
    foreach row $rows {
        lassign $row bus leg bits ends length launch wire repeat logic delay share slack repeaters
        set layers [lindex $row 15]
        set cells  [lindex $row 21]
        regsub -all {(\d) (M|TM)} $layers {\1, \2} layers
        lappend table_rows [list [rst_text $leg] $bits $length [lindex $row 20] \
            [expr {$layers eq "" ? "-" : $layers}] \
            [expr {$repeaters == 0 ? "0" : "$repeaters ($cells)"}] \
            [format %.2f [lindex $row 13]] $delay $slack [lindex $row 22]]
    }

    set widths {}
    foreach column [lindex $table_rows 0] {
        lappend widths 0
    }
    foreach row $table_rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set border {}
    foreach width $widths {
        lappend border [string repeat = $width]
    }
    set border [join $border " "]

    set table [open $::env(TABLE_FILE) w]
    puts $table ".. Generated by scripts/bus_report.tcl (make bus-plan-table) from\
                [file tail $layout_file] ([clock format [file mtime $layout_file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)\
                and [file tail $::env(SPEF_FILE)]\
                ([clock format [file mtime $::env(SPEF_FILE)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)."
    puts $table ""
    puts $table $border
    set index 0
    foreach row $table_rows {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        puts $table [string trimright [join $cells " "]]
        if {$index == 0} {
            puts $table $border
        }
        incr index
    }
    puts $table $border
    close $table
}
exit
