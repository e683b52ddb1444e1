# ==============================================================================
# tools.mk
# Tool names, synthesis and equivalence rules
# ==============================================================================

SYNTHESIS   ?= gatesyn
ROUTER_EXE  ?= $(shell command -v laypnr)
SIMULATOR   ?= poppy
EQUIVALENCE ?= eqcheck

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOOL_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(foreach macro,2P_256x32 1P_256x32 1P_64x64, \
                $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_SDC_sched_lane     := constraints/sched_lane.sdc
SYNTH_SDC_mac_chip       := constraints/mac_chip_func.sdc
SYNTH_BLACKBOX_mac_chip  := sched_lane
SYNTH_FORWARDED_mac_chip := tx_data* tx_valid

# The lane is a black box at the top until its layout gives a timing view
SYNTH_BLOCK_LIBS_mac_chip ?=

$(BUILD)/%/synth.sum: FORCE
	$(call content_stamp,tools/synth.tcl tools/tools.mk $(SYNTH_SDC_$*) designs/$(call config_of,$*).json $(call design_files,$*) $(SYNTH_BLOCK_LIBS_$*),$(SYNTHESIS) --version)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	rm -rf $(BUILD)/$*/synth
	mkdir -p $(BUILD)/$*/synth
	SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_$*)" SYNTH_BLOCK_LIBS="$(SYNTH_BLOCK_LIBS_$*)" \
	    SYNTH_FORWARDED_DATA="$(SYNTH_FORWARDED_$*)" \
	    $(SYNTHESIS) tools/synth.tcl $* $(SYNTH_SDC_$*) $(BUILD)/$*/synth $@ $(call design_files,$*) \
	    > $(BUILD)/$*/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$*/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(BUILD)/$*/synth/synth.log
	@cat $(BUILD)/$*/synth/counts.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQCHECK_CLOCKS_sched_lane := clk
EQCHECK_CLOCKS_mac_chip   := clk rx_clk ring_clk

# The lane's own check proves that it ignores its scan inputs while scan_en
# is 0, so at the top they take the RTL's value again where the chains drive
# them.
EQCHECK_TIES_mac_chip := scan_in=2'b00

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below. Scan outputs and
# their pads are taken off, since the RTL ties them low and the chains drive
# them. The pads of scan_in and scan_en become the wires that their Liberty
# function makes them: the checker keeps a pad as a box with a free output,
# which would free every scan enable. The synthesis stages that guide the
# proof are stripped alike, because the checker leaves out every stage whose
# ports or boxes differ from the reference's and then guesses the register
# pairing.
define eqcheck_run
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTHESIS) ref --top $* $(addprefix --lib ,$(TOOL_LIBS)) \
	    $(addprefix --blackbox ,$(SYNTH_BLACKBOX_$*)) --remove-port scan_out \
	    -o $(@D)/in/rtl.v --findings $(@D)/in/rtl.findings $(call design_files,$*) \
	    > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	python3 tools/strip_ports.py --top $* --port scan_out --pads 'sg13g2_IOPad*' \
	    --pass scan_in --pass scan_en $(foreach tie,$(EQCHECK_TIES_$*),--tie "$(tie)") \
	    --reference $(@D)/in/rtl.v $(@D)/in/ref.v --stages $(BUILD)/$*/synth/stages $(@D)/in/stages \
	    $< $(@D)/in/net.v
	sed -e "s|@TOP@|$*|" \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(TOOL_LIBS)))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQCHECK_CLOCKS_$*)))|" \
	    -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQCHECK_CLOCKS_$*)),off,on)|" \
	    -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/rtl.findings && echo dont_care || echo free)|" \
	    tools/eqcheck.job > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -E "Verdict" eqcheck.log; exit $$status
	@grep -q "ladder: it served" $(@D)/report.json || { echo "equivalence: the synthesis stages were left out"; exit 1; }
	touch $@
endef

$(BUILD)/%/equivalence/synth/pass: $(BUILD)/%/synth.v tools/eqcheck.job tools/strip_ports.py
	$(eqcheck_run)

$(BUILD)/%/equivalence/placed/pass: $$(PLACED_NETLIST_$$*) $(BUILD)/%/synth.v tools/eqcheck.job tools/strip_ports.py
	$(eqcheck_run)

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

# Every chain of the placed chip, lanes included, is loaded with random bits
# and shifted out at 40 ns, with cell models written from the typical Liberty.
SHIFT_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
             $(foreach macro,2P_256x32 1P_256x32 1P_64x64, \
                 $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_typ_1p20V_25C.lib)

define shift_run
	rm -rf $(@D)
	python3 scripts/shift_sim.py --top mac_chip --out $(@D) \
	    --netlist $(1) --netlist $(2) $(addprefix --liberty ,$(SHIFT_LIBS))
	$(SIMULATOR) sim -f $(@D)/files.f --top shift_bench --seed 1 --threads 4 \
	    > $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; exit 1; }
	grep "^SHIFT" $(@D)/sim.log
	grep -q "^SHIFT PASS" $(@D)/sim.log
	touch $@
endef

$(BUILD)/mac_chip/shift/pass: $$(PLACED_NETLIST_mac_chip) $$(PLACED_NETLIST_sched_lane) scripts/shift_sim.py
	$(call shift_run,$(PLACED_NETLIST_mac_chip),$(PLACED_NETLIST_sched_lane))

# The same bench on the netlists that are handed off: the chip after its
# timing ECO and the finished lane
FINAL_NETLIST_mac_chip   = $(ECO_RESULTS)/6_final.v
FINAL_NETLIST_sched_lane = $(LANE_RESULTS)/6_final.v

$(BUILD)/mac_chip/shift_final/pass: $$(FINAL_NETLIST_mac_chip) $$(FINAL_NETLIST_sched_lane) scripts/shift_sim.py
	$(call shift_run,$(FINAL_NETLIST_mac_chip),$(FINAL_NETLIST_sched_lane))

