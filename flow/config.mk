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
export PLACE_GROWTH = 4
export CORE_MARGIN = 2.16
# compact outline of release 3.0. floorplan_outline.tcl derives it from the north row's width, the die
# area ceiling and the aspect limit while DIE_AREA is unset; the outline it gave (34,904 um2, 1.191:1) met
# placement and global routing with no overflow and is frozen here.
export DIE_AREA_LIMIT = 35000
export DIE_ASPECT_LIMIT = 1.2
export DIE_AREA = 0.000 0.000 203.904 171.180
export CORE_AREA = 2.160 2.160 201.744 169.020
# The starting utilization of the requirements. The compact outline holds the same cells at about 64%,
# which the floorplan check reports as a pending miss.
export CORE_UTILIZATION_TARGET = 56
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_finish.tcl

# placement
# The compact core leaves the cells about 55% of the area beside the macros. At 0.62 the placer spread
# them evenly over it, the correlator tiles across the whole width, and global routing missed setup by
# 46 ps; 0.70 keeps each unit together as release 2.4's 0.62 did in its larger core.
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_finish.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_start.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/cells.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 16
export SCAN_CHAINS_REG_CLK = 1

# clock tree
# The H-tree, the register-group gates and the trees below them are SLVT, because the slowest branch sets
# the insertion delay of the whole tree; the leaf buffers are put back to LVT after the tree is built
# (cts_post.tcl). An early branch gets delay cells while it is more than
# CLOCK_BALANCE_STEP early; BUFx2 in its three threshold voltages gives stages of about 25 to 40 ps at the
# slow corner.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_BRANCH_CELL = BUFx24_ASAP7_75t_SL
# The trees below the taps and gates drive clusters of about 20 to 30 registers. With BUFx16f and BUFx24
# in the list the tree builder chose BUFx24 for 128 leaves of 23 registers on average, and the tree's
# buffers drew 14.3 mW on the workload; up to BUFx12f they drew 11.4 mW, for 12 ps more insertion.
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW = 40
export CLOCK_MACRO_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_MACRO_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_GROUP_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
export CLOCK_BALANCE_STEP = 5
# The macros are clocked this much ahead of the registers. Their inputs need 50 ps of hold, and the
# launching registers then need fewer delay cells; the read data leaves earlier by as much. 20 ps put the
# earliest macro 24 ps ahead of the register mean, which left 32.2 ps of skew with macro clock pins against
# the target of 30 ps.
export CLOCK_MACRO_ADVANCE = 14
# the routed stage trims the branches again when the routed skew keeps less than the guard to the target
export CLOCK_SKEW_TARGET = 30
export CLOCK_SKEW_GUARD = 2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Hold is repaired to 5 ps on estimates after the tree and at global routing. Routing then took up to 12 ps
# from some ends, but left only 31 under 5 ps, which the repair on the routed block's extracted
# parasitics (hold_eco.tcl) mends. That repair keeps 10 ps, because sign-off's extraction reads the worst
# ends 2 to 3 ps lower than the flow's own (4.6 against 7.1 ps with 8 ps kept, on a tile's dump chain into
# the bin writer).
export HOLD_SLACK_MARGIN = 5
# Setup is repaired to 35 ps on the flow's estimates, which read about 7 ps below sign-off's extraction,
# so that the routed block keeps release 1.0's 33 ps.
export SETUP_SLACK_MARGIN = 35
export HOLD_ECO_MARGIN = 10
export HOLD_ECO_ROUNDS = 3
# At 625 ps the input ports have 20 to 30 ps of window to share between setup at the slow corner and hold at
# the fast one, and the routed hold repair took all of it for hold on the peer link inputs (setup +0.2 ps
# at sign-off against +6.6 to +15.9 ps of hold). The repair keeps the port margin of setup, and the hold
# of those ends stops short of its own margin.
export HOLD_ECO_SETUP_MARGIN = 13
# internal ends under this much setup after the hold rounds take their worst path's cells in SLVT
# (setup_flavor.tcl); sign-off's parasitics read internal ends a few ps above the flow's
export SETUP_FLAVOR_MARGIN = 45
# Every input port end must keep 10 ps of setup and of hold at sign-off. After the rounds, each input port
# under this margin, on slacks read as sign-off reads them (the port step), takes its path's delay cells
# in SLVT, whose setup cost for each ps of hold is the lowest, and the change of one cell that leaves the
# worse of its two slacks highest. The 2 ps above 10 cover the spread of the measured correlation from one
# layout to the next.
export PORT_WINDOW_MARGIN = 12
# A port under the margin takes the change that leaves the worse of its two slacks highest, up to the margin
# and this guard, so that a cell which lands a few ps from the step's estimate once legalized and routed
# again still keeps the margin.
export PORT_WINDOW_GUARD = 8
# port rounds in each port step; every round ends with a check of the ports it changed
export PORT_WINDOW_ROUNDS = 3
# port registers within this much of the register mean after routing, against the release's aim of 10 ps,
# because sign-off's parasitics placed them up to 2.6 ps from the flow's in release 2.3
export PORT_REGISTER_OFFSET = 7
# input port registers whose window (setup at SS and hold at FF, before the hold repair) is under this take
# the flavor that widens it; the hold repair then takes about 1.2 ps of window for each ps of hold it adds
export PORT_REGISTER_WINDOW = 70
# Cells with at least VT_RECOVERY_SLACK of setup go from SLVT to LVT after routing, and then from LVT to
# RVT, and keep at least VT_RECOVERY_KEEP (vt_recovery.tcl). On the first routed layout of release 2.3,
# 7,528 cells went to LVT and the workload power fell by 1.1 mW on the flow's report, with the worst setup
# end unchanged. The RVT step moved 6,593 cells of release 3.0's block and took 0.27 mW more.
export VT_RECOVERY_SLACK = 70
export VT_RECOVERY_KEEP = 50

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/cells.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_reports.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/trunk_repair.tcl
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# finishing: the macros have no layout, so they stay black boxes in the GDS
export GDS_ALLOW_EMPTY = fake.*

export SKIP_REPORT_METRICS = 1
