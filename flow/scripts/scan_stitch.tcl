# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after a first placement
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# The lane's cells stand where the placement without pins left them. The
# chip's pins all come with the pads, so the flow skipped that placement,
# and a plain one gives the locations here.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    puts "Scan stitch: first placement of $unplaced cells"
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ------------------------------------------------------------------------------
# Terminals
# ------------------------------------------------------------------------------

# A terminal is a port, or an instance pin written INSTANCE/PIN
proc find_terminal {name} {
    set block [ord::get_db_block]
    if {[string first / $name] < 0} {
        set terminal [$block findBTerm $name]
    } else {
        lassign [split $name /] inst_name pin_name
        set inst [$block findInst $inst_name]
        set terminal [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    }
    if {$terminal eq "NULL"} {
        utl::error FLW 411 "scan terminal $name not found"
    }
    return $terminal
}

proc centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A terminal leaves its net. Tie cells left without a load go with it.
proc release_terminal {terminal} {
    set net [$terminal getNet]
    if {$net eq "NULL"} {
        return
    }
    $terminal disconnect
    set terms [expr {[$net getITermCount] + [$net getBTermCount]}]
    set driver [$net getFirstOutput]
    if {$terms == 1 && $driver ne "NULL"
        && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        set terms 0
    }
    if {$terms == 0} {
        odb::dbNet_destroy $net
    }
}

set chain_inputs  $::env(SCAN_INPUTS)
set chain_outputs $::env(SCAN_OUTPUTS)
set segments      [expr {[info exists ::env(SCAN_SEGMENTS)] ? $::env(SCAN_SEGMENTS) : {}}]
set chains        [llength $chain_inputs]

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------

# Clock root and edge of a flip-flop, traced back through clock gates,
# inverters and buffers. A clock mux is followed on its functional input,
# so that the receive and ring domains stay apart in the chains.
proc clock_source {pin} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return [list open $inverted]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list [$net getName] $inverted]
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_*lgcp_*                  { set pin [$inst findITerm CLK] }
            sg13g2_inv_*                    { set pin [$inst findITerm A]; set inverted [expr {!$inverted}] }
            sg13g2_buf_* - sg13g2_dlygate*  { set pin [$inst findITerm A] }
            sg13g2_mux2_*                   { set pin [$inst findITerm A0] }
            default {
                return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
            }
        }
    }
    return [list loop $inverted]
}

# Nodes of the chains: index, instance, location, clock domain and edge
set ::scan_x {}
set ::scan_y {}
set ::scan_domain {}
set ::scan_stage {}
set instances {}
set falling {}
set rising {}
set domain_index [dict create]
set domain_count [dict create]

foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] root inverted
    if {![dict exists $domain_index $root]} {
        dict set domain_index $root [dict size $domain_index]
    }
    dict incr domain_count $root
    lassign [centre [$inst getBBox]] x y
    set node [llength $instances]
    lappend instances $inst
    lappend ::scan_x $x
    lappend ::scan_y $y
    lappend ::scan_domain [dict get $domain_index $root]

    # A chain must not end on the first stage of a synchronizer, which the
    # synchronizer wrappers name "stage"
    lappend ::scan_stage [string match *.stage* [$inst getName]]
    if {$inverted} {
        lappend falling $node
    } else {
        lappend rising $node
    }
}

set flop_count [llength $instances]
if {$flop_count < $chains} {
    utl::error FLW 412 "$flop_count scan flip-flops for $chains chains"
}

set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_count] 0]
set ::main_domain [dict get $domain_index $main_root]
dict for {root count} $domain_count {
    puts "Scan stitch: $count flip-flops clocked from $root"
}
puts "Scan stitch: [llength $falling] falling-edge flip-flops"

# ------------------------------------------------------------------------------
# Paths through the nodes
# ------------------------------------------------------------------------------

# Link cost: the distance, and a penalty where the clock domain changes.
# Two domains other than the main one never meet directly: the timer checks
# a scan input's setup whatever the scan enable holds, and the constraints
# bound the crossings of the main clock with each other clock, but not every
# crossing between the others (at the chip, ring_clk into rx_clk has no
# functional path and no bound). A chain passes through the main domain
# between them.
set ::domain_penalty 2000.0
set ::side_domain_penalty 1.0e6