# One flip-flop of the chip loses its scan enable, so it takes its data input
# while the chain shifts, and the bench must report the bits it corrupts. It
# is the first one whose data input is not its scan input, since a chain
# that follows a functional path would hide the fault.
SHIFT_BAD = $(BUILD)/mac_chip/shift_bad

.PHONY: shift-bad
shift-bad: $$(PLACED_NETLIST_mac_chip) $$(PLACED_NETLIST_sched_lane) scripts/shift_sim.py scripts/break_scan_enable.py
	rm -rf $(SHIFT_BAD)
	mkdir -p $(SHIFT_BAD)
	python3 scripts/break_scan_enable.py $(PLACED_NETLIST_mac_chip) $(SHIFT_BAD)/mac_chip.v
	! cmp -s $(PLACED_NETLIST_mac_chip) $(SHIFT_BAD)/mac_chip.v
	python3 scripts/shift_sim.py --top mac_chip --out $(SHIFT_BAD) \
	    --netlist $(SHIFT_BAD)/mac_chip.v --netlist $(PLACED_NETLIST_sched_lane) \
	    $(addprefix --liberty ,$(SHIFT_LIBS))
	-$(SIMULATOR) sim -f $(SHIFT_BAD)/files.f --top shift_bench --seed 1 --threads 4 > $(SHIFT_BAD)/sim.log 2>&1
	@grep "SHIFT" $(SHIFT_BAD)/sim.log | grep -v "^chain" || true
	@grep -q "SHIFT FAIL" $(SHIFT_BAD)/sim.log || { echo "shift-bad: the broken chain was not reported" >&2; exit 1; }
	@echo "shift-bad: the broken chain failed, as it must"

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

# The chip starts with every register and memory word unknown, is reset at
# its pad and then carries one ring read and one map. Every control output
# at the pads must stay known. RTL and the placed chip run on the same
# bench, with cell models written from the typical Liberty and the kit's
# own memory models. FOUR_STATE_RTL may name other sources.
FOUR_STATE_RTL  ?= $(call design_files,mac_chip)
FOUR_STATE_LIBS  = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
FOUR_STATE_DEPS  = scripts/four_state.py scripts/four_state_tb.sv scripts/shift_sim.py

define four_state_run
	rm -rf $(@D)
	python3 scripts/four_state.py --out $(@D) --bench scripts/four_state_tb.sv \
	    --memory-models $(KIT_LIBS)/sg13g2_sram/verilog \
	    $(addprefix --liberty ,$(FOUR_STATE_LIBS)) $(addprefix --design ,$(1))
	$(SIMULATOR) sim -f $(@D)/files.f -D FUNCTIONAL --top four_state_tb --seed 1 --threads 4 \
	    > $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; exit 1; }
	grep "^FOUR-STATE" $(@D)/sim.log
	grep -q "^FOUR-STATE PASS" $(@D)/sim.log
	touch $@
endef

$(BUILD)/mac_chip/four_state/rtl/pass: $$(FOUR_STATE_RTL) $(FOUR_STATE_DEPS)
	$(call four_state_run,$(FOUR_STATE_RTL))

$(BUILD)/mac_chip/four_state/placed/pass: $$(PLACED_NETLIST_mac_chip) $$(PLACED_NETLIST_sched_lane) $(FOUR_STATE_DEPS)
	$(call four_state_run,$(PLACED_NETLIST_mac_chip) $(PLACED_NETLIST_sched_lane))

$(BUILD)/mac_chip/four_state/final/pass: $$(FINAL_NETLIST_mac_chip) $$(FINAL_NETLIST_sched_lane) $(FOUR_STATE_DEPS)
	$(call four_state_run,$(FINAL_NETLIST_mac_chip) $(FINAL_NETLIST_sched_lane))

# tx_data loses its reset, so the pads carry unknown data until the first
# byte, and the bench must report it
FOUR_STATE_BAD = $(BUILD)/mac_chip/four_state_bad

.PHONY: four-state-bad
four-state-bad: $(FOUR_STATE_DEPS) rtl/tx_if.sv
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)
	sed "/tx_data  *<= 8'd0;/d" rtl/tx_if.sv > $(FOUR_STATE_BAD)/tx_if.sv
	! cmp -s rtl/tx_if.sv $(FOUR_STATE_BAD)/tx_if.sv
	python3 scripts/four_state.py --out $(FOUR_STATE_BAD) --bench scripts/four_state_tb.sv \
	    --memory-models $(KIT_LIBS)/sg13g2_sram/verilog $(addprefix --liberty ,$(FOUR_STATE_LIBS)) \
	    $(addprefix --design ,$(patsubst rtl/tx_if.sv,$(FOUR_STATE_BAD)/tx_if.sv,$(FOUR_STATE_RTL)))
	-$(SIMULATOR) sim -f $(FOUR_STATE_BAD)/files.f -D FUNCTIONAL --top four_state_tb --seed 1 --threads 4 \
	    > $(FOUR_STATE_BAD)/sim.log 2>&1
	@grep "^FOUR-STATE" $(FOUR_STATE_BAD)/sim.log || true
	@grep -q "^FOUR-STATE FAIL" $(FOUR_STATE_BAD)/sim.log || { echo "four-state-bad: the unreset register was not reported" >&2; exit 1; }
	@echo "four-state-bad: the unreset register failed, as it must"

# ------------------------------------------------------------------------------
# Two-port SRAM wrapper
# ------------------------------------------------------------------------------

# Random reads and writes on the wrapper and the kit's memory model. The
# read register must be clocked only after a read, which no run of the
# chip's bench can see at the pins. The bad run holds read_done at 1.
SRAM_UNIT     = $(BUILD)/sram_unit
SRAM_UNIT_RTL = rtl/clock_gate.sv rtl/sram_2p_256x32.sv

