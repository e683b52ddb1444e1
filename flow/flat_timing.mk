# ==============================================================================
# flat_timing.mk
# Flat timing of the chip and its lanes, routed bus delays
# ==============================================================================

ifndef ROUTER_EXE
include tools/tools.mk
endif

FLAT_WORK := build/flat

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Both levels as sign-off leaves them after a whole run
FLAT_TOP_DIR      ?= build/signoff/mac_chip
FLAT_LANE_DIR     ?= build/signoff/sched_lane
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_LANE_NETLIST ?= $(FLAT_LANE_DIR)/layout/final.v
FLAT_LANE_COPIES  := u_lane0 u_lane1

FLAT_MODES   := func shift capture
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_SDC_func    := constraints/mac_chip_func.sdc
FLAT_SDC_shift   := constraints/mac_chip_shift.sdc
FLAT_SDC_capture := constraints/mac_chip_capture.sdc

FLAT_TOP_SPEF_slow_1p08V_125C  ?= $(FLAT_TOP_DIR)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast_1p32V_m40C  ?= $(FLAT_TOP_DIR)/parasitics/fast_1p32V_m40C.spef
FLAT_LANE_SPEF_slow_1p08V_125C ?= $(FLAT_LANE_DIR)/parasitics/slow_1p08V_125C.spef
FLAT_LANE_SPEF_fast_1p32V_m40C ?= $(FLAT_LANE_DIR)/parasitics/fast_1p32V_m40C.spef

# Standard cells take the flow platform's Liberty, which sign-off reads, and
# not the kit's later revision. The kit's memories have no fast view at
# -40 C, so the fast corner takes the one at -55 C, as sign-off does.
FLAT_SRAMS    := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FLAT_CELL_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_IO_LIB    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
FLAT_SRAM_LIB  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

FLAT_LIBS_slow_1p08V_125C = $(FLAT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $(FLAT_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                            $(foreach m,$(FLAT_SRAMS),$(FLAT_SRAM_LIB)/$(m)_slow_1p08V_125C.lib)
FLAT_LIBS_fast_1p32V_m40C = $(FLAT_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                            $(FLAT_IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                            $(foreach m,$(FLAT_SRAMS),$(FLAT_SRAM_LIB)/$(m)_fast_1p32V_m55C.lib)

# Release 1.2 holds hold and removal to +0.03 ns in every mode and corner
FLAT_HOLD_TARGET ?= 0.03

# Drivers left without parasitics before a run fails. Nets without a load,
# and nets that only join a port to its pad, are not counted.
FLAT_UNANNOTATED_LIMIT ?= 10

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# One session of the router for one mode at one corner: mode, corner, lane
# copies with their SPEF files, report
define flat_session
DESIGN=mac_chip MODE=$(1) CORNER=$(2) LIB_FILES="$(FLAT_LIBS_$(2))" \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
    BLOCK_NETLIST=$(FLAT_LANE_NETLIST) BLOCK_SPEFS="$(3)" SDC_FILE=$(FLAT_SDC_$(1)) \
    REPORT_FILE=$(4) UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) HOLD_TARGET_NS=$(FLAT_HOLD_TARGET) \
    $(ROUTER_EXE) -no_splash -exit scripts/flat_timing.tcl > $(basename $(4)).log 2>&1
endef

flat_copies = $(foreach copy,$(FLAT_LANE_COPIES),$(copy) $(FLAT_LANE_SPEF_$(1)))
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/$(mode)_$(corner).rpt))

# Every session runs, and the target fails if any of them failed or left no
# report that ends in a verdict
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_WORK)
	@rm -f $(FLAT_REPORTS) $(FLAT_WORK)/summary.rpt
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	    echo "flat timing: $(mode) at $(corner)"; \
	    $(call flat_session,$(mode),$(corner),$(call flat_copies,$(corner)),$(FLAT_WORK)/$(mode)_$(corner).rpt) \
	        || { status=1; tail -3 $(FLAT_WORK)/$(mode)_$(corner).log; };)) \
	{ echo "Flat timing of $(FLAT_TOP_NETLIST) with $(FLAT_LANE_NETLIST) in $(FLAT_LANE_COPIES)"; \
	  printf '%-6s %-16s %8s %10s %6s %8s %10s %6s %6s %6s  %s\n' Mode Corner Setup TNS Fail \
	      Hold TNS Fail Unann Uncon Verdict; \
	  for report in $(FLAT_REPORTS); do \
	      if [ -s $$report ] && tail -1 $$report | grep -q "^FLAT "; then head -1 $$report; \
	      else echo "no report: $$report"; status=1; fi; \
	  done; } > $(FLAT_WORK)/summary.rpt; \
	cat $(FLAT_WORK)/summary.rpt; \
	exit $$status

