# ==============================================================================
# chip_gds.mk
# Seal ring and fill of the chip's GDS
# ==============================================================================

CHIP_FLOW_GDS    ?= $(BUILD)/mac_chip/layout/results/ihp-sg13g2/mac_chip/eco/6_final.gds
CHIP_GDS         ?= $(BUILD)/mac_chip/mac_chip.gds
CHIP_GDS_WORK    ?= $(BUILD)/mac_chip/gds
CHIP_GDS_THREADS ?= 4
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

.PHONY: chip-gds
chip-gds: $(CHIP_GDS)

# The kit's seal ring generator runs inside the script, on the die that the
# flow's GDS gives
$(CHIP_GDS): $(CHIP_FLOW_GDS) scripts/chip_gds.py
	@mkdir -p $(CHIP_GDS_WORK)
	$(KLAYOUT_PYTHON) scripts/chip_gds.py --input $< --output $@ --work $(CHIP_GDS_WORK) \
	    --top mac_chip --threads $(CHIP_GDS_THREADS) > $(CHIP_GDS_WORK)/chip_gds.log 2>&1 || \
	    { tail -20 $(CHIP_GDS_WORK)/chip_gds.log; echo "chip-gds: failed, see $(CHIP_GDS_WORK)/chip_gds.log" >&2; exit 1; }
	@cat $(CHIP_GDS_WORK)/chip_gds.log

$(CHIP_FLOW_GDS):
	@echo "chip-gds: $@ is missing; the chip's layout flow writes it (make gds-chip)" >&2; exit 1

# ------------------------------------------------------------------------------
# Antennas at the lanes' edges
# ------------------------------------------------------------------------------

# The kit's antenna deck counts a driver that only a higher metal joins, so
# it passes most nets across a hardened block's edge. A run-time copy of the
# deck, made stricter by removing that credit, judges the chip's GDS, and
# any marker fails the target.
ANTENNA_DECKS  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_WORK   = $(BUILD)/mac_chip/antenna

ANTENNA_BAD    = $(ANTENNA_WORK)/bad/antenna_bad.gds

$(ANTENNA_WORK)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(ANTENNA_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@

# antenna_markers(GDS,TOP,REPORT): runs the stricter deck and counts markers
antenna_markers = klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	    -rd report=$(abspath $(3)) > $(3:.lyrdb=.log) 2>&1 && test -s $(3) && grep -c '<item>' $(3)

.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(CHIP_GDS) $(ANTENNA_WORK)/strict.drc
	@markers=$$($(call antenna_markers,$(CHIP_GDS),mac_chip,$(ANTENNA_WORK)/antenna.lyrdb)); \
	if [ -z "$$markers" ]; then echo "antenna-strict: the deck gave no report" >&2; exit 1; fi; \
	echo "antenna-strict: $$markers markers in $(ANTENNA_WORK)/antenna.lyrdb"; \
	test "$$markers" = 0

# A gate on a long Metal1 wire with no diode must give markers
antenna-strict-bad: $(ANTENNA_WORK)/strict.drc scripts/antenna_bad_gds.py
	@mkdir -p $(dir $(ANTENNA_BAD))
	$(KLAYOUT_PYTHON) scripts/antenna_bad_gds.py $(ANTENNA_BAD) antenna_bad
	@markers=$$($(call antenna_markers,$(ANTENNA_BAD),antenna_bad,$(ANTENNA_BAD:.gds=.lyrdb))); \
	if [ -n "$$markers" ] && [ "$$markers" -gt 0 ]; then echo "antenna-strict-bad: $$markers markers, as there must be"; \
	else echo "antenna-strict-bad: the bad layout gave no marker"; exit 1; fi