define sram_unit_run
	rm -rf $(1)
	python3 scripts/four_state.py --out $(1) --bench tb/sram_2p_256x32_tb.sv \
	    --memory-models $(KIT_LIBS)/sg13g2_sram/verilog \
	    --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(addprefix --design ,$(2))
	-$(SIMULATOR) sim -f $(1)/files.f --top sram_2p_256x32_tb --seed 1 --threads 4 > $(1)/sim.log 2>&1
	@grep "^SRAM-UNIT" $(1)/sim.log | tail -3
endef

.PHONY: sram-unit sram-unit-bad
sram-unit: $(SRAM_UNIT_RTL) tb/sram_2p_256x32_tb.sv scripts/four_state.py
	$(call sram_unit_run,$(SRAM_UNIT)/rtl,$(SRAM_UNIT_RTL))
	@grep -q "^SRAM-UNIT PASS" $(SRAM_UNIT)/rtl/sim.log

sram-unit-bad: $(SRAM_UNIT_RTL) tb/sram_2p_256x32_tb.sv scripts/four_state.py
	@mkdir -p $(SRAM_UNIT)
	sed "s/read_done <= a_read;/read_done <= 1'b1;/" rtl/sram_2p_256x32.sv > $(SRAM_UNIT)/sram_2p_256x32.sv
	! cmp -s rtl/sram_2p_256x32.sv $(SRAM_UNIT)/sram_2p_256x32.sv
	$(call sram_unit_run,$(SRAM_UNIT)/bad,rtl/clock_gate.sv $(SRAM_UNIT)/sram_2p_256x32.sv)
	@grep -q "^SRAM-UNIT FAIL" $(SRAM_UNIT)/bad/sim.log || { echo "sram-unit-bad: read_done held at 1 passed" >&2; exit 1; }
	@echo "sram-unit-bad: read_done held at 1 failed, as it must"

# ------------------------------------------------------------------------------
# Descriptor FIFO peak
# ------------------------------------------------------------------------------

# cfg_regs alone, with writes to 0x17 landing in known cycles before, with
# and after a new peak. The chip's bench accepts every landing cycle that a
# ring write may have, so it passes a write that meets a new peak and clears
# the peak or keeps the old one. The bad run makes each of these rules in a
# copy, and the bench must fail on both.
DESC_PEAK_UNIT      = $(BUILD)/desc_peak_unit
DESC_PEAK_UNIT_RTL  = rtl/clock_gate.sv rtl/sync_2ff.sv rtl/cfg_register.sv rtl/cfg_counter.sv rtl/cfg_regs.sv
DESC_PEAK_UNIT_DEPS = $(DESC_PEAK_UNIT_RTL) tb/desc_peak_unit_tb.sv scripts/four_state.py
DESC_PEAK_RULE      = 2'b11:   desc_peak <= desc_occupancy;

define desc_peak_unit_run
	rm -rf $(1)
	python3 scripts/four_state.py --out $(1) --bench tb/desc_peak_unit_tb.sv \
	    --memory-models $(KIT_LIBS)/sg13g2_sram/verilog \
	    --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(addprefix --design ,$(2))
	$(SIMULATOR) sim -f $(1)/files.f --top desc_peak_unit_tb --seed 1 --threads 4 > $(1)/sim.log 2>&1; \
	    echo $$? > $(1)/status
	@grep -m 3 "^DESC-PEAK-UNIT error" $(1)/sim.log || true
	@grep -E "^DESC-PEAK-UNIT (PASS|FAIL)" $(1)/sim.log || true
endef

define desc_peak_unit_bad
	sed "s/$(DESC_PEAK_RULE)/2'b11:   desc_peak <= $(2);/" rtl/cfg_regs.sv > $(DESC_PEAK_UNIT)/cfg_regs_$(1).sv
	! cmp -s rtl/cfg_regs.sv $(DESC_PEAK_UNIT)/cfg_regs_$(1).sv
	$(call desc_peak_unit_run,$(DESC_PEAK_UNIT)/$(1),$(patsubst rtl/cfg_regs.sv,$(DESC_PEAK_UNIT)/cfg_regs_$(1).sv,$(DESC_PEAK_UNIT_RTL)))
	@grep -q "^DESC-PEAK-UNIT FAIL" $(DESC_PEAK_UNIT)/$(1)/sim.log && ! grep -qx 0 $(DESC_PEAK_UNIT)/$(1)/status \
	    || { echo "desc-peak-unit-bad: a write that meets a new peak and $(3) passed" >&2; exit 1; }
	@echo "desc-peak-unit-bad: a write that meets a new peak and $(3) failed, as it must"
endef

.PHONY: desc-peak-unit desc-peak-unit-bad
desc-peak-unit: $(DESC_PEAK_UNIT_DEPS)
	$(call desc_peak_unit_run,$(DESC_PEAK_UNIT)/rtl,$(DESC_PEAK_UNIT_RTL))
	@grep -qx 0 $(DESC_PEAK_UNIT)/rtl/status && grep -q "^DESC-PEAK-UNIT PASS" $(DESC_PEAK_UNIT)/rtl/sim.log \
	    || { tail -20 $(DESC_PEAK_UNIT)/rtl/sim.log; exit 1; }