proc link_cost {a b} {
    set cost [expr {abs([lindex $::scan_x $a] - [lindex $::scan_x $b])
                    + abs([lindex $::scan_y $a] - [lindex $::scan_y $b])}]
    set domain_a [lindex $::scan_domain $a]
    set domain_b [lindex $::scan_domain $b]
    if {$domain_a != $domain_b} {
        set cost [expr {$cost + $::domain_penalty}]
        if {$domain_a != $::main_domain && $domain_b != $::main_domain} {
            set cost [expr {$cost + $::side_domain_penalty}]
        }
    }
    return $cost
}

# Extra node at a point: a terminal, a block's segment or a centre
proc add_node {x y} {
    lappend ::scan_x $x
    lappend ::scan_y $y
    lappend ::scan_domain $::main_domain
    lappend ::scan_stage 0
    return [expr {[llength $::scan_x] - 1}]
}

# Node nearest to a point among those of the main domain that may end a
# chain: the scan ports are timed against the main clock, and a chain must
# not end on a synchronizer's first stage
proc nearest_end {nodes point} {
    set best_cost Inf
    set best {}
    foreach node $nodes {
        set cost [link_cost $point $node]
        if {[lindex $::scan_domain $node] == $::main_domain && ![lindex $::scan_stage $node]
            && $cost < $best_cost} {
            set best_cost $cost
            set best $node
        }
    }
    return $best
}

# Path from start to end through the nodes: nearest neighbour first, then
# two-opt moves between each node's ten cheapest links
proc order_path {start nodes end} {
    set path [list $start]
    set left $nodes
    set current $start
    while {[llength $left] > 0} {
        set best_cost Inf
        set best_index 0
        set index 0
        foreach node $left {
            set cost [link_cost $current $node]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best_index $index
            }
            incr index
        }
        set current [lindex $left $best_index]
        lappend path $current
        set left [lreplace $left $best_index $best_index]
    }
    lappend path $end

    set all [concat [list $start] $nodes [list $end]]
    foreach a $all {
        set costs {}
        foreach b $all {
            if {$b != $a} {
                lappend costs [list $b [link_cost $a $b]]
            }
        }
        set near($a) [lmap pair [lrange [lsort -real -index 1 $costs] 0 9] {lindex $pair 0}]
    }

    set last [expr {[llength $path] - 2}]
    for {set passes 0} {$passes < 100} {incr passes} {
        set index 0
        foreach node $path {
            set place($node) $index
            incr index
        }
        set moves 0
        for {set i 0} {$i <= $last} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            set ab [link_cost $a $b]
            foreach c $near($a) {
                set ac [link_cost $a $c]
                if {$ac >= $ab} {
                    break
                }
                set j $place($c)
                if {$j > $i + 1 && $j <= $last} {
                    set d [lindex $path [expr {$j + 1}]]
                    set gain [expr {$ab + [link_cost $c $d] - $ac - [link_cost $b $d]}]
                    set low [expr {$i + 1}]
                    set high $j
                } elseif {$j < $i} {
                    set d [lindex $path [expr {$j + 1}]]
                    set gain [expr {$ab + [link_cost $c $d] - $ac - [link_cost $d $b]}]
                    set low [expr {$j + 1}]
                    set high $i
                } else {
                    continue
                }
                if {$gain > 1e-6} {
                    set path [lreplace $path $low $high {*}[lreverse [lrange $path $low $high]]]
                    for {set k $low} {$k <= $high} {incr k} {
                        set place([lindex $path $k]) $k
                    }
                    incr moves
                    break
                }
            }
        }
        if {$moves == 0} {
            break
        }
    }
    return [lrange $path 1 end-1]
}

# A link between two side domains, which the ordering above can still be
# left with when only such nodes remain. Each side run that follows another
# side domain is moved, whole and in either direction, between the two main
# domain nodes where it costs least, behind the falling-edge lead.
proc side_link {a b} {
    set domain_a [lindex $::scan_domain $a]
    set domain_b [lindex $::scan_domain $b]
    return [expr {$domain_a != $domain_b && $domain_a != $::main_domain && $domain_b != $::main_domain}]
}

