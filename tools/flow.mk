# tool invocations for the top Makefile: synthesis by gatesyn, layout by
# laypnr running the ORFS make flow

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
ASAP7 := $(FLOW_HOME)/platforms/asap7

# versions, part of each stage's fingerprint
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)

# synthesis at the slow corner, LVT and SLVT, macros' views last
# The kit's smallest cells (xp and x1p) are left free. The platform bars them
# to ease congestion, and global routing of this block uses a fifth of its
# tracks. The hold buffers stay barred.
SYNTH_ENV := \
  SYNTH_DIR=$(SYNTH_DIR) \
  DESIGN_NAME=$(DESIGN) \
  SYNTH_THREADS=$(THREADS) \
  SYNTH_DONT_USE='HB*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DFF*_ASAP7_75t_SL' \
  SYNTH_CELL_LIBS='$(foreach vt,LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))' \
  SYNTH_MACRO_LIBS='$(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib' \
  TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
  SYNTH_LEFS='$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeregfile_128x64.lef' \
  SYNTH_PARAMETERS='INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES)' \
  SYNTH_RTL='$(RTL_FILES)' \
  SYNTH_SDC=$(FUNC_SDC) \
  SYNTH_EFFORT=$(SYNTH_EFFORT)

define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	@echo "$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log"
	@$(SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt
endef

# cells and registers by unit, from a second synthesis that keeps the module
# borders; the report is parsed by scripts/unit_cells.py
UNITS_DIR := build/units

define run_unit_report
	@mkdir -p $(UNITS_DIR)
	@echo "$(GATESYN) tools/units.tcl > $(UNITS_DIR)/synth.log"
	@$(SYNTH_ENV) SYNTH_DIR=$(UNITS_DIR) $(GATESYN) tools/units.tcl > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
endef

# the ORFS flow with laypnr in place of openroad
ORFS_RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  FUNC_SDC=$(abspath $(FUNC_SDC)) \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS)

ORFS_LOGS := $(FLOW_DIR)/logs/asap7/$(DESIGN)/base

# the report session loads the slow corner alone
define run_place_report
	$(ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
endef

# the timer warns "not found" for a port, pin, cell or net of the constraints
# that the netlist lacks
define check_constraint_matches
	@! grep -HE "WARNING STA-[0-9]+\].* not found" $(ORFS_LOGS)/1_synth.log
endef

define write_def
	DEF_STAGE=$(1) $(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=$(1)_def
endef

define run_floorplan
	@mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_def,2_floorplan)
endef

define run_place
	$(ORFS) do-place
	$(call write_def,3_3_place_gp)
	$(call write_def,3_place)
endef

# The tree builder trades skew for setup slack unless -max_skew bounds it.
# The bound keeps 30 ps of the 80 ps skew limit for the macro clock pins,
# which are hung on the tree after it is built, and for routing.
# The leaves aim at 55 ps of slew at the registers at the slow corner, not
# the libraries' 33 ps, which leaves about 40 ps at the typical corner
# against the limit of 60 and takes a quarter of the area off the tree.
CTS_BOUNDS := -max_skew 50 -max_slew 55

define run_cts
	$(ORFS) CTS_ARGS='$(CTS_BOUNDS)' do-cts
	$(call write_def,4_cts)
endef

define run_grt
	$(ORFS) do-grt
endef

define run_route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,5_route)
endef

# final report session, then the GDS merge by KLayout
define run_final
	$(ORFS) do-finish
	$(ORFS) do-gds
endef

define run_final_report
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_final.tcl) RUN_LOG_NAME_STEM=6_report_final
endef

define run_clock_report
	CLOCK_STAGE=6_final $(ORFS) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=6_clocks
endef

# B0 trial on the routed database, with its own work folder so that the
# routed results stay as they are
ECO_TRIAL_DIR := build/eco_trial

define run_eco_trial
	ECO_BASE=$(abspath $(ORFS_RESULTS)) $(ORFS) WORK_HOME=$(abspath $(ECO_TRIAL_DIR)) \
	  run RUN_SCRIPT=$(abspath flow/eco_trial.tcl) RUN_LOG_NAME_STEM=eco_trial
endef

# worst path of each path class, at a placed or routed stage
define run_class_report
	CLASS_STAGE=$(1) $(ORFS) run RUN_SCRIPT=$(abspath flow/report_classes.tcl) RUN_LOG_NAME_STEM=$(1)_classes
endef
