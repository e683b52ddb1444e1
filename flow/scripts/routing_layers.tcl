# ==============================================================================
# routing_layers.tcl
# Signal layers and global-route capacity
# ==============================================================================

# Clock nets that reach no register or memory, the lane's trunk, branches
# and inner tree levels, may be kept to the upper layers, whose capacitance
# is lower
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(CLOCK_TRUNK_LAYERS)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Metal2 carries most pin access and is kept light, so that detailed routing
# converges. The upper layers lose only the share that their straps take.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