proc separate_side_domains {order falling} {
    for {set round 0} {$round < 1000} {incr round} {
        set first -1
        for {set i 0} {$i < [llength $order] - 1} {incr i} {
            if {[side_link [lindex $order $i] [lindex $order [expr {$i + 1}]]]} {
                set first [expr {$i + 1}]
                break
            }
        }
        if {$first < 0} {
            return $order
        }
        set domain [lindex $::scan_domain [lindex $order $first]]
        set last $first
        while {$last + 1 < [llength $order] && [lindex $::scan_domain [lindex $order [expr {$last + 1}]]] == $domain} {
            incr last
        }
        set run [lrange $order $first $last]
        set order [lreplace $order $first $last]

        set best_cost Inf
        set best_place -1
        set best_run $run
        for {set i 0} {$i < [llength $order] - 1} {incr i} {
            set a [lindex $order $i]
            set b [lindex $order [expr {$i + 1}]]
            if {[lindex $::scan_domain $a] != $::main_domain || [lindex $::scan_domain $b] != $::main_domain
                || [lsearch -exact $falling $b] >= 0} {
                continue
            }
            foreach candidate [list $run [lreverse $run]] {
                set cost [expr {[link_cost $a [lindex $candidate 0]] + [link_cost [lindex $candidate end] $b]
                                - [link_cost $a $b]}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best_place [expr {$i + 1}]
                    set best_run $candidate
                }
            }
        }
        if {$best_place < 0} {
            utl::error FLW 415 "no place between main domain flip-flops for a run of [llength $run]"
        }
        set order [linsert $order $best_place {*}$best_run]
    }
    utl::error FLW 416 "side domain runs still meet after 1000 moves"
}

# ------------------------------------------------------------------------------
# Share of each chain
# ------------------------------------------------------------------------------

# Chains that pass the same block form a group, and groups take bands of
# the placement from north to south in the order of their block's height.
# Inside a group each chain takes a stretch from west to east, in order.
set groups [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set segment [lindex $segments $chain]
    set height 0.0
    if {$segment ne ""} {
        set height [lindex [centre [[$block findInst [lindex [split $segment /] 0]] getBBox]] 1]
    }
    dict lappend groups $height $chain
}
set group_order [lsort -real -decreasing [dict keys $groups]]

proc partition {nodes sizes groups group_order} {
    set by_height [lmap pair [lsort -real -decreasing -index 1 \
        [lmap node $nodes {list $node [lindex $::scan_y $node]}]] {lindex $pair 0}]
    set shares [dict create]
    set next 0
    foreach height $group_order {
        set members [dict get $groups $height]
        set band_size 0
        foreach chain $members {
            incr band_size [lindex $sizes $chain]
        }
        set band [lrange $by_height $next [expr {$next + $band_size - 1}]]
        incr next $band_size
        set by_x [lmap pair [lsort -real -index 1 \
            [lmap node $band {list $node [lindex $::scan_x $node]}]] {lindex $pair 0}]
        set start 0
        foreach chain $members {
            set size [lindex $sizes $chain]
            dict set shares $chain [lrange $by_x $start [expr {$start + $size - 1}]]
            incr start $size
        }
    }
    return $shares
}

set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend sizes [expr {$flop_count / $chains + ($chain < $flop_count % $chains)}]
}

# The falling-edge flip-flops lead one chain, so that no chain passes from a
# rising to a falling edge and none needs a lockup latch. Their walk starts
# at the one nearest the scan inputs, since the input's link is a path of
# half a period in shift, and ends at the one farthest from them. The chain
# whose share lies nearest the end of the walk takes them.
set falling_chain -1
set falling_order {}
if {[llength $falling] > 0} {
    set input_x 0.0
    set input_y 0.0
    foreach name $chain_inputs {
        lassign [centre [[find_terminal $name] getBBox]] x y
        set input_x [expr {$input_x + $x / $chains}]
        set input_y [expr {$input_y + $y / $chains}]
    }
    set inputs [add_node $input_x $input_y]
    set by_distance [lmap pair [lsort -real -index 1 \
        [lmap node $falling {list $node [link_cost $inputs $node]}]] {lindex $pair 0}]
    set falling_order [lindex $by_distance 0]
    if {[llength $falling] > 1} {
        lappend falling_order {*}[order_path [lindex $by_distance 0] [lrange $by_distance 1 end-1] \
            [lindex $by_distance end]] [lindex $by_distance end]
    }

    set first_shares [partition [concat $falling $rising] $sizes $groups $group_order]
    set nearest Inf
    dict for {chain share} $first_shares {
        set share_x 0.0
        set share_y 0.0
        foreach node $share {
            set share_x [expr {$share_x + [lindex $::scan_x $node] / [llength $share]}]
            set share_y [expr {$share_y + [lindex $::scan_y $node] / [llength $share]}]
        }
        set distance [link_cost [lindex $falling_order end] [add_node $share_x $share_y]]
        if {$distance < $nearest} {
            set nearest $distance
            set falling_chain $chain
        }
    }
    lset sizes $falling_chain [expr {[lindex $sizes $falling_chain] - [llength $falling]}]
}
set shares [partition $rising $sizes $groups $group_order]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set new_nets 0

