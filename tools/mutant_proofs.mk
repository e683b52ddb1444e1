# ==============================================================================
# mutant_proofs.mk
# Equivalence proofs of the lane's surviving mutants
# ==============================================================================

MUTANT_PROOFS     := 22
MUTANT_PROOF_DIR   = $(BUILD)/mutant_proofs
MUTANT_THREADS    ?= 4
MUTANT_SRAM_MODELS = $(KIT_LIBS)/sg13g2_sram/verilog

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# Each mutant is one sed edit of the lane's sources. The memory it changes is
# read with the kit's behavioural model, and the other memories stay boxes
# compared at their pins.

# The chip's mutant 22 holds read_done at 1 in u_lane0's credit memory alone,
# so the lane's credit memory takes a renamed copy of the wrapper. A lane
# equal at its pins leaves the chip equal at its pins.
MUTANT_EDIT_22  := s/^module sram_2p_256x32 (/module sram_2p_256x32_held (/; s/read_done <= a_read;/read_done <= 1'b1;/; s/sram_2p_256x32 u_credit_ram/sram_2p_256x32_held u_credit_ram/
MUTANT_FILES_22 := rtl/sched_lane.sv
MUTANT_EXTRA_22 := rtl/sram_2p_256x32.sv
MUTANT_MODEL_22 := 2P

# The bad input holds the rate memory's read_done at 0, which the bench
# catches, and its proof must end in a difference
MUTANT_EDIT_bad  := s/read_done <= enable \& ~write;/read_done <= 1'b0;/
MUTANT_FILES_bad := rtl/sram_1p_256x32.sv
MUTANT_MODEL_bad := 1P

MUTANT_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach macro,2P_256x32 1P_256x32, \
                  $(if $(filter $(macro),$(MUTANT_MODEL_$(1))_256x32),, \
                      $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib))

MUTANT_MODELS = $(MUTANT_PROOF_DIR)/functional.v \
                $(MUTANT_SRAM_MODELS)/RM_IHPSG13_$(MUTANT_MODEL_$(1))_256x32_c2_bm_bist.v \
                $(MUTANT_SRAM_MODELS)/RM_IHPSG13_$(MUTANT_MODEL_$(1))_core_behavioral_bm_bist$(if $(filter 2P,$(MUTANT_MODEL_$(1))),_ideal).v

# ------------------------------------------------------------------------------
# Proof of one mutant
# ------------------------------------------------------------------------------

# The checker takes word cells only in its golden, so the mutant is lowered to
# Yosys's gate cells without optimization. Its x (a part-select past the end)
# becomes 0, and the golden's x stays free, so the proof still holds for any
# value there. Every listed file must change, or a missed edit would pass.
define mutant_proof_run
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/src
	echo '`define FUNCTIONAL' > $(MUTANT_PROOF_DIR)/functional.v
	for file in $(call design_files,sched_lane); do \
	    sed -e "$(MUTANT_EDIT_$(2))" $$file > $(1)/src/$$(basename $$file); \
	done
	$(if $(MUTANT_EXTRA_$(2)),sed -e "$(MUTANT_EDIT_$(2))" $(MUTANT_EXTRA_$(2)) > $(1)/src/held_$(notdir $(MUTANT_EXTRA_$(2))))
	$(if $(MUTANT_EXTRA_$(2)),! cmp -s $(MUTANT_EXTRA_$(2)) $(1)/src/held_$(notdir $(MUTANT_EXTRA_$(2))))
	$(if $(MUTANT_EXTRA_$(2)),cp $(MUTANT_EXTRA_$(2)) $(1)/src/)
	for file in $(MUTANT_FILES_$(2)); do \
	    ! cmp -s $$file $(1)/src/$$(basename $$file) || { echo "mutant $(2): $$file unchanged" >&2; exit 1; }; \
	done
	$(SYNTHESIS) ref --top sched_lane $(addprefix --lib ,$(call MUTANT_LIBS,$(2))) \
	    -o $(1)/in/rtl.v --findings $(1)/in/rtl.findings \
	    $(call MUTANT_MODELS,$(2)) $(call design_files,sched_lane) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	$(SYNTHESIS) ref --top sched_lane $(addprefix --lib ,$(call MUTANT_LIBS,$(2))) \
	    -o $(1)/in/mutant_words.v --findings $(1)/in/mutant.findings \
	    $(call MUTANT_MODELS,$(2)) $(if $(MUTANT_EXTRA_$(2)),$(1)/src/held_$(notdir $(MUTANT_EXTRA_$(2)))) \
	    $(addprefix $(1)/src/,$(notdir $(call design_files,sched_lane))) >> $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	yosys -q -l $(1)/lower.log -p "read_verilog -sv -icells $(1)/in/mutant_words.v; hierarchy -top sched_lane; techmap; setundef -zero; write_verilog -noattr -noexpr $(1)/in/mutant.v"
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(call MUTANT_LIBS,$(2)))))|" \
	    -e "s|@THREADS@|$(MUTANT_THREADS)|" tools/mutant.job > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	    echo $$? > status; grep -E "Verdict" eqcheck.log || echo "mutant $(2): no verdict"
endef

$(MUTANT_PROOF_DIR)/%/pass: tools/mutant_proofs.mk tools/mutant.job $$(call design_files,sched_lane)
	$(call mutant_proof_run,$(@D),$*)
	@test "$$(cat $(@D)/status)" = 0 || { echo "mutant $*: not proved" >&2; exit 1; }
	touch $@

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs: $(foreach number,$(MUTANT_PROOFS),$(MUTANT_PROOF_DIR)/$(number)/pass)

# Only a difference (exit 1) passes here: no answer is as useless as a pass
mutant-proofs-bad: tools/mutant_proofs.mk tools/mutant.job
	$(call mutant_proof_run,$(MUTANT_PROOF_DIR)/bad,bad)
	@test "$$(cat $(MUTANT_PROOF_DIR)/bad/status)" = 1 || { echo "mutant-proofs-bad: the edit was not shown to differ" >&2; exit 1; }
	@echo "mutant-proofs-bad: read_done held at 0 differs, as it must"
