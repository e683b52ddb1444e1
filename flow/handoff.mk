# ==============================================================================
# handoff.mk
# Views for chip integration
# ==============================================================================

HANDOFF_DIR = $(BUILD)/handoff

# Per-corner parasitics come from the sign-off runs, which extract each
# corner; a missing file stops the target
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff
handoff: gds
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist \
	    $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc
	cp $(CHIP_GDS) $(HANDOFF_DIR)/gds/mac_chip.gds
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF_DIR)/gds/sched_lane.gds
	CHIP_FINAL_ODB=$(ECO_RESULTS)/6_final.odb CHIP_ABSTRACT_LEF=$(HANDOFF_DIR)/lef/mac_chip.lef \
	    $(ROUTER_EXE) -no_splash -exit scripts/chip_abstract.tcl > $(HANDOFF_DIR)/lef/mac_chip.log 2>&1
	test -s $(HANDOFF_DIR)/lef/mac_chip.lef
	cp $(LANE_FINAL_DIR)/sched_lane.lef $(HANDOFF_DIR)/lef/
	cp $(LANE_FINAL_DIR)/sched_lane_slow.lib $(LANE_FINAL_DIR)/sched_lane_typ.lib \
	    $(LANE_FINAL_DIR)/sched_lane_fast.lib $(HANDOFF_DIR)/lib/
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF_DIR)/netlist/mac_chip.v
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF_DIR)/netlist/sched_lane.v
	$(foreach level,mac_chip sched_lane,$(foreach corner,$(HANDOFF_CORNERS), \
	    cp $(BUILD)/signoff/$(level)/parasitics/$(corner).spef $(HANDOFF_DIR)/spef/$(level)_$(corner).spef &&)) true
	cp constraints/mac_chip_func.sdc constraints/mac_chip_shift.sdc constraints/sched_lane.sdc \
	    $(HANDOFF_DIR)/sdc/
	@ls -R $(HANDOFF_DIR)
