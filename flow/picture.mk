# ==============================================================================
# picture.mk
# Picture of the routed chip
# ==============================================================================

PICTURE_DEF      ?= $(ECO_RESULTS)/6_final.def
PICTURE_LANE_DEF ?= $(LANE_RESULTS)/6_final.def
PICTURE_LEFS     ?= $(LAYOUT_LEFS)
PICTURE_ROUTED   ?= $(CHIP_WORK)/mac_chip_routed.png
PICTURE_WIDTH    ?= 800
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

.PHONY: picture-routed
picture-routed: $(PICTURE_ROUTED)

$(PICTURE_ROUTED): $(PICTURE_DEF) $(PICTURE_LANE_DEF) scripts/layout_picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(PICTURE_DEF) --lane-def $(PICTURE_LANE_DEF) \
	    $(addprefix --lef ,$(PICTURE_LEFS)) --width $(PICTURE_WIDTH) --output $@

$(ECO_RESULTS)/6_final.def:
	@echo "picture-routed: $@ is missing; the chip's ECO writes it (make eco-chip)" >&2; exit 1

$(LANE_RESULTS)/6_final.def:
	@echo "picture-routed: $@ is missing; the lane's flow writes it (make gds-lane)" >&2; exit 1
