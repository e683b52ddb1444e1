# ==============================================================================
# capture_timing.mk
# Flat timing of the routed chip in scan capture mode
# ==============================================================================

CAPTURE_WORK ?= $(BUILD)/capture_timing

CAPTURE_MODES   = capture shift
CAPTURE_CORNERS = slow_1p08V_125C fast_1p32V_m40C
CAPTURE_SDC_capture = constraints/mac_chip_capture.sdc
CAPTURE_SDC_shift   = constraints/mac_chip_shift.sdc

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The final layouts of both levels lie in a build folder, this checkout's
# unless CAPTURE_BUILD names another. It is only read.
CAPTURE_BUILD ?= $(abspath $(BUILD))
capture_input  = $(patsubst $(abspath $(BUILD))/%,$(CAPTURE_BUILD)/%,$(abspath $(1)))

CAPTURE_DEF_mac_chip   ?= $(call capture_input,$(ECO_RESULTS)/6_final.def)
CAPTURE_DEF_sched_lane ?= $(call capture_input,$(LANE_RESULTS)/6_final.def)

# The views that the layout of each level read
CAPTURE_KIT_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CAPTURE_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CAPTURE_LEFS_sched_lane = $(CAPTURE_KIT_LEF)/sg13g2_tech.lef $(CAPTURE_KIT_LEF)/sg13g2_stdcell.lef \
                          $(CAPTURE_SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                          $(CAPTURE_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
CAPTURE_LEFS_mac_chip   = $(CAPTURE_KIT_LEF)/sg13g2_tech.lef $(CAPTURE_KIT_LEF)/sg13g2_stdcell.lef \
                          $(CAPTURE_KIT_LEF)/sg13g2_io.lef $(CAPTURE_KIT_LEF)/bondpad_70x70.lef \
                          $(foreach macro,$(FLAT_SRAMS),$(CAPTURE_SRAM_LEF)/$(macro).lef) \
                          $(call capture_input,$(LANE_FINAL_DIR)/sched_lane.lef)

# Netlists and parasitics are the sign-off's where a whole run left them, as
# for the hand-off. Otherwise each level's final DEF is extracted here, as the
# sign-off extracts: nominal rules, capacitance scaled for the outer corners.
CAPTURE_SIGNOFF    ?= $(CAPTURE_BUILD)/signoff
CAPTURE_PARASITICS  = $(CAPTURE_WORK)/parasitics
CAPTURE_RCX_RULES   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CAPTURE_EXTRACTOR  ?= $(shell command -v openroad)
CAPTURE_SCALES      = slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88

CAPTURE_SIGNOFF_FILES = $(foreach level,mac_chip sched_lane,$(CAPTURE_SIGNOFF)/$(level)/layout/final.v \
                            $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE_SIGNOFF)/$(level)/parasitics/$(corner).spef))

ifeq ($(strip $(wildcard $(CAPTURE_SIGNOFF_FILES))),$(strip $(CAPTURE_SIGNOFF_FILES)))
capture_netlist = $(CAPTURE_SIGNOFF)/$(1)/layout/final.v
capture_spef    = $(CAPTURE_SIGNOFF)/$(1)/parasitics/$(2).spef
else
capture_netlist = $(CAPTURE_PARASITICS)/$(1).v
capture_spef    = $(CAPTURE_PARASITICS)/$(1)_$(2).spef
endif

# The netlist is written last, so it stands for the parasitics of its level
$(CAPTURE_PARASITICS)/%.v: $$(CAPTURE_DEF_$$*) $$(CAPTURE_LEFS_$$*) scripts/corner_parasitics.tcl
	@mkdir -p $(@D)
	LEF_FILES="$(CAPTURE_LEFS_$*)" DEF_FILE=$< RCX_RULES=$(CAPTURE_RCX_RULES) CORNER_SCALES="$(CAPTURE_SCALES)" \
	    NETLIST_FILE=$@ SPEF_STEM=$(@D)/$* \
	    $(CAPTURE_EXTRACTOR) -no_splash -exit scripts/corner_parasitics.tcl > $(@D)/$*.log 2>&1 || \
	    { tail -5 $(@D)/$*.log; exit 1; }

CAPTURE_NETLISTS = $(call capture_netlist,mac_chip) $(call capture_netlist,sched_lane)
capture_spefs    = . $(call capture_spef,mac_chip,$(1)) \
                   $(foreach copy,$(FLAT_LANE_COPIES),$(copy) $(call capture_spef,sched_lane,$(1)))

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# Each session times one mode at one corner, flat, with the lanes' own
# netlist and parasitics: the hand-off's timing reports, every endpoint
# with its check, and flat timing's verdict with its unconstrained endpoints
CAPTURE_TIMING    = $(CAPTURE_WORK)/timing
CAPTURE_ENDPOINTS = $(CAPTURE_WORK)/endpoints
CAPTURE_FLAT      = $(CAPTURE_WORK)/flat
CAPTURE_LOGS      = $(CAPTURE_WORK)/logs

define capture_inputs
DESIGN=mac_chip MODE=$(1) CORNER=$(2) LIB_FILES="$(FLAT_LIBS_$(2))" SDC_FILE=$(CAPTURE_SDC_$(1))
endef

define capture_session
$(capture_inputs) CHECKS="setup hold" NETLISTS="$(CAPTURE_NETLISTS)" SPEFS="$(call capture_spefs,$(2))" \
    REPORT_FILE=$(CAPTURE_TIMING)/mac_chip_$(1)_$(2).rpt \
    $(ROUTER_EXE) -no_splash -exit scripts/timing_reports.tcl > $(CAPTURE_LOGS)/timing_$(1)_$(2).log 2>&1
endef

