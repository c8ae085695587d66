export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

export DESIGN_NAME = ventnor_ila
export DESIGN_NICKNAME = ventnor_ila
export PLATFORM = asap7

# run-time copy of the kit with the product rules (flow/kit_rules.py)
export PLATFORM_DIR = $(FLOW_BUILD)/platform/asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/ventnor_ila_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# DFFHQx4 and DFFLQx4 have no scan twin. The platform sets this list after the design's settings, hence
# the override; SDF* stays usable so that repair can size the scan flops. Of the weak xp cells only the
# HB delay cells are free, for hold repair: one HB4xp67 takes the place of three or four BUFx2.
override DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* HAxp5_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*
export DONT_USE_CELLS

# floorplan
export CORE_UTILIZATION_TARGET = 56
export PLACE_GROWTH = 4
export CORE_ASPECT_RATIO = 1.1
export CORE_MARGIN = 2.16
# outline frozen at RTL freeze: the value that floorplan_outline.tcl computed from the frozen netlist
export DIE_AREA = 0 0 209.844 187.380
export CORE_AREA = 2.160 2.160 207.684 185.220
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_finish.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/write_gp_def.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/cells.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/cells.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 16
export SCAN_CHAINS_REG_CLK = 1

# clock tree
# The 22 cells of the H-tree are SLVT and the trees below it LVT, to keep the insertion delay down. An
# early branch gets delay cells while it is more than CLOCK_BALANCE_STEP early; BUFx2 in its three
# threshold voltages gives stages of about 25 to 40 ps at the slow corner.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_BRANCH_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CLOCK_MACRO_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_MACRO_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
export CLOCK_BALANCE_STEP = 5
# The macros are clocked this much ahead of the registers. Their inputs need 50 ps of hold, and the
# launching registers then need fewer delay cells; the read data leaves earlier by as much.
export CLOCK_MACRO_ADVANCE = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Hold is repaired to 5 ps on estimates after the tree and at global routing. Routing then took up to 12 ps
# from some ends, but left only 31 under 5 ps, which the repair on the routed block's extracted
# parasitics (hold_eco.tcl) mends. That repair keeps 8 ps, because sign-off's extraction read the worst
# register port input 2 ps lower than the flow's own (3.0 against 5.1 ps with 5 ps kept).
export HOLD_SLACK_MARGIN = 5
# Setup is repaired to 35 ps on the flow's estimates, which read about 7 ps below sign-off's extraction,
# so that the routed block keeps release 1.0's 33 ps.
export SETUP_SLACK_MARGIN = 35
export HOLD_ECO_MARGIN = 8

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/cells.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_reports.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/trunk_repair.tcl
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# finishing: the macros have no layout, so they stay black boxes in the GDS
export GDS_ALLOW_EMPTY = fake.*

export SKIP_REPORT_METRICS = 1
