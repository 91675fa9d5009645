# tool invocations for revision B1: gatesyn on the patched RTL, laypnr
# sessions on a copy of B0's routed database, and eqcheck on the result

define run_b1_synthesis
	@mkdir -p $(B1_SYNTH_DIR)
	@echo "$(GATESYN) tools/synth.tcl > $(B1_SYNTH_DIR)/synth.log"
	@$(SYNTH_ENV) SYNTH_DIR=$(B1_SYNTH_DIR) SYNTH_RTL='$(B1_RTL_FILES)' $(GATESYN) tools/synth.tcl \
	  > $(B1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(B1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(B1_SYNTH_DIR)/synth.log
	@cat $(B1_SYNTH_DIR)/counts.txt
endef

# routed timing, with the router's violations and congestion of the ECO's
# own routes
# The router's violations are those of its rule check on the whole spliced
# layout. The scratch route's own report also lists where the held wiring
# meets its own branch at a tap, which the splice has read and judged.
define run_b1_final_report
	ROUTE_DRC_REPORT=$(abspath $(B1_REPORTS))/6_eco_check_drc.rpt GLOBAL_ROUTE_SUMMARY=$(abspath $(B1_REPORTS))/6_eco_summary.txt \
	  $(B1_ORFS) run RUN_SCRIPT=$(abspath flow/report_final.tcl) RUN_LOG_NAME_STEM=6_report_final
endef

# The routed B1 netlist against B1's RTL in B0's two proofs: the RTL against
# B1's synthesized netlist with its stages as hints, then that netlist
# against the routed one, which is B0's netlist rewired.
define run_b1_equivalence
	@rm -rf $(B1_DIR)/equivalence
	@mkdir -p $(B1_DIR)/equivalence/inputs
	@echo "laypnr flow/equivalence_netlist.tcl > $(B1_DIR)/equivalence/netlist.log"
	@NETLIST_STAGE=6_final NETLIST_FILE=$(abspath $(B1_DIR))/equivalence/inputs/6_final.v $(B1_ORFS) \
	  LOG_DIR=$(abspath $(B1_DIR))/equivalence run RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) \
	  RUN_LOG_NAME_STEM=netlist > /dev/null 2>&1 || { tail -20 $(B1_DIR)/equivalence/netlist.log; exit 1; }
	@echo "tools/equivalence.sh $(DESIGN) $(B1_DIR)/equivalence/synthesis $(B1_SYNTH_DIR)/$(DESIGN).v $(B1_SYNTH_DIR)/stages"
	@EQUIVALENCE_LIBS='$(EQUIVALENCE_LIBS)' EQUIVALENCE_RTL='$(B1_RTL_FILES)' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_PARAMETERS='INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES)' EQUIVALENCE_REMOVE_PORTS= \
	  tools/equivalence.sh $(DESIGN) $(B1_DIR)/equivalence/synthesis $(B1_SYNTH_DIR)/$(DESIGN).v $(B1_SYNTH_DIR)/stages
	@echo "tools/equivalence.sh $(DESIGN) $(B1_DIR)/equivalence $(B1_DIR)/equivalence/inputs/6_final.v"
	@EQUIVALENCE_LIBS='$(EQUIVALENCE_LIBS)' EQUIVALENCE_RTL='$(B1_SYNTH_DIR)/$(DESIGN).v' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_PARAMETERS= \
	  tools/equivalence.sh $(DESIGN) $(B1_DIR)/equivalence $(B1_DIR)/equivalence/inputs/6_final.v
endef

# The ECO: laypnr sessions on a copy of B0's routed database, and the wiring
# steps between them
B1_ORFS := $(ORFS) WORK_HOME=$(abspath $(B1_FLOW_DIR))
B1_REPORTS := $(B1_FLOW_DIR)/reports/asap7/$(DESIGN)/base
B1_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeregfile_128x64.lef

define run_b1_eco
	@rm -rf $(B1_FLOW_DIR)
	@mkdir -p $(B1_RESULTS) $(B1_REPORTS)
	ECO_BASE=$(abspath $(B0_RESULTS)) $(B1_ORFS) run RUN_SCRIPT=$(abspath flow/eco_b1.tcl) RUN_LOG_NAME_STEM=6_eco
	@echo "laypnr flow/eco_b1.tcl: spares in $(B1_REPORTS)/6_eco_spares.txt"; grep '^taken' $(B1_REPORTS)/6_eco_spares.txt
	python3 scripts/eco_wiring.py prepare --def $(B1_RESULTS)/b1_connect.def --changes $(B1_RESULTS)/b1_changes.txt \
	  --lef $(B1_LEFS) --cut $(B1_RESULTS)/b1_cut.def --scratch $(B1_RESULTS)/b1_scratch.def --report $(B1_REPORTS)/6_eco_cut.txt
	ECO_LEFS='$(B1_LEFS)' SCRATCH_DEF=$(abspath $(B1_RESULTS))/b1_scratch.def ROUTED_DEF=$(abspath $(B1_RESULTS))/b1_scratch_routed.def \
	  ROUTE_DRC_REPORT=$(abspath $(B1_REPORTS))/6_eco_drc.rpt GLOBAL_ROUTE_SUMMARY=$(abspath $(B1_REPORTS))/6_eco_summary.txt \
	  $(B1_ORFS) run RUN_SCRIPT=$(abspath flow/eco_b1_route.tcl) RUN_LOG_NAME_STEM=6_eco_route
	python3 scripts/eco_wiring.py splice --def $(B1_RESULTS)/b1_cut.def --routed $(B1_RESULTS)/b1_scratch_routed.def \
	  --changes $(B1_RESULTS)/b1_changes.txt --lef $(B1_LEFS) --drc $(B1_REPORTS)/6_eco_drc.rpt --out $(B1_RESULTS)/b1_routed.def --wires $(B1_RESULTS)/b1_wires.txt --report $(B1_REPORTS)/6_eco_wiring.txt \
	  --cut-report $(B1_REPORTS)/6_eco_cut.txt --summary $(B1_REPORTS)/6_eco_nets.txt
	ECO_BASE=$(abspath $(B0_RESULTS)) ECO_CHANGES=$(abspath $(B1_RESULTS))/b1_changes.txt ECO_WIRES=$(abspath $(B1_RESULTS))/b1_wires.txt \
	  $(B1_ORFS) run RUN_SCRIPT=$(abspath flow/eco_b1_load.tcl) RUN_LOG_NAME_STEM=6_eco_load
	CHECK_DB=$(abspath $(B1_RESULTS))/6_1_fill.odb CHECK_DRC_REPORT=$(abspath $(B1_REPORTS))/6_eco_check_drc.rpt \
	  $(B1_ORFS) run RUN_SCRIPT=$(abspath tools/wiring_check.tcl) RUN_LOG_NAME_STEM=6_eco_check
	@grep -q "check_drc: 0 violations" $(B1_FLOW_DIR)/logs/asap7/$(DESIGN)/base/6_eco_check.log && test -f $(B1_REPORTS)/6_eco_check_drc.rpt \
	  || { echo "FAIL b1 eco: rule violations in the spliced layout ($(B1_REPORTS)/6_eco_check_drc.rpt)"; exit 1; }
	cp $(B0_RESULTS)/6_final.sdc $(B1_RESULTS)/6_1_fill.sdc
endef

define run_b1_final
	cp $(B0_RESULTS)/6_final.sdc $(B1_RESULTS)/6_final.sdc
	$(B1_ORFS) do-6_report
	$(B1_ORFS) do-gds
endef

# setup at SS and hold at FF through the spares that the change took, one
# corner to a session
define run_b1_paths
	@cells="$$(awk '$$1 == "taken" {print $$2}' $(B1_REPORTS)/6_eco_spares.txt | tr '\n' ' ')"; \
	  test -n "$$cells" || { echo "no spares taken in $(B1_REPORTS)/6_eco_spares.txt"; exit 1; }; \
	  CHANGED_CELLS="$$cells" PATH_DELAY=max PATH_REPORT=$(abspath $(B1_REPORTS))/6_changed_setup.rpt \
	    $(B1_ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath flow/report_changed_paths.tcl) RUN_LOG_NAME_STEM=6_changed_setup \
	    > /dev/null || { tail -20 $(B1_FLOW_DIR)/logs/asap7/$(DESIGN)/base/6_changed_setup.log; exit 1; }; \
	  CHANGED_CELLS="$$cells" PATH_DELAY=min PATH_REPORT=$(abspath $(B1_REPORTS))/6_changed_hold.rpt \
	    $(B1_ORFS) CORNERS=fast run RUN_SCRIPT=$(abspath flow/report_changed_paths.tcl) RUN_LOG_NAME_STEM=6_changed_hold \
	    > /dev/null || { tail -20 $(B1_FLOW_DIR)/logs/asap7/$(DESIGN)/base/6_changed_hold.log; exit 1; }
	@sed -n '1,/^$$/p' $(B1_REPORTS)/6_changed_setup.rpt | grep -v Startpoint
	@sed -n '1,/^$$/p' $(B1_REPORTS)/6_changed_hold.rpt | grep -v Startpoint
endef

# The wiring steps on bad inputs, each of which must fail: a branch routed on
# M5, a router violation away from the taps, and a branch moved onto another
# net's track, which the rule check of the spliced layout must find.
B1_BAD_DIR := build/b1_eco_bad

define run_b1_eco_bad
	@rm -rf $(B1_BAD_DIR) && mkdir -p $(B1_BAD_DIR)
	python3 tests/cases/b1_wiring_faults.py above_m4 $(B1_RESULTS)/b1_scratch_routed.def $(B1_BAD_DIR)/above_m4.def
	@! python3 scripts/eco_wiring.py splice --def $(B1_RESULTS)/b1_cut.def --routed $(B1_BAD_DIR)/above_m4.def \
	  --changes $(B1_RESULTS)/b1_changes.txt --lef $(B1_LEFS) --drc $(B1_REPORTS)/6_eco_drc.rpt \
	  --out $(B1_BAD_DIR)/out.def --wires $(B1_BAD_DIR)/wires.txt --report $(B1_BAD_DIR)/above_m4.txt > $(B1_BAD_DIR)/above_m4.log \
	  || { cat $(B1_BAD_DIR)/above_m4.log; echo "splice passed a branch on M5"; exit 1; }
	@grep "^FAIL eco_wiring: .* routed on M5" $(B1_BAD_DIR)/above_m4.log
	python3 tests/cases/b1_wiring_faults.py violation $(B1_REPORTS)/6_eco_drc.rpt $(B1_BAD_DIR)/violation.rpt
	@! python3 scripts/eco_wiring.py splice --def $(B1_RESULTS)/b1_cut.def --routed $(B1_RESULTS)/b1_scratch_routed.def \
	  --changes $(B1_RESULTS)/b1_changes.txt --lef $(B1_LEFS) --drc $(B1_BAD_DIR)/violation.rpt \
	  --out $(B1_BAD_DIR)/out.def --wires $(B1_BAD_DIR)/wires.txt --report $(B1_BAD_DIR)/violation.txt > $(B1_BAD_DIR)/violation.log \
	  || { cat $(B1_BAD_DIR)/violation.log; echo "splice passed a violation away from the taps"; exit 1; }
	@grep "^FAIL eco_wiring: router violation outside a tap" $(B1_BAD_DIR)/violation.log
	python3 tests/cases/b1_wiring_faults.py short $(B1_RESULTS)/b1_wires.txt $(B1_BAD_DIR)/short_wires.txt $(B1_RESULTS)/b1_routed.def
	@mkdir -p $(B1_BAD_DIR)/flow
	@ECO_BASE=$(abspath $(B0_RESULTS)) ECO_CHANGES=$(abspath $(B1_RESULTS))/b1_changes.txt ECO_WIRES=$(abspath $(B1_BAD_DIR))/short_wires.txt \
	  $(ORFS) WORK_HOME=$(abspath $(B1_BAD_DIR))/flow \
	  run RUN_SCRIPT=$(abspath flow/eco_b1_load.tcl) RUN_LOG_NAME_STEM=short_load > $(B1_BAD_DIR)/short_load.log 2>&1 \
	  || { tail -5 $(B1_BAD_DIR)/short_load.log; exit 1; }
	-@CHECK_DB=$(abspath $(B1_BAD_DIR))/flow/results/asap7/$(DESIGN)/base/6_1_fill.odb CHECK_DRC_REPORT=$(abspath $(B1_BAD_DIR))/short_drc.rpt \
	  $(ORFS) WORK_HOME=$(abspath $(B1_BAD_DIR))/flow run RUN_SCRIPT=$(abspath tools/wiring_check.tcl) RUN_LOG_NAME_STEM=short \
	  > $(B1_BAD_DIR)/short.log 2>&1
	@grep -q "check_drc: [1-9][0-9]* violations" $(B1_BAD_DIR)/short.log || { tail -5 $(B1_BAD_DIR)/short.log; echo "the rule check passed a moved branch"; exit 1; }
	@grep "check_drc: [0-9]* violations" $(B1_BAD_DIR)/short.log
	@echo "PASS b1_eco_bad: the wiring steps refused all three bad inputs"
endef
