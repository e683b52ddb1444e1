# ==============================================================================
# pad_list.mk
# Pad list against the chip's final GDS
# ==============================================================================

PAD_LIST_GDS   ?= build/mac_chip/mac_chip.gds
PAD_LIST_DOC   ?= doc/pad_list.rst
PAD_LIST_WORK  ?= build/mac_chip/pad_list
PAD_LIST_CHECK  = $(KLAYOUT_PYTHON) scripts/pad_list_check.py --gds $(PAD_LIST_GDS)

.PHONY: pad-list-check
pad-list-check:
	@mkdir -p $(PAD_LIST_WORK)
	@$(PAD_LIST_CHECK) --pad-list $(PAD_LIST_DOC) > $(PAD_LIST_WORK)/check.rpt; status=$$?; \
	cat $(PAD_LIST_WORK)/check.rpt; exit $$status

# Lead 30 moved by 1 um in x must fail the check on exactly that field
PAD_LIST_BAD_DOC = $(PAD_LIST_WORK)/pad_list_bad.rst

.PHONY: pad-list-check-bad
pad-list-check-bad:
	@mkdir -p $(PAD_LIST_WORK)
	@sed -E 's/^(30 +u_pad_tx_data0 .* )2,267\.00( +506\.00)$$/\12,268.00\2/' $(PAD_LIST_DOC) > $(PAD_LIST_BAD_DOC)
	@test $$(diff $(PAD_LIST_DOC) $(PAD_LIST_BAD_DOC) | grep -c '^[<>]') -eq 2 || { \
	    echo "pad-list-check-bad: the copy does not differ in lead 30 alone"; exit 1; }
	@if $(PAD_LIST_CHECK) --pad-list $(PAD_LIST_BAD_DOC) > $(PAD_LIST_WORK)/check_bad.rpt; then \
	    cat $(PAD_LIST_WORK)/check_bad.rpt; echo "pad-list-check-bad: the check passed a changed coordinate"; exit 1; fi
	@cat $(PAD_LIST_WORK)/check_bad.rpt
	@grep -qx 'FAIL lead 30: x listed 2268.0, layout 2267.0' $(PAD_LIST_WORK)/check_bad.rpt || { \
	    echo "pad-list-check-bad: the check failed, but not on lead 30's x"; exit 1; }
	@test $$(grep -c '^FAIL' $(PAD_LIST_WORK)/check_bad.rpt) -eq 1 || { \
	    echo "pad-list-check-bad: the check failed on more than the changed field"; exit 1; }
	@echo "pad-list-check-bad: the check failed on the changed coordinate, as it must"
