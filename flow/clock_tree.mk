# ==============================================================================
# clock_tree.mk
# Flat clock tree report of the chip and its lanes
# ==============================================================================

ifndef ROUTER_EXE
include tools/tools.mk
endif

CLOCK_TREE_WORK ?= build/clock_tree

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Both levels as sign-off leaves them after a whole run
CLOCK_TREE_TOP_DIR         ?= build/signoff/mac_chip
CLOCK_TREE_LANE_DIR        ?= build/signoff/sched_lane
CLOCK_TREE_TOP_NETLIST     ?= $(CLOCK_TREE_TOP_DIR)/layout/final.v
CLOCK_TREE_LANE_NETLIST    ?= $(CLOCK_TREE_LANE_DIR)/layout/final.v
CLOCK_TREE_TOP_PARASITICS  ?= $(CLOCK_TREE_TOP_DIR)/parasitics
CLOCK_TREE_LANE_PARASITICS ?= $(CLOCK_TREE_LANE_DIR)/parasitics
CLOCK_TREE_COPIES          := u_lane0 u_lane1

# Modes, corners, Liberty and constraints as for flat timing
CLOCK_TREE_MODES   = $(FLAT_MODES)
CLOCK_TREE_CORNERS = $(FLAT_CORNERS)

# The flat skew of clk over every flip-flop of both levels is bounded in
# functional mode at the slow corner, by release 1.0's 0.45 ns
CLOCK_TREE_SKEW_LIMITS_func_slow_1p08V_125C = clk 0.45

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# One session for one mode at one corner: mode, corner, top netlist, report
define clock_tree_session
DESIGN=mac_chip MODE=$(1) CORNER=$(2) LIB_FILES="$(FLAT_LIBS_$(2))" \
    TOP_NETLIST=$(3) TOP_SPEF=$(CLOCK_TREE_TOP_PARASITICS)/$(2).spef BLOCK_NETLIST=$(CLOCK_TREE_LANE_NETLIST) \
    BLOCK_SPEFS="$(foreach copy,$(CLOCK_TREE_COPIES),$(copy) $(CLOCK_TREE_LANE_PARASITICS)/$(2).spef)" \
    SDC_FILE=$(FLAT_SDC_$(1)) REPORT_FILE=$(4) SKEW_LIMITS="$(CLOCK_TREE_SKEW_LIMITS_$(1)_$(2))" \
    $(ROUTER_EXE) -no_splash -exit scripts/clock_tree_report.tcl > $(basename $(4)).log 2>&1
endef

CLOCK_TREE_REPORTS = $(foreach mode,$(CLOCK_TREE_MODES),$(foreach corner,$(CLOCK_TREE_CORNERS), \
                         $(CLOCK_TREE_WORK)/$(mode)_$(corner).rpt))
CLOCK_TREE_SECTIONS := "1. Insertion delay over every flip-flop" "2. Insertion delay by region" \
                       "3. Lane port flip-flops against their top partners" \
                       "4. Lane insertion as the top's tree balanced it" "5. Tree cells and levels" \
                       "6. Tool's own latency, flat" "7. Checks"

# A report passes when it ends in its verdict, holds every section, a clock
# row and a row for each lane, and every count in those rows is above zero.
# Clock rows count flip-flops, buffers, levels and gates in fields 5, 11, 12
# and 13. Lane rows count port flip-flops on either side in fields 6 and 7,
# and buffers, levels and gates in fields 13 to 15.
define clock_tree_check
{ test -s $(1) || { echo "clock tree: no report $(1)"; false; }; } && \
{ tail -1 $(1) | grep -qx "CLOCK TREE PASS" || { echo "clock tree: no verdict of PASS in $(1)"; false; }; } && \
for section in $(CLOCK_TREE_SECTIONS); do \
    grep -qxF "$$section" $(1) || { echo "clock tree: no section '$$section' in $(1)"; exit 1; }; \
done && \
awk -v copies=$(words $(CLOCK_TREE_COPIES)) ' \
    function counted(first, last,    i) { for (i = first; i <= last; i++) if ($$i !~ /^[0-9]+$$/ || $$i == 0) return 0; return 1 } \
    $$1 == "clock" { clocks++; if (NF != 14 || !counted(5, 5) || !counted(11, 13)) { print "clock tree: bad row: " $$0; bad = 1 } } \
    $$1 == "lane"  { lanes++;  if (NF != 16 || !counted(6, 7) || !counted(13, 15)) { print "clock tree: bad row: " $$0; bad = 1 } } \
    END { if (clocks == 0 || lanes < copies) { print "clock tree: " clocks + 0 " clock rows, " lanes + 0 " lane rows in " FILENAME; bad = 1 } \
          exit bad }' $(1)
endef

