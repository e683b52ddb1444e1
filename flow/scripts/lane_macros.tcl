# ==============================================================================
# lane_macros.tcl
# Queue-state memories along the lane's outer edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Memory instances
foreach inst [$block getInsts] {
    switch -glob [$inst getName] {
        u_backlog_ram?u_macro { set backlog_ram $inst }
        u_credit_ram?u_macro  { set credit_ram  $inst }
        u_rate_ram?u_macro    { set rate_ram    $inst }
    }
}

set pair_width [expr {[[$backlog_ram getMaster] getWidth] / double($dbu)}]
set pair_height [expr {[[$backlog_ram getMaster] getHeight] / double($dbu)}]
set rate_width [expr {[[$rate_ram getMaster] getWidth] / double($dbu)}]
set pair_gap 10.0

# Two-port pair flush with the outer edge
set pair_left [expr {($core_left + $core_right - 2 * $pair_width - $pair_gap) / 2}]
set pair_bottom [expr {$core_top - $pair_height}]

place_macro -macro_name [$backlog_ram getName] \
    -location [list $pair_left $pair_bottom] -orientation R0

place_macro -macro_name [$credit_ram getName] \
    -location [list [expr {$pair_left + $pair_width + $pair_gap}] $pair_bottom] -orientation R0

# The rate memory cannot join the pair in one row of the strip, and under a
# pair member it would cover that member's pins. It stands on the inner edge
# at the east end, mirrored so that its pins face the pair across the logic.
set rate_left [expr {$pair_left + 2 * $pair_width + $pair_gap - $rate_width}]

place_macro -macro_name [$rate_ram getName] \
    -location [list $rate_left $core_bottom] -orientation MX

foreach inst [list $backlog_ram $credit_ram $rate_ram] {
    $inst setPlacementStatus FIRM
}
