include $(dir $(DESIGN_CONFIG))config.mk

# floorplan
# The derivative's own outline, macro rows, band pairs, pin windows and grid.
# Its constraints are the 900 MHz part's.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan_4k.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros_4k.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins_4k.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_4k.tcl

# placement
# The floorplan caps the density of the south pin window for global
# placement. The cap is taken off before A0's hook, since detailed placement
# treats a capped area as blocked.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_hook_1ghz.tcl