# Every session runs, and the target fails if any of them failed or left a
# report that does not pass the check above
.PHONY: clock-tree
clock-tree:
	@mkdir -p $(CLOCK_TREE_WORK)
	@rm -f $(CLOCK_TREE_REPORTS) $(CLOCK_TREE_WORK)/summary.txt
	@status=0; \
	$(foreach mode,$(CLOCK_TREE_MODES),$(foreach corner,$(CLOCK_TREE_CORNERS), \
	    echo "clock tree: $(mode) at $(corner)"; \
	    $(call clock_tree_session,$(mode),$(corner),$(CLOCK_TREE_TOP_NETLIST),$(CLOCK_TREE_WORK)/$(mode)_$(corner).rpt) \
	        || { status=1; tail -3 $(CLOCK_TREE_WORK)/$(mode)_$(corner).log; }; \
	    ( $(call clock_tree_check,$(CLOCK_TREE_WORK)/$(mode)_$(corner).rpt) ) || status=1;)) \
	{ echo "Clock trees counted flat, $(CLOCK_TREE_TOP_NETLIST) with $(CLOCK_TREE_LANE_NETLIST) in $(CLOCK_TREE_COPIES)"; \
	  echo "Late clock arrivals at the flip-flops, with the SDC's derates, in ns"; \
	  echo; \
	  printf '%-6s %-16s %-9s %6s %7s %7s %7s %7s %7s %7s %6s %6s %6s\n' Mode Corner Clock Flops \
	      "Ins min" "Ins max" Skew "Mac min" "Mac max" "Top buf" "Top lvl" Gates Gated%; \
	  for report in $(CLOCK_TREE_REPORTS); do awk '$$1 == "clock"' $$report | cut -c7-; done; \
	  echo; \
	  printf '%-6s %-16s %-9s %-8s %6s %6s %7s %7s %7s %7s %7s %7s %6s %6s %6s\n' Mode Corner Lane Clock \
	      "Port" "Top" Skew Offset Pin "Int min" "Int max" Buffers Levels Gates Gated%; \
	  for report in $(CLOCK_TREE_REPORTS); do awk '$$1 == "lane"' $$report | cut -c7-; done; \
	  echo; \
	  echo "A clock row gives the top tree's buffers and inverters and its deepest level from the pad, and counts"; \
	  echo "the clock's gates and gated flip-flops over the whole chip. Mac is the insertion at the SRAMs' clock pins."; \
	  echo "A lane row gives the lane's own tree. Port counts the lane's port flip-flops and Top their partners at"; \
	  echo "the top. Skew is the largest difference between the two sets and Offset the lane's mean less the top's."; \
	  echo "Pin is the arrival at the lane's clock pin, and Int the lane's own insertion after it."; \
	} > $(CLOCK_TREE_WORK)/summary.txt; \
	cat $(CLOCK_TREE_WORK)/summary.txt; \
	exit $$status

# The chip's netlist with the clock pin of u_lane1 left open must fail the
# report, on that lane. The same report with its verdict turned to PASS must
# still fail the row check, since it has no row for u_lane1.
CLOCK_TREE_BAD_WORK       = $(CLOCK_TREE_WORK)/bad
CLOCK_TREE_BAD_NETLIST    = $(CLOCK_TREE_BAD_WORK)/mac_chip_lane1_open_clock.v
CLOCK_TREE_BAD_REPORT     = $(CLOCK_TREE_BAD_WORK)/func_slow_1p08V_125C.rpt
CLOCK_TREE_BAD_RELABELLED = $(CLOCK_TREE_BAD_WORK)/func_slow_1p08V_125C_relabelled.rpt

.PHONY: clock-tree-bad
clock-tree-bad:
	@mkdir -p $(CLOCK_TREE_BAD_WORK)
	@rm -f $(CLOCK_TREE_BAD_REPORT)
	@awk '/^ *sched_lane u_lane1 / { inside = 1 } \
	     inside && sub(/\.clk\([^)]*\)/, ".clk()") { inside = 0; opened = 1 } \
	     { print } END { exit !opened }' $(CLOCK_TREE_TOP_NETLIST) > $(CLOCK_TREE_BAD_NETLIST) \
	    || { echo "clock-tree-bad: no clock pin of u_lane1 in $(CLOCK_TREE_TOP_NETLIST)"; exit 1; }
	@if $(call clock_tree_session,func,slow_1p08V_125C,$(CLOCK_TREE_BAD_NETLIST),$(CLOCK_TREE_BAD_REPORT)); then \
	    echo "clock-tree-bad: the lane without a clock passed"; exit 1; fi
	@grep -q "^FAIL: u_lane1: no clock reaches its flip-flops" $(CLOCK_TREE_BAD_REPORT) || { \
	    tail -3 $(basename $(CLOCK_TREE_BAD_REPORT)).log; echo "clock-tree-bad: the report failed for another reason"; exit 1; }
	@grep "^FAIL" $(CLOCK_TREE_BAD_REPORT)
	@echo "clock-tree-bad: the report failed on u_lane1 with its clock pin open"
	@sed '$$s/.*/CLOCK TREE PASS/' $(CLOCK_TREE_BAD_REPORT) > $(CLOCK_TREE_BAD_RELABELLED)
	@if ( $(call clock_tree_check,$(CLOCK_TREE_BAD_RELABELLED)) ); then \
	    echo "clock-tree-bad: the row check passed a report without a row for u_lane1"; exit 1; fi
	@echo "clock-tree-bad: the row check failed on the relabelled report"