for {set chain 0} {$chain < $chains} {incr chain} {
    set input  [find_terminal [lindex $chain_inputs $chain]]
    set output [find_terminal [lindex $chain_outputs $chain]]
    set segment [lindex $segments $chain]
    lassign [centre [$input getBBox]] x y
    set start [add_node $x $y]
    lassign [centre [$output getBBox]] x y
    set end [add_node $x $y]

    # A block's segment is one node between its two pins
    set nodes [dict get $shares $chain]
    set segment_node -1
    if {$segment ne ""} {
        lassign [split $segment /] block_name segment_index
        set segment_in  [find_terminal "$block_name/scan_in\[$segment_index\]"]
        set segment_out [find_terminal "$block_name/scan_out\[$segment_index\]"]
        lassign [centre [$segment_in getBBox]] in_x in_y
        lassign [centre [$segment_out getBBox]] out_x out_y
        set segment_node [add_node [expr {($in_x + $out_x) / 2}] [expr {($in_y + $out_y) / 2}]]
        lappend nodes $segment_node
    }

    # The chain ends at the flip-flop of the main domain nearest its output,
    # and starts with the falling-edge flip-flops or else at the flip-flop
    # of the main domain nearest its input
    set last [nearest_end $nodes $end]
    if {$last eq ""} {
        utl::error FLW 413 "chain $chain has no flip-flop of the main clock to end on"
    }
    set nodes [lsearch -all -inline -not -exact $nodes $last]
    if {$chain == $falling_chain} {
        set order $falling_order
    } else {
        set order [nearest_end $nodes $start]
        set nodes [lsearch -all -inline -not -exact $nodes $order]
    }
    lappend order {*}[order_path [lindex $order end] $nodes $last] $last
    set order [separate_side_domains $order $falling]

    # Stitch along the order
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain${chain}_in]
        $input connect $net
    }
    set wire 0.0
    set previous_node $start
    set domain_changes 0
    foreach node [concat $order [list $end]] {
        if {$node == $segment_node} {
            release_terminal $segment_in
            $segment_in connect $net
            set net [$segment_out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${block_name}_scan_out_$segment_index]
                $segment_out connect $net
            }
        } elseif {$node != $end} {
            set inst [lindex $instances $node]
            [$inst findITerm SCD] connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_chain${chain}_[incr new_nets]]
                $q connect $net
            }
        }
        if {[lindex $::scan_domain $node] != [lindex $::scan_domain $previous_node]} {
            incr domain_changes
        }
        set wire [expr {$wire + abs([lindex $::scan_x $node] - [lindex $::scan_x $previous_node])
                              + abs([lindex $::scan_y $node] - [lindex $::scan_y $previous_node])}]
        set previous_node $node
    }
    release_terminal $output
    $output connect $net

    set flops [expr {[llength $order] - ($segment_node >= 0)}]
    set leading [expr {$chain == $falling_chain ? [llength $falling] : 0}]
    set line [format "chain %d  %-18s %5d flip-flops  %2d falling first  %s  %d clock domain changes  %.0f um" \
        $chain [lindex $chain_inputs $chain] $flops $leading \
        [expr {$segment eq "" ? "no segment" : "segment $segment"}] $domain_changes $wire]
    puts "Scan stitch: $line"
    puts $report $line
}
close $report
