# poppy runs of the sustained workload for the cycle-match record

CYCLE_MATCH_DIR := build/cycle_match
CYCLE_MATCH_RECORD ?= runs/cycle_match.rst
CYCLE_MATCH_SOURCE := $(CYCLE_MATCH_DIR)/source
CYCLE_MATCH_CELLS := $(CYCLE_MATCH_DIR)/cells
CYCLE_MATCH_TIMEOUT_S ?= 900
CYCLE_MATCH_BUILD_THREADS ?= 2
CYCLE_MATCH_OPTIONS = --threads 1 --build-threads $(CYCLE_MATCH_BUILD_THREADS) \
  --seed $(SIM_SEED) --timescale $(SIM_TIMESCALE) --top $(SIM_BENCH_TOP)
CYCLE_MATCH_SIMULATOR = $(shell poppy --version | cut -d ' ' -f 2-)

# A row is a design, a folder with the bench and model files of design.json,
# and plusargs. The design rtl is the RTL of that folder, and any other is a
# netlist. Later rows run once their files exist.
CYCLE_MATCH_ROWS ?= rtl a0
CYCLE_MATCH_LATER_ROWS ?= b0_clear b0_set b1_set b1_clear grade_clear grade_set grade_1067_clear grade_1067_set \
  derivative_set derivative_clear

CYCLE_MATCH_TITLE_rtl := RTL
CYCLE_MATCH_DESIGN_rtl := rtl
CYCLE_MATCH_BENCH_rtl := $(CYCLE_MATCH_SOURCE)
CYCLE_MATCH_PLUSARGS_rtl := +test=workload

CYCLE_MATCH_TITLE_a0 := A0, routed
CYCLE_MATCH_DESIGN_a0 ?= $(ORFS_RESULTS)/6_final.v
CYCLE_MATCH_BENCH_a0 := $(CYCLE_MATCH_SOURCE)
CYCLE_MATCH_PLUSARGS_a0 := +test=workload
CYCLE_MATCH_FINGERPRINT_a0 := $(STAMP_DIR)/synth.sum

