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

# The routed B0 netlist against the patched RTL, in two proofs that meet at
# B0's synthesized netlist: the RTL against that netlist with B0's synthesis
# stages as hints, then that netlist against the routed one. The routed B0
# is A0's netlist with the change patched in, so no stages lead from the RTL
# to it, and one job from end to end found no relation in its budget. Both
# jobs are A0's own, with scan_en held low and no reset.
define run_b0_equivalence
	@rm -rf $(B0_DIR)/equivalence
	@mkdir -p $(B0_DIR)/equivalence/inputs
	@echo "laypnr flow/equivalence_netlist.tcl > $(B0_DIR)/equivalence/netlist.log"
	@NETLIST_STAGE=6_final NETLIST_FILE=$(abspath $(B0_DIR))/equivalence/inputs/6_final.v $(B0_ORFS) \
	  LOG_DIR=$(abspath $(B0_DIR))/equivalence run RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) \
	  RUN_LOG_NAME_STEM=netlist > /dev/null 2>&1 || { tail -20 $(B0_DIR)/equivalence/netlist.log; exit 1; }
	@echo "tools/equivalence.sh $(DESIGN) $(B0_DIR)/equivalence/synthesis $(B0_SYNTH_DIR)/$(DESIGN).v $(B0_SYNTH_DIR)/stages"
	@EQUIVALENCE_LIBS='$(EQUIVALENCE_LIBS)' EQUIVALENCE_RTL='$(B0_RTL_FILES)' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_PARAMETERS='INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES)' EQUIVALENCE_REMOVE_PORTS= \
	  tools/equivalence.sh $(DESIGN) $(B0_DIR)/equivalence/synthesis $(B0_SYNTH_DIR)/$(DESIGN).v $(B0_SYNTH_DIR)/stages
	@echo "tools/equivalence.sh $(DESIGN) $(B0_DIR)/equivalence $(B0_DIR)/equivalence/inputs/6_final.v"
	@EQUIVALENCE_LIBS='$(EQUIVALENCE_LIBS)' EQUIVALENCE_RTL='$(B0_SYNTH_DIR)/$(DESIGN).v' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_PARAMETERS= \
	  tools/equivalence.sh $(DESIGN) $(B0_DIR)/equivalence $(B0_DIR)/equivalence/inputs/6_final.v
endef

# $(1) work folder: the routed A0 netlist with B0's ID revision, and the
# routed B0 netlist in $(1)/inputs/6_final.v, with one gate changed under
# B0_A0_CHANGE=1
define b0_a0_netlists
	@rm -rf $(1)
	@mkdir -p $(1)/inputs
	@echo "laypnr flow/equivalence_netlist.tcl > $(1)/a0_netlist.log"
	@NETLIST_STAGE=6_final NETLIST_FILE=$(abspath $(1))/a0.v $(B0_ORFS) \
	  RESULTS_DIR=$(abspath $(ORFS_RESULTS)) LOG_DIR=$(abspath $(1)) \
	  run RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) RUN_LOG_NAME_STEM=a0_netlist > /dev/null 2>&1 \
	  || { tail -20 $(1)/a0_netlist.log; exit 1; }
	@echo "laypnr flow/equivalence_netlist.tcl > $(1)/b0_netlist.log"
	@NETLIST_STAGE=6_final NETLIST_FILE=$(abspath $(1))/inputs/6_final.v $(B0_ORFS) \
	  LOG_DIR=$(abspath $(1)) \
	  run RUN_SCRIPT=$(abspath flow/equivalence_netlist.tcl) RUN_LOG_NAME_STEM=b0_netlist > /dev/null 2>&1 \
	  || { tail -20 $(1)/b0_netlist.log; exit 1; }
	python3 scripts/id_revision.py $(1)/a0.v $(1)/a0_revision.v
	$(if $(filter 1,$(B0_A0_CHANGE)),python3 tests/cases/change_gate.py $(1)/inputs/6_final.v $(1)/changed.v \
	  && mv $(1)/changed.v $(1)/inputs/6_final.v)
endef

# the job of both B0 against A0 checks: $(1) folder of the netlists, $(2)
# candidate, $(3) folder of the job ($(1) where empty), $(4) cycles of the
# reset (B0_A0_RESET_CYCLES where empty)
B0_A0_RESET_CYCLES := 4
define b0_a0_job
	@echo "tools/equivalence.sh $(DESIGN) $(or $(3),$(1)) $(2) $(SYNTH_DIR)/stages"
	@EQUIVALENCE_LIBS='$(EQUIVALENCE_LIBS)' EQUIVALENCE_RTL='$(1)/a0_revision.v' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_PARAMETERS= EQUIVALENCE_REMOVE_PORTS= EQUIVALENCE_CONSTANTS="scan_en: 0, 's_axi_wdata[8]': 0" \
	  EQUIVALENCE_RESET='rst_n: 0, s_axi_aresetn: 0, cfg_clk_en: 1' EQUIVALENCE_MODE=reset EQUIVALENCE_UNSET_REGISTERS=coupled \
	  EQUIVALENCE_RESET_CYCLES=$(or $(4),$(B0_A0_RESET_CYCLES)) \
	  tools/equivalence.sh $(DESIGN) $(or $(3),$(1)) $(2) $(SYNTH_DIR)/stages
