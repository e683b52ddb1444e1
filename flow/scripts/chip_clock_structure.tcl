# ==============================================================================
# chip_clock_structure.tcl
# Chip clock trees built from the positions of their sinks
# ==============================================================================

set block [ord::get_db_block]
set ::clock_structure_cells {}
set ::clock_structure_nets  {}
set ::clock_branches        {}
set leaf_fanout $::env(CLOCK_LEAF_FANOUT)

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc um {value} {
    ord::dbu_to_microns $value
}

proc term_point {term} {
    set box [$term getBBox]
    list [um [$box xCenter]] [um [$box yCenter]]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc net_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend sinks $term
        }
    }
    return $sinks
}

proc sta_instance {term} {
    sta::db_inst_to_sta [$term getInst]
}

proc centroid {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point end-1}]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point end}]] / double($count)}]
    list $x $y
}

# Half perimeter of the box around points {item x y}
proc span_of {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc place_centred {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
        [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# A new cell and the net that it drives, with the given pins as its loads
proc add_buffer {master_name name x y loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    place_centred $buffer $x $y
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach term $loads {
        $term disconnect
        $term connect $net
    }
    lappend ::clock_structure_cells $name
    lappend ::clock_structure_nets ${name}_net
    return $buffer
}

# Groups of at most $size points {item x y}, split across the longer side
proc cluster_points {points size} {
    set count [llength $points]
    if {$count <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set groups      [expr {($count + $size - 1) / $size}]
    set first_count [expr {$count * ($groups / 2) / $groups}]
    concat [cluster_points [lrange $sorted 0 [expr {$first_count - 1}]] $size] \
           [cluster_points [lrange $sorted $first_count end] $size]
}

# The same, with each group also spanning at most $span microns
proc cluster_span {points size span} {
    set groups {}
    foreach group [cluster_points $points $size] {
        if {[llength $group] > 1 && [span_of $group] > $span} {
            lappend groups {*}[cluster_span $group [expr {([llength $group] + 1) / 2}] $span]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

# Points along a path of corners, every $step microns after the first
proc points_along {corners first step} {
    set points {}
    set travelled 0.0
    set next $first
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$length > 0 && $next <= $travelled + $length + 1e-6} {
            set share [expr {($next - $travelled) / $length}]
            lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
            set next [expr {$next + $step}]
        }
        set travelled [expr {$travelled + $length}]
    }
    return $points
}

proc path_length {corners} {
    set length 0.0
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    }
    return $length
}

# ------------------------------------------------------------------------------
# Sizing by slew
# ------------------------------------------------------------------------------

# Buffers from the weakest up, each with its drive resistance in kohm, the
# largest over the corners loaded, which is the slow one
proc buffers_by_drive {names} {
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
    lsort -real -decreasing -index 1 $buffers
}
set ::clock_buffers [buffers_by_drive $::env(CLOCK_BUFFERS)]

proc pin_capacitance {term} {
    set capacitance 0.0
    foreach port [get_lib_pins -quiet */[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]] {
        set capacitance [expr {max($capacitance, 1e3 * [get_property $port capacitance])}]
    }
    if {$capacitance == 0.0} {
        return 5.0
    }
    return $capacitance
}

# Load of a driver at (x, y) in fF: the pins and a wire of the half
# perimeter around driver and pins, a tenth longer for each pin beyond two
proc load_of {points x y} {
    set load 0.0
    foreach point $points {
        set load [expr {$load + [pin_capacitance [lindex $point 0]]}]
    }
    set length [span_of [concat $points [list [list {} $x $y]]]]
    set length [expr {$length * (1.0 + 0.1 * max(0, [llength $points] - 2))}]
    expr {$load + $::env(CLOCK_WIRE_FF_PER_UM) * $length}
}

# Smallest buffer whose drive resistance times its load stays within the slew
proc cell_for_slew {points x y slew} {
    set load [load_of $points $x $y]
    foreach buffer $::clock_buffers {
        lassign $buffer name resistance
        if {1e-3 * $resistance * $load <= $slew} {
            return $name
        }
    }
    return $name
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Inverters between a gate and falling-edge registers go to their loads
# first, so that the leaves see the registers
repair_clock_inverters

proc sorted_sinks {net} {
    set sinks [dict create partitions {} memories {} gates {} registers {} inverters {} others {}]
    foreach term [net_sinks $net] {
        set instance [sta_instance $term]
        if {[get_property $instance is_macro]} {
            dict lappend sinks partitions $term
        } elseif {[get_property $instance is_memory]} {
            dict lappend sinks memories $term
        } elseif {[get_property $instance is_clock_gate]} {
            dict lappend sinks gates $term
        } elseif {[get_property $instance is_sequential]} {
            dict lappend sinks registers $term
        } elseif {[get_property $instance is_inverter]} {
            dict lappend sinks inverters $term
        } else {
            dict lappend sinks others $term
        }
    }
    return $sinks
}

set port_net [[$block findBTerm $::env(CLOCK_ROOT_PORT)] getNet]
set pad_term NULL
foreach term [$port_net getITerms] {
    foreach pin [[$term getInst] getITerms] {
        if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL" && [$pin getNet] ne $port_net} {
            set pad_term $pin
        }
    }
}
set root [$pad_term getNet]
puts "Clock root [$root getName] at [[$pad_term getInst] getName]/[[$pad_term getMTerm] getName]"

set sinks [sorted_sinks $root]
dict with sinks {}
puts [format "Clock sinks: %d partition pins, %d memory pins, %d gates, %d registers, %d inverters, %d other pins" \
    [llength $partitions] [llength $memories] [llength $gates] [llength $registers] [llength $inverters] \
    [llength $others]]

# The clock muxes' outputs are the roots of the side clocks
set side_roots {}
foreach term $others {
    foreach pin [[$term getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend side_roots [$pin getNet]
        }
    }
}

# ------------------------------------------------------------------------------
# Gates of one enable
# ------------------------------------------------------------------------------

# Source of a net through buffers, so that the scan enable's tree counts as
# one signal
proc signal_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set instance [sta_instance $driver]
        if {![get_property $instance is_buffer]} {
            return [[$driver getInst] getName]/[[$driver getMTerm] getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Synthesis gives a shared enable one gate in each module that uses it.
# Gates on one enable net and one scan enable pass the same clock, so the
# largest keeps them all.
set by_enable [dict create]
foreach term $gates {
    set gate [$term getInst]
    set enable [[$gate findITerm GATE] getNet]
    set key [list [$enable getName] [signal_source [[$gate findITerm SCE] getNet]]]
    dict lappend by_enable $key $gate
}
set merged {}
dict for {key group} $by_enable {
    if {[llength $group] < 2} {
        continue
    }
    set group [lsort -decreasing -command {apply {{a b} {
        expr {[llength [net_sinks [[$a findITerm GCLK] getNet]]] - [llength [net_sinks [[$b findITerm GCLK] getNet]]]}
    }}} $group]
    set keeper [lindex $group 0]
    set keeper_net [[$keeper findITerm GCLK] getNet]
    foreach gate [lrange $group 1 end] {
        set gate_net [[$gate findITerm GCLK] getNet]
        set loads [net_sinks $gate_net]
        foreach term $loads {
            $term disconnect
            $term connect $keeper_net
        }
        puts [format "Clock gates merged on enable %s: %s takes the %d loads of %s" \
            [lindex $key 0] [$keeper getName] [llength $loads] [$gate getName]]
        lappend merged [$gate findITerm CLK]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $gate_net
    }
}
set gates [lmap term $gates {
    if {[lsearch -exact $merged $term] >= 0} continue
    set term
}]

# ------------------------------------------------------------------------------
# Gate copies
# ------------------------------------------------------------------------------

# A gate's registers are split into leaves of eight registers at most, each
# within CLOCK_LEAF_SPAN. A gate with more than eight leaves gets copies, one
# for each group of eight leaves, so that its driver keeps the fanout limit
# and no gated register lies deeper than a driver and a leaf behind its gate.
# A copy takes the same clock, enable and scan enable, so it passes the same
# clock.
proc leaf_groups {loads} {
    cluster_span [lmap term $loads {list $term {*}[term_point $term]}] \
        $::env(CLOCK_LEAF_FANOUT) $::env(CLOCK_LEAF_SPAN)
}

proc copy_gate {gate name loads} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin [$gate getITerms] {
        set net [$pin getNet]
        set terminal [[$pin getMTerm] getName]
        if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND} || $terminal eq "GCLK"} {
            continue
        }
        [$copy findITerm $terminal] connect $net
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach term $loads {
        $term disconnect
        $term connect $net
    }
    return $copy
}

set copies 0
set all_gates {}
foreach clock_net [concat [list $root] $side_roots] {
    foreach term [net_sinks $clock_net] {
        if {[get_property [sta_instance $term] is_clock_gate]} {
            lappend all_gates [$term getInst]
        }
    }
}
set gate_copies {}
set ::gate_leaf_groups [dict create]
foreach gate $all_gates {
    set groups [leaf_groups [net_sinks [[$gate findITerm GCLK] getNet]]]
    if {[llength $groups] <= $leaf_fanout} {
        continue
    }
    set centres [lmap group $groups {list $group {*}[centroid $group]}]
    set parts [cluster_points $centres $leaf_fanout]
    dict set ::gate_leaf_groups [$gate getName] [lmap centre [lindex $parts 0] {lindex $centre 0}]
    set index 0
    foreach part [lrange $parts 1 end] {
        set loads [concat {*}[lmap centre $part {lmap point [lindex $centre 0] {lindex $point 0}}]]
        set copy [copy_gate $gate [$gate getName]_copy[incr index] $loads]
        dict set ::gate_leaf_groups [$copy getName] [lmap centre $part {lindex $centre 0}]
        lappend gate_copies $copy
        incr copies
    }
    puts [format "Clock gate %s: %d registers in %d leaves, %d copies" [$gate getName] \
        [tcl::mathop::+ {*}[lmap group $groups {llength $group}]] [llength $groups] $index]
}
set gates [concat $gates [lmap copy $gate_copies {
    if {[[$copy findITerm CLK] getNet] ne $root} continue
    $copy findITerm CLK
}]]
set all_gates [concat $all_gates $gate_copies]
puts "Clock gate copies: $copies"

# ------------------------------------------------------------------------------
# Gates at their registers
# ------------------------------------------------------------------------------

# Every gate stands at the centroid of its loads, which shortens the gated
# wires that switch with the enable. The legalizer finds each its site.
set moved_distance 0.0
foreach gate $all_gates {
    set loads [net_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] == 0} {
        continue
    }
    lassign [centroid [lmap load $loads {term_point $load}]] x y
    lassign [term_point [$gate findITerm CLK]] old_x old_y
    place_centred $gate $x $y
    set moved_distance [expr {$moved_distance + abs($x - $old_x) + abs($y - $old_y)}]
}
puts [format "Clock gates at their loads: %d, %.0f um moved on average" [llength $all_gates] \
    [expr {[llength $all_gates] ? $moved_distance / [llength $all_gates] : 0}]]

# The pad passes a falling edge about 0.6 ns later than a rising one at
# the slow corner, so registers clocked on the falling edge, behind an
# inverter, take their clock from the branch root, two levels early
set falling {}
foreach term $gates {
    foreach load [net_sinks [[[$term getInst] findITerm GCLK] getNet]] {
        if {[get_property [sta_instance $load] is_inverter]} {
            lappend falling $term
            break
        }
    }
}
set gates [lmap term $gates {
    if {[lsearch -exact $falling $term] >= 0} continue
    set term
}]
set falling [concat $falling $inverters]
puts "Clock sinks before falling-edge registers: [llength $falling]"

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# Every register hangs from a leaf, and every leaf from the cell of its
# branch: the driver behind a gate, which switches only with the enable, or
# for registers without a gate a stand-in cell, which takes the gate's place
# in the depth of the tree. Leaves and drivers are sized by slew. A branch
# is recorded with its clock, kind, head pin, driver and leaves.
proc build_leaves {loads prefix {groups {}}} {
    if {[llength $groups] == 0} {
        set groups [leaf_groups $loads]
    }
    set leaves {}
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        set leaf [add_buffer [cell_for_slew $group $x $y $::env(CLOCK_LEAF_SLEW)] ${prefix}_[incr index] $x $y \
            [lmap point $group {lindex $point 0}]]
        lappend leaves $leaf
    }
    return $leaves
}

proc leaf_inputs {leaves} {
    lmap leaf $leaves {
        set term [$leaf findITerm A]
        list $term {*}[term_point $term]
    }
}

proc instance_tag {inst} {
    string map {. _ / _ \\ "" [ "" ] ""} [$inst getName]
}

# Behind a gate: its leaves and one driver beside the gate
proc build_gate_branch {clock gate} {
    set output [$gate findITerm GCLK]
    set loads [net_sinks [$output getNet]]
    if {[llength $loads] == 0} {
        return
    }
    set prefix clock_leaf_[instance_tag $gate]
    set groups {}
    if {[dict exists $::gate_leaf_groups [$gate getName]]} {
        set groups [dict get $::gate_leaf_groups [$gate getName]]
    }
    set leaves [build_leaves $loads $prefix $groups]
    lassign [term_point $output] x y
    set points [leaf_inputs $leaves]
    set driver [add_buffer [cell_for_slew $points $x $y $::env(CLOCK_BRANCH_SLEW)] ${prefix}_driver $x $y \
        [lmap point $points {lindex $point 0}]]
    [$driver findITerm A] connect [$output getNet]
    lappend ::clock_branches [list $clock gate [$gate findITerm CLK] $driver $leaves]
}

# Registers without a gate: leaves, and stand-ins of eight leaves at most
proc build_free_branches {clock registers prefix} {
    if {[llength $registers] == 0} {
        return {}
    }
    set leaves [build_leaves $registers ${prefix}_leaf]
    set heads {}
    set index 0
    foreach group [cluster_points [leaf_inputs $leaves] $::env(CLOCK_LEAF_FANOUT)] {
        lassign [centroid $group] x y
        set terms [lmap point $group {lindex $point 0}]
        set standin [add_buffer [cell_for_slew $group $x $y $::env(CLOCK_BRANCH_SLEW)] ${prefix}_standin_[incr index] \
            $x $y $terms]
        set branch_leaves [lmap term $terms {$term getInst}]
        lappend ::clock_branches [list $clock free [$standin findITerm A] $standin $branch_leaves]
        lappend heads [$standin findITerm A]
    }
    return $heads
}

# Levels of cells clustered by location, eight loads to a cell, so that every
# head lies the same number of cells from the root. These cells switch in
# every cycle, so they take a looser slew than the cells of the branches.
# Returns the top level's input pins, eight at most.
proc build_levels {heads prefix} {
    set points [lmap term $heads {list $term {*}[term_point $term]}]
    set level 0
    while {[llength $points] > $::env(CLOCK_LEAF_FANOUT)} {
        incr level
        set next_points {}
        set index 0
        set masters [dict create]
        foreach group [cluster_points $points $::env(CLOCK_LEAF_FANOUT)] {
            lassign [centroid $group] x y
            set master [cell_for_slew $group $x $y $::env(CLOCK_LEVEL_SLEW)]
            set buffer [add_buffer $master ${prefix}_${level}_[incr index] $x $y \
                [lmap point $group {lindex $point 0}]]
            lappend next_points [list [$buffer findITerm A] $x $y]
            dict incr masters $master
        }
        puts "Clock $prefix level $level: $index cells, $masters"
        set points $next_points
    }
    return $points
}

# Core clock: gated and free branches, the memories and the clock muxes'
# test inputs, then the levels up to the branch root
foreach term [concat $gates $falling] {
    set gate [$term getInst]
    if {[get_property [sta_instance $term] is_clock_gate]} {
        build_gate_branch $::env(CLOCK_ROOT_PORT) $gate
    }
}
set ::falling_branches [lmap term $falling {
    if {![get_property [sta_instance $term] is_clock_gate]} continue
    [$term getInst] getName
}]
set heads [concat $gates [build_free_branches $::env(CLOCK_ROOT_PORT) $registers clock_free] $memories $others]
set points [build_levels $heads clock_branch]
lassign [centroid $points] branch_x branch_y
set branch_root [add_buffer [cell_for_slew $points $branch_x $branch_y $::env(CLOCK_LEVEL_SLEW)] \
    clock_branch_root $branch_x $branch_y [lmap point $points {lindex $point 0}]]
foreach term $falling {
    $term disconnect
    $term connect [[$branch_root findITerm X] getNet]
}
puts "Clock branches: [llength $::clock_branches] on $::env(CLOCK_ROOT_PORT)"

# Side clocks: the same from each clock mux's output
set side_index 0
foreach side_root $side_roots {
    incr side_index
    set side_sinks [sorted_sinks $side_root]
    set side_name ""
    foreach clock [get_property [sta::db_to_sta_pin [net_driver $side_root]] clocks] {
        if {[get_name $clock] ne $::env(CLOCK_ROOT_PORT)} {
            set side_name [get_name $clock]
        }
    }
    foreach term [dict get $side_sinks gates] {
        build_gate_branch $side_name [$term getInst]
    }
    set heads [concat [dict get $side_sinks gates] \
        [build_free_branches $side_name [dict get $side_sinks registers] clock_side${side_index}_free] \
        [dict get $side_sinks memories]]
    foreach point [build_levels $heads clock_side${side_index}_branch] {
        set term [lindex $point 0]
        if {[$term getNet] ne $side_root} {
            $term disconnect
            $term connect $side_root
        }
    }
    puts "Clock branches: [llength [lsearch -all -index 0 $::clock_branches $side_name]] on $side_name"
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The trunk enters the core beside the pad, passes the partition in front of
# it through the channel at its nearer end, and runs to the point between
# the partitions' clock pins, where the branch to the partitions leaves it
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]
lassign [term_point $pad_term] pad_x pad_y
set partition_points [lmap term $partitions {term_point $term}]
lassign [centroid $partition_points] split_x split_y

set entry_y [expr {min(max($pad_y, $core_bottom), $core_top)}]
set corners [list [list $pad_x $pad_y]]
foreach term $partitions {
    set box [[$term getInst] getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set bottom [um [$box yMin]]
    set top [um [$box yMax]]
    if {$pad_x < $left || $pad_x > $right || ($entry_y < $bottom - 1.0) || ($entry_y > $top + 1.0)} {
        continue
    }
    set channel_x [expr {$pad_x - $left < $right - $pad_x ? ($core_left + $left) / 2 : ($right + $core_right) / 2}]
    set inner_y [expr {$entry_y > $split_y ? $bottom - 20.0 : $top + 20.0}]
    set edge_y [expr {$entry_y > $split_y ? $top - 10.0 : $bottom + 10.0}]
    lappend corners [list $channel_x $edge_y] [list $channel_x $inner_y] [list $channel_x $split_y]
}
lappend corners [list $split_x $split_y]
set trunk_length [path_length $corners]
set stage $::env(CLOCK_STAGE_LENGTH)

# The first cell stands where the trunk enters the core and takes the pad's
# weak output. The others share the rest of the path, the last at the split.
set first_distance [path_length [lrange $corners 0 1]]
set segments [expr {max(1, int(ceil(($trunk_length - $first_distance) / $stage)))}]
set spacing [expr {($trunk_length - $first_distance) / $segments}]
set trunk_points [concat [list [lindex $corners 1]] \
    [points_along $corners [expr {$first_distance + $spacing}] $spacing]]
set trunk_points [lrange $trunk_points 0 $segments]

# Built from the split back to the pad
set loads [concat [list [$branch_root findITerm A]] $partitions]
set index [llength $trunk_points]
foreach point [lreverse $trunk_points] {
    set buffer [add_buffer $::env(CLOCK_TRUNK_CELL) clock_trunk_$index {*}$point $loads]
    set loads [list [$buffer findITerm A]]
    incr index -1
}
foreach term $loads {
    $term disconnect
    $term connect $root
}
set split_net [[[$block findInst clock_trunk_[llength $trunk_points]] findITerm X] getNet]
puts [format "Clock trunk: %.0f um from the pad to (%.0f, %.0f), %d cells %s" \
    $trunk_length $split_x $split_y [llength $trunk_points] $::env(CLOCK_TRUNK_CELL)]

# Each partition pin gets a driver halfway from the split, which keeps its
# large pin capacitance off the split's net
set index 0
foreach term $partitions {
    lassign [term_point $term] x y
    set name clock_partition_[incr index]
    set buffer [add_buffer $::env(CLOCK_PARTITION_CELL) $name [expr {($x + $split_x) / 2}] [expr {($y + $split_y) / 2}] \
        [list $term]]
    [$buffer findITerm A] connect $split_net
    puts "Clock partition pin [[$term getInst] getName]/[[$term getMTerm] getName] behind $name"
}

global_connect

# The nets above the gates switch every cycle and carry most of the tree's
# wire. Twice the spacing takes much of their coupling capacitance away.
create_ndr -name clock_spacing -spacing *2 -width *1
set ruled 0
foreach name [lsort -unique $::clock_structure_nets] {
    if {[string match *_leaf_* $name] || [string match clock_leaf_* $name]} {
        continue
    }
    assign_ndr -ndr clock_spacing -net $name
    incr ruled
}
puts "Clock nets with double spacing: $ruled"

# ------------------------------------------------------------------------------
# Timing of the tree
# ------------------------------------------------------------------------------

# The tree is timed on a global route of the whole chip, priced by the
# extraction rules, since the placement's estimate is far off on the long
# nets of the trunk and the branch levels
proc time_tree {} {
    detailed_placement
    global_route
    estimate_parasitics -global_routing
}

set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(RCX_RULES)
time_tree

# Tree delay from the source's edge
proc pin_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if {[dict exists $::falling_pins $name]} {
        set arrival [expr {$arrival - [dict get $::falling_pins $name]}]
    }
    return $arrival
}

# Register clock pins below a cell, through the cells of the tree
proc registers_below {inst} {
    set registers {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        foreach pin [$cell getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
                continue
            }
            foreach sink [net_sinks [$pin getNet]] {
                set instance [sta_instance $sink]
                if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
                    continue
                } elseif {[get_property $instance is_sequential] && ![get_property $instance is_clock_gate]} {
                    lappend registers [sta::db_to_sta_pin $sink]
                } else {
                    lappend pending [$sink getInst]
                }
            }
        }
    }
    return $registers
}

