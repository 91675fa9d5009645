# poppy runs of the testbench; sign-off runs the same bench in Verilator

# the including Makefile keeps its own default goal
sim_default_goal := $(.DEFAULT_GOAL)

SIM_DIR := build/sim
SIM_THREADS := 1
SIM_BUILD_THREADS := 4
SIM_SEED := 1
SIM_TIMEOUT_S := 300
SIM_OPTIONS = --cache $(SIM_DIR)/cache --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) --seed $(SIM_SEED)

# the bench as design.json gives it; a run's plusargs are joined by commas here
SIM_BENCH := $(shell python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
  print(b["top"], b.get("timescale") or "1ns/1ps", "%g" % d["clocks"][0]["period_ns"], *b["files"])')
SIM_BENCH_TOP := $(word 1,$(SIM_BENCH))
SIM_TIMESCALE := $(word 2,$(SIM_BENCH))
SIM_PERIOD_NS := $(word 3,$(SIM_BENCH))
SIM_BENCH_FILES := $(wordlist 4,$(words $(SIM_BENCH)),$(SIM_BENCH))
SIM_RUNS ?= $(shell python3 -c 'import json; print(*(",".join(p.split()) for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# the kit's clock gate and the two macros have models of the project's own;
# a netlist run sets SIM_DESIGN to the netlist and the kit's cell models
SIM_MODELS := tb/cells/ICGx2_ASAP7_75t_L.sv rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v
SIM_DESIGN ?= $(SIM_MODELS) $(RTL_FILES)
SIM_DESIGN_OPTIONS ?=

.PHONY: sim sim-x

# one line a run; a run passes when poppy ends without error and the bench's
# last line is BENCH PASS
sim:
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | tr -d '+'); \
	  log=$(SIM_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout $(SIM_TIMEOUT_S) poppy sim $(SIM_OPTIONS) $(SIM_DESIGN_OPTIONS) --timescale $(SIM_TIMESCALE) \
	    --top $(SIM_BENCH_TOP) $(SIM_DESIGN) $(SIM_BENCH_FILES) $$(echo $$run | tr ',' ' ') +period_ns=$(SIM_PERIOD_NS) \
	    > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    verdict=PASS; \
	  elif [ $$status -eq 124 ]; then \
	    verdict="FAIL (timeout)"; failed=1; \
	  else \
	    verdict="FAIL (exit $$status)"; failed=1; \
	  fi; \
	  printf '%-24s %6.1f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	  case "$$verdict" in FAIL*) grep -m 3 -E "BENCH FAIL|[Ee]rror|differ" $$log | sed 's/^/    /';; esac; \
	done; \
	test $$failed -eq 0

# the whole bench once for each seed of its random programs; the bench's own
# default seed is 1
SIM_SEEDS := 1 2 3

.PHONY: sim-seeds
sim-seeds:
	@failed=0; \
	for seed in $(SIM_SEEDS); do \
	  echo "seed $$seed"; \
	  $(MAKE) --no-print-directory sim SIM_DIR=$(SIM_DIR)/seed$$seed \
	    SIM_RUNS="$(foreach run,$(SIM_RUNS),$(run),+seed=$$seed)" || failed=1; \
	done; \
	test $$failed -eq 0

# four-state run of the control outputs after each reset; it passes when
# poppy ends without error and the bench's last line is X CHECK PASS
SIM_X_BENCH := tb/asterion_bpu_x_tb.sv
SIM_X_DESIGN ?= $(SIM_DESIGN)

sim-x:
	@mkdir -p $(SIM_DIR)
	@start=$$(date +%s.%N); \
	timeout $(SIM_TIMEOUT_S) poppy sim $(SIM_OPTIONS) $(SIM_DESIGN_OPTIONS) --timescale $(SIM_TIMESCALE) \
	  --top asterion_bpu_x_tb $(SIM_X_DESIGN) $(SIM_X_BENCH) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/x.log 2>&1; \
	status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/x.log)" = "X CHECK PASS" ]; then \
	  printf '%-24s %6.1f s  PASS  %s\n' x "$$seconds" "$$(grep -m 1 '^predictions' $(SIM_DIR)/x.log)"; \
	else \
	  printf '%-24s %6.1f s  FAIL (exit %d), log in %s\n' x "$$seconds" $$status $(SIM_DIR)/x.log; \
	  grep -m 5 -E "unknown|CHECK FAIL|[Ee]rror" $(SIM_DIR)/x.log | sed 's/^/    /'; \
	  exit 1; \
	fi

# scan shift of the routed netlist in the simulator, with the kit's cell
# models; the chain description comes from the final DEF
SCAN_SIM_DIR := build/scan_sim
SCAN_SIM_DEF ?= $(ORFS_RESULTS)/6_final.def
SCAN_SIM_NETLIST ?= $(ORFS_RESULTS)/6_final.v
SCAN_SIM_KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_SIM_MODELS := $(SCAN_SIM_DIR)/cells/primitives.v $(SCAN_SIM_DIR)/cells/cells_L.v $(SCAN_SIM_DIR)/cells/cells_SL.v \
  rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v

.PHONY: scan_sim

# The kit's models name the RVT cells, and the netlist holds LVT and SLVT
# cells of the same functions, so run-time copies are renamed for each Vt.
# Every file repeats the state tables, so those of one file are kept.
# A run passes when poppy ends without error and the bench's last line is
# SCAN SHIFT PASS.
scan_sim: $(STAMP_DIR)/final.done
	@mkdir -p $(SCAN_SIM_DIR)/cells
	@test -n "$(SCAN_SIM_KIT_MODELS)" || { echo "no cell models in the kit"; exit 1; }
	python3 scripts/scan_chains.py --def $(SCAN_SIM_DEF) --lef $(CHECK_LEFS) \
	  --include $(SCAN_SIM_DIR)/scan_chains.svh --list $(SCAN_SIM_DIR)/scan_chains.txt
	@sed -n '/^primitive/,/^endprimitive/p' $(filter %_INVBUF_RVT_TT_201020.v,$(SCAN_SIM_KIT_MODELS)) > $(SCAN_SIM_DIR)/cells/primitives.v
	@for vt in L SL; do \
	  sed '/^primitive/,/^endprimitive/d; s/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $(SCAN_SIM_KIT_MODELS) > $(SCAN_SIM_DIR)/cells/cells_$$vt.v; \
	done
	@start=$$(date +%s.%N); \
	timeout $(SIM_TIMEOUT_S) poppy sim $(SIM_OPTIONS) -nospecify --timescale 1ns/1ps --top scan_shift_tb \
	  +incdir+$(SCAN_SIM_DIR) tb/scan_shift_tb.sv $(SCAN_SIM_NETLIST) $(SCAN_SIM_MODELS) > $(SCAN_SIM_DIR)/scan_sim.log 2>&1; \
	status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SCAN_SIM_DIR)/scan_sim.log)" = "SCAN SHIFT PASS" ]; then \
	  printf '%-24s %6.1f s  PASS  %s\n' scan_shift "$$seconds" "$$(grep -m 1 'checked$$' $(SCAN_SIM_DIR)/scan_sim.log)"; \
	else \
	  printf '%-24s %6.1f s  FAIL (exit %d), log in %s\n' scan_shift "$$seconds" $$status $(SCAN_SIM_DIR)/scan_sim.log; \
	  { grep -m 4 -iE "error" $(SCAN_SIM_DIR)/scan_sim.log; grep -E "^chain [0-9]+:" $(SCAN_SIM_DIR)/scan_sim.log | grep -v " 0 output and 0 flop"; } | sed 's/^/    /'; \
	  exit 1; \
	fi

include tools/cycle_match.mk

.DEFAULT_GOAL := $(sim_default_goal)
