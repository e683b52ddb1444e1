# ==============================================================================
# lane_pdn.tcl
# Lane power grid on Metal5 and TopMetal1
# ==============================================================================

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, its TopMetal1 straps are the lane's supply pins
define_pdn_grid -name lane_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid lane_grid -layers {Metal1 TopMetal1}

# Memory grids
# The memories' supply pins are Metal4 columns over their whole height, so
# horizontal Metal5 straps cross every column and meet the TopMetal1 straps
# above. Buses over a memory run on Metal5 between these straps.
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