define capture_endpoint_session
$(capture_inputs) NETLISTS="$(CAPTURE_NETLISTS)" SPEFS="$(call capture_spefs,$(2))" \
    ENDPOINT_FILE=$(CAPTURE_ENDPOINTS)/$(1)_$(2).tsv \
    $(ROUTER_EXE) -no_splash -exit scripts/timing_endpoints.tcl > $(CAPTURE_LOGS)/endpoints_$(1)_$(2).log 2>&1
endef

# Flat timing exits 1 on a failing verdict, so only a report without its
# verdict line counts as a session that did not run
define capture_flat_session
$(capture_inputs) TOP_NETLIST=$(call capture_netlist,mac_chip) TOP_SPEF=$(call capture_spef,mac_chip,$(2)) \
    BLOCK_NETLIST=$(call capture_netlist,sched_lane) \
    BLOCK_SPEFS="$(foreach copy,$(FLAT_LANE_COPIES),$(copy) $(call capture_spef,sched_lane,$(2)))" \
    REPORT_FILE=$(CAPTURE_FLAT)/$(1)_$(2).rpt UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
    $(ROUTER_EXE) -no_splash -exit scripts/flat_timing.tcl > $(CAPTURE_LOGS)/flat_$(1)_$(2).log 2>&1; \
    tail -1 $(CAPTURE_FLAT)/$(1)_$(2).rpt 2> /dev/null | grep -q "^FLAT "
endef

CAPTURE_REPORTS = $(foreach mode,$(CAPTURE_MODES),$(foreach corner,$(CAPTURE_CORNERS), \
                      $(CAPTURE_TIMING)/mac_chip_$(mode)_$(corner).rpt))
CAPTURE_FLAT_REPORTS = $(foreach mode,$(CAPTURE_MODES),$(foreach corner,$(CAPTURE_CORNERS), \
                           $(CAPTURE_FLAT)/$(mode)_$(corner).rpt))

# ------------------------------------------------------------------------------
# Capture against shift
# ------------------------------------------------------------------------------

# Every session runs, and the target fails if one of them failed or left no
# report. Slack is reported, not judged: a failing path shows in the
# summaries and in the comparison.
.PHONY: capture-timing
capture-timing: $(call capture_netlist,mac_chip) $(call capture_netlist,sched_lane)
	@rm -rf $(CAPTURE_TIMING) $(CAPTURE_ENDPOINTS) $(CAPTURE_FLAT) $(CAPTURE_LOGS)
	@mkdir -p $(CAPTURE_TIMING) $(CAPTURE_ENDPOINTS) $(CAPTURE_FLAT) $(CAPTURE_LOGS)
	@status=0; \
	$(foreach mode,$(CAPTURE_MODES),$(foreach corner,$(CAPTURE_CORNERS), \
	    echo "capture-timing: $(mode) at $(corner)"; \
	    $(call capture_session,$(mode),$(corner)) \
	        || { status=1; tail -3 $(CAPTURE_LOGS)/timing_$(mode)_$(corner).log; }; \
	    $(call capture_endpoint_session,$(mode),$(corner)) \
	        || { status=1; tail -3 $(CAPTURE_LOGS)/endpoints_$(mode)_$(corner).log; }; \
	    $(call capture_flat_session,$(mode),$(corner)) \
	        || { status=1; tail -3 $(CAPTURE_LOGS)/flat_$(mode)_$(corner).log; };)) \
	exit $$status
	python3 scripts/timing_summary.py $(CAPTURE_REPORTS) --output $(CAPTURE_TIMING)/summary.rpt > /dev/null
	@{ printf '%-6s %-16s %8s %10s %6s %8s %10s %6s %6s %6s  %s\n' Mode Corner Setup TNS Fail \
	      Hold TNS Fail Unann Uncon Verdict; \
	   for report in $(CAPTURE_FLAT_REPORTS); do head -1 $$report; done; } > $(CAPTURE_FLAT)/summary.rpt
	python3 scripts/mode_compare.py --mode capture --against shift \
	    $(foreach corner,$(CAPTURE_CORNERS),--corner \
	        $(corner)=$(CAPTURE_ENDPOINTS)/capture_$(corner).tsv,$(CAPTURE_ENDPOINTS)/shift_$(corner).tsv) \
	    --output $(CAPTURE_WORK)/capture_against_shift.rpt
	@cat $(CAPTURE_FLAT)/summary.rpt
	@sed -n '/^Worst slack by check/,/^$$/p' $(CAPTURE_WORK)/capture_against_shift.rpt

# An endpoint table cut short must stop the comparison
.PHONY: capture-timing-bad
capture-timing-bad:
	@test -s $(CAPTURE_ENDPOINTS)/capture_slow_1p08V_125C.tsv || { \
	    echo "capture-timing-bad: make capture-timing writes the tables first" >&2; exit 1; }
	@mkdir -p $(CAPTURE_WORK)/bad
	head -n -1 $(CAPTURE_ENDPOINTS)/capture_slow_1p08V_125C.tsv > $(CAPTURE_WORK)/bad/capture_cut.tsv
	@if python3 scripts/mode_compare.py --mode capture --against shift \
	    --corner slow_1p08V_125C=$(CAPTURE_WORK)/bad/capture_cut.tsv,$(CAPTURE_ENDPOINTS)/shift_slow_1p08V_125C.tsv \
	    --output $(CAPTURE_WORK)/bad/compare.rpt 2> $(CAPTURE_WORK)/bad/compare.log; then \
	    echo "capture-timing-bad: the comparison took a cut table"; exit 1; fi
	@cat $(CAPTURE_WORK)/bad/compare.log
	@echo "capture-timing-bad: the cut table failed, as it must"