desc-peak-unit-bad: $(DESC_PEAK_UNIT_DEPS)
	@mkdir -p $(DESC_PEAK_UNIT)
	$(call desc_peak_unit_bad,clear,9'd0,clears it)
	$(call desc_peak_unit_bad,keep,desc_peak,keeps the old peak)

# ------------------------------------------------------------------------------
# Lane at its pins
# ------------------------------------------------------------------------------

# The lane alone on the kit's memory models, driven as the top's units drive
# it and checked against the bench's own reference. The bad run makes each
# mutant that the chip's bench leaves alive as a sed edit of a copy of one
# source, and the bench must fail on every one. Mutant 98 inverts bit 1 of
# the sweep address at its register's output, so the copy keeps the inverted
# value in the register, with reset value 2 and the bit inverted after the
# increment.
LANE_UNIT      = $(BUILD)/lane_unit
LANE_UNIT_RTL  = $(call design_files,sched_lane)
LANE_UNIT_DEPS = $(LANE_UNIT_RTL) tb/sched_lane_unit_tb.sv scripts/four_state.py

LANE_MUTANTS := 30 14 98 103 104

LANE_MUTANT_FILE_30 := rtl/sched_lane.sv
LANE_MUTANT_EDIT_30 := s/report_read & (report_parity == current_parity)/report_read \& 1'b0/
LANE_MUTANT_TEXT_30 := report_stale's parity comparison held at 0

LANE_MUTANT_FILE_14 := rtl/sched_lane.sv
LANE_MUTANT_EDIT_14 := s/(access_execute & access_rate)/(1'b1 \& access_rate)/
LANE_MUTANT_TEXT_14 := access_execute held at 1 in rate_enable

LANE_MUTANT_FILE_98 := rtl/sched_lane.sv
LANE_MUTANT_EDIT_98 := s/sweep_address <= '0;/sweep_address <= 8'd2;/; s/sweep_address <= sweep_address + 8'd1;/sweep_address <= (sweep_address + 8'd1) ^ 8'd2;/
LANE_MUTANT_TEXT_98 := sweep_address[1] inverted

LANE_MUTANT_FILE_103 := rtl/sched_lane.sv
LANE_MUTANT_EDIT_103 := s/~rpt_ready & ~walk_busy;/~rpt_ready \& ~1'b0;/
LANE_MUTANT_TEXT_103 := walk_busy held at 0 in rpt_ready

LANE_MUTANT_FILE_104 := rtl/sram_1p_256x32.sv
LANE_MUTANT_EDIT_104 := s/read_done <= enable & ~write;/read_done <= enable \& 1'b1;/
LANE_MUTANT_TEXT_104 := ~write held at 1 in the rate memory's read_done

define lane_unit_run
	rm -rf $(1)
	python3 scripts/four_state.py --out $(1) --bench tb/sched_lane_unit_tb.sv \
	    --memory-models $(KIT_LIBS)/sg13g2_sram/verilog \
	    --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(addprefix --design ,$(2))
	$(SIMULATOR) sim -f $(1)/files.f -D FUNCTIONAL --top sched_lane_unit_tb --seed 1 --threads 4 > $(1)/sim.log 2>&1; \
	    echo $$? > $(1)/status
	@grep -m 3 "^LANE-UNIT error" $(1)/sim.log || true
	@grep -E "^LANE-UNIT (PASS|FAIL)" $(1)/sim.log || true
endef

define lane_unit_bad
	mkdir -p $(LANE_UNIT)/source_$(1)
	sed "$(LANE_MUTANT_EDIT_$(1))" $(LANE_MUTANT_FILE_$(1)) > $(LANE_UNIT)/source_$(1)/$(notdir $(LANE_MUTANT_FILE_$(1)))
	! cmp -s $(LANE_MUTANT_FILE_$(1)) $(LANE_UNIT)/source_$(1)/$(notdir $(LANE_MUTANT_FILE_$(1)))
	$(call lane_unit_run,$(LANE_UNIT)/mutant_$(1),$(patsubst $(LANE_MUTANT_FILE_$(1)),$(LANE_UNIT)/source_$(1)/$(notdir $(LANE_MUTANT_FILE_$(1))),$(LANE_UNIT_RTL)))
	@grep -q "^LANE-UNIT FAIL" $(LANE_UNIT)/mutant_$(1)/sim.log && ! grep -qx 0 $(LANE_UNIT)/mutant_$(1)/status \
	    || { echo "lane-unit-bad: mutant $(1), $(LANE_MUTANT_TEXT_$(1)), passed" >&2; exit 1; }
	@echo "lane-unit-bad: mutant $(1), $(LANE_MUTANT_TEXT_$(1)), failed, as it must"

endef

.PHONY: lane-unit lane-unit-bad
lane-unit: $(LANE_UNIT_DEPS)
	$(call lane_unit_run,$(LANE_UNIT)/rtl,$(LANE_UNIT_RTL))
	@grep -qx 0 $(LANE_UNIT)/rtl/status && grep -q "^LANE-UNIT PASS" $(LANE_UNIT)/rtl/sim.log \
	    || { tail -20 $(LANE_UNIT)/rtl/sim.log; exit 1; }

lane-unit-bad: $(LANE_UNIT_DEPS)
	$(foreach number,$(LANE_MUTANTS),$(call lane_unit_bad,$(number)))

# ------------------------------------------------------------------------------
# Tile converter at its pins
# ------------------------------------------------------------------------------

# The converter alone on the kit's memory model, driven as the merge and the
# configuration registers drive it. The bench keeps its own model of each
# lane's profile registers and predicts which walk-start reads reach the
# macro. The bad run makes each mutant as a sed edit of a copy of the
# converter, and the bench must fail on every one. The chip's bench leaves
# the first and the last alive, since the workload's profile words are
# mostly equal and a needless read changes no output: lane 1's next_fresh
# read through an inverter, and the hold's clock gate enabled by the
# inverse of all but written_1.
TILE_CONV_UNIT      = $(BUILD)/tile_conv_unit
TILE_CONV_UNIT_RTL  = rtl/clock_gate.sv rtl/sram_1p_64x64.sv rtl/tile_conv.sv
TILE_CONV_UNIT_DEPS = $(TILE_CONV_UNIT_RTL) tb/tile_conv_unit_tb.sv scripts/four_state.py

TILE_CONV_MUTANTS := fresh clear landing move ready gate

TILE_CONV_MUTANT_EDIT_fresh := s/^\( *\)logic \( *\)next_fresh;/\1logic \2next_fresh_q;\n\1logic \2next_fresh;\n\1assign next_fresh = next_fresh_q ^ 1'(l == 1);/; s/next_fresh <= /next_fresh_q <= /
TILE_CONV_MUTANT_TEXT_fresh := lane 1's next_fresh inverted at its register's output

TILE_CONV_MUTANT_EDIT_clear := s/ram_written & (ram_address == /1'b0 \& (ram_address == /
TILE_CONV_MUTANT_TEXT_clear := a write that leaves the held word's mark

TILE_CONV_MUTANT_EDIT_landing := s/assign landing_fresh = .*;/assign landing_fresh = 1'b1;/
TILE_CONV_MUTANT_TEXT_landing := landing_fresh held at 1

TILE_CONV_MUTANT_EDIT_move := s/= walk_start & current_move\[l\];/= 1'b0;/
TILE_CONV_MUTANT_TEXT_move := move held at 0 while the read is skipped

TILE_CONV_MUTANT_EDIT_ready := s/ & ~held_1 & / \& /
TILE_CONV_MUTANT_TEXT_ready := held_1 left out of profile_ready

TILE_CONV_MUTANT_EDIT_gate := s/(walk_start | ahead_read | ram_written | (|term_advance) | in_flight | held_1 | written_1)/(~(walk_start | ahead_read | ram_written | (|term_advance) | in_flight | held_1) | written_1)/
TILE_CONV_MUTANT_TEXT_gate := the hold gate's enable inverted but for written_1

define tile_conv_unit_run
	rm -rf $(1)
	python3 scripts/four_state.py --out $(1) --bench tb/tile_conv_unit_tb.sv \
	    --memory-models $(KIT_LIBS)/sg13g2_sram/verilog \
	    --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(addprefix --design ,$(2))
	$(SIMULATOR) sim -f $(1)/files.f -D FUNCTIONAL --top tile_conv_unit_tb --seed 1 --threads 4 > $(1)/sim.log 2>&1; \
	    echo $$? > $(1)/status
	@grep -m 3 "^TILE-CONV-UNIT error" $(1)/sim.log || true
	@grep -E "^TILE-CONV-UNIT (PASS|FAIL)" $(1)/sim.log || true
endef

define tile_conv_unit_bad
	mkdir -p $(TILE_CONV_UNIT)/source_$(1)
	sed "$(TILE_CONV_MUTANT_EDIT_$(1))" rtl/tile_conv.sv > $(TILE_CONV_UNIT)/source_$(1)/tile_conv.sv
	! cmp -s rtl/tile_conv.sv $(TILE_CONV_UNIT)/source_$(1)/tile_conv.sv
	$(call tile_conv_unit_run,$(TILE_CONV_UNIT)/mutant_$(1),$(patsubst rtl/tile_conv.sv,$(TILE_CONV_UNIT)/source_$(1)/tile_conv.sv,$(TILE_CONV_UNIT_RTL)))
	@grep -q "^TILE-CONV-UNIT FAIL" $(TILE_CONV_UNIT)/mutant_$(1)/sim.log && ! grep -qx 0 $(TILE_CONV_UNIT)/mutant_$(1)/status \
	    || { echo "tile-conv-unit-bad: mutant $(1), $(TILE_CONV_MUTANT_TEXT_$(1)), passed" >&2; exit 1; }
	@echo "tile-conv-unit-bad: mutant $(1), $(TILE_CONV_MUTANT_TEXT_$(1)), failed, as it must"

endef

.PHONY: tile-conv-unit tile-conv-unit-bad
tile-conv-unit: $(TILE_CONV_UNIT_DEPS)
	$(call tile_conv_unit_run,$(TILE_CONV_UNIT)/rtl,$(TILE_CONV_UNIT_RTL))
	@grep -qx 0 $(TILE_CONV_UNIT)/rtl/status && grep -q "^TILE-CONV-UNIT PASS" $(TILE_CONV_UNIT)/rtl/sim.log \
	    || { tail -20 $(TILE_CONV_UNIT)/rtl/sim.log; exit 1; }

tile-conv-unit-bad: $(TILE_CONV_UNIT_DEPS)
	$(foreach number,$(TILE_CONV_MUTANTS),$(call tile_conv_unit_bad,$(number)))

# ------------------------------------------------------------------------------
# Receive interface at its pins
# ------------------------------------------------------------------------------

# rx_if alone, with reports and strobes against a full, nearly full and
# empty report FIFO, then random traffic and pops. The bench predicts every
# loss and strobe event to the core cycle and checks each popped entry. The
# run on the RTL is repeated with rx_clk half a core period later. The bad
# run makes each mutant as a sed edit of a copy of rx_if, and the bench must
# fail on every one: the second loss of an edge never crossed, a strobe
# after a report taken with three entries used, a report lost at three
# entries, a report written into a full FIFO, and a lone strobe lost at
# three entries.
RX_IF_UNIT      = $(BUILD)/rx_if_unit
RX_IF_UNIT_RTL  = rtl/clock_gate.sv rtl/sync_2ff.sv rtl/rx_if.sv
RX_IF_UNIT_DEPS = $(RX_IF_UNIT_RTL) tb/rx_if_unit_tb.sv scripts/four_state.py

RX_IF_MUTANTS := double room full overwrite alone

RX_IF_MUTANT_EDIT_double := s/double_toggle   <= double_toggle ^ both_lost;/double_toggle   <= double_toggle;/
RX_IF_MUTANT_TEXT_double := the double-loss toggle held

RX_IF_MUTANT_EDIT_room := s/(used < 3'd3)/(used < 3'd4)/
RX_IF_MUTANT_TEXT_room := a strobe behind a report taken with three entries used

RX_IF_MUTANT_EDIT_full := s/= report_done & ~full;/= report_done \& (used < 3'd3);/; s/(report_done & full)/(report_done \& (used > 3'd2))/
RX_IF_MUTANT_TEXT_full := a report lost with three entries used

RX_IF_MUTANT_EDIT_overwrite := s/= report_done & ~full;/= report_done;/
RX_IF_MUTANT_TEXT_overwrite := a report written into a full FIFO

RX_IF_MUTANT_EDIT_alone := s/: ~full);/: (used < 3'd3));/
RX_IF_MUTANT_TEXT_alone := a lone strobe lost with three entries used

define rx_if_unit_run
	rm -rf $(1)
	python3 scripts/four_state.py --out $(1) --bench tb/rx_if_unit_tb.sv \
	    --memory-models $(KIT_LIBS)/sg13g2_sram/verilog \
	    --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(addprefix --design ,$(2))
	$(SIMULATOR) sim -f $(1)/files.f --top rx_if_unit_tb --seed 1 --threads 4 $(3) > $(1)/sim.log 2>&1; \
	    echo $$? > $(1)/status
	@grep -m 3 "^RX-IF-UNIT error" $(1)/sim.log || true
	@grep -E "^RX-IF-UNIT (PASS|FAIL)" $(1)/sim.log || true
endef

define rx_if_unit_bad
	mkdir -p $(RX_IF_UNIT)/source_$(1)
	sed "$(RX_IF_MUTANT_EDIT_$(1))" rtl/rx_if.sv > $(RX_IF_UNIT)/source_$(1)/rx_if.sv
	! cmp -s rtl/rx_if.sv $(RX_IF_UNIT)/source_$(1)/rx_if.sv
	$(call rx_if_unit_run,$(RX_IF_UNIT)/mutant_$(1),$(patsubst rtl/rx_if.sv,$(RX_IF_UNIT)/source_$(1)/rx_if.sv,$(RX_IF_UNIT_RTL)))
	@grep -q "^RX-IF-UNIT FAIL" $(RX_IF_UNIT)/mutant_$(1)/sim.log && ! grep -qx 0 $(RX_IF_UNIT)/mutant_$(1)/status \
	    || { echo "rx-if-unit-bad: mutant $(1), $(RX_IF_MUTANT_TEXT_$(1)), passed" >&2; exit 1; }
	@echo "rx-if-unit-bad: mutant $(1), $(RX_IF_MUTANT_TEXT_$(1)), failed, as it must"

endef

.PHONY: rx-if-unit rx-if-unit-bad
rx-if-unit: $(RX_IF_UNIT_DEPS)
	$(call rx_if_unit_run,$(RX_IF_UNIT)/rtl,$(RX_IF_UNIT_RTL))
	@grep -qx 0 $(RX_IF_UNIT)/rtl/status && grep -q "^RX-IF-UNIT PASS" $(RX_IF_UNIT)/rtl/sim.log \
	    || { tail -20 $(RX_IF_UNIT)/rtl/sim.log; exit 1; }
	$(call rx_if_unit_run,$(RX_IF_UNIT)/rtl_late,$(RX_IF_UNIT_RTL),+rx_phase_ps=5454)
	@grep -qx 0 $(RX_IF_UNIT)/rtl_late/status && grep -q "^RX-IF-UNIT PASS" $(RX_IF_UNIT)/rtl_late/sim.log \
	    || { tail -20 $(RX_IF_UNIT)/rtl_late/sim.log; exit 1; }

rx-if-unit-bad: $(RX_IF_UNIT_DEPS)
	$(foreach name,$(RX_IF_MUTANTS),$(call rx_if_unit_bad,$(name)))

# ------------------------------------------------------------------------------
# SRAM accesses
# ------------------------------------------------------------------------------

# The chip's workload run on the kit's memory models, with a counter bound
# into each owner of an SRAM. Every unused read and every enable that serves
# no needed access must stand in the allowance list with its reason. The bad
# runs must fail and name the macro: one holds MEN of the single-port
# 256 x 32 wrapper at 1, the other reads each lane's current profile again
# at every terminal advance.
SRAM_ACCESS       = $(BUILD)/sram_access
SRAM_ACCESS_ALLOW = tb/sram_access_allow.txt
SRAM_ACCESS_TB    = tb/sram_access_port.sv tb/sram_access_lane.sv tb/sram_access_formatter.sv \
                    tb/sram_access_profile.sv tb/sram_access_words.sv tb/sram_access_bind.sv
SRAM_ACCESS_REREAD = pending_current[l] <= (term_advance[l] \& ahead_more[l]) | pending_current[l] \& 
SRAM_ACCESS_DEPS  = $(SRAM_ACCESS_TB) $(SRAM_ACCESS_ALLOW) tb/mac_chip_tb.sv tests/cases/workload.mem \
                    scripts/sram_access.py scripts/four_state.py

define sram_access_run
	rm -rf $(1)
	python3 scripts/four_state.py --out $(1) --bench tb/mac_chip_tb.sv \
	    --memory-models $(KIT_LIBS)/sg13g2_sram/verilog $(addprefix --liberty ,$(FOUR_STATE_LIBS)) \
	    $(addprefix --design ,$(2) $(SRAM_ACCESS_TB))
	$(SIMULATOR) sim -f $(1)/files.f -D FUNCTIONAL --top mac_chip_tb --seed 1 --threads 4 +test=workload \
	    > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status
	python3 scripts/sram_access.py --log $(1)/sim.log --status $(1)/sim.status \
	    --allow $(SRAM_ACCESS_ALLOW) --table $(1)/table.rst > $(1)/check.log 2>&1; echo $$? > $(1)/check.status
	@cat $(1)/check.log
endef

.PHONY: sram-access sram-access-bad
sram-access: $$(call design_files,mac_chip) $(SRAM_ACCESS_DEPS)
	$(call sram_access_run,$(SRAM_ACCESS)/workload,$(call design_files,mac_chip))
	cp $(SRAM_ACCESS)/workload/table.rst $(SRAM_ACCESS)/table.rst
	@test "$$(cat $(SRAM_ACCESS)/workload/check.status)" = 0

sram-access-bad: $$(call design_files,mac_chip) $(SRAM_ACCESS_DEPS)
	mkdir -p $(SRAM_ACCESS)/copies
	sed "s/\.A_MEN       (access)/.A_MEN       (1'b1)/" rtl/sram_1p_256x32.sv > $(SRAM_ACCESS)/copies/sram_1p_256x32.sv
	! cmp -s rtl/sram_1p_256x32.sv $(SRAM_ACCESS)/copies/sram_1p_256x32.sv
	$(call sram_access_run,$(SRAM_ACCESS)/held,$(patsubst rtl/sram_1p_256x32.sv,$(SRAM_ACCESS)/copies/sram_1p_256x32.sv,$(call design_files,mac_chip)))
	@test "$$(cat $(SRAM_ACCESS)/held/check.status)" != 0 || { echo "sram-access-bad: MEN held at 1 passed" >&2; exit 1; }
	@grep -q "u_lane0.u_rate_ram port A: [0-9]* idle MEN" $(SRAM_ACCESS)/held/check.log || { echo "sram-access-bad: the held MEN was not named" >&2; exit 1; }
	@echo "sram-access-bad: MEN held at 1 failed and named the macros, as it must"
	sed "s/pending_current\[l\] <= pending_current\[l\] & /$(SRAM_ACCESS_REREAD)/" rtl/tile_conv.sv > $(SRAM_ACCESS)/copies/tile_conv.sv
	! cmp -s rtl/tile_conv.sv $(SRAM_ACCESS)/copies/tile_conv.sv
	$(call sram_access_run,$(SRAM_ACCESS)/reread,$(patsubst rtl/tile_conv.sv,$(SRAM_ACCESS)/copies/tile_conv.sv,$(call design_files,mac_chip)))
	@test "$$(cat $(SRAM_ACCESS)/reread/check.status)" != 0 || { echo "sram-access-bad: the profile read again passed" >&2; exit 1; }
	@grep -q "u_tile_conv.u_profile_ram port A: [0-9]* unused reads (duplicate)" $(SRAM_ACCESS)/reread/check.log || { echo "sram-access-bad: the profile read again was not named" >&2; exit 1; }
	@echo "sram-access-bad: the profile read again failed and named the macro, as it must"

# ------------------------------------------------------------------------------
# SRAM enables in scan shift
# ------------------------------------------------------------------------------

# The chip in test mode with scan_en at 1 for 600 cycles of the core clock,
# broken by a capture cycle every 37, and a check bound into every SRAM
# wrapper. No MEN, WEN or REN may be 1 or unknown at either clock edge while
# scan_en is 1. The bad run takes the scan_en gate out of copies of all
# three wrappers, and every macro must fail.
SRAM_SCAN      = $(BUILD)/sram_scan
SRAM_SCAN_DEPS = tb/sram_scan_check.sv tb/sram_scan_tb.sv scripts/four_state.py

define sram_scan_run
	rm -rf $(1)
	python3 scripts/four_state.py --out $(1) --bench tb/sram_scan_tb.sv \
	    --memory-models $(KIT_LIBS)/sg13g2_sram/verilog $(addprefix --liberty ,$(FOUR_STATE_LIBS)) \
	    $(addprefix --design ,$(2) tb/sram_scan_check.sv)
	$(SIMULATOR) sim -f $(1)/files.f -D FUNCTIONAL --top sram_scan_tb --seed 1 --threads 4 > $(1)/sim.log 2>&1; \
	    echo $$? > $(1)/status
	@grep -m 3 "^SRAM-SCAN error" $(1)/sim.log || true
	@grep -E "^SRAM-SCAN (PASS|FAIL)" $(1)/sim.log || true
endef

.PHONY: sram-scan sram-scan-bad
sram-scan: $$(call design_files,mac_chip) $(SRAM_SCAN_DEPS)
	$(call sram_scan_run,$(SRAM_SCAN)/rtl,$(call design_files,mac_chip))
	@grep -qx 0 $(SRAM_SCAN)/rtl/status && grep -q "^SRAM-SCAN PASS" $(SRAM_SCAN)/rtl/sim.log \
	    || { tail -20 $(SRAM_SCAN)/rtl/sim.log; exit 1; }

sram-scan-bad: $$(call design_files,mac_chip) $(SRAM_SCAN_DEPS)
	mkdir -p $(SRAM_SCAN)/copies
	sed "s/ & ~scan_en;/;/" rtl/sram_2p_256x32.sv > $(SRAM_SCAN)/copies/sram_2p_256x32.sv
	sed "s/ & ~scan_en;/;/" rtl/sram_1p_256x32.sv > $(SRAM_SCAN)/copies/sram_1p_256x32.sv
	sed "s/ & ~scan_en;/;/" rtl/sram_1p_64x64.sv > $(SRAM_SCAN)/copies/sram_1p_64x64.sv
	! cmp -s rtl/sram_2p_256x32.sv $(SRAM_SCAN)/copies/sram_2p_256x32.sv
	! cmp -s rtl/sram_1p_256x32.sv $(SRAM_SCAN)/copies/sram_1p_256x32.sv
	! cmp -s rtl/sram_1p_64x64.sv $(SRAM_SCAN)/copies/sram_1p_64x64.sv
	$(call sram_scan_run,$(SRAM_SCAN)/bad,$(patsubst rtl/%,$(SRAM_SCAN)/copies/%,$(filter rtl/sram_%,$(call design_files,mac_chip))) $(filter-out rtl/sram_%,$(call design_files,mac_chip)))
	@grep -q "^SRAM-SCAN FAIL: 10 of 10 macros enabled" $(SRAM_SCAN)/bad/sim.log \
	    || { echo "sram-scan-bad: wrappers without the scan_en gate passed" >&2; exit 1; }
	@echo "sram-scan-bad: wrappers without the scan_en gate failed at every macro, as it must"

include tools/mutant_proofs.mk

# ------------------------------------------------------------------------------
# Cases beyond the sign-off bench
# ------------------------------------------------------------------------------

# The sign-off bench holds its twelve runs for the locked cases, so the chip's
# own cases run here on the same testbench. Each must end in BENCH PASS, and
# each mutant copy of one RTL file must fail the case named with it: the walk
# start no longer aborts a slot recomputation, a refusal with CAP 0 sets the
# start position again, the report opportunities take the slot registers as
# they stand at the strobe, and the snapshot follows the registers in every
# cycle (a mutant that the sign-off bench leaves alive).
CHIP_CASES      := slot_race cap_zero
CHIP_CASES_DIR  = $(BUILD)/chip_cases
CHIP_CASES_DEPS = $(call design_files,mac_chip) tb/mac_chip_tb.sv $(CHIP_CASES:%=tests/cases/%.mem) scripts/four_state.py

CHIP_CASE_MUTANTS := abort start slots snapshot

CHIP_CASE_MUTANT_FILE_abort := rtl/frame_packer.sv
CHIP_CASE_MUTANT_EDIT_abort := s/assign abort          = .*;/assign abort          = 1'b0;/
CHIP_CASE_MUTANT_CASE_abort := slot_race
CHIP_CASE_MUTANT_TEXT_abort := a walk start that leaves the slot recomputation running

CHIP_CASE_MUTANT_FILE_start := rtl/lane_merge.sv
CHIP_CASE_MUTANT_EDIT_start := s/assign start_refusal = .*;/assign start_refusal = count_refusal;/
CHIP_CASE_MUTANT_CASE_start := cap_zero
CHIP_CASE_MUTANT_TEXT_start := every refusal setting the start position

CHIP_CASE_MUTANT_FILE_slots := rtl/mac_chip.sv
CHIP_CASE_MUTANT_EDIT_slots := s/(walk_report_slots),$$/(report_slots),/
CHIP_CASE_MUTANT_CASE_slots := slot_race
CHIP_CASE_MUTANT_TEXT_slots := report opportunities from the slot registers at the strobe

CHIP_CASE_MUTANT_FILE_snapshot := rtl/frame_packer.sv
CHIP_CASE_MUTANT_EDIT_snapshot := s/\.enable    (restart | abort),/.enable    (1'b1),/
CHIP_CASE_MUTANT_CASE_snapshot := slot_race
CHIP_CASE_MUTANT_TEXT_snapshot := the snapshot's clock gate held open

# $(1) folder, $(2) design files, $(3) case
define chip_case_run
	rm -rf $(1)
	python3 scripts/four_state.py --out $(1) --bench tb/mac_chip_tb.sv \
	    --memory-models $(KIT_LIBS)/sg13g2_sram/verilog $(addprefix --liberty ,$(FOUR_STATE_LIBS)) \
	    $(addprefix --design ,$(2)) > /dev/null
	$(SIMULATOR) sim -f $(1)/files.f -D FUNCTIONAL --top mac_chip_tb --seed 1 --threads 4 +test=$(3) \
	    > $(1)/sim.log 2>&1; echo $$? > $(1)/status
	@grep -m 3 -E "^BENCH (PASS|FAIL)" $(1)/sim.log || true

endef

define chip_case_bad
	mkdir -p $(CHIP_CASES_DIR)/source_$(1)
	sed -e "$(CHIP_CASE_MUTANT_EDIT_$(1))" $(CHIP_CASE_MUTANT_FILE_$(1)) > $(CHIP_CASES_DIR)/source_$(1)/$(notdir $(CHIP_CASE_MUTANT_FILE_$(1)))
	! cmp -s $(CHIP_CASE_MUTANT_FILE_$(1)) $(CHIP_CASES_DIR)/source_$(1)/$(notdir $(CHIP_CASE_MUTANT_FILE_$(1)))
	$(call chip_case_run,$(CHIP_CASES_DIR)/bad_$(1),$(patsubst $(CHIP_CASE_MUTANT_FILE_$(1)),$(CHIP_CASES_DIR)/source_$(1)/$(notdir $(CHIP_CASE_MUTANT_FILE_$(1))),$(call design_files,mac_chip)),$(CHIP_CASE_MUTANT_CASE_$(1)))
	@grep -q "^BENCH FAIL" $(CHIP_CASES_DIR)/bad_$(1)/sim.log || ! grep -qx 0 $(CHIP_CASES_DIR)/bad_$(1)/status \
	    || { echo "chip-cases-bad: $(CHIP_CASE_MUTANT_TEXT_$(1)) passed $(CHIP_CASE_MUTANT_CASE_$(1))" >&2; exit 1; }
	@echo "chip-cases-bad: $(CHIP_CASE_MUTANT_TEXT_$(1)) failed $(CHIP_CASE_MUTANT_CASE_$(1)), as it must"

endef

.PHONY: chip-cases chip-cases-bad
chip-cases: $(CHIP_CASES_DEPS)
	$(foreach name,$(CHIP_CASES),$(call chip_case_run,$(CHIP_CASES_DIR)/$(name),$(call design_files,mac_chip),$(name)))
	@for name in $(CHIP_CASES); do \
	    grep -qx 0 $(CHIP_CASES_DIR)/$$name/status && test "$$(tail -1 $(CHIP_CASES_DIR)/$$name/sim.log)" = "BENCH PASS" \
	        || { echo "chip-cases: $$name failed" >&2; tail -5 $(CHIP_CASES_DIR)/$$name/sim.log >&2; exit 1; }; \
	done

chip-cases-bad: $(CHIP_CASES_DEPS)
	$(foreach number,$(CHIP_CASE_MUTANTS),$(call chip_case_bad,$(number)))
