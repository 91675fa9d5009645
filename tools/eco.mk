# tool invocations for revision B0: gatesyn on the patched RTL, laypnr
# sessions on a copy of A0's routed database, and eqcheck on the result

# the same synthesis script and settings as A0, on the patched copy
define run_b0_synthesis
	@mkdir -p $(B0_SYNTH_DIR)
	@echo "$(GATESYN) tools/synth.tcl > $(B0_SYNTH_DIR)/synth.log"
	@$(SYNTH_ENV) SYNTH_DIR=$(B0_SYNTH_DIR) SYNTH_RTL='$(B0_RTL_FILES)' $(GATESYN) tools/synth.tcl \
	  > $(B0_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(B0_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(B0_SYNTH_DIR)/synth.log
	@cat $(B0_SYNTH_DIR)/counts.txt
endef

# The ECO session reads A0's final results and writes B0's fill stage, so the
# flow's own final report and GDS merge then run on B0's folder.
B0_ORFS := $(ORFS) WORK_HOME=$(abspath $(B0_FLOW_DIR))

define run_b0_eco
	@mkdir -p $(B0_RESULTS)
	cp $(ORFS_RESULTS)/6_final.sdc $(B0_RESULTS)/6_1_fill.sdc
	ECO_BASE=$(abspath $(ORFS_RESULTS)) ECO_PATCH=$(abspath $(B0_PATCH)) \
	  $(B0_ORFS) run RUN_SCRIPT=$(abspath flow/eco_b0.tcl) RUN_LOG_NAME_STEM=6_eco
endef

define run_b0_final
	cp $(ORFS_RESULTS)/6_final.sdc $(B0_RESULTS)/6_final.sdc
	$(B0_ORFS) do-6_report
	$(B0_ORFS) do-gds
endef

# the router's violations and congestion of B0's own incremental routes
B0_REPORTS := $(B0_FLOW_DIR)/reports/asap7/$(DESIGN)/base

define run_b0_final_report
	ROUTE_DRC_REPORT=$(abspath $(B0_REPORTS))/6_eco_drc.rpt GLOBAL_ROUTE_SUMMARY=$(abspath $(B0_REPORTS))/6_eco_summary.txt \
	  $(B0_ORFS) run RUN_SCRIPT=$(abspath flow/report_final.tcl) RUN_LOG_NAME_STEM=6_report_final
endef

# The routed B0 netlist against the patched RTL, with scan_en held low and
# both resets named. The hints are A0's synthesis stages, since the B0
# netlist is A0's with the change patched in.
define run_b0_equivalence
	@rm -rf $(B0_DIR)/equivalence
	@mkdir -p $(B0_DIR)/equivalence/inputs
	@echo "laypnr flow/equivalence_netlist.tcl > $(B0_DIR)/equivalence/netlist.log"
	@NETLIST_STAGE=6_final NETLIST_FILE=$(abspath $(B0_DIR))/equivalence/inputs/6_final.v $(B0_ORFS) \
	  LOG_DIR=$(abspath $(B0_DIR))/equivalence run RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) \
	  RUN_LOG_NAME_STEM=netlist > /dev/null 2>&1 || { tail -20 $(B0_DIR)/equivalence/netlist.log; exit 1; }
	@echo "tools/equivalence.sh $(DESIGN) $(B0_DIR)/equivalence $(B0_DIR)/equivalence/inputs/6_final.v $(SYNTH_DIR)/stages"
	@EQUIVALENCE_LIBS='$(EQUIVALENCE_LIBS)' EQUIVALENCE_RTL='$(B0_RTL_FILES)' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_RESET='rst_n: 0, s_axi_aresetn: 0' \
	  EQUIVALENCE_PARAMETERS='INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES)' \
	  tools/equivalence.sh $(DESIGN) $(B0_DIR)/equivalence $(B0_DIR)/equivalence/inputs/6_final.v $(SYNTH_DIR)/stages
endef

# The routed B0 netlist against the routed A0 netlist, with s_axi_wdata[8]
# held low so that CTRL.alias_check stays clear. B0_A0_CHANGE=1 changes one
# gate of the B0 copy first, on which the check must fail.
define run_b0_a0_equivalence
	@rm -rf $(B0_DIR)/a0_equivalence
	@mkdir -p $(B0_DIR)/a0_equivalence/inputs
	@echo "laypnr flow/equivalence_netlist.tcl > $(B0_DIR)/a0_equivalence/a0_netlist.log"
	@NETLIST_STAGE=6_final NETLIST_FILE=$(abspath $(B0_DIR))/a0_equivalence/a0.v $(B0_ORFS) \
	  RESULTS_DIR=$(abspath $(ORFS_RESULTS)) LOG_DIR=$(abspath $(B0_DIR))/a0_equivalence \
	  run RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) RUN_LOG_NAME_STEM=a0_netlist > /dev/null 2>&1 \
	  || { tail -20 $(B0_DIR)/a0_equivalence/a0_netlist.log; exit 1; }
	@echo "laypnr flow/equivalence_netlist.tcl > $(B0_DIR)/a0_equivalence/b0_netlist.log"
	@NETLIST_STAGE=6_final NETLIST_FILE=$(abspath $(B0_DIR))/a0_equivalence/inputs/6_final.v $(B0_ORFS) \
	  LOG_DIR=$(abspath $(B0_DIR))/a0_equivalence \
	  run RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) RUN_LOG_NAME_STEM=b0_netlist > /dev/null 2>&1 \
	  || { tail -20 $(B0_DIR)/a0_equivalence/b0_netlist.log; exit 1; }
	$(if $(filter 1,$(B0_A0_CHANGE)),python3 tests/cases/change_gate.py $(B0_DIR)/a0_equivalence/inputs/6_final.v $(B0_DIR)/a0_equivalence/changed.v \
	  && mv $(B0_DIR)/a0_equivalence/changed.v $(B0_DIR)/a0_equivalence/inputs/6_final.v)
	@echo "tools/equivalence.sh $(DESIGN) $(B0_DIR)/a0_equivalence $(B0_DIR)/a0_equivalence/inputs/6_final.v $(SYNTH_DIR)/stages"
	@EQUIVALENCE_LIBS='$(EQUIVALENCE_LIBS)' EQUIVALENCE_RTL='$(B0_DIR)/a0_equivalence/a0.v' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_PARAMETERS= EQUIVALENCE_REMOVE_PORTS= EQUIVALENCE_CONSTANTS="scan_en: 0, 's_axi_wdata[8]': 0, cfg_clk_en: 1, 's_axi_araddr[2]': 1" \
	  EQUIVALENCE_RESET='rst_n: 0, s_axi_aresetn: 0' \
	  tools/equivalence.sh $(DESIGN) $(B0_DIR)/a0_equivalence $(B0_DIR)/a0_equivalence/inputs/6_final.v $(SYNTH_DIR)/stages
endef