proc latest {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {pin_arrival $pin}]
}

proc worst_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]
}

# The falling-edge registers' branch is timed from the source's falling
# edge, half a period in, as the flat reports count it
set balanced $::clock_branches
set ::falling_pins [dict create]
set fall_time [expr {[get_property [lindex [get_clocks $::env(CLOCK_ROOT_PORT)] 0] period] / 2.0}]
foreach branch $balanced {
    lassign $branch clock kind head driver leaves
    if {$kind eq "gate" && [lsearch -exact $::falling_branches [[$head getInst] getName]] >= 0} {
        foreach pin [registers_below $driver] {
            dict set ::falling_pins [get_full_name $pin] $fall_time
        }
    }
}

# Latest register of each branch, by clock
proc branch_latest {branches} {
    set result {}
    foreach branch $branches {
        lappend result [latest [registers_below [lindex $branch 3]]]
    }
    return $result
}

proc clock_names {branches} {
    lsort -unique [lmap branch $branches {lindex $branch 0}]
}

set report [open $::env(REPORTS_DIR)/4_cts_structure.rpt w]
proc report_spread {report label branches} {
    foreach clock [clock_names $branches] {
        set pins {}
        foreach branch $branches {
            if {[lindex $branch 0] eq $clock} {
                lappend pins {*}[registers_below [lindex $branch 3]]
            }
        }
        set arrivals [lmap pin $pins {pin_arrival $pin}]
        puts $report [format "%-28s %-9s %5d registers %7.3f to %7.3f ns, mean %7.3f, slew %5.3f ns" $label $clock \
            [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [worst_slew $pins]]
    }
    flush $report
}
report_spread $report "Built, sized by slew" $balanced

# Each branch as built: clock, kind, head, driver, arrival at the head,
# leaves, registers and their arrivals
proc report_branches {report branches} {
    foreach branch $branches {
        lassign $branch clock kind head driver leaves
        set registers [registers_below $driver]
        set arrivals [lmap pin $registers {pin_arrival $pin}]
        puts $report [format "  %-9s %-5s %-60s %-14s %7.3f %2d leaves %3d registers %7.3f to %7.3f ns" $clock $kind \
            [[$head getInst] getName] [[$driver getMaster] getName] [pin_arrival [sta::db_to_sta_pin $head]] \
            [llength $leaves] [llength $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
report_branches $report $balanced

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Each gated branch is first made as fast as its driver allows. The latest
# branch of each clock is then the target, and every other branch is padded
# up to within half a pad's delay of it. A pad stands in front of the
# branch's driver, so behind a gate it switches only with the enable.
proc best_master {inst registers target slew_pins slew_limit masters} {
    set best {}
    foreach buffer $masters {
        $inst swapMaster [[ord::get_db] findMaster [lindex $buffer 0]]
        set arrival [latest $registers]
        set error [expr {$target eq "fastest" ? $arrival : abs($arrival - $target)}]
        if {[worst_slew $slew_pins] > $slew_limit} {
            set error [expr {$error + 1e3}]
        }
        if {![llength $best] || $error < [lindex $best 1]} {
            set best [list [lindex $buffer 0] $error]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
}

# A free branch of the core clock switches in every cycle. The side clocks
# run at 68.75 and 20 MHz and take what the core clock's gated branches take.
proc every_cycle {branch} {
    expr {[lindex $branch 1] eq "free" && [lindex $branch 0] eq $::env(CLOCK_ROOT_PORT)}
}

# Buffers up to the size that a cell was built with
proc up_to_built {inst} {
    set built [dict get $::built_masters [$inst getName]]
    lrange $::clock_buffers 0 [lsearch -index 0 $::clock_buffers $built]
}

proc size_drivers {branches targets} {
    foreach branch $branches {
        lassign $branch clock kind head driver leaves
        if {$targets eq "fastest" && $kind eq "free"} {
            continue
        }
        set target [expr {$targets eq "fastest" ? "fastest" : [dict get $targets $clock]}]
        set masters [expr {[every_cycle $branch] ? [up_to_built $driver] : [lrange $::clock_buffers 0 end-1]}]
        best_master $driver [registers_below $driver] $target \
            [lmap leaf $leaves {sta::db_to_sta_pin [$leaf findITerm A]}] [expr {2 * $::env(CLOCK_BRANCH_SLEW)}] $masters
    }
}

proc latest_targets {branches} {
    set targets [dict create]
    foreach branch $branches arrival [branch_latest $branches] {
        set clock [lindex $branch 0]
        if {![dict exists $targets $clock] || $arrival > [dict get $targets $clock]} {
            dict set targets $clock $arrival
        }
    }
    return $targets
}

set ::built_masters [dict create]
foreach branch $balanced {
    foreach inst [concat [list [lindex $branch 3]] [lindex $branch 4]] {
        dict set ::built_masters [$inst getName] [[$inst getMaster] getName]
    }
}
size_drivers $balanced fastest
time_tree

# A gated branch whose registers are far apart can be later than all the
# others by more than a pad, and would then set the target that every free
# branch is padded up to, in every cycle. The latest gated branch of the
# core clock therefore gets its leaves sized for speed, up to the 8x buffer,
# as long as that brings it earlier and it stays the latest.
set ::fast_leaves [dict create]
for {set round 0} {$round < $::env(CLOCK_FAST_LEAF_ROUNDS)} {incr round} {
    set latest_branch {}
    set latest_arrival 0.0
    foreach branch $balanced arrival [branch_latest $balanced] {
        if {[lindex $branch 0] eq $::env(CLOCK_ROOT_PORT) && $arrival > $latest_arrival} {
            set latest_branch $branch
            set latest_arrival $arrival
        }
    }
    lassign $latest_branch clock kind head driver leaves
    if {$kind ne "gate" || [dict exists $::fast_leaves [[lindex $leaves 0] getName]]} {
        break
    }
    set registers [registers_below $driver]
    foreach leaf $leaves {
        dict set ::fast_leaves [$leaf getName] 1
        best_master $leaf $registers fastest $registers $::env(CLOCK_LEAF_SLEW) [lrange $::clock_buffers 0 3]
    }
    time_tree
    puts $report [format "Fast leaves: %s from %.3f to %.3f ns" [[$head getInst] getName] $latest_arrival \
        [latest $registers]]
}

set targets [latest_targets $balanced]
report_spread $report "Drivers at their fastest" $balanced
puts $report "Targets: $targets"

# The latest branches of each clock, which set its target
set fastest [lsort -real -decreasing -index 0 [lmap branch $balanced arrival [branch_latest $balanced] {
    list $arrival $branch
}]]
foreach clock [clock_names $balanced] {
    set shown 0
    foreach entry $fastest {
        lassign $entry arrival branch
        lassign $branch branch_clock kind head driver leaves
        if {$branch_clock ne $clock || [incr shown] > 5} {
            continue
        }
        puts $report [format "  latest %-9s %-5s %-60s %-14s %2d leaves %7.3f ns" $clock $kind \
            [[$head getInst] getName] [[$driver getMaster] getName] [llength $leaves] $arrival]
    }
}

set pad_step $::env(CLOCK_PAD_STEP)
set padding 0
for {set round 0} {$round < $::env(CLOCK_PAD_ROUNDS)} {incr round} {
    set added 0
    foreach branch $balanced arrival [branch_latest $balanced] {
        lassign $branch clock kind head driver leaves
        set count [expr {int(([dict get $targets $clock] - $arrival) / $pad_step + 0.5)}]
        set input [$driver findITerm A]
        while {[string match clock_pad_* [[set source [[net_driver [$input getNet]] getInst]] getName]]} {
            set input [$source findITerm A]
        }
        lassign [term_point $input] x y
        for {set i 0} {$i < $count} {incr i} {
            set name clock_pad_[incr padding]
            insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins [sta::db_to_sta_pin $input] \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            set pad [[net_driver [$input getNet]] getInst]
            lappend ::clock_structure_cells [$pad getName]
            lappend ::clock_structure_nets [[$input getNet] getName]
            set input [$pad findITerm A]
            incr added
        }
    }
    puts $report "Pad round $round: $added pads"
    if {$added == 0} {
        break
    }
    global_connect
    time_tree
}
report_spread $report "Padded" $balanced

# Each driver and stand-in, then each leaf, takes the buffer that brings its
# latest register closest to the target. A leaf keeps the slew at its
# registers within CLOCK_LEAF_SLEW, a driver the slew at its leaves within
# twice CLOCK_BRANCH_SLEW. Leaves take the three smallest buffers only, whose
# input pins load their driver alike, and the fast leaves above up to the 8x
# buffer. The core clock's stand-ins and the leaves of its free registers
# switch in every cycle and take no larger buffer than their slew asked for.
for {set pass 0} {$pass < 2} {incr pass} {
    size_drivers $balanced $targets
    foreach branch $balanced {
        lassign $branch clock kind head driver leaves
        foreach leaf $leaves {
            set registers [registers_below $leaf]
            if {[every_cycle $branch]} {
                set masters [up_to_built $leaf]
            } elseif {[dict exists $::fast_leaves [$leaf getName]]} {
                set masters [lrange $::clock_buffers 0 3]
            } else {
                set masters [lrange $::clock_buffers 0 2]
            }
            best_master $leaf $registers [dict get $targets $clock] $registers $::env(CLOCK_LEAF_SLEW) $masters
        }
    }
    time_tree
    report_spread $report "Sized to the target, pass $pass" $balanced
}

# ------------------------------------------------------------------------------
# Partition latency
# ------------------------------------------------------------------------------

# The latest clock pin inside a partition, from its timing view, at the slew
# that reaches the pin
proc partition_latency {lib_file pin slew} {
    set text [read [set channel [open $lib_file]]]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set arc [string first "max_clock_tree_path" $text $start]
    regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} [string range $text $arc end] -> template values
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template]
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set share [expr {($slew - $x0) / ($x1 - $x0)}]
    expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}
}

# The top's latest register meets each partition's latest, which is the
# view's latency scaled by the late derate, as the top's own cells are.
# Delay goes in front of the branch root when the partitions are later, and
# in front of a partition pin when that partition is earlier. Each cell
# between the split and a partition pin then takes the size that brings the
# two closest.
proc partition_latest {term} {
    set pin [sta::db_to_sta_pin $term]
    set latency [partition_latency $::env(CLOCK_PARTITION_LIB) [[$term getMTerm] getName] \
        [get_property $pin slew_max_rise]]
    expr {[get_property $pin arrival_max_rise] + $::env(CLOCK_PARTITION_DERATE) * $latency}
}

proc report_partitions {report partitions top_latest label} {
    foreach term $partitions {
        set pin [sta::db_to_sta_pin $term]
        puts $report [format "%s: %s at %.3f ns, %.3f ns slew, latest %.3f ns, top's latest %.3f ns" $label \
            [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
            [partition_latest $term] $top_latest]
    }
}

set top_branches [lmap branch $balanced {
    if {[lindex $branch 0] ne $::env(CLOCK_ROOT_PORT)} continue
    set branch
}]
set delay_step $::env(CLOCK_DELAY_STEP)
set delays 0
for {set round 0} {$round < $::env(CLOCK_DELAY_ROUNDS)} {incr round} {
    set top_latest [tcl::mathfunc::max {*}[branch_latest $top_branches]]
    report_partitions $report $partitions $top_latest "Delay round $round"
    set late [tcl::mathfunc::max {*}[lmap term $partitions {partition_latest $term}]]
    if {$late - $top_latest > $delay_step / 2} {
        set targets [list [$branch_root findITerm A]]
    } else {
        set targets [lmap term $partitions {
            if {$top_latest - [partition_latest $term] <= $delay_step / 2} continue
            set term
        }]
    }
    if {[llength $targets] == 0} {
        break
    }
    foreach term $targets {
        lassign [term_point $term] x y
        set name clock_delay_[incr delays]
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [sta::db_to_sta_pin $term] \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        set buffer [[net_driver [$term getNet]] getInst]
        lappend ::clock_structure_cells [$buffer getName]
        lappend ::clock_structure_nets [[$term getNet] getName]
    }
    global_connect
    time_tree
}

set top_latest [tcl::mathfunc::max {*}[branch_latest $top_branches]]
foreach term $partitions {
    set chain {}
    set input $term
    while {[regexp {^clock_(delay|partition)_} [[set cell [[net_driver [$input getNet]] getInst]] getName]]} {
        lappend chain $cell
        set input [$cell findITerm A]
    }
    foreach cell $chain {
        set best {}
        foreach buffer [lrange $::clock_buffers 0 end-1] {
            $cell swapMaster [[ord::get_db] findMaster [lindex $buffer 0]]
            set error [expr {abs([partition_latest $term] - $top_latest)}]
            if {![llength $best] || $error < [lindex $best 1]} {
                set best [list [lindex $buffer 0] $error]
            }
        }
        $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
}
time_tree
report_partitions $report $partitions [tcl::mathfunc::max {*}[branch_latest $top_branches]] "Partition cells sized"
report_spread $report "Final" $balanced

# Each branch: clock, kind, head, driver, pads in front of the driver,
# leaves, registers and their arrivals
foreach branch $balanced {
    lassign $branch clock kind head driver leaves
    set pads 0
    set input [$driver findITerm A]
    while {[string match clock_pad_* [[set source [[net_driver [$input getNet]] getInst]] getName]]} {
        incr pads
        set input [$source findITerm A]
    }
    set arrivals [lmap pin [registers_below $driver] {pin_arrival $pin}]
    puts $report [format "%-9s %-5s %-60s %-14s %2d pads %2d leaves %3d registers %7.3f to %7.3f ns" $clock $kind \
        [[$head getInst] getName] [[$driver getMaster] getName] $pads [llength $leaves] [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $report

# Every cell of the trees stays as built, so that repair neither sizes nor
# moves it. Their nets stay free, since antenna diodes
# join the nets at the partitions' pins.
set kept [lmap name [lsort -unique $::clock_structure_cells] {
    if {[$block findInst $name] eq "NULL"} continue
    set name
}]
set_dont_touch $kept

# The flow's own call keeps these trees
set ::env(CTS_ARGS) "-keep_tree"
