# tool invocations for the hand-off views: laypnr sessions on the final
# database, run through the ORFS make flow with their logs under build/handoff

HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs

# $(1) script, $(2) log name, $(3) corners loaded, $(4) settings of the
# script; the timer warns "not found" for an object of the constraints that
# the netlist lacks
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "laypnr $(1) > $(HANDOFF_LOGS)/$(2).log"
	@HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(4) $(ORFS) LOG_DIR=$(abspath $(HANDOFF_LOGS)) CORNERS='$(3)' \
	  run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
	@! grep -HE "WARNING STA-[0-9]+\].* not found" $(HANDOFF_LOGS)/$(2).log
endef

define run_handoff_netlist
	$(call handoff_session,flow/handoff_netlist.tcl,netlist,slow)
endef

# $(1) mode, read after the tree with all three corners loaded
define run_handoff_sdc
	$(call handoff_session,flow/handoff_sdc.tcl,sdc_$(1),slow typical fast, \
	  HANDOFF_CONSTRAINTS=$(abspath $(MODE_SDC_$(1))) HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/$(DESIGN).$(1).sdc))
endef

# $(1) corner, alone in its session
define run_handoff_corner
	$(call handoff_session,flow/handoff_corner.tcl,corner_$(1),$(1), \
	  HANDOFF_MODEL_SDC=$(abspath $(HANDOFF_DIR)/model/func.sdc))
endef
