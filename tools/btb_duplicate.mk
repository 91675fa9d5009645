# poppy runs of the BTB duplicate test (design review, B6)

BTB_DUPLICATE_DIR := build/btb_duplicate
BTB_DUPLICATE_BENCH := tests/btb_duplicate_tb.sv
BTB_DUPLICATE_TIMEOUT_S := 120
BTB_DUPLICATE_BAD_DIR := $(BTB_DUPLICATE_DIR)/highest_way
BTB_DUPLICATE_BAD_PATCH := tests/cases/btb_highest_way.patch

# per part: the target that makes its copies, its RTL, the folder that holds
# its model and bench package, and its clock period in ns
BTB_DUPLICATE_PARTS := a0 b0 1ghz 1067

BTB_DUPLICATE_COPY_a0 :=
BTB_DUPLICATE_RTL_a0 = $(RTL_FILES)
BTB_DUPLICATE_SOURCE_a0 := .
BTB_DUPLICATE_PERIOD_a0 := 1.111

BTB_DUPLICATE_COPY_b0 := b0_rtl
BTB_DUPLICATE_RTL_b0 = $(B0_RTL_FILES)
BTB_DUPLICATE_SOURCE_b0 = $(B0_DIR)
BTB_DUPLICATE_PERIOD_b0 := 1.111

BTB_DUPLICATE_COPY_1ghz := 1ghz_rtl
BTB_DUPLICATE_RTL_1ghz = $(GRADE_RTL_FILES)
BTB_DUPLICATE_SOURCE_1ghz = $(GRADE_DIR)
BTB_DUPLICATE_PERIOD_1ghz := 1

BTB_DUPLICATE_COPY_1067 := 1067_rtl
BTB_DUPLICATE_RTL_1067 = $(GRADE_1067_RTL_FILES)
BTB_DUPLICATE_SOURCE_1067 = $(GRADE_1067_DIR)
BTB_DUPLICATE_PERIOD_1067 := 0.9375

# One run as shell text: $(1) name, $(2) RTL files, $(3) folder of the model
# and bench package, $(4) period in ns. It prints one line and fails unless
# poppy ends without error and the bench's last line is BENCH PASS.
define btb_duplicate_run
mkdir -p $(BTB_DUPLICATE_DIR)/$(1); \
log=$(BTB_DUPLICATE_DIR)/$(1)/sim.log; \
start=$$(date +%s.%N); \
timeout $(BTB_DUPLICATE_TIMEOUT_S) poppy sim --cache $(BTB_DUPLICATE_DIR)/$(1)/cache --threads 1 \
  --build-threads $(SIM_BUILD_THREADS) --seed $(SIM_SEED) --timescale $(SIM_TIMESCALE) --top btb_duplicate_tb \
  $(SIM_MODELS) $(2) $(3)/tb/bpu_tb_pkg.sv $(3)/model/bpu_model.sv $(BTB_DUPLICATE_BENCH) +period_ns=$(4) \
  > $$log 2>&1; \
status=$$?; \
seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
  verdict=PASS; \
elif [ $$status -eq 124 ]; then \
  verdict="FAIL (timeout)"; \
else \
  verdict="FAIL (exit $$status)"; \
fi; \
printf '%-24s %6.1f s  %s\n' "btb_duplicate_$(1)" "$$seconds" "$$verdict"; \
case "$$verdict" in \
  PASS) grep -E "^(design|model): " $$log | sed 's/^/    /';; \
  *) grep -m 3 -E "BENCH FAIL|[Ee]rror|differ" $$log | sed 's/^/    /'; false;; \
esac
endef

# A part whose copies cannot be made fails with the make log's end.
define btb_duplicate_part
if [ -n "$(BTB_DUPLICATE_COPY_$(1))" ] && ! $(MAKE) --no-print-directory $(BTB_DUPLICATE_COPY_$(1)) \
  > $(BTB_DUPLICATE_DIR)/$(1).make.log 2>&1; then \
  printf '%-24s %8s  %s\n' "btb_duplicate_$(1)" "" "FAIL ($(BTB_DUPLICATE_COPY_$(1)) failed, log in $(BTB_DUPLICATE_DIR)/$(1).make.log)"; \
  tail -n 5 $(BTB_DUPLICATE_DIR)/$(1).make.log | sed 's/^/    /'; \
  false; \
else \
  $(call btb_duplicate_run,$(1),$(BTB_DUPLICATE_RTL_$(1)),$(BTB_DUPLICATE_SOURCE_$(1)),$(BTB_DUPLICATE_PERIOD_$(1))); \
fi
endef

.PHONY: btb_duplicate btb_duplicate_bad

# every part against its own copy of the reference model
btb_duplicate:
	@mkdir -p $(BTB_DUPLICATE_DIR)
	@failed=0; \
	$(foreach part,$(BTB_DUPLICATE_PARTS),{ $(call btb_duplicate_part,$(part)); } || failed=1;) \
	test $$failed -eq 0

# The bad input is A0's RTL with the patch of tests/cases on a copy. The
# target passes only when the test fails there, and on the compare of the
# duplicate's lookup, so that a copy that does not build cannot pass it.
btb_duplicate_bad:
	@rm -rf $(BTB_DUPLICATE_BAD_DIR)/rtl
	@mkdir -p $(BTB_DUPLICATE_BAD_DIR)/rtl
	@cp -r rtl/. $(BTB_DUPLICATE_BAD_DIR)/rtl/
	patch -p1 -s -d $(BTB_DUPLICATE_BAD_DIR) < $(BTB_DUPLICATE_BAD_PATCH)
	@if { $(call btb_duplicate_run,highest_way,$(patsubst rtl/%,$(BTB_DUPLICATE_BAD_DIR)/rtl/%,$(RTL_FILES)),.,$(BTB_DUPLICATE_PERIOD_a0)); }; then \
	  echo "btb_duplicate_bad: FAIL, the test passes on the copy whose way hit lets the highest way through"; \
	  exit 1; \
	elif grep -q "BENCH FAIL" $(BTB_DUPLICATE_BAD_DIR)/sim.log \
	  && grep -q "lookup of the duplicate: design and model differ:.* pred_target:" $(BTB_DUPLICATE_BAD_DIR)/sim.log; then \
	  echo "btb_duplicate_bad: PASS, the test fails on the copy whose way hit lets the highest way through"; \
	else \
	  echo "btb_duplicate_bad: FAIL, the test failed on the copy for another reason, log in $(BTB_DUPLICATE_BAD_DIR)/sim.log"; \
	  exit 1; \
	fi
