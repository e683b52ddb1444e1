# ==============================================================================
# Makefile
# Synthesis, layout, equivalence and sign-off of both levels
# ==============================================================================

SHELL  := /bin/bash
BUILD  := build
LEVELS := sched_lane mac_chip

empty :=
space := $(empty) $(empty)
comma := ,

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all synth equivalence equivalence-placed early bench model-check docs-check shift shift-final shift-bad four-state four-state-final four-state-bad test place gds signoff handoff clean FORCE

all: synth

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Each level's sign-off configuration and design file. Main holds one chip,
# revision 2, whose configuration keeps the name of its locked limits; the
# level, its build folders and its sign-off folder keep the top's name.
config_of = $(if $(filter mac_chip,$(1)),mac_chip_rev2,$(1))

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(call config_of,$(1)).json)

# A stamp holds the checksums of a stage's inputs and the versions of its
# tools. It is rewritten only when one of them changes, so the stage reruns
# on a change of content and not of time.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
-include flow/*.mk

# ------------------------------------------------------------------------------
# Synthesis and equivalence
# ------------------------------------------------------------------------------

synth: $(LEVELS:%=$(BUILD)/%/synth.v)

equivalence: $(LEVELS:%=$(BUILD)/%/equivalence/synth/pass)

# The last netlist of the layout flow, for each level whose netlist the flow
# names in PLACED_NETLIST_<level>
PLACED_CHECKS := $(foreach level,$(LEVELS),$(if $(PLACED_NETLIST_$(level)),$(BUILD)/$(level)/equivalence/placed/pass))

ifeq ($(strip $(PLACED_CHECKS)),)
equivalence-placed:
	@echo "equivalence-placed: no layout flow sets PLACED_NETLIST_<level>" >&2; exit 1
else
equivalence-placed: $(PLACED_CHECKS)
endif

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout flow names its targets in FLOW_PLACE (CI, through global
# placement) and FLOW_GDS (every level to GDS).
ifeq ($(strip $(FLOW_PLACE)),)
place:
	@echo "place: no layout flow sets FLOW_PLACE" >&2; exit 1
else
place: $(FLOW_PLACE)
endif

ifeq ($(strip $(FLOW_GDS)),)
gds:
	@echo "gds: no layout flow sets FLOW_GDS" >&2; exit 1
else
gds: $(FLOW_GDS)
endif

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# One sign-off run at a time, the lane before the top
.NOTPARALLEL:

# The bench with its mutants and coverage, on RTL
bench: $(LEVELS:%=bench-%)
bench-%: FORCE
	signoff run signoff/$(call config_of,$*).toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/$*.function

# Each level on the DEF that the layout flow placed, or else on its netlist
early: $(LEVELS:%=early-%)
early-%: $$(or $$(PLACED_DEF_$$*),$(BUILD)/$$*/synth.v)
	signoff run signoff/$(call config_of,$*).toml --early $< --out $(BUILD)/signoff/$*.early

# The reference model, its committed cases and the documents
model-check: FORCE
	python3 model/model_check.py
	python3 model/case_gen.py --check

docs-check: FORCE
	python3 -c 'import sys, docutils.core; [docutils.core.publish_doctree(open(f).read(), settings_overrides={"halt_level": 2}) for f in sys.argv[1:]]' doc/*.rst tools/README.rst

shift: $(BUILD)/mac_chip/shift/pass
shift-final: $(BUILD)/mac_chip/shift_final/pass

four-state: $(BUILD)/mac_chip/four_state/rtl/pass $(BUILD)/mac_chip/four_state/placed/pass
four-state-final: $(BUILD)/mac_chip/four_state/final/pass

test: model-check docs-check bench sram-unit sram-unit-bad desc-peak-unit desc-peak-unit-bad lane-unit lane-unit-bad tile-conv-unit tile-conv-unit-bad rx-if-unit rx-if-unit-bad chip-cases chip-cases-bad sram-access sram-access-bad sram-power sram-power-bad sram-scan sram-scan-bad place equivalence-placed shift shift-bad four-state four-state-bad early antenna-strict-bad handoff-bad

# Every level to GDS, the whole sign-off of each (the lane, then the chip in
# func, shift and capture), then the project's own checks and reports on the
# chip's final layout: flat timing and the clock trees across the hierarchy
# in all three modes, the stricter antenna deck, the shift and four-state
# simulations on the netlists that are handed off, and the pad list against
# the GDS
#
# Each step runs in a make of its own. Listed as prerequisites, the sign-off
# runs, which depend on FORCE, were started after the later checks.
SIGNOFF_CHECKS = flat-timing clock-tree antenna-strict shift-final four-state-final pad-list-check

signoff:
	$(MAKE) --no-print-directory gds
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory signoff-$(level) &&) true
	$(MAKE) --no-print-directory $(SIGNOFF_CHECKS)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
signoff-%: FORCE
	signoff run signoff/$(call config_of,$*).toml -j 8 --out $(BUILD)/signoff/$* $(SIGNOFF_FLAGS)

# After make signoff in the same build: the release run of each level, in the
# same folders, then the hand-off views
.PHONY: release
release:
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory signoff-$(level) SIGNOFF_FLAGS=--release &&) true
	$(MAKE) --no-print-directory handoff

clean:
	rm -rf $(LEVELS:%=$(BUILD)/%) $(BUILD)/signoff

FORCE:
