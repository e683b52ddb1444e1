# ==============================================================================
# handoff.mk
# Views, timing reports and manifest for chip integration
# ==============================================================================

HANDOFF_DIR ?= $(BUILD)/handoff

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Every input lies in a build folder, this checkout's unless HANDOFF_BUILD
# names another. Each can also be given alone.
HANDOFF_BUILD ?= $(abspath $(BUILD))
handoff_input  = $(patsubst $(abspath $(BUILD))/%,$(HANDOFF_BUILD)/%,$(abspath $(1)))

HANDOFF_CHIP_GDS   ?= $(call handoff_input,$(CHIP_GDS))
HANDOFF_LANE_GDS   ?= $(call handoff_input,$(LANE_RESULTS)/6_final.gds)
HANDOFF_CHIP_ODB   ?= $(call handoff_input,$(ECO_RESULTS)/6_final.odb)
HANDOFF_LANE_VIEWS ?= $(call handoff_input,$(LANE_FINAL_DIR))
HANDOFF_SIGNOFF    ?= $(HANDOFF_BUILD)/signoff

HANDOFF_LEVELS  = mac_chip sched_lane
HANDOFF_MODES_mac_chip   = func shift capture
HANDOFF_MODES_sched_lane = func shift
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Netlists and parasitics come from the sign-off runs, which export the
# final layout of each level and extract it at each corner
handoff_netlist = $(HANDOFF_SIGNOFF)/$(1)/layout/final.v
handoff_spef    = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef

HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES_mac_chip),constraints/mac_chip_$(mode).sdc) constraints/sched_lane.sdc

HANDOFF_INPUTS = $(HANDOFF_CHIP_GDS) $(HANDOFF_LANE_GDS) $(HANDOFF_CHIP_ODB) \
                 $(HANDOFF_LANE_VIEWS)/sched_lane.lef \
                 $(foreach corner,slow typ fast,$(HANDOFF_LANE_VIEWS)/sched_lane_$(corner).lib) \
                 $(foreach level,$(HANDOFF_LEVELS),$(call handoff_netlist,$(level)) \
                     $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner)))) \
                 $(HANDOFF_SDCS)

# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one, both at the typical one
HANDOFF_CHECKS_slow_1p08V_125C = setup
HANDOFF_CHECKS_typ_1p20V_25C   = setup hold
HANDOFF_CHECKS_fast_1p32V_m40C = hold

# The cells and memories as sign-off reads them, flat timing's choice
HANDOFF_IO_slow_1p08V_125C   = slow_1p08V_3p0V_125C
HANDOFF_IO_typ_1p20V_25C     = typ_1p2V_3p3V_25C
HANDOFF_IO_fast_1p32V_m40C   = fast_1p32V_3p6V_m40C
HANDOFF_SRAM_slow_1p08V_125C = slow_1p08V_125C
HANDOFF_SRAM_typ_1p20V_25C   = typ_1p20V_25C
HANDOFF_SRAM_fast_1p32V_m40C = fast_1p32V_m55C

handoff_libs = $(FLAT_CELL_LIB)/sg13g2_stdcell_$(1).lib \
               $(FLAT_IO_LIB)/sg13g2_io_$(HANDOFF_IO_$(1)).lib \
               $(foreach macro,$(FLAT_SRAMS),$(FLAT_SRAM_LIB)/$(macro)_$(HANDOFF_SRAM_$(1)).lib)

# The chip is timed flat, each lane copy with the lane's own parasitics
HANDOFF_SDC_mac_chip_func    = constraints/mac_chip_func.sdc
HANDOFF_SDC_mac_chip_shift   = constraints/mac_chip_shift.sdc
HANDOFF_SDC_mac_chip_capture = constraints/mac_chip_capture.sdc
HANDOFF_SDC_sched_lane_func  = constraints/sched_lane.sdc
HANDOFF_SDC_sched_lane_shift = constraints/sched_lane.sdc

HANDOFF_NETLISTS_mac_chip   = $(call handoff_netlist,mac_chip) $(call handoff_netlist,sched_lane)
HANDOFF_NETLISTS_sched_lane = $(call handoff_netlist,sched_lane)

handoff_spefs_mac_chip   = . $(call handoff_spef,mac_chip,$(1)) \
                           $(foreach copy,$(FLAT_LANE_COPIES),$(copy) $(call handoff_spef,sched_lane,$(1)))
handoff_spefs_sched_lane = . $(call handoff_spef,sched_lane,$(1))

