# ==============================================================================
# config.mk
# Scheduler lane layout settings, synthesis to GDS
# ==============================================================================

export DESIGN_NAME     = sched_lane
export DESIGN_NICKNAME = sched_lane
export PLATFORM        = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_VIEWS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAMS    = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Netlist, constraints and views
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/sched_lane/synth.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/sched_lane.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(LANE_SRAMS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(LANE_SRAMS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(LANE_SRAMS),$(SRAM_VIEWS)/gds/$(m).gds)

export CORNERS = slow fast

# Without placement the floorplan step would size cells up against the
# library's wire-load model, which overstates IHP wires by far. Synthesis
# buffers go too, and placement buffers and sizes from real distances.
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Strip of 1,450 x 378 um. The two-port pair sets the width. The height is
# 98 rows, which hold the three memories (242,022 um2) and the cells at
# 53 % outside the memories: 154,601 um2 at the floorplan, which is the
# synthesized 115,196 um2 less 780 um2 of buffers, plus 14,421 um2 of tie
# cells, since the floorplan gives each tied pin its own, plus 25,779 um2
# for the scan twins of the 1,775 flip-flops.
export DIE_AREA  = 0 0 1450.08 378.00
export CORE_AREA = 0.96 3.78 1449.12 374.22

export MAKE_TRACKS          = $(PROJECT_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL        = $(PROJECT_ROOT)/flow/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# The macro placer runs even with every macro placed, and with a halo it
# would fill narrow channels, such as the one in front of the rate memory,
# with soft blockages. Rows stop short of each macro by MACRO_ROW_HALO
# instead.
export MACRO_PLACEMENT_TCL  = $(PROJECT_ROOT)/flow/scripts/lane_macros.tcl
export MACRO_PLACE_HALO     = 0 0
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/dout_regions.tcl
export TAPCELL_TCL          = $(PROJECT_ROOT)/flow/scripts/macro_rows.tcl
export MACRO_ROW_HALO       = 10
export MACRO_ROW_MIN_WIDTH  = 20
export PDN_TCL              = $(PROJECT_ROOT)/flow/scripts/lane_pdn.tcl

# Scan flip-flops go in before the power grid, on which their replacement
# would fail
export POST_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export SCAN_ENABLE          = scan_en

# Pins 4 um apart on each layer, so that a group spreads over its stretch
# instead of crowding the top's wires at one end of it
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/lane_pins.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2 Metal4
export PLACE_PINS_ARGS      = -min_distance 4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Every port has its own register at the edge, and a buffer between the two
# as well, which the sign-off asks of every switching port
export DONT_BUFFER_PORTS      = 0
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scripts/placed_report.tcl

# Two chain segments, stitched by the locations of the first placement.
# The chip joins each to one of its four chains.
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_INPUTS            = scan_in[0] scan_in[1]
export SCAN_OUTPUTS           = scan_out[0] scan_out[1]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The hook builds the whole tree: roots on the clock pin, branch buffers
# along the strip, gates and group buffers, gate buffers and leaves. The
# tree builder then only keeps it. The kit's fanout limit of 8 holds on
# clock nets too, at every level.
export PRE_CTS_TCL        = $(PROJECT_ROOT)/flow/scripts/lane_clock_tree.tcl
export CTS_CLUSTER_SIZE   = 8
export CLOCK_GROUP_LEAVES = 6

# A gate whose registers spread over more than CLOCK_GATE_SPAN (half
# perimeter, um) gets a copy for each half, and a leaf spans at most
# CLOCK_LEAF_SPAN. Only the in-flight result gates, whose registers lie at
# both ends of the strip, are copied.
export CLOCK_GATE_SPAN = 1000
export CLOCK_LEAF_SPAN = 200

# The roots are sized for a slew at the slow corner, fast enough that both
# ends of the strip see the same edge. The other levels are balanced by
# size within their lists, keeping the smaller of two sizes within
# CLOCK_SIZE_TOLERANCE (ns). The leaves' slew at the slow corner is bounded
# so that the registers' clock slew at the typical corner stays under its
# 150 ps. A gate's clock pin power is flat up to a slew of 0.33 ns, so the
# branches may be slow.
export CLOCK_ROOT_BUFFERS   = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_ROOT_SLEW      = 0.12
export CLOCK_BRANCH_BUFFERS = sg13g2_buf_2 sg13g2_buf_4
export CLOCK_GROUP_BUFFERS  = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export CLOCK_GATE_BUFFERS   = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_LEAF_BUFFERS   = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export CLOCK_LEAF_SLEW      = 0.18
export CLOCK_SIZE_TOLERANCE = 0.015

# Port delays count from the registers' mean clock arrival, which exists
# only once the tree stands, so timing is repaired in the hook after the
# constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/cts_repair.tcl
export CLOCK_TREE_SDC         = $(SDC_FILE)

# The memories' inputs need this much hold at the fast corner
export HOLD_SLACK_MARGIN = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Clock nets that reach no register or memory pin, from the roots to the
# gate buffers, run on the two upper layers
export CLOCK_TRUNK_LAYERS = Metal4-Metal5

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells break the kit's rule M1.b, so the rows are filled with plain
# filler cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# The lane carries its own metal fill, up to TopMetal1; the chip adds its own
# around and over it
export USE_FILL             = 1
export PRE_DENSITY_FILL_TCL = $(PROJECT_ROOT)/flow/scripts/lane_fill.tcl
