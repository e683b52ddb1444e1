# ==============================================================================
# chip_pdn.tcl
# Core ring and grid on Metal5, TopMetal1 and TopMetal2
# ==============================================================================

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The ring takes the current of the six VDD and six VSS core pads. Seven of
# them stand on the north side, so the TopMetal2 straps carry the south
# lane's current across the core.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
    -core_offsets 5.0 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring

# The TopMetal2 straps start 20 um into the core. At 10 um the last one ran
# 4.86 um from the north ring, under the kit's 5 um spacing for wide
# TopMetal2 (TM2.bR).
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Each lane brings its own grid with its supply pins on TopMetal1; the core
# grid's TopMetal2 straps pass over it and join those pins.
define_pdn_grid -name lane_grid -macro -cells {sched_lane} -voltage_domains CORE
add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Horizontal Metal5 straps cross the memories' Metal4 supply columns and meet
# the TopMetal1 straps above them.
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
