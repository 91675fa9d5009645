# settings of the 1,000 MHz speed grade: the 900 MHz part's, with its own
# functional constraints and the setup bar on the redirect loop

include $(dir $(DESIGN_CONFIG))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/func_1ghz.sdc
export FUNC_SDC := $(PROJECT_DIR)/constraints/func_1ghz.sdc

# floorplan
# Every signal pin stands where A0 has it, so that the grade drops into the
# same place on the chip.
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins_a0.tcl

# placement
# Global placement holds the centre of the die to half density, where every
# macro's read data and address selects cross (flow/centre_density.tcl), and
# the cap is taken off before detailed placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/centre_density.tcl
export CENTRE_DENSITY_PCT = 50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_hook_1ghz.tcl

# repair
# Cells with setup slack to spare give it back as LVT and smaller sizes after
# each setup repair, which holds the SLVT share and the area.
export RECOVER_POWER_PCT = 100

# fill and final report
# The grade carries the B0 term, so the loop and the join through the
# way-valid bits are held to the setup bar alone.
export LOOP_MARGIN_PS = 0
export JOIN_MARGIN_PS = 0
