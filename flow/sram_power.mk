# ==============================================================================
# sram_power.mk
# SRAM clock-pin power added to the sign-off's estimate
# ==============================================================================

SRAM_POWER      = $(BUILD)/sram_power
SRAM_POWER_LOG  = $(BUILD)/sram_access/workload/sim.log
SRAM_POWER_ARGS = --log $(SRAM_POWER_LOG) --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib \
                  --period-ns 7.2727

# The values that both configurations add to each SRAM instance, against
# those that the workload run's counted accesses give
.PHONY: sram-power sram-power-bad
sram-power: sram-access
	@mkdir -p $(SRAM_POWER)
	python3 scripts/sram_power.py $(SRAM_POWER_ARGS) --config mac_chip=signoff/mac_chip_rev2.toml \
	    --config sched_lane=signoff/sched_lane.toml --output $(SRAM_POWER)/check.txt > /dev/null
	@tail -1 $(SRAM_POWER)/check.txt

# A copy of the lane's configuration with its two-port value halved must fail
sram-power-bad: sram-access
	@mkdir -p $(SRAM_POWER)
	sed 's/^\(macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = \)\(.*\)/\1 0.27/' signoff/sched_lane.toml > $(SRAM_POWER)/sched_lane_bad.toml
	! cmp -s signoff/sched_lane.toml $(SRAM_POWER)/sched_lane_bad.toml
	@if python3 scripts/sram_power.py $(SRAM_POWER_ARGS) --config sched_lane=$(SRAM_POWER)/sched_lane_bad.toml \
	    --output $(SRAM_POWER)/bad.txt > /dev/null; then echo "sram-power-bad: a wrong value passed" >&2; exit 1; fi
	@grep "^FAIL" $(SRAM_POWER)/bad.txt
	@echo "sram-power-bad: the wrong value failed, as it must"
