export DESIGN_NAME = dre_chip
export DESIGN_NICKNAME = dre_chip
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR = $(PROJECT_ROOT)/flow
VIEWS_DIR = $(PROJECT_ROOT)/views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# SOURCES
DESIGN_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export VERILOG_FILES = $(DESIGN_RTL) $(FLOW_DIR)/pad_blackbox.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

# MACRO VIEWS
# The kit's SRAMs have no fast view at -40 C, so the fast corner takes the -55 C one.
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
                         $(VIEWS_DIR)/dre_afe.lef
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
                             $(VIEWS_DIR)/dre_afe_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                              $(VIEWS_DIR)/dre_afe_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
                              $(VIEWS_DIR)/dre_afe_fast_1p32V_m40C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# RUN
export NUM_CORES = 14
export OR_SEED = 7

# SYNTHESIS
# The SRAM wrappers hold immediate assertions, which only the slang front end reads.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export DONT_USE_CELLS = sg13g2_IOPad*

# FLOORPLAN
# The pads' inner edge lies 320 um inside the die edge and the core ring takes 40 um more,
# so the core is the die less 360 um a side. The die side must be a multiple of 12 um,
# which keeps dre_afe's digital pins on their tracks and the pads on whole microns.
export DIE_SIDE ?= 2640
CORE_END := $(shell awk 'BEGIN { print $(DIE_SIDE) - 360 }')
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = 360 360 $(CORE_END) $(CORE_END)
export FOOTPRINT_TCL = $(FLOW_DIR)/pad.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# Rows end this far from every SRAM edge, as doc/physical.rst derives from NW.b1.
export SRAM_HALO = 3.0
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
# Flops become scan flops before the power grid, since replacing cells once the grid
# is built crashes on this kit.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Antenna diodes beside the block pins take their rows before any other cell
# (flow/macro_diodes.tcl).
export POST_TAPCELL_TCL = $(FLOW_DIR)/tapcell_diodes.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl

# PLACEMENT
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Scan chains are stitched by location once the cells have a place, and the gates that
# blocks drive get their antenna diodes. The detailed placement of the flow legalizes
# the new output gates and diodes.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# CLOCK TREE
# flow/cts.tcl builds the trunk from the clk pad to the centre of the sinks, then halves
# the sinks CTS_BRANCH_LEVELS times with a buffer for each half, and hands the tree
# builder the nets below the last halves. Liberty's fanout limit of 8 binds the clock
# nets too.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_TRUNK_BUFFER = sg13g2_buf_16
export CTS_TRUNK_SPACING = 600
export CTS_BRANCH_LEVELS = 6
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
# The tree builder places sg13g2_buf_4 as its leaf buffer and sg13g2_buf_16 above it.
# After it, each buffer that drives registers or gates takes the smallest size of
# CTS_BUF_LIST that keeps the slew at its loads within CTS_SLEW_GOAL at the slow corner
# on estimated parasitics (doc/physical.rst derives both). A buf_4 leaf changes its delay
# less with its load than a buf_2 (0.19 to 0.26 ns against 0.20 to 0.31 ns from 30 to
# 80 fF at the slow corner), which the gated branches need to balance.
export CTS_SINK_BUFFER = sg13g2_buf_4
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_SLEW_GOAL = 0.15

# flow/post_cts.tcl balances the dividers and gated branches, hangs the SRAM clock
# gates at their offset, reads the SDC again and repairs timing at both corners.
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE := $(SDC_FILE)
# The SRAM clock gates are hung 0.3 ns early at placement, and the plan allows 0.5 ns.
# Release 1.1 at 0.3 ns: routed offsets 0.306 to 0.416 ns (routing moved the pins up to
# 0.12 ns further ahead), read paths -0.052 ns at its power-virus IR drop (sta_ir), so
# 0.35 ns was taken. Release 1.2 at 0.35 ns: 0.289 to 0.373 ns at the tree, 0.260 to
# 0.429 ns routed. Removing the unloaded clock buffers (trial expP) raised them to 0.325
# to 0.440 ns at the tree, which routing could take past 0.5 ns, so 0.3 ns again; the
# drop is half that of release 1.1, and the SRAM input setup keeps 2.2 ns.
export SRAM_CLOCK_OFFSET = 0.3
export CTS_BALANCE_BUFFER = sg13g2_buf_2
export CTS_BALANCE_STEP = 0.12
export CTS_BALANCE_TOLERANCE = 0.08
export CTS_HANG_REACH = 500
export CTS_SRAM_REACH = 650
export HOLD_SLACK_MARGIN = 0.1
# Setup is repaired to the late derate of the worst static IR drop at 1.25 times the
# power-virus power (3.1% of a cell's delay at the slow corner, doc/ir_timing.rst).
export SETUP_SLACK_MARGIN = 0.3

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl
export ROUTE_SLEW_MARGIN = 50
export ROUTE_CAP_MARGIN = 50
# Antennas are repaired after global routing with a ratio margin, in place of the
# flow's own repair without one.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_groute.tcl
export ANTENNA_REPAIR_ITERATIONS = 5
export ANTENNA_RATIO_MARGIN = 30

# FINISHING
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# dre_afe is a black box with no layout, so its cell stays empty in the merged GDS.
# The platform sets this list after the design, hence the override.
override export GDS_ALLOW_EMPTY = dre_afe|RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
