# ==============================================================================
# release.mk
# Checksums of release 1.0's final layout files
# ==============================================================================

# Release 1.0's final chip and lane, as make gds builds them from this
# checkout. Revision 2 starts from these files, and they must still equal
# the committed list, so that 1.0 rebuilds unchanged without its sign-off.
RELEASE_1_0_LIST  = runs/release_1.0.sha256
RELEASE_1_0_CHIP  = build/mac_chip/layout/results/ihp-sg13g2/mac_chip/eco
RELEASE_1_0_LANE  = build/sched_lane/layout/results/ihp-sg13g2/sched_lane/base
RELEASE_1_0_VIEWS = build/sched_lane/layout/views
RELEASE_1_0_FILES = $(RELEASE_1_0_CHIP)/6_final.def $(RELEASE_1_0_CHIP)/6_final.v \
                    build/mac_chip/mac_chip.gds \
                    $(RELEASE_1_0_LANE)/6_final.def $(RELEASE_1_0_LANE)/6_final.v \
                    $(RELEASE_1_0_LANE)/6_final.gds \
                    $(RELEASE_1_0_VIEWS)/sched_lane.lef \
                    $(foreach corner,slow typ fast,$(RELEASE_1_0_VIEWS)/sched_lane_$(corner).lib)

RELEASE_CHECKSUMS = python3 scripts/release_checksums.py

# Written once from a build of release 1.0, and committed
.PHONY: release-1.0-list release-1.0-check release-1.0-check-bad
release-1.0-list:
	$(RELEASE_CHECKSUMS) --write $(RELEASE_1_0_LIST) \
	    --title "Release 1.0: final layout files of both levels, built by make gds at a commit whose build inputs equal those of 490be48" \
	    $(RELEASE_1_0_FILES)

release-1.0-check: gds
	$(RELEASE_CHECKSUMS) --check $(RELEASE_1_0_LIST)

# A list with one changed digest must fail the check
RELEASE_BAD_LIST = build/release_bad.sha256

release-1.0-check-bad:
	@mkdir -p build
	sed '0,/^[0-9a-f]/s/^\([0-9a-f]\{63\}\)./\1x/' $(RELEASE_1_0_LIST) > $(RELEASE_BAD_LIST)
	! cmp -s $(RELEASE_1_0_LIST) $(RELEASE_BAD_LIST)
	@if $(RELEASE_CHECKSUMS) --check $(RELEASE_BAD_LIST); then \
	    echo "release-1.0-check-bad: a changed digest passed" >&2; exit 1; fi
	@echo "release-1.0-check-bad: the changed digest failed, as it must"
