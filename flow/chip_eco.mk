# ==============================================================================
# chip_eco.mk
# Timing ECO of the routed chip as a flow variant
# ==============================================================================

# The chip's layout folders, as flow.mk names them, which is read after
# this file
ECO_VARIANT      ?= eco
ECO_WORK         := $(CURDIR)/build/mac_chip/layout
ECO_BASE         := $(ECO_WORK)/results/ihp-sg13g2/mac_chip/base
ECO_RESULTS      := $(ECO_WORK)/results/ihp-sg13g2/mac_chip/$(ECO_VARIANT)
ECO_REPORTS      := $(ECO_WORK)/reports/ihp-sg13g2/mac_chip/$(ECO_VARIANT)
ECO_SETUP_MARGIN ?= 0.3
ECO_HOLD_MARGIN  ?= 0.05
ECO_SLEW_MARGIN  ?= 10
ECO_CAP_MARGIN   ?= 10

# Every mode of the sign-off is repaired at once. Release 1.0's ECO read
# func and shift only and left capture removal 0.498 ns short at 13 reset
# synchronizer pins.
ECO_MODES = func shift capture
ECO_SDCS  = $(foreach mode,$(ECO_MODES),constraints/mac_chip_$(mode).sdc)

ECO_ORFS = $(CHIP_ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-chip
eco-chip: $(ECO_RESULTS)/6_final.gds
	@cat $(ECO_REPORTS)/eco.rpt

# The ECO starts from the routed chip and writes the variant's routed
# database, from which the flow's own steps add metal fill and write the
# final views and GDS, with the finished lane's GDS merged in
$(ECO_RESULTS)/6_final.gds: $(ECO_BASE)/5_route.odb flow/scripts/chip_eco.tcl $(ECO_SDCS) $$(LANE_RESULTS)/6_final.gds
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*
	cp $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/chip_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_SOURCE=$(ECO_BASE) \
	    ECO_MODES="$(ECO_MODES)" \
	    $(foreach mode,$(ECO_MODES),ECO_SDC_$(mode)=$(abspath constraints/mac_chip_$(mode).sdc)) \
	    ECO_LANE_TYP_LIB=$(LANE_VIEW_DIR)/sched_lane_typ.lib \
	    ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	    ECO_DIODE_CELL=sg13g2_antennanp \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) > /dev/null
	$(ECO_ORFS) do-finish do-gds > /dev/null
	@test -s $@

$(ECO_BASE)/5_route.odb:
	@echo "eco-chip: $@ is missing; the chip's layout flow writes it (make route-chip)" >&2; exit 1

# The guard must fail an ECO whose routed source holds a short that no
# routing can repair. The source is written as a flow variant of its own.
ECO_BAD_SOURCE = $(ECO_WORK)/results/ihp-sg13g2/mac_chip/eco_bad_source
ECO_BAD_LOG    = $(ECO_WORK)/logs/ihp-sg13g2/mac_chip/eco_bad/5_4_eco.log

.PHONY: eco-chip-bad
eco-chip-bad: $(ECO_BASE)/5_route.odb flow/scripts/eco_bad_source.tcl
	@mkdir -p $(ECO_BAD_SOURCE)
	cp $(ECO_BASE)/5_route.sdc $(ECO_BAD_SOURCE)/5_route.sdc
	$(CHIP_ORFS) FLOW_VARIANT=eco_bad_source run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/eco_bad_source.tcl \
	    RUN_LOG_NAME_STEM=eco_bad_source ECO_SOURCE=$(ECO_BASE) > /dev/null
	@if $(MAKE) --no-print-directory ECO_VARIANT=eco_bad ECO_BASE=$(ECO_BAD_SOURCE) \
	    $(ECO_WORK)/results/ihp-sg13g2/mac_chip/eco_bad/6_final.gds > /dev/null 2>&1; then \
	    echo "eco-chip-bad: the ECO passed a source with a supply short"; exit 1; fi
	@grep "ECO left" $(ECO_BAD_LOG) || { echo "eco-chip-bad: the ECO failed, but not at its guard" >&2; exit 1; }
	@echo "eco-chip-bad: the guard failed the ECO, as it must"
