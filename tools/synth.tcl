# ==============================================================================
# synth.tcl
# Synthesis of one level to a flat gate netlist
# ==============================================================================

lassign $argv top sdc reports netlist
set sources [lrange $argv 4 end]
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  slow_1p08V_125C

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells come first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Hardened blocks, once their layout has written a timing view
foreach view [split [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]] {
    read_liberty $view
}

set macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Pads would serve as buffers, and the layout flow bars the larger reset
# flop. The kit's Liberty bars the gate that the clock-gate wrapper places.
set_dont_use {sg13g2_IOPad* sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_thread_count 4

# Registers keep the names and polarity of the RTL, so that equivalence and
# the sign-off's register comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set boxes {}
foreach block [split [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]] {
    lappend boxes -blackbox $block
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis times clocks as ideal, so a clock forwarded on an output port
# lacks the divider and pad delays that its data pass too, and its data
# ports would miss by about the pad's delay. They hold no logic after their
# flip-flops and are timed in layout and sign-off.
set forwarded [expr {[info exists ::env(SYNTH_FORWARDED_DATA)] ? $::env(SYNTH_FORWARDED_DATA) : ""}]
if {$forwarded ne ""} {
    set_false_path -to [get_ports $forwarded]
}

# Clock gates and pads are placed by hand and stay, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_IOPad*"]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $reports/stages

report_results                              > $reports/results.txt
report_cell_usage                           > $reports/cells.txt
report_checks -path_count 20                > $reports/paths.txt
report_estimate -path_count 4               > $reports/estimate.txt
report_self_check                           > $reports/self_check.txt
write_register_record                         $reports/registers.tsv
write_netlist                                 $netlist

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

# Logic cells leave out buffers and ties, as the sign-off's size check does
set counts [dict create]
foreach cell [get_cells *] {
    dict incr counts [get_property $cell ref_name]
}
set all   0
set logic 0
foreach {name count} $counts {
    incr all $count
    if {![regexp {^sg13g2_(buf_|tiehi|tielo)} $name]} {
        incr logic $count
    }
}
set summary [open $reports/counts.txt w]
puts $summary "synth_cells $all"
puts $summary "logic_cells $logic"
close $summary
