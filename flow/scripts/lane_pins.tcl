# ==============================================================================
# lane_pins.tcl
# Lane ports on the inner edge, grouped by interface
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Usable stretch of the inner edge
foreach inst [$block getInsts] {
    if {[string match u_rate_ram?u_macro [$inst getName]]} {
        set rate_ram $inst
    }
}

set edge_margin 20.0
set edge_begin  $edge_margin
set edge_end    [expr {[[$rate_ram getBBox] xMin] / double($dbu) - $edge_margin}]

# Groups from west to east, in the order of the top units that they serve:
# configuration and reports from the west, the walk and its requests and
# verdicts toward the centre of the chip.
set port_groups {
    {cfg_*}
    {rpt_*}
    {walk_init walk_quantum* walk_rate* walk_deficit_cap* walk_token_cap* walk_busy}
    {clk rst_n test_mode scan_en scan_in* scan_out*}
    {walk_start walk_first_step* walk_parity walk_active}
    {req_* vrd_*}
}

set total_ports 0
foreach patterns $port_groups {
    set ports [get_ports $patterns]
    lappend group_ports $ports
    incr total_ports [llength $ports]
}

# Each group gets a share of the edge in proportion to its ports
set group_begin $edge_begin
foreach ports $group_ports {
    set share [expr {($edge_end - $edge_begin) * [llength $ports] / double($total_ports)}]
    set group_end [expr {$group_begin + $share}]
    set_io_pin_constraint -pin_names $ports \
        -region [format "bottom:%.2f-%.2f" $group_begin $group_end]
    set group_begin $group_end
}
