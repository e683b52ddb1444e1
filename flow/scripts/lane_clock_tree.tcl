# ==============================================================================
# lane_clock_tree.tcl
# Lane clock tree, from the clock pin to every sink
# ==============================================================================

set block [ord::get_db_block]
set fanout $::env(CTS_CLUSTER_SIZE)

# ------------------------------------------------------------------------------
# Library
# ------------------------------------------------------------------------------

# Buffers of each level, each from the weakest drive up. With several
# corners loaded a cell has one view per corner, and the weakest of them is
# kept.
proc by_drive {names} {
    set buffers {}
    foreach name $names {
        set resistance 0.0
        foreach pin [get_lib_pins */$name/*] {
            if {[get_property $pin direction] eq "output"} {
                set resistance [expr {max($resistance, [get_property $pin drive_resistance])}]
            }
        }
        lappend buffers [list $name $resistance]
    }
    return [lsort -real -decreasing -index 1 $buffers]
}
set root   [by_drive $::env(CLOCK_ROOT_BUFFERS)]
set branch [by_drive $::env(CLOCK_BRANCH_BUFFERS)]
set group  [by_drive $::env(CLOCK_GROUP_BUFFERS)]
set driver [by_drive $::env(CLOCK_GATE_BUFFERS)]
set leaf   [by_drive $::env(CLOCK_LEAF_BUFFERS)]

# Clock wire capacitance per micron in fF, from the platform's estimate
set ::wire_capacitance [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9}]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Centre of an instance or a pin in microns
proc location {object} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Half perimeter of the box around items {x y ...}
proc span {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Input capacitance of a sink pin in fF, the largest over the corners
proc pin_capacitance {iterm} {
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    set capacitance 0.0
    foreach pin [get_lib_pins -quiet */[[$inst getMaster] getName]/$name] {
        set capacitance [expr {max($capacitance, [get_property $pin capacitance] * 1e3)}]
    }
    return $capacitance
}

# Smallest buffer of a list whose drive resistance times its load stays
# within a slew, or without a slew the largest. The wire is taken as the
# half perimeter of the sinks' box, plus a tenth for each pin beyond two.
proc buffer_for {iterms buffers {slew ""}} {
    set length [span [lmap iterm $iterms {location $iterm}]]
    set length [expr {$length * (1.0 + 0.1 * max(0, [llength $iterms] - 2))}]
    set load [expr {$length * $::wire_capacitance}]
    foreach iterm $iterms {
        set load [expr {$load + [pin_capacitance $iterm]}]
    }
    foreach buffer $buffers {
        lassign $buffer name resistance
        if {$slew ne "" && $resistance * $load * 1e-3 <= $slew} {
            break
        }
    }
    return [list $name $load]
}

# Places an instance with its centre at a point
proc place_at {inst point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                      [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# New buffer at the centroid of its sinks, which leave their net for the
# buffer's own. Returns the buffer's input pin, which the caller connects.
proc branch_buffer {name iterms buffers {slew ""}} {
    set block [ord::get_db_block]
    lassign [buffer_for $iterms $buffers $slew] master_name load
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            $pin connect $net
        } elseif {[$pin isInputSignal]} {
            set input $pin
        }
    }
    place_at $inst [centroid [lmap iterm $iterms {location $iterm}]]
    lappend ::built [list $name [llength $iterms] $load]
    lappend ::built_nets ${name}_clock
    return $input
}

# Splits items {x y ...}, sorted along the strip, into the fewest runs of at
# most size items, of sizes as even as possible
proc runs {items size} {
    set items [lsort -real -index 0 $items]
    set count [expr {([llength $items] + $size - 1) / $size}]
    set result {}
    set start 0
    for {set run 0} {$run < $count} {incr run} {
        set end [expr {([llength $items] * ($run + 1)) / $count}]
        lappend result [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $result
}

# Splits items {x y ...} into halves across the longer side of their box
# until each part holds at most size items and spans at most length
proc halves {items size length} {
    if {[llength $items] <= 1 || ([llength $items] <= $size && [span $items] <= $length)} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set items [lsort -real -index $axis $items]
    set middle [expr {[llength $items] / 2}]
    return [concat [halves [lrange $items 0 [expr {$middle - 1}]] $size $length] \
                   [halves [lrange $items $middle end] $size $length]]
}

# Gate pins by their Liberty roles: clock input, output, other inputs
proc gate_pins {gate} {
    set enables {}
    foreach iterm [$gate getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[get_property [liberty_port $iterm] is_clock]} {
            set clock $iterm
        } else {
            lappend enables $iterm
        }
    }
    return [list $clock $output $enables]
}

# Liberty port of an instance pin, in the first library that has it
proc liberty_port {iterm} {
    return [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
}

# Sinks of a net, without its driver
proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Items {x y iterm} of pins
proc items_of {iterms} {
    return [lmap iterm $iterms {list {*}[location $iterm] $iterm}]
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set clock_port [get_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set root_net   [[$block findBTerm $clock_port] getNet]

# A register's clock pin is a register clock in its Liberty, and a clock
# gate's clock pin is a clock pin that is none
set gates {}
set free_flops {}
set macro_pins {}
foreach iterm [sinks_of $root_net] {
    set inst [$iterm getInst]
    set port [liberty_port $iterm]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
    } elseif {[get_property $port is_register_clock]} {
        lappend free_flops $iterm
    } elseif {[get_property $port is_clock]} {
        lappend gates $inst
    } else {
        utl::error FLW 431 "clock sink [$inst getName]/[[$iterm getMTerm] getName] is no register, gate or memory"
    }
}

set report [open $::env(REPORTS_DIR)/4_lane_clock_tree.rpt w]
puts $report "Sinks of $clock_port: [llength $gates] gates, [llength $free_flops] free registers,\
              [llength $macro_pins] memory clock pins"

# ------------------------------------------------------------------------------
# Gates of one enable
# ------------------------------------------------------------------------------

# Two gates on the same enable and test enable give the same clock, so the
# second one's registers move to the first and it goes
set by_enable [dict create]
foreach gate $gates {
    dict lappend by_enable [lmap iterm [lindex [gate_pins $gate] 2] {[$iterm getNet] getName}] $gate
}
puts $report "Gates by enable: [llength $gates] gates on [dict size $by_enable] enables"
set gates {}
dict for {enables alike} $by_enable {
    set kept [lindex $alike 0]
    lappend gates $kept
    set kept_net [[lindex [gate_pins $kept] 1] getNet]
    foreach gate [lrange $alike 1 end] {
        set net [[lindex [gate_pins $gate] 1] getNet]
        foreach iterm [sinks_of $net] {
            $iterm disconnect
            $iterm connect $kept_net
        }
        puts $report "  merged [$gate getName] into [$kept getName], enables $enables"
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------------------
# Gate copies
# ------------------------------------------------------------------------------

# A gate whose registers spread over more than CLOCK_GATE_SPAN gets a copy
# for each part of them, so that no tree behind a gate crosses the strip.
# A copy takes the same clock, enable and test enable, so it gives the same
# clock.
set ::built {}
set ::built_nets {}
set copies {}
foreach gate $gates {
    lassign [gate_pins $gate] clock output enables
    set sinks [items_of [sinks_of [$output getNet]]]
    set parts [halves $sinks [llength $sinks] $::env(CLOCK_GATE_SPAN)]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set name [$gate getName]_copy$index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        foreach pin [$copy getITerms] {
            set term [[$pin getMTerm] getName]
            if {$term eq [[$output getMTerm] getName]} {
                $pin connect $net
            } elseif {$term eq [[$clock getMTerm] getName]} {
                $pin connect $root_net
            } else {
                foreach enable $enables {
                    if {$term eq [[$enable getMTerm] getName]} {
                        $pin connect [$enable getNet]
                    }
                }
            }
        }
        foreach item $part {
            [lindex $item 2] disconnect
            [lindex $item 2] connect $net
        }
        place_at $copy [lrange [lindex $part 0] 0 1]
        lappend copies $copy
        puts $report "  copied [$gate getName] as $name for [llength $part] registers"
    }
}
set gates [concat $gates $copies]

# ------------------------------------------------------------------------------
# Trees behind the gates
# ------------------------------------------------------------------------------

# Every gate moves to the centroid of its registers, which are split into
# leaves. A gate whose registers fill one leaf drives it itself and, being
# a level short of the others, hangs on a group buffer. Any other gate
# drives its leaves through gate buffers beside it and hangs on a branch.
set branch_sinks {}
set group_sinks {}
set index 0
set driver_index 0
puts $report ""
puts $report [format "%-52s %6s %6s %6s %16s" Gate Sinks Leaves Parent Centroid]
foreach gate $gates {
    lassign [gate_pins $gate] clock output
    set net [$output getNet]
    set sinks [items_of [sinks_of $net]]
    set target [centroid $sinks]
    place_at $gate $target

    set inputs {}
    foreach part [halves $sinks $fanout $::env(CLOCK_LEAF_SPAN)] {
        set input [branch_buffer lane_clock_leaf_$index [lmap item $part {lindex $item 2}] $leaf]
        lappend inputs [list {*}[location $input] $input]
        incr index
    }
    set leaves [llength $inputs]
    if {$leaves == 1} {
        lappend group_sinks [list {*}[location $clock] $clock]
        set parent group
    } else {
        set drivers {}
        foreach run [runs $inputs $fanout] {
            set input [branch_buffer lane_clock_gate_buffer_$driver_index [lmap item $run {lindex $item 2}] $driver]
            place_at [$input getInst] $target
            lappend drivers [list {*}[location $input] $input]
            incr driver_index
        }
        set inputs $drivers
        lappend branch_sinks [list {*}[location $clock] $clock]
        set parent branch
    }
    foreach item $inputs {
        [lindex $item 2] connect $net
    }
    puts $report [format "%-52s %6d %6d %6s %7.1f %7.1f" [$gate getName] [llength $sinks] $leaves $parent {*}$target]
}

# ------------------------------------------------------------------------------
# Free registers
# ------------------------------------------------------------------------------

# Leaves of the registers without a gate, and apart from them the gates of
# one leaf, are taken in runs along the strip by group buffers
set leaf_sinks {}
foreach part [halves [items_of $free_flops] $fanout $::env(CLOCK_LEAF_SPAN)] {
    set input [branch_buffer lane_clock_leaf_$index [lmap item $part {lindex $item 2}] $leaf]
    lappend leaf_sinks [list {*}[location $input] $input]
    incr index
}

set index 0
foreach sinks [list $group_sinks $leaf_sinks] {
    foreach run [runs $sinks $::env(CLOCK_GROUP_LEAVES)] {
        set input [branch_buffer lane_clock_group_$index [lmap item $run {lindex $item 2}] $group]
        lappend branch_sinks [list {*}[location $input] $input]
        incr index
    }
}

# ------------------------------------------------------------------------------
# Branches and roots
# ------------------------------------------------------------------------------

# Gates, memory clock pins and group buffers are the branch sinks. Branch
# buffers take runs of at most the fanout limit along the strip, and root
# buffers on the clock pin take runs of the branch buffers in turn.
foreach iterm $macro_pins {
    lappend branch_sinks [list {*}[location $iterm] $iterm]
}

set taps {}
set index 0
foreach run [runs $branch_sinks $fanout] {
    set input [branch_buffer lane_clock_branch_$index [lmap item $run {lindex $item 2}] $branch]
    lappend taps [list {*}[location $input] $input]
    incr index
}

set root_runs [runs $taps $fanout]
if {[llength $root_runs] > $fanout} {
    utl::error FLW 432 "[llength $taps] branch buffers need [llength $root_runs] roots,\
                        more than the clock pin's fanout of $fanout"
}

# The roots stand on the clock pin, which drives nothing else
set pin_location [location [lindex [[$block findBTerm $clock_port] getBPins] 0]]
set index 0
foreach run $root_runs {
    set input [branch_buffer lane_clock_root_$index [lmap item $run {lindex $item 2}] $root $::env(CLOCK_ROOT_SLEW)]
    $input connect $root_net
    place_at [$input getInst] $pin_location
    incr index
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Register clock pins under a cell of the tree, through the cells below it
proc registers_below {inst} {
    set registers {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        foreach pin [$cell getITerms] {
            if {![$pin isOutputSignal]} {
                continue
            }
            foreach sink [sinks_of [$pin getNet]] {
                if {[[[$sink getInst] getMaster] isBlock]} {
                    continue
                } elseif {[get_property [liberty_port $sink] is_register_clock]} {
                    lappend registers [sta::db_to_sta_pin $sink]
                } else {
                    lappend pending [$sink getInst]
                }
            }
        }
    }
    return $registers
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc worst_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

proc arrival_line {label registers} {
    set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
    return [format "%-10s %6.3f ns %6.3f ns %6.3f ns" $label [mean_arrival $registers] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The tree is timed on a global route priced by the extraction rules,
# since the placement's estimate misses the routed trunk nets by up to
# half. From the largest sizes, whose mean arrival is the target, each cell
# of the balanced levels in turn takes the size that brings the mean
# arrival of its registers closest to it, the smaller of two within
# CLOCK_SIZE_TOLERANCE. Early registers are so delayed by smaller cells,
# not by delay cells.
detailed_placement
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(RCX_RULES)
global_route
estimate_parasitics -global_routing

set all_registers {}
foreach name [lsearch -all -inline -glob [lmap item $::built {lindex $item 0}] lane_clock_root_*] {
    lappend all_registers {*}[registers_below [$block findInst $name]]
}
set sized {}
foreach {level buffers} [list branch $branch gate_buffer $driver group $group leaf $leaf] {
    foreach name [lsearch -all -inline -glob [lmap item $::built {lindex $item 0}] lane_clock_${level}_*] {
        lappend sized [list $level [$block findInst $name] $buffers [registers_below [$block findInst $name]]]
    }
}

set target [mean_arrival $all_registers]
puts $report ""
puts $report [format "Balance target %.3f ns, with the derates of the constraints" $target]
puts $report [format "%-10s %9s %9s %9s" Pass Mean Earliest Latest]
puts $report [arrival_line largest $all_registers]

set tolerance $::env(CLOCK_SIZE_TOLERANCE)
foreach pass {1 2} {
    foreach item $sized {
        lassign $item level inst buffers registers
        set best {}
        foreach buffer $buffers {
            set master [[ord::get_db] findMaster [lindex $buffer 0]]
            $inst swapMaster $master
            set error [expr {abs([mean_arrival $registers] - $target)}]
            if {$level eq "leaf" && [worst_slew $registers] > $::env(CLOCK_LEAF_SLEW)} {
                set error [expr {$error + 1e3}]
            }
            if {![llength $best] || $error < [lindex $best 1] - $tolerance} {
                set best [list $master $error]
            }
        }
        $inst swapMaster [lindex $best 0]
    }
    puts $report [arrival_line "pass $pass" $all_registers]
}

# ------------------------------------------------------------------------------
# Legalize and keep
# ------------------------------------------------------------------------------

detailed_placement

# Repair would resize, move or remove cells of the tree
foreach name [lmap item $::built {lindex $item 0}] {
    [$block findInst $name] setDoNotTouch 1
}
foreach gate $gates {
    $gate setDoNotTouch 1
}
foreach name $::built_nets {
    [$block findNet $name] setDoNotTouch 1
}

puts $report ""
puts $report [format "%-24s %-14s %6s %9s %16s" Buffer Cell Sinks Load Place]
foreach item $::built {
    lassign $item name sinks load
    set inst [$block findInst $name]
    puts $report [format "%-24s %-14s %6d %6.1f fF %7.1f %7.1f" $name [[$inst getMaster] getName] \
        $sinks $load {*}[location $inst]]
}
close $report

# The tree stands, so the tree builder only keeps it and propagates the
# clock. The flow reads CTS_ARGS once this hook has run.
set ::env(CTS_ARGS) [list -keep_tree]
