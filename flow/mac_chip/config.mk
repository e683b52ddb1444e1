# ==============================================================================
# config.mk
# Chip layout settings, synthesis to GDS
# ==============================================================================

export DESIGN_NAME     = mac_chip
export DESIGN_NICKNAME = mac_chip
export PLATFORM        = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_VIEWS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHIP_SRAMS    = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_64x64_c2_bm_bist
LANE_VIEWS   ?= $(PROJECT_ROOT)/build/sched_lane/layout/views
LANE_GDS     ?= $(PROJECT_ROOT)/build/sched_lane/layout/results/ihp-sg13g2/sched_lane/base/6_final.gds

# ------------------------------------------------------------------------------
# Netlist, constraints and views
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/mac_chip/synth.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/mac_chip_func.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(CHIP_SRAMS),$(SRAM_VIEWS)/lef/$(m).lef) \
                              $(LANE_VIEWS)/sched_lane.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(CHIP_SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(LANE_VIEWS)/sched_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(CHIP_SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(LANE_VIEWS)/sched_lane_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(CHIP_SRAMS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(CHIP_SRAMS),$(SRAM_VIEWS)/gds/$(m).gds) $(LANE_GDS)

export CORNERS = slow fast

# Without placement the floorplan step would size cells up against the
# library's wire-load model, which overstates IHP wires by far. Synthesis
# buffers go too, and placement buffers and sizes from real distances.
export REMOVE_ABC_BUFFERS = 1

# Input pads would otherwise serve the resizer as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Square core of 1,652 um (437 rows) at 53 % flat utilization of the
# floorplan's cells: the top's 405,355 um2 (tie cells split, synthesis
# buffers removed, scan twins in), both lanes' 2 x 154,601 um2 and all ten
# memories' 729,777 um2. Around it lie a gap of about 40 um for the core
# ring and the pad ring of 320 um (seal ring and bond pads 140, pad cells
# 180).
export DIE_AREA  = 0 0 2372 2372
export CORE_AREA = 360 362.88 2012.16 2014.74

export FOOTPRINT_TCL        = $(PROJECT_ROOT)/flow/scripts/chip_pads.tcl
export MAKE_TRACKS          = $(PROJECT_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL        = $(PROJECT_ROOT)/flow/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# The macro placer runs even with every macro placed, and with a halo it
# would fill narrow channels, such as those at the lanes' ends, with soft
# blockages. Rows stop short of each macro by MACRO_ROW_HALO instead.
export MACRO_PLACEMENT_TCL  = $(PROJECT_ROOT)/flow/scripts/chip_macros.tcl
export MACRO_PLACE_HALO     = 0 0
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/chip_regions.tcl
export PROJECT_FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export TAPCELL_TCL          = $(PROJECT_ROOT)/flow/scripts/macro_rows.tcl
export MACRO_ROW_HALO       = 10
export MACRO_ROW_MIN_WIDTH  = 20
export PDN_TCL              = $(PROJECT_ROOT)/flow/scripts/chip_pdn.tcl
export POST_PDN_TCL         = $(PROJECT_ROOT)/flow/scripts/chip_channel_room.tcl

# Scan flip-flops go in before the power grid, on which their replacement
# would fail
export POST_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export SCAN_ENABLE          = u_pad_scan_en/p2c

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Pads drive and receive the ports, so no port buffers
export DONT_BUFFER_PORTS      = 1
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scripts/placed_report.tcl

# Four chains from the scan pads, stitched by the locations of a first
# placement. Each passes one lane segment: chains 0 and 1 the north lane's,
# chains 2 and 3 the south lane's.
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_INPUTS            = u_pad_scan_in0/p2c u_pad_scan_in1/p2c u_pad_scan_in2/p2c \
                                u_pad_scan_in3/p2c
export SCAN_OUTPUTS           = u_pad_scan_out0/c2p u_pad_scan_out1/c2p u_pad_scan_out2/c2p \
                                u_pad_scan_out3/c2p
export SCAN_SEGMENTS          = u_lane0/0 u_lane0/1 u_lane1/0 u_lane1/1

# The core reset and scan enable each reach about 3,500 pins across the
# core, and placement strings their buffers along one Steiner tree. Both get
# a tree clustered by location before repair.
export PRE_RESIZE_TCL         = $(PROJECT_ROOT)/flow/scripts/chip_control_trees.tcl
export CONTROL_TREE_DRIVERS   = u_reset_ctrl.u_core_reset.u_output_mux/X u_pad_scan_en/p2c

# The legalizer gives each site to one region, so the unit regions give up
# the memories' DOUT bands first
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/flow/scripts/chip_dout_room.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scripts/chip_free_regions.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The clock trees are built by the hook from the positions of the sinks,
# and sized by slew at the slow corner (section 14.5 of the specification
# derives the sizes and the skew budget). The kit's fanout limit of 8 holds
# on clock nets too.
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/scripts/chip_clock_structure.tcl
export CLOCK_ROOT_PORT        = clk
export CLOCK_TRUNK_CELL       = sg13g2_buf_8
export CLOCK_PARTITION_CELL   = sg13g2_buf_4
export CLOCK_STAGE_LENGTH     = 450
export CLOCK_BUFFERS          = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAF_FANOUT      = 8
export CLOCK_LEAF_SPAN        = 200
export CLOCK_LEAF_SLEW        = 0.19
export CLOCK_BRANCH_SLEW      = 0.30
export CLOCK_LEVEL_SLEW       = 0.45
export CLOCK_WIRE_FF_PER_UM   = 0.2
export CLOCK_PAD_CELL         = sg13g2_buf_1
export CLOCK_PAD_STEP         = 0.15
export CLOCK_PAD_ROUNDS       = 3
export CLOCK_FAST_LEAF_ROUNDS = 4
export CLOCK_DELAY_CELL       = sg13g2_buf_1
export CLOCK_DELAY_STEP       = 0.15
export CLOCK_DELAY_ROUNDS     = 6
export CLOCK_PARTITION_LIB    = $(LANE_VIEWS)/sched_lane_slow.lib
export CLOCK_PARTITION_DERATE = 1.05

# Port delays count from the registers' mean clock arrival, which exists
# only once the tree stands, so timing is repaired in the hook after the
# constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/chip_clock_tree.tcl
export CHIP_TREE_SDC          = $(SDC_FILE)

# Capture mode's recovery and removal at the reset pins are repaired beside
# the flow's own constraints
export CHIP_TREE_MODES        = capture
export CHIP_TREE_SDC_capture  = $(PROJECT_ROOT)/constraints/mac_chip_capture.sdc

# The memories' inputs need this much hold at the fast corner. Setup is
# repaired to 0.15 ns above the release target of +0.30 ns, because routing
# took up to 0.46 ns from the post-tree estimate on the configuration read
# paths, more than the routed ECO wins back.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.45

# Sign-off extracts the slow corner with 1.12 times the nominal capacitance,
# which put a few long nets of the first routed chip over the kit's slew and
# capacitance limits. Repair keeps that much room.
export SLEW_MARGIN = 15
export CAP_MARGIN  = 15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_ROOT)/flow/scripts/chip_lane_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells break the kit's rule M1.b, so the rows are filled with plain
# filler cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Metal fill by the platform's rules, in the flow's database, so that the
# routing checks see it
export USE_FILL = 1