# the B0 bench sets CTRL.alias_check from its plusarg before the workload starts
CYCLE_MATCH_B0_DIR ?= build/b0
CYCLE_MATCH_TITLE_b0_clear := B0, routed, CTRL.alias_check clear
CYCLE_MATCH_DESIGN_b0_clear ?= $(CYCLE_MATCH_B0_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.v
CYCLE_MATCH_BENCH_b0_clear := $(CYCLE_MATCH_B0_DIR)
CYCLE_MATCH_PLUSARGS_b0_clear ?= +test=workload +alias_check=0

CYCLE_MATCH_TITLE_b0_set := B0, routed, CTRL.alias_check set
CYCLE_MATCH_DESIGN_b0_set ?= $(CYCLE_MATCH_B0_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.v
CYCLE_MATCH_BENCH_b0_set := $(CYCLE_MATCH_B0_DIR)
CYCLE_MATCH_PLUSARGS_b0_set ?= +test=workload +alias_check=1

# B1's bench leaves CTRL.alias_check as its reset sets it under
# +alias_check=1, and clears it by a write before the workload under
# +alias_check=0
CYCLE_MATCH_B1_DIR ?= build/b1
CYCLE_MATCH_TITLE_b1_set := B1, routed, CTRL.alias_check set from reset
CYCLE_MATCH_DESIGN_b1_set ?= $(CYCLE_MATCH_B1_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.v
CYCLE_MATCH_BENCH_b1_set := $(CYCLE_MATCH_B1_DIR)
CYCLE_MATCH_PLUSARGS_b1_set ?= +test=workload +alias_check=1

CYCLE_MATCH_TITLE_b1_clear := B1, routed, CTRL.alias_check cleared by a write
CYCLE_MATCH_DESIGN_b1_clear ?= $(CYCLE_MATCH_B1_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.v
CYCLE_MATCH_BENCH_b1_clear := $(CYCLE_MATCH_B1_DIR)
CYCLE_MATCH_PLUSARGS_b1_clear ?= +test=workload +alias_check=0

# the 1,000 MHz speed grade runs B0's bench at its own period
CYCLE_MATCH_GRADE_DIR ?= build/1ghz
CYCLE_MATCH_TITLE_grade_clear := 1,000 MHz grade, routed, CTRL.alias_check clear
CYCLE_MATCH_DESIGN_grade_clear ?= $(CYCLE_MATCH_GRADE_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.v
CYCLE_MATCH_BENCH_grade_clear := $(CYCLE_MATCH_GRADE_DIR)
CYCLE_MATCH_PLUSARGS_grade_clear ?= +test=workload +alias_check=0
CYCLE_MATCH_PERIOD_NS_grade_clear := 1

CYCLE_MATCH_TITLE_grade_set := 1,000 MHz grade, routed, CTRL.alias_check set
CYCLE_MATCH_DESIGN_grade_set ?= $(CYCLE_MATCH_GRADE_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.v
CYCLE_MATCH_BENCH_grade_set := $(CYCLE_MATCH_GRADE_DIR)
CYCLE_MATCH_PLUSARGS_grade_set ?= +test=workload +alias_check=1
CYCLE_MATCH_PERIOD_NS_grade_set := 1

# the 1,067 MHz speed grade, likewise at its own period
CYCLE_MATCH_GRADE_1067_DIR ?= build/1067
CYCLE_MATCH_TITLE_grade_1067_clear := 1,067 MHz grade, routed, CTRL.alias_check clear
CYCLE_MATCH_DESIGN_grade_1067_clear ?= $(CYCLE_MATCH_GRADE_1067_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.v
CYCLE_MATCH_BENCH_grade_1067_clear := $(CYCLE_MATCH_GRADE_1067_DIR)
CYCLE_MATCH_PLUSARGS_grade_1067_clear ?= +test=workload +alias_check=0
CYCLE_MATCH_PERIOD_NS_grade_1067_clear := 0.9375

CYCLE_MATCH_TITLE_grade_1067_set := 1,067 MHz grade, routed, CTRL.alias_check set
CYCLE_MATCH_DESIGN_grade_1067_set ?= $(CYCLE_MATCH_GRADE_1067_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.v
CYCLE_MATCH_BENCH_grade_1067_set := $(CYCLE_MATCH_GRADE_1067_DIR)
CYCLE_MATCH_PLUSARGS_grade_1067_set ?= +test=workload +alias_check=1
CYCLE_MATCH_PERIOD_NS_grade_1067_set := 0.9375

# the derivative with a 4K-entry BTB runs its own bench, B1's with its cases,
# which treats CTRL.alias_check as B1's does
CYCLE_MATCH_DERIVATIVE_DIR ?= build/4k
CYCLE_MATCH_TITLE_derivative_set := 4K-entry derivative, routed, CTRL.alias_check set from reset
CYCLE_MATCH_DESIGN_derivative_set ?= $(CYCLE_MATCH_DERIVATIVE_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.v
CYCLE_MATCH_BENCH_derivative_set := $(CYCLE_MATCH_DERIVATIVE_DIR)
CYCLE_MATCH_PLUSARGS_derivative_set ?= +test=workload +alias_check=1

CYCLE_MATCH_TITLE_derivative_clear := 4K-entry derivative, routed, CTRL.alias_check cleared by a write
CYCLE_MATCH_DESIGN_derivative_clear ?= $(CYCLE_MATCH_DERIVATIVE_DIR)/flow/results/asap7/$(DESIGN)/base/6_final.v
CYCLE_MATCH_BENCH_derivative_clear := $(CYCLE_MATCH_DERIVATIVE_DIR)
CYCLE_MATCH_PLUSARGS_derivative_clear ?= +test=workload +alias_check=0

cycle_match_period = $(or $(CYCLE_MATCH_PERIOD_NS_$(1)),$(SIM_PERIOD_NS))

cycle_match_inputs = $(if $(filter rtl,$(CYCLE_MATCH_DESIGN_$(1))),,$(CYCLE_MATCH_DESIGN_$(1))) \
  $(addprefix $(CYCLE_MATCH_BENCH_$(1))/,$(SIM_BENCH_FILES))
cycle_match_built = $(if $(filter $(words $(call cycle_match_inputs,$(1))),$(words $(wildcard $(call cycle_match_inputs,$(1))))),$(1))
CYCLE_MATCH_LATER_BUILT := $(foreach row,$(CYCLE_MATCH_LATER_ROWS),$(call cycle_match_built,$(row)))
CYCLE_MATCH_LATER_MISSING := $(filter-out $(CYCLE_MATCH_LATER_BUILT),$(CYCLE_MATCH_LATER_ROWS))
CYCLE_MATCH_RUN_ROWS := $(CYCLE_MATCH_ROWS) $(CYCLE_MATCH_LATER_BUILT)

CYCLE_MATCH_MACRO_MODELS := $(CYCLE_MATCH_SOURCE)/rtl/macros/fakeram_256x64.v $(CYCLE_MATCH_SOURCE)/rtl/macros/fakeregfile_128x64.v
CYCLE_MATCH_CELL_MODELS := $(CYCLE_MATCH_CELLS)/primitives.v $(CYCLE_MATCH_CELLS)/cells_L.v $(CYCLE_MATCH_CELLS)/cells_SL.v

.PHONY: cycle_match cycle_match_source cycle_match_cells

# The committed files of HEAD are simulated, whatever the working tree holds.
cycle_match_source:
	@rm -rf $(CYCLE_MATCH_SOURCE)
	@mkdir -p $(CYCLE_MATCH_SOURCE)
	git archive HEAD rtl model tb design.json | tar -x -C $(CYCLE_MATCH_SOURCE)
	git rev-parse HEAD > $(CYCLE_MATCH_DIR)/commit

# the same renamed copies of the kit's models as scan_sim
cycle_match_cells:
	@mkdir -p $(CYCLE_MATCH_CELLS)
	@test -n "$(SCAN_SIM_KIT_MODELS)" || { echo "no cell models in the kit"; exit 1; }
	@sed -n '/^primitive/,/^endprimitive/p' $(filter %_INVBUF_RVT_TT_201020.v,$(SCAN_SIM_KIT_MODELS)) > $(CYCLE_MATCH_CELLS)/primitives.v
	@for vt in L SL; do \
	  sed '/^primitive/,/^endprimitive/d; s/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $(SCAN_SIM_KIT_MODELS) > $(CYCLE_MATCH_CELLS)/cells_$$vt.v; \
	done

# A row never fails here: its exit status, time and files go to NAME.row, and
# the record's writer judges every row. A netlist is copied first, so that the
# record names the exact file that ran while the flow may rewrite it.
CYCLE_MATCH_RTL_MODELS := tb/cells/ICGx2_ASAP7_75t_L.sv rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v
cycle_match_rtl = $(filter rtl,$(CYCLE_MATCH_DESIGN_$(1)))
cycle_match_rtl_files = $(addprefix $(CYCLE_MATCH_BENCH_$(1))/,$(CYCLE_MATCH_RTL_MODELS) \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CYCLE_MATCH_BENCH_$(1))/design.json))
cycle_match_files = $(if $(call cycle_match_rtl,$(1)),$(call cycle_match_rtl_files,$(1)), \
  $(CYCLE_MATCH_DIR)/$(1).v $(CYCLE_MATCH_CELL_MODELS) $(CYCLE_MATCH_MACRO_MODELS))
cycle_match_models = $(if $(call cycle_match_rtl,$(1)),$(CYCLE_MATCH_RTL_MODELS), \
  $(notdir $(SCAN_SIM_KIT_MODELS)) $(patsubst $(CYCLE_MATCH_SOURCE)/%,%,$(CYCLE_MATCH_MACRO_MODELS)))

$(CYCLE_MATCH_DIR)/%.row: cycle_match_source cycle_match_cells FORCE
	@rm -f $@ $(CYCLE_MATCH_DIR)/$*.log $(CYCLE_MATCH_DIR)/$*.v
	@start=$$(date +%s.%N); \
	if $(if $(call cycle_match_rtl,$*),true,cp $(CYCLE_MATCH_DESIGN_$*) $(CYCLE_MATCH_DIR)/$*.v); then \
	  timeout $(CYCLE_MATCH_TIMEOUT_S) poppy sim --cache $(CYCLE_MATCH_DIR)/cache/$* $(CYCLE_MATCH_OPTIONS) \
	    $(if $(call cycle_match_rtl,$*),,-nospecify) $(call cycle_match_files,$*) \
	    $(addprefix $(CYCLE_MATCH_BENCH_$*)/,$(SIM_BENCH_FILES)) $(CYCLE_MATCH_PLUSARGS_$*) +period_ns=$(call cycle_match_period,$*) \
	    > $(CYCLE_MATCH_DIR)/$*.log 2>&1; \
	  status=$$?; \
	else \
	  status=missing; \
	fi; \
	{ echo "title=$(CYCLE_MATCH_TITLE_$*)"; \
	  echo "design=$(CYCLE_MATCH_DESIGN_$*)"; \
	  echo "copy=$(if $(call cycle_match_rtl,$*),,$(CYCLE_MATCH_DIR)/$*.v)"; \
	  echo "bench=$(CYCLE_MATCH_BENCH_$*)"; \
	  echo "plusargs=$(CYCLE_MATCH_PLUSARGS_$*) +period_ns=$(call cycle_match_period,$*)"; \
	  echo "models=$(strip $(call cycle_match_models,$*))"; \
	  echo "fingerprint=$(CYCLE_MATCH_FINGERPRINT_$*)"; \
	  echo "log=$(CYCLE_MATCH_DIR)/$*.log"; \
	  echo "exit=$$status"; \
	  echo "seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }")"; \
	} > $@

cycle_match: $(foreach row,$(CYCLE_MATCH_RUN_ROWS),$(CYCLE_MATCH_DIR)/$(row).row)
	python3 scripts/cycle_match.py --record $(CYCLE_MATCH_RECORD) --commit $$(cat $(CYCLE_MATCH_DIR)/commit) \
	  --simulator "$(CYCLE_MATCH_SIMULATOR)" --source $(CYCLE_MATCH_SOURCE) --rows $^ \
	  $(foreach row,$(CYCLE_MATCH_LATER_MISSING),--not-run "$(CYCLE_MATCH_TITLE_$(row))" \
	    "$(firstword $(filter-out $(wildcard $(call cycle_match_inputs,$(row))),$(call cycle_match_inputs,$(row))))")