HANDOFF_TIMING  = $(HANDOFF_DIR)/timing
HANDOFF_LOGS    = $(HANDOFF_DIR)/logs
HANDOFF_REPORTS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)), \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING)/$(level)_$(mode)_$(corner).rpt)))

# One session of the router: level, mode, corner
define handoff_session
DESIGN=$(1) MODE=$(2) CORNER=$(3) CHECKS="$(HANDOFF_CHECKS_$(3))" LIB_FILES="$(call handoff_libs,$(3))" \
    NETLISTS="$(HANDOFF_NETLISTS_$(1))" SPEFS="$(call handoff_spefs_$(1),$(3))" SDC_FILE=$(HANDOFF_SDC_$(1)_$(2)) \
    REPORT_FILE=$(HANDOFF_TIMING)/$(1)_$(2)_$(3).rpt \
    $(ROUTER_EXE) -no_splash -exit scripts/timing_reports.tcl > $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log 2>&1
endef

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Nothing is rebuilt here: make signoff leaves every input, and a missing
# one stops the target before the folder is touched
.PHONY: handoff
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	    test -s $$file || { echo "handoff: missing $$file" >&2; missing=1; }; done; \
	    test $$missing = 0 || { echo "handoff: make signoff builds the views and parasitics" >&2; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc timing logs)

	cp $(HANDOFF_CHIP_GDS) $(HANDOFF_DIR)/gds/mac_chip.gds
	cp $(HANDOFF_LANE_GDS) $(HANDOFF_DIR)/gds/sched_lane.gds

	CHIP_FINAL_ODB=$(HANDOFF_CHIP_ODB) CHIP_ABSTRACT_LEF=$(HANDOFF_DIR)/lef/mac_chip.lef \
	    $(ROUTER_EXE) -no_splash -exit scripts/chip_abstract.tcl > $(HANDOFF_LOGS)/abstract_mac_chip.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/abstract_mac_chip.log; exit 1; }
	test -s $(HANDOFF_DIR)/lef/mac_chip.lef
	cp $(HANDOFF_LANE_VIEWS)/sched_lane.lef $(HANDOFF_DIR)/lef/
	cp $(foreach corner,slow typ fast,$(HANDOFF_LANE_VIEWS)/sched_lane_$(corner).lib) $(HANDOFF_DIR)/lib/

	$(foreach level,$(HANDOFF_LEVELS),cp $(call handoff_netlist,$(level)) $(HANDOFF_DIR)/netlist/$(level).v &&) true
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	    cp $(call handoff_spef,$(level),$(corner)) $(HANDOFF_DIR)/spef/$(level)_$(corner).spef &&)) true
	cp $(HANDOFF_SDCS) $(HANDOFF_DIR)/sdc/

	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS), \
	    echo "timing: $(level) $(mode) at $(corner)"; \
	    $(call handoff_session,$(level),$(mode),$(corner)) \
	        || { status=1; tail -3 $(HANDOFF_LOGS)/timing_$(level)_$(mode)_$(corner).log; };))) \
	exit $$status
	python3 scripts/timing_summary.py $(HANDOFF_REPORTS) --output $(HANDOFF_TIMING)/summary.rpt \
	    --rst $(HANDOFF_TIMING)/summary.rst > /dev/null

	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --output $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_TIMING)/summary.rpt

# A missing view must stop the hand-off, and a cut report the summary
HANDOFF_BAD ?= $(BUILD)/handoff_bad

.PHONY: handoff-bad
handoff-bad:
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@if $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_BAD)/views \
	    HANDOFF_LANE_GDS=$(HANDOFF_BAD)/absent.gds > $(HANDOFF_BAD)/handoff.log 2>&1; then \
	    echo "handoff-bad: the hand-off passed without the lane's GDS"; exit 1; fi
	@grep -q "missing $(HANDOFF_BAD)/absent.gds" $(HANDOFF_BAD)/handoff.log || { \
	    cat $(HANDOFF_BAD)/handoff.log; echo "handoff-bad: the missing GDS was not named"; exit 1; }
	@test ! -e $(HANDOFF_BAD)/views || { echo "handoff-bad: the hand-off wrote views"; exit 1; }
	@if python3 scripts/timing_summary.py tests/cases/timing_report_cut.rpt \
	    --output $(HANDOFF_BAD)/summary.rpt 2> $(HANDOFF_BAD)/summary.log; then \
	    echo "handoff-bad: the summary took a cut report"; exit 1; fi
	@cat $(HANDOFF_BAD)/summary.log
	@echo "handoff-bad: the missing view and the cut report failed, as they must"
