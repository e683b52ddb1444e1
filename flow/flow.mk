# ==============================================================================
# flow.mk
# Layout of both levels, the lane through GDS
# ==============================================================================

ifndef ROUTER_EXE
include tools/tools.mk
endif

LAYOUT_THREADS ?= 8
LAYOUT_ROOT    := $(CURDIR)
# The ECO's script runs after the flow and stays out of its checksums
LAYOUT_SCRIPTS := $(filter-out %/chip_eco.tcl,$(wildcard $(LAYOUT_ROOT)/flow/scripts/*.tcl))
LANE_SCRIPTS   := $(filter-out $(LAYOUT_ROOT)/flow/scripts/chip_%,$(LAYOUT_SCRIPTS))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(LAYOUT_THREADS)

# The flow would rerun synthesis on every call, so the netlist and the
# constraints go in as its results, which it is told (-o) not to remake. A
# changed input therefore also removes the first database, and the flow
# reruns from there. The constraints carry a checksum of the settings and
# hook scripts, so that a change of either reruns the flow too. The lane's
# checksum leaves out the chip's own scripts, since a rebuilt lane gets a new
# GDS (its header holds the time), which its sign-off run no longer covers. Netlists
# and constraints are named from the project's root, as the synthesis
# rules name them.
define layout_input
	@mkdir -p $(@D)
	@{ cat $(firstword $(1)); $(if $(word 2,$(1)),echo "# settings $$(cat $(wordlist 2,99,$(1)) | sha256sum | cut -c1-16)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(@D)/1_synth.odb; echo "updated $(@F)"; fi
endef

.PHONY: layout-inputs
layout-inputs:

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

LANE_CONFIG  = $(LAYOUT_ROOT)/flow/sched_lane/config.mk
LANE_WORK    = $(LAYOUT_ROOT)/build/sched_lane/layout
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/sched_lane/base
LANE_NETLIST ?= build/sched_lane/synth.v
LANE_SDC     ?= constraints/sched_lane.sdc

LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
            SYNTH_NETLIST_FILES=$(abspath $(LANE_NETLIST)) SDC_FILE=$(abspath $(LANE_SDC)) \
            -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

$(LANE_RESULTS)/1_2_yosys.v: layout-inputs $(LANE_NETLIST)
	$(call layout_input,$(LANE_NETLIST))

$(LANE_RESULTS)/1_2_yosys.sdc: layout-inputs $(LANE_SDC)
	$(call layout_input,$(LANE_SDC) $(LANE_CONFIG) $(LANE_SCRIPTS))

.PHONY: place-lane
place-lane: $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_ORFS) $(LANE_RESULTS)/3_3_place_gp.odb

# Abstract and timing views of the placed lane, one session a corner
LANE_VIEW_SOURCE ?= 3_3_place_gp
LANE_VIEWS        = $(LANE_RESULTS)/sched_lane.lef $(LANE_RESULTS)/sched_lane_slow.lib \
                    $(LANE_RESULTS)/sched_lane_typ.lib $(LANE_RESULTS)/sched_lane_fast.lib

.PHONY: views-lane
views-lane: place-lane
	@if $(foreach view,$(LANE_VIEWS),test $(view) -nt $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).odb &&) true; then \
	    echo "lane views are up to date"; \
	else \
	    rm -f $(LANE_VIEWS); \
	    $(foreach corner,fast typ slow,$(LANE_ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/lane_views.tcl \
	        RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) VIEW_SOURCE=$(LANE_VIEW_SOURCE) > /dev/null &&) \
	    ls $(LANE_VIEWS); \
	fi

# Clock tree, routing, fill and GDS, each stage saved as the flow's database
.PHONY: cts-lane route-lane gds-lane
cts-lane: place-lane
	$(LANE_ORFS) $(LANE_RESULTS)/4_cts.odb

route-lane: cts-lane
	$(LANE_ORFS) $(LANE_RESULTS)/5_route.odb

# The flow merges the GDS again on every call, and each merge writes a new
# file, which the lane's sign-off run would no longer cover. The lane is
# finished only once after each routing.
#
# The lane's memories and rows leave Metal2 near 25 %, which held the
# chip's Metal2 close to the kit's 35 % floor. The lane is filled in its own
# GDS, from the device layers to Metal5, and stays clear of TopMetal2, which
# carries the chip's grid across it.
LANE_FILL_LAYERS = feol Metal1 Metal2 Metal3 Metal4 Metal5

gds-lane: route-lane
	@if [ -s $(LANE_RESULTS)/6_final.gds ] && [ $(LANE_RESULTS)/6_final.gds -nt $(LANE_RESULTS)/5_route.odb ]; then \
	    echo "lane GDS is up to date"; \
	else \
	    $(LANE_ORFS) finish && \
	    $(KLAYOUT_PYTHON) scripts/gds_prefix_vias.py $(LANE_RESULTS)/6_1_merged.gds && \
	    $(KLAYOUT_PYTHON) scripts/chip_gds.py --input $(LANE_RESULTS)/6_1_merged.gds \
	        --output $(LANE_RESULTS)/6_final.gds --work $(LANE_WORK)/fill --top sched_lane \
	        --threads 4 --no-seal-ring --layers $(LANE_FILL_LAYERS) > $(LANE_WORK)/fill.log 2>&1 || \
	        { tail -20 $(LANE_WORK)/fill.log; exit 1; }; \
	fi

# Views of the finished lane, from its routed and extracted database, one
# session a corner, in a folder of their own. The chip takes them, or the
# placed lane's views with LANE_VIEW_STAGE=placed.
LANE_FINAL_DIR   = $(LANE_WORK)/views
LANE_FINAL_VIEWS = $(LANE_FINAL_DIR)/sched_lane.lef $(LANE_FINAL_DIR)/sched_lane_slow.lib \
                   $(LANE_FINAL_DIR)/sched_lane_typ.lib $(LANE_FINAL_DIR)/sched_lane_fast.lib

.PHONY: views-lane-final
views-lane-final: gds-lane
	@if $(foreach view,$(LANE_FINAL_VIEWS),test $(view) -nt $(LANE_RESULTS)/6_final.odb &&) true; then \
	    echo "final lane views are up to date"; \
	else \
	    mkdir -p $(LANE_FINAL_DIR); rm -f $(LANE_FINAL_VIEWS); \
	    $(foreach corner,fast typ slow,$(LANE_ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/lane_views.tcl \
	        RUN_LOG_NAME_STEM=views_final_$(corner) CORNERS=$(corner) VIEW_SOURCE=6_final \
	        VIEW_DIR=$(LANE_FINAL_DIR) > /dev/null &&) \
	    ls $(LANE_FINAL_VIEWS); \
	fi

LANE_VIEW_STAGE ?= final
ifeq ($(LANE_VIEW_STAGE),final)
LANE_VIEW_DIR    = $(LANE_FINAL_DIR)
LANE_VIEW_TARGET = views-lane-final
else
LANE_VIEW_DIR    = $(LANE_RESULTS)
LANE_VIEW_TARGET = views-lane
endif

# ------------------------------------------------------------------------------
# Chip
# ------------------------------------------------------------------------------

CHIP_CONFIG  = $(LAYOUT_ROOT)/flow/mac_chip/config.mk
CHIP_WORK    = $(LAYOUT_ROOT)/build/mac_chip/layout
CHIP_RESULTS = $(CHIP_WORK)/results/ihp-sg13g2/mac_chip/base
CHIP_NETLIST ?= build/mac_chip/synth.v
CHIP_SDC     ?= constraints/mac_chip_func.sdc

CHIP_ORFS = $(ORFS) DESIGN_CONFIG=$(CHIP_CONFIG) WORK_HOME=$(CHIP_WORK) \
            SYNTH_NETLIST_FILES=$(abspath $(CHIP_NETLIST)) SDC_FILE=$(abspath $(CHIP_SDC)) \
            LANE_VIEWS=$(LANE_VIEW_DIR) \
            -o $(CHIP_RESULTS)/1_2_yosys.v -o $(CHIP_RESULTS)/1_2_yosys.sdc

$(CHIP_RESULTS)/1_2_yosys.v: layout-inputs $(CHIP_NETLIST)
	$(call layout_input,$(CHIP_NETLIST))

CHIP_TREE_SDCS = constraints/mac_chip_capture.sdc

# The lane's views are inputs of the chip's layout too, so a lane laid out
# anew reruns the chip from its first stage
CHIP_LANE_VIEWS = $(LANE_VIEW_DIR)/sched_lane.lef $(foreach corner,slow typ fast,$(LANE_VIEW_DIR)/sched_lane_$(corner).lib)

$(CHIP_RESULTS)/1_2_yosys.sdc: layout-inputs $(CHIP_SDC) $(CHIP_TREE_SDCS)
	$(call layout_input,$(CHIP_SDC) $(CHIP_CONFIG) $(LAYOUT_SCRIPTS) $(CHIP_TREE_SDCS) $(CHIP_LANE_VIEWS))

.PHONY: place-chip
place-chip: $(LANE_VIEW_TARGET) $(CHIP_RESULTS)/1_2_yosys.v $(CHIP_RESULTS)/1_2_yosys.sdc
	$(CHIP_ORFS) $(CHIP_RESULTS)/3_3_place_gp.odb

# Clock tree, routing, fill and GDS of the chip, on the finished lane's views
.PHONY: cts-chip route-chip grt-chip gds-chip
cts-chip: place-chip
	$(CHIP_ORFS) $(CHIP_RESULTS)/4_cts.odb

grt-chip: cts-chip
	$(CHIP_ORFS) $(CHIP_RESULTS)/5_1_grt.odb

route-chip: grt-chip
	$(CHIP_ORFS) $(CHIP_RESULTS)/5_route.odb

gds-chip: route-chip
	$(CHIP_ORFS) finish

# ------------------------------------------------------------------------------
# Checks of the placed levels
# ------------------------------------------------------------------------------

# Unmatched constraints, gaps in them, illegal macros and open supplies
define placed_checks
	rm -f $(2)/3_3_place_gp_checks.rpt
	$(1) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/placed_checks.tcl RUN_LOG_NAME_STEM=3_3_place_gp_checks > /dev/null
	@test -s $(2)/3_3_place_gp_checks.rpt || { echo "placed checks wrote no report"; exit 1; }
	@cat $(2)/3_3_place_gp_checks.rpt
	@! grep -q "^FAIL" $(2)/3_3_place_gp_checks.rpt
endef

LANE_REPORTS = $(LANE_WORK)/reports/ihp-sg13g2/sched_lane/base
CHIP_REPORTS = $(CHIP_WORK)/reports/ihp-sg13g2/mac_chip/base

.PHONY: checks-lane checks-chip
checks-lane: place-lane
	$(call placed_checks,$(LANE_ORFS),$(LANE_REPORTS))

checks-chip: place-chip
	$(call placed_checks,$(CHIP_ORFS),$(CHIP_REPORTS))

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

KIT_LEF     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LAYOUT_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/sg13g2_io.lef \
              $(KIT_LEF)/bondpad_70x70.lef \
              $(foreach m,2P_256x32 1P_256x32 1P_64x64,$(SRAM_LEF)/RM_IHPSG13_$(m)_c2_bm_bist.lef) \
              $(LANE_VIEW_DIR)/sched_lane.lef

FLOORPLAN_CHECK = python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py $(addprefix --lef ,$(LAYOUT_LEFS))

# Both levels are checked, and the target fails if either fails
.PHONY: check-floorplan
check-floorplan: $(LANE_VIEW_TARGET) place-chip
	@status=0; \
	$(FLOORPLAN_CHECK) sched_lane --def $(LANE_RESULTS)/3_3_place_gp.def \
	    --config $(LANE_CONFIG) || status=1; \
	$(FLOORPLAN_CHECK) mac_chip --def $(CHIP_RESULTS)/3_3_place_gp.def \
	    --config $(CHIP_CONFIG) --lane-def $(LANE_RESULTS)/3_3_place_gp.def || status=1; \
	exit $$status

# The check must fail a placement that breaks its targets, item by item
FLOORPLAN_BAD_DEF   = $(LAYOUT_ROOT)/tests/cases/floorplan_bad_lane.def
FLOORPLAN_BAD_ITEMS = utilization keep_out pin_sides memory_pin_edges dout_registers \
                      routing_layers scan_chains

.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(LAYOUT_ROOT)/build/sched_lane
	@if $(FLOORPLAN_CHECK) sched_lane --def $(FLOORPLAN_BAD_DEF) --config $(LANE_CONFIG) \
	    > $(LAYOUT_ROOT)/build/sched_lane/floorplan_bad.rpt; then \
	    cat $(LAYOUT_ROOT)/build/sched_lane/floorplan_bad.rpt; \
	    echo "check-floorplan-bad: the check passed a bad placement"; exit 1; fi
	@for item in $(FLOORPLAN_BAD_ITEMS); do \
	    grep -q "FAIL $$item " $(LAYOUT_ROOT)/build/sched_lane/floorplan_bad.rpt || { \
	    cat $(LAYOUT_ROOT)/build/sched_lane/floorplan_bad.rpt; \
	    echo "check-floorplan-bad: $$item was not failed"; exit 1; }; done
	@echo "check-floorplan-bad: the bad placement failed $(FLOORPLAN_BAD_ITEMS)"

# A copy of the placed chip with one history memory taken out and the clock
# pad moved to the west side must fail the flat utilization and the pads
FLOORPLAN_CHIP_BAD       = $(LAYOUT_ROOT)/build/mac_chip/floorplan_bad
FLOORPLAN_CHIP_BAD_ITEMS = utilization pad_sides

.PHONY: check-floorplan-chip-bad
check-floorplan-chip-bad: $(LANE_VIEW_TARGET) place-chip
	@mkdir -p $(FLOORPLAN_CHIP_BAD)
	sed -e '/- u_desc_fmt.u_history_ram1.u_macro /d' \
	    -e 's/\(- u_pad_clk .* FIXED \)( [0-9]* [0-9]* ) [A-Z]*/\1( 140000 1000000 ) FW/' \
	    $(CHIP_RESULTS)/3_3_place_gp.def > $(FLOORPLAN_CHIP_BAD)/mac_chip.def
	@test $$(diff $(CHIP_RESULTS)/3_3_place_gp.def $(FLOORPLAN_CHIP_BAD)/mac_chip.def | grep -c '^[<>]') -eq 3
	@if $(FLOORPLAN_CHECK) mac_chip --def $(FLOORPLAN_CHIP_BAD)/mac_chip.def --config $(CHIP_CONFIG) \
	    --lane-def $(LANE_RESULTS)/3_3_place_gp.def > $(FLOORPLAN_CHIP_BAD)/check.rpt; then \
	    cat $(FLOORPLAN_CHIP_BAD)/check.rpt; \
	    echo "check-floorplan-chip-bad: the check passed a bad placement"; exit 1; fi
	@for item in $(FLOORPLAN_CHIP_BAD_ITEMS); do \
	    grep "FAIL $$item " $(FLOORPLAN_CHIP_BAD)/check.rpt || { \
	    cat $(FLOORPLAN_CHIP_BAD)/check.rpt; \
	    echo "check-floorplan-chip-bad: $$item was not failed"; exit 1; }; done
	@echo "check-floorplan-chip-bad: the bad placement failed $(FLOORPLAN_CHIP_BAD_ITEMS)"

# ------------------------------------------------------------------------------
# Bus report
# ------------------------------------------------------------------------------

# Length, delay and layers of the chip's long buses on the placed chip, with
# the slow corner's timing views of cells, pads, memories and the lane
BUS_WORK = $(LAYOUT_ROOT)/build/buses
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
BUS_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
           $(foreach m,2P_256x32 1P_256x32 1P_64x64,$(SRAM_LIB)/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib) \
           $(LANE_VIEW_DIR)/sched_lane_slow.lib

.PHONY: bus-report
bus-report: $(LANE_VIEW_TARGET) place-chip
	@mkdir -p $(BUS_WORK)
	LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(BUS_LIBS)" DEF_FILE=$(CHIP_RESULTS)/3_3_place_gp.def \
	    SDC_FILE=$(CHIP_RESULTS)/1_2_yosys.sdc RC_FILE=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	    REPORT_FILE=$(BUS_WORK)/bus_report.rpt \
	    openroad -no_init -no_splash -exit $(LAYOUT_ROOT)/scripts/bus_report.tcl \
	    > $(BUS_WORK)/bus_report.log 2>&1 || { tail -20 $(BUS_WORK)/bus_report.log; exit 1; }
	@head -4 $(BUS_WORK)/bus_report.rpt

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" openroad -no_init -no_splash \
                 -gui $(LAYOUT_ROOT)/scripts/layout_picture.tcl

.PHONY: pictures
pictures: $(LANE_VIEW_TARGET) place-chip
	DEF_FILE=$(LANE_RESULTS)/3_3_place_gp.def IMAGE_FILE=$(LANE_WORK)/sched_lane_placed.png \
	    IMAGE_WIDTH=1600 $(LAYOUT_PICTURE) > $(LANE_WORK)/picture.log 2>&1
	DEF_FILE=$(CHIP_RESULTS)/3_3_place_gp.def IMAGE_FILE=$(CHIP_WORK)/mac_chip_placed.png \
	    IMAGE_WIDTH=800 $(LAYOUT_PICTURE) > $(CHIP_WORK)/picture.log 2>&1
	ls $(LANE_WORK)/sched_lane_placed.png $(CHIP_WORK)/mac_chip_placed.png

# The chip's routed picture is drawn by picture.mk, with its units in colour
.PHONY: pictures-routed
pictures-routed: eco-chip picture-routed
	DEF_FILE=$(LANE_RESULTS)/6_final.def IMAGE_FILE=$(LANE_WORK)/sched_lane_routed.png \
	    IMAGE_WIDTH=1600 $(LAYOUT_PICTURE) > $(LANE_WORK)/picture_routed.log 2>&1
	ls $(LANE_WORK)/sched_lane_routed.png $(PICTURE_ROUTED)

# ------------------------------------------------------------------------------
# Names for the Makefile
# ------------------------------------------------------------------------------

# CI runs the lane to GDS and the chip through global placement, with their
# checks. make gds takes both levels to GDS, the chip through its timing ECO
# and with seal ring and fill.
FLOW_PLACE = checks-lane checks-chip check-floorplan check-floorplan-bad check-floorplan-chip-bad
FLOW_GDS   = gds-lane views-lane-final gds-chip eco-chip chip-gds

PLACED_DEF_sched_lane     = $(LANE_RESULTS)/3_3_place_gp.def
PLACED_DEF_mac_chip       = $(CHIP_RESULTS)/3_3_place_gp.def
PLACED_NETLIST_sched_lane = $(LANE_RESULTS)/3_3_place_gp.v
PLACED_NETLIST_mac_chip   = $(CHIP_RESULTS)/3_3_place_gp.v

$(PLACED_DEF_sched_lane) $(PLACED_NETLIST_sched_lane): place-lane
	@:

$(PLACED_DEF_mac_chip) $(PLACED_NETLIST_mac_chip): place-chip
	@:
