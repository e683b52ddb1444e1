# ==============================================================================
# rev2.mk
# Revision 2 as a functional ECO on release 1.0's routed chip
# ==============================================================================

# Revision 2's sources are release 1.0's with the patch in eco/ applied, in
# a copy under build/. The checkout's own rtl/, tb/, model/ and tests/ stay
# those of release 1.0.
REV2_DIR     = $(BUILD)/rev2
REV2_SRC     = $(REV2_DIR)/src
REV2_PATCH   = eco/rev2.patch
REV2_TREES   = rtl tb model tests
REV2_RESULTS = $(CHIP_WORK)/results/ihp-sg13g2/mac_chip/rev2
REV2_REPORTS = $(CHIP_WORK)/reports/ihp-sg13g2/mac_chip/rev2
REV2_SOURCE  = $(ECO_RESULTS)/5_route.odb
REV2_GDS     = $(REV2_DIR)/mac_chip.gds

.PHONY: rev2-source rev2-synth rev2-patch rev2-route rev2-gds rev2

rev2-source: $(REV2_SRC)/applied

# The bench of revision 2 on the patched copy, as CI runs it
.PHONY: rev2-bench
rev2-bench: $(REV2_SRC)/applied
	signoff run signoff/mac_chip_rev2.toml --only lock,design,bench -j 8 --out $(REV2_DIR)/function

$(REV2_DIR)/source.sum: FORCE
	$(call content_stamp,$(REV2_PATCH) $(shell git ls-files $(REV2_TREES)),true)

# The patch must apply exactly, with no offset or fuzz. GNU patch applies it,
# since git apply run inside the checkout (a build folder that is no link)
# leaves out every path outside the current folder without an error.
REV2_APPLY = patch -p1 --fuzz=0 --forward --no-backup-if-mismatch

$(REV2_SRC)/applied: $(REV2_DIR)/source.sum
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	git archive HEAD $(REV2_TREES) | tar -x -C $(REV2_SRC)
	cd $(REV2_SRC) && $(REV2_APPLY) --dry-run < $(abspath $(REV2_PATCH)) > check.log 2>&1 || \
	    { cat $(REV2_SRC)/check.log; echo "rev2-source: the patch does not apply to release 1.0's files" >&2; exit 1; }
	@if grep -qiE "offset|fuzz" $(REV2_SRC)/check.log; then \
	    cat $(REV2_SRC)/check.log; echo "rev2-source: the patch applies only with offsets" >&2; exit 1; fi
	cd $(REV2_SRC) && $(REV2_APPLY) --silent < $(abspath $(REV2_PATCH))
	@grep -c "^checking file" $(REV2_SRC)/check.log | xargs echo "rev2-source: files patched:"
	touch $@

# A copy whose cfg_regs.sv differs from the release's in one line that the
# patch changes must stop the copy
REV2_BAD = $(REV2_DIR)/source_bad

.PHONY: rev2-source-bad
rev2-source-bad:
	rm -rf $(REV2_BAD)
	mkdir -p $(REV2_BAD)
	git archive HEAD $(REV2_TREES) | tar -x -C $(REV2_BAD)
	sed -i "s/32'h4D41_4301/32'h4D41_4300/" $(REV2_BAD)/rtl/cfg_regs.sv
	@if (cd $(REV2_BAD) && $(REV2_APPLY) --dry-run < $(abspath $(REV2_PATCH)) > apply.log 2>&1); then \
	    echo "rev2-source-bad: the patch applied to a changed release file" >&2; exit 1; fi
	@grep -i "fail" $(REV2_BAD)/apply.log | head -2
	@echo "rev2-source-bad: the patch failed on the changed file, as it must"

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The registers that revision 2 adds are those of its netlist that the
# released layout lacks. The existing registers whose next state changes
# are listed in REV2_REGISTERS.
REV2_REGISTERS = flow/rev2/registers.txt
REV2_CONES     = $(REV2_DIR)/cones.tcl
REV2_LEFS      = $(KIT_LEF)/sg13g2_io.lef \
                 $(foreach m,2P_256x32 1P_256x32 1P_64x64,$(SRAM_LEF)/RM_IHPSG13_$(m)_c2_bm_bist.lef) \
                 $(LANE_VIEW_DIR)/sched_lane.lef

rev2-synth: $(REV2_DIR)/mac_chip/synth.v

$(REV2_CONES): $(REV2_DIR)/mac_chip/synth.v $(ECO_RESULTS)/6_final.v \
               $(REV2_REGISTERS) scripts/eco_cones.py
	python3 scripts/eco_cones.py --netlist $(REV2_DIR)/mac_chip/synth.v \
	    --existing $(ECO_RESULTS)/6_final.v --registers $(REV2_REGISTERS) \
	    $(addprefix --lef ,$(REV2_LEFS)) --output $@

