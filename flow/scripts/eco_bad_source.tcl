# ==============================================================================
# eco_bad_source.tcl
# Routed chip with a supply short, for the ECO's guard
# ==============================================================================

read_db $::env(ECO_SOURCE)/5_route.odb
set block [ord::get_db_block]

# A Metal1 bar of the core supply across one two-site filler reaches the
# ground rail of its row, which no routing can repair
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_fill_2"} {
        set filler $inst
        break
    }
}
set box    [$filler getBBox]
set centre [expr {([$box xMin] + [$box xMax]) / 2}]
set supply [lindex [[$block findNet VDD] getSWires] 0]
set metal1 [[ord::get_db_tech] findLayer Metal1]
odb::dbSBox_create $supply $metal1 [expr {$centre - 100}] [$box yMin] [expr {$centre + 100}] [$box yMax] STRIPE
puts "supply short at [$filler getName]: x [expr {$centre / 1000.0}] um, y [expr {[$box yMin] / 1000.0}] to [expr {[$box yMax] / 1000.0}] um"

write_db $::env(RESULTS_DIR)/5_route.odb