endef

# The routed B0 netlist against the routed A0 netlist, both from their
# reset. s_axi_wdata[8] is held low so that CTRL.alias_check stays clear,
# and the A0 copy reads B0's revision in the ID register, the one
# difference by design, so that every address can be read. alias_check can
# power up set, which A0 has no state for, so neither design is compared
# before its reset. That is still the claim the change needs: from reset,
# with the bit never written set, B0 shows at every port what A0 shows.
# cfg_clk_en is held high through the reset, since the configuration
# registers reset only on a cfg_clk edge, and is free after it. Registers
# that the reset leaves unset power up alike in both by name. scan_en is
# held low as in A0's own check. B0_A0_CHANGE=1 changes one gate of the B0
# copy first, on which the check must fail.
define run_b0_a0_equivalence
	$(call b0_a0_netlists,$(B0_DIR)/a0_equivalence)
	$(call b0_a0_job,$(B0_DIR)/a0_equivalence,$(B0_DIR)/a0_equivalence/inputs/6_final.v)
endef

# The same comparison in parts, each decided. (1) The registers that B0
# adds keep their reset values from one clock to the next while
# s_axi_wdata[8] and scan_en are low: an inductive step on the routed B0
# netlist (scripts/b0_invariant.py), with the resets free. (2) The job's
# reset sets them to those values from any power-up (tools/reset_values.sh,
# with block_lookup, which resets to 1, as the witness of the list's
# polarity). (3) A copy of the routed B0 in which alias_check, walk_sample
# and result_aliased read as 0 at every reader proves against the routed A0
# from the reset. So B0 acts as A0 from every power-up in which its added
# registers hold those values.
#
# From any other power-up, the first edges of the reset can load registers
# that no reset sets otherwise than A0 does. (4) The first B0_A0_SPLIT edges
# of the reset already set the added registers, by the checker's list of a
# reset of that many cycles, so B0 is in such a power-up after them, and
# (5) the tied copy proves against A0 from a reset of the cycles that are
# left. So from any power-up, B0 after the job's reset shows at every port
# what A0 shows from the state that B0's first B0_A0_SPLIT reset edges
# leave, read by name, after a reset of the cycles left: two with the split
# after two edges, the least that the interface allows s_axi_aresetn with
# cfg_clk_en high. B0_A0_BREAK_HOLD=1 gives the step a
# B0 copy whose held alias bit loads s_axi_wdata[9], on which it must fail;
# B0_A0_SPLIT=1 splits the reset after one edge, which leaves walk_sample
# unset, on which (4) must fail.
B0_A0_SPLIT ?= 2
define run_b0_a0_equivalence_tied
	@[ "$(B0_A0_SPLIT)" -ge 1 ] && [ "$(B0_A0_SPLIT)" -lt $(B0_A0_RESET_CYCLES) ] \
	  || { echo "B0_A0_SPLIT=$(B0_A0_SPLIT) is not from 1 to $(B0_A0_RESET_CYCLES) - 1"; exit 1; }
	$(call b0_a0_netlists,$(B0_DIR)/a0_tied)
	$(if $(filter 1,$(B0_A0_BREAK_HOLD)),python3 tests/cases/break_alias_hold.py $(B0_DIR)/a0_tied/inputs/6_final.v $(B0_DIR)/a0_tied/broken.v \
	  && mv $(B0_DIR)/a0_tied/broken.v $(B0_DIR)/a0_tied/inputs/6_final.v)
	python3 scripts/b0_invariant.py $(B0_DIR)/a0_tied/inputs/6_final.v $(B0_DIR)/a0_tied/invariant $(EQUIVALENCE_LIBS)
	python3 scripts/tie_registers.py $(B0_DIR)/a0_tied/inputs/6_final.v $(B0_DIR)/a0_tied/inputs/tied.v \
	  u_cfg.alias_check=0 u_walk.walk_sample=0 u_update.result_aliased=0
	$(call b0_a0_job,$(B0_DIR)/a0_tied,$(B0_DIR)/a0_tied/inputs/tied.v)
	tools/reset_values.sh $(B0_DIR)/a0_tied inputs/6_final.v \
	  u_cfg.alias_check=0 u_cfg.w_held=0 u_walk.walk_sample=0 u_update.result_aliased=0 u_walk.block_lookup=1
	@echo "the reset split after $(B0_A0_SPLIT) of its $(B0_A0_RESET_CYCLES) edges"
	@mkdir -p $(B0_DIR)/a0_tied/split/inputs
	cp $(B0_DIR)/a0_tied/inputs/6_final.v $(B0_DIR)/a0_tied/split/inputs/6_final.v
	$(call b0_a0_job,$(B0_DIR)/a0_tied,$(B0_DIR)/a0_tied/inputs/tied.v,$(B0_DIR)/a0_tied/split,$(shell echo $$(($(B0_A0_RESET_CYCLES) - $(B0_A0_SPLIT)))))
	RESET_CYCLES=$(B0_A0_SPLIT) tools/reset_values.sh $(B0_DIR)/a0_tied/split inputs/6_final.v \
	  u_cfg.alias_check=0 u_cfg.w_held=0 u_walk.walk_sample=0 u_update.result_aliased=0 u_walk.block_lookup=1
endef
