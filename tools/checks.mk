# tool invocations for the checks on the placed design: the legality and
# shift-constraint session in laypnr, and the equivalence of the placed
# netlist with the RTL by eqcheck, against a reference that gatesyn writes

# legality and shift-mode constraints on the placed database; the timer warns
# "not found" for an object of the constraints that the netlist lacks
define run_place_check
	SHIFT_SDC=$(abspath constraints/shift.sdc) $(ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=3_check
	@! grep -HE "WARNING STA-[0-9]+\].* not found" $(ORFS_LOGS)/3_check.log
endef

EQUIVALENCE_DIR := build/equivalence
EQUIVALENCE_LIBS := \
  $(foreach vt,LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib

# a stage's netlist, written by laypnr, then the proof
# $(1) stage, $(2) working folder
define equivalence_of
	@rm -rf $(2)
	@mkdir -p $(2)/inputs
	@echo "laypnr flow/equivalence_netlist.tcl > $(2)/netlist.log"
	@NETLIST_STAGE=$(1) NETLIST_FILE=$(abspath $(2))/inputs/$(1).v $(ORFS) LOG_DIR=$(abspath $(2)) \
	  run RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) RUN_LOG_NAME_STEM=netlist > /dev/null 2>&1 \
	  || { tail -20 $(2)/netlist.log; exit 1; }
	@echo "tools/equivalence.sh $(DESIGN) $(2) $(2)/inputs/$(1).v $(SYNTH_DIR)/stages"
	@EQUIVALENCE_LIBS='$(EQUIVALENCE_LIBS)' EQUIVALENCE_RTL='$(RTL_FILES)' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_PARAMETERS='INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES)' \
	  tools/equivalence.sh $(DESIGN) $(2) $(2)/inputs/$(1).v $(SYNTH_DIR)/stages
endef

run_equivalence = $(call equivalence_of,3_place,$(EQUIVALENCE_DIR))

# the routed netlist, scan chains stitched and reordered, clock tree and
# repair buffers in
run_equivalence_routed = $(call equivalence_of,6_final,$(EQUIVALENCE_DIR)_routed)
