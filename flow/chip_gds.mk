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
