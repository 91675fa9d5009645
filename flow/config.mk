# design settings for the ORFS flow, by stage

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export PLATFORM = asap7
export DESIGN_NAME = asterion_bpu
export DESIGN_NICKNAME = asterion_bpu
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# the hooks read the functional constraints again once the tree is built
export FUNC_SDC := $(PROJECT_DIR)/constraints/func.sdc
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/scan_enable_free.tcl

# cells and corners
# The first Vt gives the flops, ties and clock buffers. SLVT is left to the
# resizer for the redirect loop.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner serves the hand-off views alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, and the platform's own list would be put back
# over a plain assignment. The platform bars the kit's smallest cells (xp and
# x1p) to ease congestion, but global routing here uses a fifth of its
# tracks, so they are left free for sizing on paths with slack. The hold
# buffers are freed only for hold repair.
override export DONT_USE_CELLS = HB*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# At 0.70 the centre band packed to 74% around the decision logic, under the
# BTB write buses that cross the die, and global routing overflowed there.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export TNS_END_PERCENT = 100
# One site of room on each side of a cell in detailed placement. Without it,
# in a third of the layouts, one gcell of M2 among the densest small cells
# kept one wire too many through every round of global routing.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# clock tree
# Timing is repaired in the hook, after the constraints are read again with
# the port budgets taken from the built tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_setup.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# repair margins, at the tree and at global routing
# Hold buffers on the macro address nets also sit on the redirect loop, so
# hold repair must leave setup some slack for the loop's 50 ps at sign-off.
# Detailed routing and extraction take up to 5 ps of hold from what the
# repair sees on global routes, so 15 ps there keeps about 10 ps at sign-off
# for the B0 change to spend.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 30

# routing
# The repair on the global routes is the hook's, so that hold repair there
# takes the kit's hold buffers as it does after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_setup.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_repair.tcl

# fill and final report
# Fill cells take every free site of every row, and the taps stay.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_setup.tcl
# the routed report holds the redirect loop to 50 ps at SS and the B0 join
# through the way-valid bits to 100 ps
export LOOP_MARGIN_PS = 50
export JOIN_MARGIN_PS = 100
