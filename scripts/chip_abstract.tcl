# ==============================================================================
# chip_abstract.tcl
# Abstract of the finished chip for integration
# ==============================================================================

read_db $::env(CHIP_FINAL_ODB)
write_abstract_lef -bloat_occupied_layers $::env(CHIP_ABSTRACT_LEF)
