# ==============================================================================
# lane_pins.tcl
# Lane ports on the inner edge, grouped by interface
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Usable stretch of the inner edge, west of the rate memory
foreach inst [$block getInsts] {
    if {[string match u_rate_ram?u_macro [$inst getName]]} {
        set rate_ram $inst
    }
}

set edge_margin 20.0
set edge_end    [expr {[[$rate_ram getBBox] xMin] / double($dbu) - $edge_margin}]

# Walk, requests and verdicts
# The chip leaves a gap in the memory rows of its band in front of these
# pins and takes the gap's place from them, so that lane_merge sits straight
# across from both lanes. The stretch lies west of the lane's middle because
# the chip's profile memory, 784 um wide, stands east of the gap.
set merge_begin 525.0
set merge_end   665.0
if {$merge_end > $edge_end} {
    error "lane_pins: the merge pins reach past the usable edge ($edge_end um)"
}

set_io_pin_constraint \
    -pin_names [get_ports {walk_start walk_first_step* walk_parity walk_busy walk_active req_* vrd_*}] \
    -region [format "bottom:%.2f-%.2f" $merge_begin $merge_end]

# West groups from west to east: configuration and reports toward the chip's
# west units, then the defaults from the configuration registers, then
# clock, reset and scan. Each gets a share of the stretch in proportion to
# its ports.
set port_groups {
    {cfg_*}
    {rpt_*}
    {walk_init walk_quantum* walk_rate* walk_deficit_cap* walk_token_cap*}
    {clk rst_n test_mode scan_en scan_in* scan_out*}
}

set total_ports 0
foreach patterns $port_groups {
    set ports [get_ports $patterns]
    lappend group_ports $ports
    incr total_ports [llength $ports]
}

set west_begin  $edge_margin
set west_end    [expr {$merge_begin - $edge_margin}]
set group_begin $west_begin
foreach ports $group_ports {
    set share [expr {($west_end - $west_begin) * [llength $ports] / double($total_ports)}]
    set group_end [expr {$group_begin + $share}]
    set_io_pin_constraint -pin_names $ports \
        -region [format "bottom:%.2f-%.2f" $group_begin $group_end]
    set group_begin $group_end
}