# Both lanes with their capacitances scaled fivefold clock their flip-flops
# far later than the top's, and must fail the flat skew bound
CLOCK_TREE_SKEW_BAD_SPEF   = $(CLOCK_TREE_BAD_WORK)/sched_lane_scaled.spef
CLOCK_TREE_SKEW_BAD_REPORT = $(CLOCK_TREE_BAD_WORK)/skew_func_slow_1p08V_125C.rpt

.PHONY: clock-tree-skew-bad
clock-tree-skew-bad:
	@mkdir -p $(CLOCK_TREE_BAD_WORK)
	@rm -f $(CLOCK_TREE_SKEW_BAD_REPORT)
	@awk '/^\*C_UNIT / { $$2 = $$2 * 5; scaled = 1 } { print } END { exit !scaled }' \
	    $(CLOCK_TREE_LANE_PARASITICS)/slow_1p08V_125C.spef > $(CLOCK_TREE_SKEW_BAD_SPEF) \
	    || { echo "clock-tree-skew-bad: no C_UNIT to scale"; exit 1; }
	@if DESIGN=mac_chip MODE=func CORNER=slow_1p08V_125C LIB_FILES="$(FLAT_LIBS_slow_1p08V_125C)" \
	    TOP_NETLIST=$(CLOCK_TREE_TOP_NETLIST) TOP_SPEF=$(CLOCK_TREE_TOP_PARASITICS)/slow_1p08V_125C.spef \
	    BLOCK_NETLIST=$(CLOCK_TREE_LANE_NETLIST) \
	    BLOCK_SPEFS="$(foreach copy,$(CLOCK_TREE_COPIES),$(copy) $(CLOCK_TREE_SKEW_BAD_SPEF))" \
	    SDC_FILE=$(FLAT_SDC_func) REPORT_FILE=$(CLOCK_TREE_SKEW_BAD_REPORT) \
	    SKEW_LIMITS="$(CLOCK_TREE_SKEW_LIMITS_func_slow_1p08V_125C)" \
	    $(ROUTER_EXE) -no_splash -exit scripts/clock_tree_report.tcl > $(basename $(CLOCK_TREE_SKEW_BAD_REPORT)).log 2>&1; then \
	    echo "clock-tree-skew-bad: the scaled lanes passed"; exit 1; fi
	@grep "^FAIL: clk: flat skew" $(CLOCK_TREE_SKEW_BAD_REPORT) || { \
	    tail -3 $(basename $(CLOCK_TREE_SKEW_BAD_REPORT)).log; echo "clock-tree-skew-bad: the report failed for another reason"; exit 1; }
	@echo "clock-tree-skew-bad: the scaled lanes failed the flat skew bound"

# Clock network cells and their power, per level and clock, from the power
# run's instance table of each level's sign-off
CLOCK_POWER_WORK ?= $(CLOCK_TREE_WORK)/power
CLOCK_POWER_TOP_DEF  ?= $(CLOCK_TREE_TOP_DIR)/layout/final.def
CLOCK_POWER_LANE_DEF ?= $(CLOCK_TREE_LANE_DIR)/layout/final.def

.PHONY: clock-power
clock-power:
	@mkdir -p $(CLOCK_POWER_WORK)
	$(foreach clock,clk rx_clk ring_clk,python3 scripts/clock_power.py --netlist $(CLOCK_TREE_TOP_NETLIST) --top mac_chip \
	    --power $(CLOCK_TREE_TOP_DIR)/power/instances.tsv --root $(clock) --def $(CLOCK_POWER_TOP_DEF) \
	    --output $(CLOCK_POWER_WORK)/mac_chip_$(clock).txt > /dev/null &&) true
	python3 scripts/clock_power.py --netlist $(CLOCK_TREE_LANE_NETLIST) --top sched_lane \
	    --power $(CLOCK_TREE_LANE_DIR)/power/instances.tsv --root clk --def $(CLOCK_POWER_LANE_DEF) \
	    --output $(CLOCK_POWER_WORK)/sched_lane_clk.txt > /dev/null
	@cat $(CLOCK_POWER_WORK)/mac_chip_clk.txt $(CLOCK_POWER_WORK)/sched_lane_clk.txt
