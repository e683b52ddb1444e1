# ==============================================================================
# lane_fill.tcl
# Lane metal fill rules up to TopMetal1
# ==============================================================================

# The chip's TopMetal2 straps cross the lane to reach its TopMetal1 supply
# pins, so the lane leaves TopMetal2 to the chip and fills the layers below
# by the platform's rules, from a run-time copy without that layer. The
# router has no JSON package, so the layer's entry, an object holding one
# object, is cut out of the text.
set channel [open $::env(FILL_CONFIG)]
set rules [read $channel]
close $channel

set cut [regsub {,\s*"TopMetal2"\s*:\s*\{[^{}]*\{[^{}]*\}[^{}]*\}} $rules {} lane_rules]
if {$cut != 1 || [string first TopMetal2 $lane_rules] >= 0} {
    error "lane_fill: no single TopMetal2 entry found in $::env(FILL_CONFIG)"
}

set lane_rules_file $::env(OBJECTS_DIR)/lane_fill.json
set channel [open $lane_rules_file w]
puts -nonewline $channel $lane_rules
close $channel
set ::env(FILL_CONFIG) $lane_rules_file