# The south lane's capacitances scaled tenfold must fail the session, on
# more setup endpoints inside that lane than the same session finds with
# its real parasitics
FLAT_BAD_WORK      := $(FLAT_WORK)/bad
FLAT_BAD_SPEF      := $(FLAT_BAD_WORK)/sched_lane_scaled.spef
FLAT_BAD_REPORT    := $(FLAT_BAD_WORK)/func_slow_1p08V_125C.rpt
FLAT_BAD_REFERENCE := $(FLAT_BAD_WORK)/reference_func_slow_1p08V_125C.rpt
FLAT_BAD_COPIES     = u_lane0 $(FLAT_LANE_SPEF_slow_1p08V_125C) u_lane1 $(FLAT_BAD_SPEF)

lane1_setup_failures = awk '/^setup / && match($$0, /, u_lane1 [0-9]+/) { print substr($$0, RSTART + 10) + 0; found = 1 } \
                            END { exit !found }' $(1)

.PHONY: flat-timing-bad
flat-timing-bad:
	@mkdir -p $(FLAT_BAD_WORK)
	@rm -f $(FLAT_BAD_REPORT) $(FLAT_BAD_REFERENCE)
	@awk '/^\*C_UNIT / { $$2 = $$2 * 10; scaled = 1 } { print } END { exit !scaled }' \
	    $(FLAT_LANE_SPEF_slow_1p08V_125C) > $(FLAT_BAD_SPEF) || { echo "flat-timing-bad: no C_UNIT to scale"; exit 1; }
	@$(call flat_session,func,slow_1p08V_125C,$(call flat_copies,slow_1p08V_125C),$(FLAT_BAD_REFERENCE)) || true
	@if $(call flat_session,func,slow_1p08V_125C,$(FLAT_BAD_COPIES),$(FLAT_BAD_REPORT)); then \
	    echo "flat-timing-bad: the scaled lane passed"; exit 1; fi
	@test -s $(FLAT_BAD_REPORT) || { tail -3 $(basename $(FLAT_BAD_REPORT)).log; \
	    echo "flat-timing-bad: the scaled run left no report"; exit 1; }
	@head -1 $(FLAT_BAD_REPORT)
	@reference=$$($(call lane1_setup_failures,$(FLAT_BAD_REFERENCE))) || { \
	    echo "flat-timing-bad: no reference run with the real parasitics"; exit 1; }; \
	bad=$$($(call lane1_setup_failures,$(FLAT_BAD_REPORT))) || { \
	    echo "flat-timing-bad: no setup row in $(FLAT_BAD_REPORT)"; exit 1; }; \
	if [ $$bad -le $$reference ]; then \
	    echo "flat-timing-bad: $$bad setup failures in u_lane1, against $$reference with real parasitics"; exit 1; fi; \
	echo "flat-timing-bad: the scaled lane failed on $$bad setup endpoints in u_lane1, against $$reference with real parasitics"

# ------------------------------------------------------------------------------
# Routed bus delays
# ------------------------------------------------------------------------------

# The bus report of the signed-off chip: the ECO's final database, the
# sign-off's slow-corner extraction of it, the lanes' final timing views and
# the functional constraints read as the sign-off reads them, with
# propagated clocks. It starts no layout step.
#
# The router runs it, not OpenROAD. The router's SPEF names the nodes of a
# net by the net's name, and the control trees give a buffer and its net
# the same name, so OpenROAD takes those nodes for pins of the buffer and
# leaves about 900 drivers of the scan enable and reset trees in part
# without parasitics. The router also reads its own database, which
# OpenROAD cannot.
BUS_ROUTED_ODB    ?= $(ECO_RESULTS)/6_final.odb
BUS_ROUTED_SPEF   ?= $(FLAT_TOP_SPEF_slow_1p08V_125C)
BUS_ROUTED_SDC    ?= $(FLAT_SDC_func)
BUS_ROUTED_LIBS   ?= $(FLAT_LIBS_slow_1p08V_125C) $(LANE_VIEW_DIR)/sched_lane_slow.lib
BUS_ROUTED_WORK   ?= $(BUS_WORK)
BUS_ROUTED_REPORT  = $(BUS_ROUTED_WORK)/bus_report_routed.rpt
BUS_ROUTED_TABLE   = $(BUS_ROUTED_WORK)/bus_plan_table.rst