rev2-patch: $(REV2_RESULTS)/rev2_1_patch.odb

$(REV2_RESULTS)/rev2_1_patch.odb: $(REV2_SOURCE) $(REV2_CONES) flow/rev2/patch.tcl constraints/mac_chip_func.sdc
	@mkdir -p $(REV2_RESULTS)
	rm -f $(REV2_RESULTS)/*.odb $(REV2_RESULTS)/6_*
	$(CHIP_ORFS) FLOW_VARIANT=rev2 run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/rev2/patch.tcl \
	    RUN_LOG_NAME_STEM=rev2_1_patch REV2_SOURCE=$(abspath $(REV2_SOURCE)) \
	    REV2_CONES=$(abspath $(REV2_CONES)) REV2_SDC_func=$(abspath constraints/mac_chip_func.sdc) > /dev/null
	@cat $(REV2_REPORTS)/rev2_patch.rpt | sed -n '1,6p'

# ------------------------------------------------------------------------------
# Repair and routing
# ------------------------------------------------------------------------------

REV2_MODES        = func shift capture
REV2_SDCS         = $(foreach mode,$(REV2_MODES),constraints/mac_chip_$(mode).sdc)
REV2_SETUP_MARGIN ?= 0.05
REV2_HOLD_MARGIN  ?= 0.05
REV2_SLEW_MARGIN  ?= 10
REV2_CAP_MARGIN   ?= 10

rev2-route: $(REV2_RESULTS)/5_route.odb

$(REV2_RESULTS)/5_route.odb: $(REV2_RESULTS)/rev2_1_patch.odb flow/rev2/repair.tcl $(REV2_SDCS)
	cp $(ECO_RESULTS)/5_route.sdc $(REV2_RESULTS)/5_route.sdc
	$(CHIP_ORFS) FLOW_VARIANT=rev2 run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/rev2/repair.tcl \
	    RUN_LOG_NAME_STEM=rev2_2_repair REV2_SOURCE=$(abspath $<) REV2_MODES="$(REV2_MODES)" \
	    $(foreach mode,$(REV2_MODES),REV2_SDC_$(mode)=$(abspath constraints/mac_chip_$(mode).sdc)) \
	    REV2_LANE_TYP_LIB=$(LANE_VIEW_DIR)/sched_lane_typ.lib \
	    REV2_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	    REV2_DIODE_CELL=sg13g2_antennanp \
	    REV2_SETUP_MARGIN=$(REV2_SETUP_MARGIN) REV2_HOLD_MARGIN=$(REV2_HOLD_MARGIN) \
	    REV2_SLEW_MARGIN=$(REV2_SLEW_MARGIN) REV2_CAP_MARGIN=$(REV2_CAP_MARGIN) > /dev/null
	@cat $(REV2_REPORTS)/rev2_repair.rpt

# ------------------------------------------------------------------------------
# Fill and GDS
# ------------------------------------------------------------------------------

# The flow's own steps write the final views and GDS, with the finished
# lane's GDS merged in, and the chip's GDS then gets its seal ring and fill
rev2-gds: $(REV2_GDS)

$(REV2_RESULTS)/6_final.gds: $(REV2_RESULTS)/5_route.odb $$(LANE_RESULTS)/6_final.gds
	$(CHIP_ORFS) FLOW_VARIANT=rev2 do-finish do-gds > /dev/null
	@test -s $@

$(REV2_GDS): $(REV2_RESULTS)/6_final.gds scripts/chip_gds.py
	@mkdir -p $(REV2_DIR)/gds
	$(KLAYOUT_PYTHON) scripts/chip_gds.py --input $< --output $@ --work $(REV2_DIR)/gds \
	    --top mac_chip --threads $(CHIP_GDS_THREADS) > $(REV2_DIR)/gds/chip_gds.log 2>&1 || \
	    { tail -20 $(REV2_DIR)/gds/chip_gds.log; echo "rev2-gds: failed, see $(REV2_DIR)/gds/chip_gds.log" >&2; exit 1; }
	@tail -3 $(REV2_DIR)/gds/chip_gds.log

rev2: rev2-gds

# ------------------------------------------------------------------------------
# Sign-off of revision 2
# ------------------------------------------------------------------------------

# From a clean checkout: release 1.0 is built and compared with its
# committed checksums, revision 2 is built on it, release 1.0's lane is
# signed off, revision 2 is signed off, and the project's own checks run on
# its final layout. Each step runs in a make of
# its own, one after the other.
REV2_SIGNOFF = $(BUILD)/signoff/mac_chip_rev2
REV2_CHECKS  = rev2-flat-timing rev2-clock-tree rev2-antenna-strict rev2-shift-final \
               rev2-four-state-final rev2-pad-list-check

.PHONY: rev2-signoff rev2-signoff-run $(REV2_CHECKS)
rev2-signoff:
	$(MAKE) --no-print-directory release-1.0-check
	$(MAKE) --no-print-directory rev2
	$(MAKE) --no-print-directory signoff-sched_lane
	$(MAKE) --no-print-directory rev2-signoff-run
	$(MAKE) --no-print-directory $(REV2_CHECKS)

rev2-signoff-run: FORCE
	signoff run signoff/mac_chip_rev2.toml -j 8 $(SIGNOFF_FLAGS)

# The chip's sign-off takes the lane as clean only from the lane's own
# whole run in the same build, which also leaves the lane's netlist and
# parasitics for the flat checks. Revision 2 keeps release 1.0's lane, and
# the lane's sign-off runs on it unchanged.
REV2_LANE_SIGNOFF = $(BUILD)/signoff/sched_lane

# Flat timing and clock trees in all three modes, on the netlist and
# parasitics that the sign-off run exported
REV2_FLAT_ARGS = FLAT_TOP_DIR=$(REV2_SIGNOFF) FLAT_MODES="func shift capture" \
                 FLAT_SDC_capture=constraints/mac_chip_capture.sdc

rev2-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(REV2_FLAT_ARGS) FLAT_WORK=$(REV2_DIR)/flat

rev2-clock-tree:
	$(MAKE) --no-print-directory clock-tree $(REV2_FLAT_ARGS) CLOCK_TREE_TOP_DIR=$(REV2_SIGNOFF) \
	    CLOCK_TREE_WORK=$(REV2_DIR)/clock_tree

rev2-antenna-strict:
	$(MAKE) --no-print-directory antenna-strict CHIP_FLOW_GDS=$(REV2_RESULTS)/6_final.gds CHIP_GDS=$(REV2_GDS) \
	    ANTENNA_WORK=$(REV2_DIR)/antenna

rev2-pad-list-check:
	$(MAKE) --no-print-directory pad-list-check PAD_LIST_GDS=$(REV2_GDS) PAD_LIST_WORK=$(REV2_DIR)/pad_list

# Every chain shifted, and the four-state run, on revision 2's final
# netlist with the finished lane
rev2-shift-final: $(REV2_DIR)/shift_final/pass
rev2-four-state-final: $(REV2_DIR)/four_state/final/pass

$(REV2_DIR)/shift_final/pass: $(REV2_RESULTS)/6_final.v $$(FINAL_NETLIST_sched_lane) scripts/shift_sim.py
	$(call shift_run,$(REV2_RESULTS)/6_final.v,$(FINAL_NETLIST_sched_lane))

$(REV2_DIR)/four_state/final/pass: $(REV2_RESULTS)/6_final.v $$(FINAL_NETLIST_sched_lane) $(FOUR_STATE_DEPS)
	$(call four_state_run,$(REV2_RESULTS)/6_final.v $(FINAL_NETLIST_sched_lane))

# ------------------------------------------------------------------------------
# Hand-off of revision 2
# ------------------------------------------------------------------------------

# The chip's views of revision 2, with the SDC of all three modes and
# timing reports per mode, flat with the lane of release 1.0, whose own
# views are copied as they are
REV2_HANDOFF       = $(REV2_DIR)/handoff
REV2_HANDOFF_LINKS = $(REV2_DIR)/handoff_signoff

.PHONY: rev2-handoff
rev2-handoff:
	rm -rf $(REV2_HANDOFF_LINKS)
	mkdir -p $(REV2_HANDOFF_LINKS)
	ln -s $(abspath $(REV2_SIGNOFF)) $(REV2_HANDOFF_LINKS)/mac_chip
	ln -s $(abspath $(REV2_LANE_SIGNOFF)) $(REV2_HANDOFF_LINKS)/sched_lane
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(REV2_HANDOFF) HANDOFF_SIGNOFF=$(abspath $(REV2_HANDOFF_LINKS)) \
	    HANDOFF_CHIP_GDS=$(REV2_GDS) HANDOFF_CHIP_ODB=$(REV2_RESULTS)/6_final.odb \
	    HANDOFF_LEVELS=mac_chip HANDOFF_MODES="func shift capture" \
	    HANDOFF_SDC_mac_chip_capture=constraints/mac_chip_capture.sdc \
	    HANDOFF_SDCS="$(foreach mode,$(REV2_MODES),constraints/mac_chip_$(mode).sdc)"

# ------------------------------------------------------------------------------
# Release 1.1
# ------------------------------------------------------------------------------

# After make rev2-signoff in the same build: the release run of revision 2's
# configuration, then its hand-off views
.PHONY: rev2-release
rev2-release:
	signoff run signoff/mac_chip_rev2.toml --release -j 8
	$(MAKE) --no-print-directory rev2-handoff
