# ==============================================================================
# chip_control_trees.tcl
# Buffer trees for the core reset and scan enable
# ==============================================================================

# Placement buffers each of these nets, 3,500 loads across the core, along
# one long Steiner tree. The core reset then reached its farthest registers
# through 55 buffers in series, 7.5 ns after the clock, and missed recovery
# by 0.83 ns. Each net is built again here as a tree of at most eight loads
# a driver, clustered by location, before repair sizes the rest.
set tree_fanout 8

# Buffers and inverters of a net's standing tree, and its loads beyond them,
# apart by polarity. The memories' enables take scan_en inverted.
proc tree_cells_and_loads {net} {
    set cells {}
    set loads {}
    set inverted_loads {}
    set pending [list $net 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current inversions]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} $master -> kind]} {
                lappend cells $inst
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} {
                        lappend pending [$pin getNet] [expr {$inversions + ($kind eq "inv")}]
                    }
                }
            } elseif {$inversions % 2 == 0} {
                lappend loads $term
            } else {
                lappend inverted_loads $term
            }
        }
    }
    return [list $cells $loads $inverted_loads]
}

proc term_location {term} {
    set box [$term getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Groups of at most $size points, split across the longer side each time
proc cluster_points {points size} {
    set count [llength $points]
    if {$count <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]

    set groups      [expr {($count + $size - 1) / $size}]
    set first_count [expr {$count * ($groups / 2) / $groups}]
    return [concat [cluster_points [lrange $sorted 0 [expr {$first_count - 1}]] $size] \
                   [cluster_points [lrange $sorted $first_count end] $size]]
}

proc rebuild_tree {driver_name} {
    set block [ord::get_db_block]
    lassign [split $driver_name /] inst_name pin_name
    set root [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set root_name [$root getName]
    lassign [tree_cells_and_loads $root] cells loads inverted_loads

    # Standing tree out
    foreach term [concat $loads $inverted_loads] {
        $term disconnect
    }
    foreach inst $cells {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                set net [$pin getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                break
            }
        }
    }

    # New tree, one level of clusters at a time
    set prefix [string map {. _ / _} $inst_name]
    set points [lmap term $loads {list $term {*}[term_location $term]}]
    set level 0
    while {[llength $points] > $::tree_fanout} {
        incr level
        set master [[ord::get_db] findMaster [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
            [expr {min($level, 3) - 1}]]]
        set next_points {}
        set index 0
        foreach group [cluster_points $points $::tree_fanout] {
            set name ${prefix}_tree_${level}_[incr index]
            set buffer [odb::dbInst_create $block $master $name]
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $net
            foreach point $group {
                [lindex $point 0] connect $net
            }
            lappend next_points [list [$buffer findITerm A] $x $y]
            lappend ::control_tree_buffers $name
        }
        set points $next_points
    }
    foreach point $points {
        [lindex $point 0] connect $root
    }

    # Inverted loads on one inverter from the root, at their centroid, for
    # repair to buffer
    if {[llength $inverted_loads] > 0} {
        set name ${prefix}_inverted
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] $name]
        set locations [lmap term $inverted_loads {term_location $term}]
        $inverter setLocation [expr {round([tcl::mathop::+ {*}[lmap point $locations {lindex $point 0}]] / double([llength $locations]))}] \
            [expr {round([tcl::mathop::+ {*}[lmap point $locations {lindex $point 1}]] / double([llength $locations]))}]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $root
        set net [odb::dbNet_create $block ${name}_net]
        [$inverter findITerm Y] connect $net
        foreach term $inverted_loads {
            $term connect $net
        }
    }
    puts [format "Control tree %s: %d loads, %d inverted, %d old cells out, %d levels" \
        $root_name [llength $loads] [llength $inverted_loads] [llength $cells] $level]
}

# Hooks run inside a procedure, so the list of new cells is global
set ::control_tree_buffers {}
set ::tree_fanout $tree_fanout
foreach driver $::env(CONTROL_TREE_DRIVERS) {
    rebuild_tree $driver
}

# Repairs may still buffer the nets, but keep the tree's cells
global_connect
set_dont_touch [get_cells $::control_tree_buffers]