.PHONY: bus-report-routed
bus-report-routed:
	@for file in $(BUS_ROUTED_ODB) $(BUS_ROUTED_SPEF) $(BUS_ROUTED_SDC) $(BUS_ROUTED_LIBS); do \
	    test -s $$file || { echo "bus-report-routed: missing $$file"; exit 1; }; done
	@mkdir -p $(BUS_ROUTED_WORK)
	@rm -f $(BUS_ROUTED_REPORT) $(BUS_ROUTED_TABLE)
	LIB_FILES="$(BUS_ROUTED_LIBS)" ODB_FILE=$(BUS_ROUTED_ODB) SPEF_FILE=$(BUS_ROUTED_SPEF) \
	    SDC_FILE=$(BUS_ROUTED_SDC) SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C \
	    REPORT_FILE=$(BUS_ROUTED_REPORT) TABLE_FILE=$(BUS_ROUTED_TABLE) \
	    $(ROUTER_EXE) -no_splash -exit $(LAYOUT_ROOT)/scripts/bus_report.tcl \
	    > $(BUS_ROUTED_WORK)/bus_report_routed.log 2>&1 || { tail -20 $(BUS_ROUTED_WORK)/bus_report_routed.log; exit 1; }
	@test -s $(BUS_ROUTED_TABLE) || { echo "bus-report-routed: no table in $(BUS_ROUTED_TABLE)"; exit 1; }
	@head -5 $(BUS_ROUTED_REPORT)

# The table replaces the lines between the two markers of the bus plan. The
# plan is written to BUS_PLAN_OUT, by default over itself.
BUS_PLAN     ?= doc/bus_plan.rst
BUS_PLAN_OUT ?= $(BUS_PLAN)
BUS_PLAN_BEGIN = .. routed bus table begins
BUS_PLAN_END   = .. routed bus table ends

.PHONY: bus-plan-table
bus-plan-table: bus-report-routed
	@test $$(grep -cx '$(BUS_PLAN_BEGIN)' $(BUS_PLAN)) -eq 1 && test $$(grep -cx '$(BUS_PLAN_END)' $(BUS_PLAN)) -eq 1 \
	    || { echo "bus-plan-table: $(BUS_PLAN) needs one of each marker"; exit 1; }
	@awk -v table=$(BUS_ROUTED_TABLE) \
	    '$$0 == "$(BUS_PLAN_BEGIN)" { print; print ""; while ((getline line < table) > 0) print line; print ""; skip = 1; next } \
	     $$0 == "$(BUS_PLAN_END)" { skip = 0 } !skip { print }' $(BUS_PLAN) > $(BUS_ROUTED_WORK)/bus_plan.rst
	@mv $(BUS_ROUTED_WORK)/bus_plan.rst $(BUS_PLAN_OUT)
	@echo "bus-plan-table: $(BUS_PLAN_OUT) holds the table of $(BUS_ROUTED_TABLE)"

# The hold target's own failure: the func session at the fast corner, held to
# 0.5 ns, above any hold that the layout gives, must fail on the target
FLAT_HOLD_BAD_REPORT := $(FLAT_BAD_WORK)/hold_func_fast_1p32V_m40C.rpt

.PHONY: flat-timing-hold-bad
flat-timing-hold-bad: FLAT_HOLD_TARGET = 0.5
flat-timing-hold-bad:
	@mkdir -p $(FLAT_BAD_WORK)
	@rm -f $(FLAT_HOLD_BAD_REPORT)
	@if $(call flat_session,func,fast_1p32V_m40C,$(call flat_copies,fast_1p32V_m40C),$(FLAT_HOLD_BAD_REPORT)); then \
	    echo "flat-timing-hold-bad: the session passed"; exit 1; fi
	@grep -q "under the target of 0.500 ns" $(FLAT_HOLD_BAD_REPORT) || { \
	    tail -3 $(basename $(FLAT_HOLD_BAD_REPORT)).log; echo "flat-timing-hold-bad: the session failed for another reason"; exit 1; }
	@head -1 $(FLAT_HOLD_BAD_REPORT)
	@echo "flat-timing-hold-bad: the session failed on the hold target, as it must"
