# settings of the 1,067 MHz speed grade: the 1,000 MHz grade's, with its own
# functional constraints and power recovery held to a setup margin

include $(dir $(DESIGN_CONFIG))config_1ghz.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/func_1067.sdc
export FUNC_SDC := $(PROJECT_DIR)/constraints/func_1067.sdc

# repair
# Recovery gives back only the setup slack above this margin, so that the
# redirect loop and training keep what setup repair won for them.
export RECOVER_POWER_MARGIN_PS = 10
