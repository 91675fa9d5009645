# Asterion-BPU build: synthesis and the layout flow, stage by stage

DESIGN := asterion_bpu
INFLIGHT_ENTRIES ?= 16
THREADS ?= 8

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
FLOW_CONFIG := flow/config.mk
FUNC_SDC := constraints/func.sdc
SYNTH_EFFORT :=
FLOW_SETTINGS = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))
# a part's own layout scripts beyond those every part reads
FLOORPLAN_SCRIPTS :=
PLACE_SCRIPTS :=

# constraints by mode
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = constraints/shift.sdc
STAMP_DIR := $(FLOW_DIR)/stamps

# the RTL as the sign-off design file lists it; the SRAMs are black boxes
RTL_FILES ?= $(if $(wildcard design.json),$(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))

include tools/flow.mk
include tools/checks.mk
include tools/sim.mk
include tools/handoff.mk
include tools/btb_duplicate.mk
include tools/loop_join.mk

.PHONY: all synth floorplan place report cts grt route final final_report clock_report layout_image FORCE
all: place

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(STAMP_DIR)/floorplan.done
place: $(STAMP_DIR)/place.done
cts: $(STAMP_DIR)/cts.done
grt: $(STAMP_DIR)/grt.done
route: $(STAMP_DIR)/route.done
final: $(STAMP_DIR)/final.done

# A stage reruns when the content of its inputs or settings changes, not
# their dates: the fingerprint file is rewritten only when it differs. The
# new fingerprint is written under the shell's process number, since two
# make runs side by side in CI fingerprint the same patched copies.
define fingerprint
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

# synthesis
$(STAMP_DIR)/synth.sum: FORCE
	$(call fingerprint,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk,$(RTL_FILES) INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) $(SYNTH_VERSION)$(if $(SYNTH_EFFORT), effort=$(SYNTH_EFFORT)))

$(SYNTH_DIR)/$(DESIGN).v: $(STAMP_DIR)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(run_synthesis)

# A layout stage follows the one before it, and its recipe run_STAGE in
# tools/flow.mk leaves a database and a DEF for each step it saves. The
# router's version and thread count are settings too, since either can move
# the result.
# $(1) stage, $(2) what it follows, $(3) the files whose content it reads
define layout_stage
$(STAMP_DIR)/$(1).sum: $(2) FORCE
	$$(call fingerprint,$(3),$(LAYOUT_VERSION) THREADS=$(THREADS))

$(STAMP_DIR)/$(1).done: $(STAMP_DIR)/$(1).sum
	$$(run_$(1))
	touch $$@
endef

# floorplan: outline, pin windows, scan flops, macros, taps and power grid
$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/$(DESIGN).v, \
  $(SYNTH_DIR)/$(DESIGN).v $(FUNC_SDC) $(FLOW_SETTINGS) flow/scan_enable_free.tcl flow/floorplan.tcl flow/pins.tcl flow/pins_a0.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl tools/flow.mk $(FLOORPLAN_SCRIPTS)))

# placement: global placement, pins, spare cells, scan chains, repair,
# detailed placement and setup repair
$(eval $(call layout_stage,place,$(STAMP_DIR)/floorplan.done, \
  $(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc $(FLOW_SETTINGS) flow/global_place_hook.tcl flow/global_place_hook_1ghz.tcl flow/centre_density.tcl \
  flow/spares.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/recover_power.tcl tools/flow.mk $(PLACE_SCRIPTS)))

# clock tree: macro clock pins on the register tree, constraints read again
# with the built tree, setup and hold repair at both corners
$(eval $(call layout_stage,cts,$(STAMP_DIR)/place.done, \
  $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc $(FUNC_SDC) $(FLOW_SETTINGS) \
  flow/clock_tree_setup.tcl flow/clock_tree_repair.tcl flow/recover_power.tcl flow/scan_reorder.tcl flow/scan_enable_free.tcl tools/flow.mk))

# global route with repair on its parasitics
$(eval $(call layout_stage,grt,$(STAMP_DIR)/cts.done, \
  $(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc $(FLOW_SETTINGS) flow/route_setup.tcl flow/route_repair.tcl flow/recover_power.tcl tools/flow.mk))

# detailed route and fill cells
$(eval $(call layout_stage,route,$(STAMP_DIR)/grt.done, \
  $(ORFS_RESULTS)/5_1_grt.odb $(ORFS_RESULTS)/5_1_grt.sdc $(FLOW_SETTINGS) tools/flow.mk))

# extraction, final database and DEF, merged GDS
$(eval $(call layout_stage,final,$(STAMP_DIR)/route.done, \
  $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc $(FLOW_SETTINGS) flow/final_setup.tcl tools/flow.mk))

# routed timing at both corners, the redirect loop and the B0 join; fails on
# a miss, a router violation or global route overflow
final_report: $(STAMP_DIR)/final.done
	$(run_final_report)

# worst path of each class at placement and after routing
.PHONY: place_classes final_classes
place_classes: $(STAMP_DIR)/place.done
	$(call run_class_report,3_place)

final_classes: $(STAMP_DIR)/final.done
	$(call run_class_report,6_final)

# The redirect loop and every path through the BTB way-valid bits into the
# macro addresses, held to LOOP_MARGIN_PS and JOIN_MARGIN_PS: at placement
# with ideal clocks, against the routed bars, and on the routed design.
.PHONY: loop_join final_loop_join
loop_join: $(STAMP_DIR)/place.done
	$(call run_loop_join,3_place)

final_loop_join: $(STAMP_DIR)/final.done
	$(call run_loop_join,6_final)

# clock insertion and skew of registers and macro pins by corner
clock_report: $(STAMP_DIR)/final.done
	$(run_clock_report)

# trial of the B0 way-valid joins on the routed database, timed at SS and
# held to the loop margin, the router's violations and the 300-cell limit
.PHONY: eco_trial
eco_trial: $(STAMP_DIR)/final.done
	$(run_eco_trial)

# layout picture of the final DEF for the records, drawn by OpenROAD and
# cut to 16 colours
LAYOUT_PICTURE := runs/layout.png

layout_image: $(STAMP_DIR)/final.done
	LAYOUT_DEF=$(ORFS_RESULTS)/6_final.def LAYOUT_IMAGE=$(FLOW_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/layout_image.tcl
	convert $(FLOW_DIR)/layout.png -colors 16 PNG8:$(LAYOUT_PICTURE)

# pictures of the placed design for the records: the layout, and the
# congestion map of a global route of it, drawn by OpenROAD and cut to a few
# colours
PLACE_PICTURE := runs/place.png
CONGESTION_PICTURE := runs/congestion.png

.PHONY: place_images
place_images: $(STAMP_DIR)/place.done
	LAYOUT_DEF=$(ORFS_RESULTS)/3_place.def LAYOUT_IMAGE=$(FLOW_DIR)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/layout_image.tcl
	LAYOUT_DEF=$(ORFS_RESULTS)/3_place.def CONGESTION_IMAGE=$(FLOW_DIR)/congestion.png CONGESTION_REPORT=$(FLOW_DIR)/congestion.rpt \
	  IMAGE_THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/congestion_image.tcl
	convert $(FLOW_DIR)/place.png -resize 900x -colors 16 PNG8:$(PLACE_PICTURE)
	convert $(FLOW_DIR)/congestion.png -resize 900x -colors 32 PNG8:$(CONGESTION_PICTURE)

# placed timing at the slow corner; fails on a constraint that matches nothing
# or an endpoint that no constraint reaches, in either mode, on an illegal
# placement or macro, or on an unconnected supply
report: $(STAMP_DIR)/place.done
	$(check_constraint_matches)
	$(run_place_report)
	$(run_place_check)

# checks on the placed design
PLACED_DEF := $(ORFS_RESULTS)/3_place.def
CHECK_LEFS := $(addprefix $(ASAP7)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

.PHONY: equivalence floorplan_check cell_count slvt_share

# the placed netlist against the RTL, with scan_en held low
equivalence: $(STAMP_DIR)/place.done
	$(run_equivalence)

floorplan_check: $(STAMP_DIR)/place.done
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(FLOW_SETTINGS) --lef $(CHECK_LEFS) $(PLACED_CHECK_OPTIONS)

# the same on the routed design, with the routed utilization against 52%
.PHONY: routed_check
routed_check: $(STAMP_DIR)/final.done
	python3 scripts/check_floorplan.py --def $(ORFS_RESULTS)/6_final.def --routed --settings $(FLOW_SETTINGS) \
	  --lef $(CHECK_LEFS) $(ROUTED_CHECK_OPTIONS)

# the row of the specification's size table that holds the plan
CELL_PLAN_ROW := standard cells

cell_count: $(STAMP_DIR)/place.done
	python3 scripts/cell_count.py --def $(PLACED_DEF) --lef $(CHECK_LEFS) --inflight $(INFLIGHT_ENTRIES) \
	  --counts $(SYNTH_DIR)/counts.txt --spec doc/spec.rst --row '$(CELL_PLAN_ROW)'

# cells and registers by unit, for the specification's table
.PHONY: cell_units
cell_units: $(SYNTH_DIR)/$(DESIGN).v
	$(run_unit_report)
	python3 scripts/unit_cells.py --units $(UNITS_DIR)/units.txt --counts $(SYNTH_DIR)/counts.txt

slvt_share: $(STAMP_DIR)/place.done
	python3 scripts/slvt_share.py --def $(PLACED_DEF) --lef $(CHECK_LEFS)

.PHONY: routed_slvt_share
routed_slvt_share: $(STAMP_DIR)/final.done
	python3 scripts/slvt_share.py --def $(ORFS_RESULTS)/6_final.def --lef $(CHECK_LEFS)

# the routed netlist against the RTL, with scan_en held low
.PHONY: equivalence_routed
equivalence_routed: $(STAMP_DIR)/final.done
	$(run_equivalence_routed)

# hand-off views of the final database: GDS, abstract LEF, the netlist
# without and with physical cells, constraints by mode after the tree, and
# Liberty and SPEF by corner
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v .physical.v .func.sdc .shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && for view in $(notdir $(HANDOFF_VIEWS)); do \
	  test -s $$view || { echo "$$view is empty"; exit 1; }; \
	  printf '%-28s %12d bytes\n' $$view $$(stat -c %s $$view); \
	done

$(HANDOFF_DIR)/$(DESIGN).gds: $(STAMP_DIR)/final.done
	@mkdir -p $(@D)
	cp $(ORFS_RESULTS)/6_final.gds $@

$(addprefix $(HANDOFF_DIR)/$(DESIGN),.lef .v .physical.v) &: $(STAMP_DIR)/final.done flow/handoff_netlist.tcl
	$(run_handoff_netlist)

.SECONDEXPANSION:
$(HANDOFF_DIR)/$(DESIGN).%.sdc: $(STAMP_DIR)/final.done $$(MODE_SDC_$$*) flow/handoff_sdc.tcl
	$(call run_handoff_sdc,$*)

# The timing views are written without the input drivers, which the model
# would count into every arc of the clock port.
$(HANDOFF_DIR)/model/func.sdc: $(HANDOFF_DIR)/$(DESIGN).func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(STAMP_DIR)/final.done $(HANDOFF_DIR)/model/func.sdc flow/handoff_corner.tcl
	$(call run_handoff_corner,$*)

# The timing views' corners against each other: every delay arc faster at
# the fast corner than at the typical one, and there than at the slow one,
# which a view written with several corners loaded breaks. The check is seen
# to fail on a copy whose fast view is the slow one, and on a missing view:
# liberty_corners_bad on a part's views, liberty_corners_cases on the
# hand-written views of tests/cases.
LIBERTY_PREFIX ?= $(HANDOFF_DIR)/$(DESIGN)
# a folder of its own for each part's bad copies
liberty_bad_dir = build/liberty_corners_bad/$(subst /,_,$(1))

# $(1) prefix of the three views: the fast view swapped for the slow one, then
# the fast view missing, each must fail with its reason
define liberty_corners_bad
	rm -rf $(call liberty_bad_dir,$(1)) && mkdir -p $(call liberty_bad_dir,$(1))
	cp $(1)_typical.lib $(call liberty_bad_dir,$(1))/bad_typical.lib
	cp $(1)_slow.lib $(call liberty_bad_dir,$(1))/bad_slow.lib
	cp $(1)_slow.lib $(call liberty_bad_dir,$(1))/bad_fast.lib
	@python3 scripts/liberty_corners.py $(call liberty_bad_dir,$(1))/bad > $(call liberty_bad_dir,$(1))/swapped.txt; \
	  code=$$?; cat $(call liberty_bad_dir,$(1))/swapped.txt; \
	  test $$code = 1 && grep -q '^FAIL liberty_corners: .* not ordered fast < typical < slow' $(call liberty_bad_dir,$(1))/swapped.txt \
	  || { echo "the check did not fail on a fast view copied from the slow one"; exit 1; }
	rm $(call liberty_bad_dir,$(1))/bad_fast.lib
	@python3 scripts/liberty_corners.py $(call liberty_bad_dir,$(1))/bad > $(call liberty_bad_dir,$(1))/missing.txt; \
	  code=$$?; cat $(call liberty_bad_dir,$(1))/missing.txt; \
	  test $$code = 1 && grep -q '^FAIL liberty_corners: .*bad_fast.lib' $(call liberty_bad_dir,$(1))/missing.txt \
	  || { echo "the check did not fail on a missing fast view"; exit 1; }
	@echo "PASS liberty_corners_bad: the check failed on both bad inputs"
endef

.PHONY: liberty_corners liberty_corners_bad liberty_corners_cases
liberty_corners:
	python3 scripts/liberty_corners.py $(LIBERTY_PREFIX)

liberty_corners_bad:
	$(call liberty_corners_bad,$(LIBERTY_PREFIX))

liberty_corners_cases:
	python3 scripts/liberty_corners.py tests/cases/liberty_corners/block
	$(call liberty_corners_bad,tests/cases/liberty_corners/block)

# the whole sign-off: RTL to GDS, hand-off views, the sign-off command and
# the project's own checks, ending in one summary
.PHONY: signoff
signoff:
	@THREADS=$(THREADS) bash scripts/signoff.sh

# revision B0: the RTL patch on a copy, its synthesis, and the ECO on a copy
# of A0's routed database, with results laid out as the flow's own
B0_DIR := build/b0
B0_RTL_DIR := $(B0_DIR)/rtl
B0_SYNTH_DIR := $(B0_DIR)/synth
B0_FLOW_DIR := $(B0_DIR)/flow
B0_RESULTS := $(B0_FLOW_DIR)/results/asap7/$(DESIGN)/base
B0_STAMPS := $(B0_DIR)/stamps
B0_PATCH := $(B0_DIR)/patch/patch.tcl
B0_RTL_FILES := $(patsubst rtl/%,$(B0_RTL_DIR)/%,$(RTL_FILES))
B0_LIBERTY := $(foreach vt,LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib

include tools/eco.mk

.PHONY: b0_rtl b0_synth b0_patch b0 b0_report b0_budget b0_scan_sim b0_equivalence
b0_rtl: $(B0_STAMPS)/rtl.done
b0_synth: $(B0_SYNTH_DIR)/$(DESIGN).v
b0_patch: $(B0_PATCH)
b0: $(B0_STAMPS)/final.done

# patched copies of the RTL, the model and the testbench, the RTL linted
B0_SOURCES := $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/cells/*.sv) eco/b0_rtl.patch eco/b0_model.patch eco/b0_tb.patch

$(B0_STAMPS)/rtl.sum: FORCE
	$(call fingerprint,$(B0_SOURCES),$(RTL_FILES))

$(B0_STAMPS)/rtl.done: $(B0_STAMPS)/rtl.sum
	rm -rf $(B0_RTL_DIR) $(B0_DIR)/model $(B0_DIR)/tb
	mkdir -p $(B0_RTL_DIR)
	cp -r rtl/. $(B0_RTL_DIR)/
	cp -r model tb $(B0_DIR)/
	patch -p1 -s -d $(B0_DIR) < eco/b0_rtl.patch
	patch -p1 -s -d $(B0_DIR) < eco/b0_model.patch
	patch -p1 -s -d $(B0_DIR) < eco/b0_tb.patch
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(DESIGN) $(SIM_MODELS) $(B0_RTL_FILES)
	touch $@

$(B0_STAMPS)/synth.sum: $(B0_STAMPS)/rtl.done FORCE
	$(call fingerprint,$(B0_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk,INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) $(SYNTH_VERSION))

$(B0_SYNTH_DIR)/$(DESIGN).v: $(B0_STAMPS)/synth.sum
	$(run_b0_synthesis)

# The patch: what the routed A0 netlist must gain to compute what B0's
# synthesis computes. The spare flops take the walk sample and the bit, and
# new flops are x2, since the aliased result drives the views. The valid bit
# of each BTB macro is joined in one cell, and the sinks behind the walk's
# aliased detect are switched by it, since simulation sees that term too
# rarely to tell. The registers that an aliased search read changes in its
# evaluation cycle are read through their views.
B0_PATCH_OPTIONS := \
  --flop-master SDFHx2_ASAP7_75t_L \
  --spare-flop spare_decision_flop=u_walk.walk_sample \
  --spare-flop spare_configuration_flop=u_cfg.alias_check \
  --join 'u_btb.u_bank?_way?.u_macro:rd_out[63]:rd_out[62],rd_out[61]:alias_step:OA31x2_ASAP7_75t_SL' \
  --rebuild-from u_walk.step_aliased \
  --view u_update.step=u_update.step_used \
  --view u_update.step_target=u_update.step_target_used \
  --view u_update.result_hit=u_update.result_hit_used \
  --view u_update.result_indirect=u_update.result_indirect_used

# B0 starts from A0's final results as they stand, by their dates, so that no
# B0 target lays out A0 again whatever THREADS it is given.
$(B0_PATCH): $(B0_SYNTH_DIR)/$(DESIGN).v $(ORFS_RESULTS)/6_final.v scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --before $(ORFS_RESULTS)/6_final.v --after $(B0_SYNTH_DIR)/$(DESIGN).v \
	  --liberty $(B0_LIBERTY) $(B0_PATCH_OPTIONS) --report $(@D)/patch.txt --tcl $@

# the ECO, then the flow's final report, extraction and GDS merge on B0
$(B0_STAMPS)/eco.done: $(B0_PATCH) $(ORFS_RESULTS)/6_final.odb flow/eco_b0.tcl flow/eco_b0_close.tcl
	$(run_b0_eco)
	touch $@

$(B0_STAMPS)/final.done: $(B0_STAMPS)/eco.done
	$(run_b0_final)
	touch $@

# routed timing of B0, as make final_report gives it for A0
b0_report: $(B0_STAMPS)/final.done
	$(run_b0_final_report)

# cells added and moved against A0, within the 300 of the ECO
b0_budget: $(B0_STAMPS)/final.done
	python3 scripts/eco_budget.py --before $(ORFS_RESULTS)/6_final.def --after $(B0_RESULTS)/6_final.def --lef $(CHECK_LEFS) \
	  --limit 300 --list $(B0_DIR)/budget.txt

# scan shift of the routed B0 netlist through all eight chains
b0_scan_sim: $(B0_STAMPS)/final.done
	$(MAKE) --no-print-directory scan_sim SCAN_SIM_DEF=$(B0_RESULTS)/6_final.def \
	  SCAN_SIM_NETLIST=$(B0_RESULTS)/6_final.v SCAN_SIM_DIR=$(B0_DIR)/scan_sim

# four-state check after each reset on the patched RTL, whose bench sets
# CTRL.alias_check
.PHONY: b0_sim_x b0_cell_count
b0_sim_x: $(B0_STAMPS)/rtl.done
	$(MAKE) --no-print-directory sim-x SIM_DESIGN="$(SIM_MODELS) $(B0_RTL_FILES)" \
	  SIM_X_BENCH=$(B0_DIR)/tb/asterion_bpu_x_tb.sv SIM_DIR=$(B0_DIR)/sim_x

# B0's synthesized count against the plan, and the in-flight depth of its layout
b0_cell_count: $(B0_STAMPS)/final.done
	python3 scripts/cell_count.py --def $(B0_RESULTS)/6_final.def --lef $(CHECK_LEFS) --inflight $(INFLIGHT_ENTRIES) \
	  --counts $(B0_SYNTH_DIR)/counts.txt --spec doc/spec.rst

# the routed B0 netlist against the patched RTL, with scan_en held low
b0_equivalence: $(B0_STAMPS)/final.done
	$(run_b0_equivalence)

# the routed B0 netlist with CTRL.alias_check clear against the routed A0
.PHONY: b0_a0_equivalence b0_a0_equivalence_tied
b0_a0_equivalence: $(B0_STAMPS)/final.done
	$(run_b0_a0_equivalence)

# the same, in three decided parts: B0's added registers keep their reset
# values, the reset sets them, and B0 with them tied proves against A0
b0_a0_equivalence_tied: $(B0_STAMPS)/final.done
	$(run_b0_a0_equivalence_tied)

# the project's checks and the hand-off views on the routed B0, by the A0
# targets pointed at B0's folder; -o keeps make from laying B0 out as A0
B0_AS_FLOW := FLOW_DIR=$(B0_FLOW_DIR) -o $(B0_FLOW_DIR)/stamps/final.done

.PHONY: b0_floorplan_check b0_slvt_share b0_clock_report b0_handoff
b0_floorplan_check: $(B0_STAMPS)/final.done
	python3 scripts/check_floorplan.py --def $(B0_RESULTS)/6_final.def --routed --settings flow/config.mk --lef $(CHECK_LEFS) \
	  --start $(ORFS_RESULTS)/6_final.def --pins-from $(ORFS_RESULTS)/6_final.def

b0_slvt_share: $(B0_STAMPS)/final.done
	python3 scripts/slvt_share.py --def $(B0_RESULTS)/6_final.def --lef $(CHECK_LEFS)

b0_clock_report: $(B0_STAMPS)/final.done
	$(MAKE) --no-print-directory clock_report $(B0_AS_FLOW)

b0_handoff: $(B0_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff $(B0_AS_FLOW) HANDOFF_DIR=build/handoff_b0

.PHONY: b0_liberty_corners
b0_liberty_corners:
	$(MAKE) --no-print-directory liberty_corners HANDOFF_DIR=build/handoff_b0

# revision B1: a metal-only change of the routed B0. The RTL, model and
# testbench patches of eco/ follow B0's on a copy in build/b1, and the change
# is made by rewiring spare gates on a copy of B0's routed database.
B1_DIR := build/b1
B1_RTL_DIR := $(B1_DIR)/rtl
B1_SYNTH_DIR := $(B1_DIR)/synth
B1_FLOW_DIR := $(B1_DIR)/flow
B1_RESULTS := $(B1_FLOW_DIR)/results/asap7/$(DESIGN)/base
B1_STAMPS := $(B1_DIR)/stamps
B1_RTL_FILES := $(patsubst rtl/%,$(B1_RTL_DIR)/%,$(RTL_FILES))
B1_PATCHES := eco/b1_rtl.patch eco/b1_model.patch eco/b1_tb.patch
B1_SOURCES := $(B0_SOURCES) $(B1_PATCHES)

.PHONY: b1_rtl b1_synth b1
b1_rtl: $(B1_STAMPS)/rtl.done
b1_synth: $(B1_SYNTH_DIR)/$(DESIGN).v
b1: $(B1_STAMPS)/final.done

# patched copies of the RTL, the model and the testbench, B0's patches first
$(B1_STAMPS)/rtl.sum: FORCE
	$(call fingerprint,$(B1_SOURCES),$(RTL_FILES))

$(B1_STAMPS)/rtl.done: $(B1_STAMPS)/rtl.sum
	rm -rf $(B1_RTL_DIR) $(B1_DIR)/model $(B1_DIR)/tb
	mkdir -p $(B1_RTL_DIR)
	cp -r rtl/. $(B1_RTL_DIR)/
	cp -r model tb $(B1_DIR)/
	for b1_patch in eco/b0_rtl.patch eco/b0_model.patch eco/b0_tb.patch $(B1_PATCHES); do \
	  patch -p1 -s -d $(B1_DIR) < $$b1_patch || exit 1; \
	done
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(DESIGN) $(SIM_MODELS) $(B1_RTL_FILES)
	touch $@

# B1's RTL synthesized as A0's and B0's are, for the equivalence of the
# routed B1 and as the sign-off's synthesized netlist
$(B1_STAMPS)/synth.sum: $(B1_STAMPS)/rtl.done FORCE
	$(call fingerprint,$(B1_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk,INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) $(SYNTH_VERSION))

$(B1_SYNTH_DIR)/$(DESIGN).v: $(B1_STAMPS)/synth.sum
	$(run_b1_synthesis)

# The ECO: spares chosen by query and rewired on a copy of B0's routed
# database, the added branches routed on M1 to M4 with every other net held,
# and the routes spliced into B1's DEF; then the flow's final report,
# extraction and GDS merge on B1's folder
B1_ECO_SCRIPTS := flow/eco_b1.tcl flow/eco_b1_route.tcl flow/eco_b1_load.tcl scripts/eco_wiring.py

$(B1_STAMPS)/eco.sum: FORCE
	$(call fingerprint,$(B1_ECO_SCRIPTS) tools/eco_b1.mk,$(LAYOUT_VERSION))

$(B1_STAMPS)/eco.done: $(B1_STAMPS)/eco.sum $(B0_STAMPS)/final.done
	$(run_b1_eco)
	touch $@

$(B1_STAMPS)/final.done: $(B1_STAMPS)/eco.done
	$(run_b1_final)
	touch $@

# setup at SS and hold at FF through the spares that B1 took
.PHONY: b1_paths
b1_paths: $(B1_STAMPS)/final.done
	$(run_b1_paths)

# the wiring steps of the change on bad inputs, which they must refuse
.PHONY: b1_eco_bad
b1_eco_bad: $(B1_STAMPS)/eco.done
	$(run_b1_eco_bad)

# picture of B1's change: the nets it touches alone, over the configuration
# group at the west end of the core, drawn by OpenROAD
B1_CHANGE_AREA := 2.6 74.6 6.8 79.4

.PHONY: b1_change_image
b1_change_image: $(B1_STAMPS)/final.done
	python3 scripts/eco_wiring.py only --def $(B1_RESULTS)/6_final.def --out $(B1_DIR)/change_nets.def \
	  --nets $$(awk '{print $$2}' $(B1_RESULTS)/b1_changes.txt | sort -u)
	LAYOUT_DEF=$(B1_DIR)/change_nets.def LAYOUT_IMAGE=$(B1_DIR)/change.png CHANGE_AREA='$(B1_CHANGE_AREA)' \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/change_image.tcl
	convert $(B1_DIR)/change.png -colors 16 PNG8:runs/layout_b1_change.png

# The sign-off's DRC runs the deck on a random fifth of the die's windows,
# which may leave out the change. The flow's deck is run here on the window
# around it, in B0 and in B1, and B1 must add no marker.
B1_DRC_WINDOW := 0 70 12 84
PYTHON_EXE ?= python3

.PHONY: b1_drc_window b1_drc_window_bad
b1_drc_window: $(B1_STAMPS)/final.done
	$(PYTHON_EXE) scripts/drc_window.py --start $(B0_RESULTS)/6_final.gds --changed $(B1_RESULTS)/6_final.gds \
	  --box $(B1_DRC_WINDOW) --deck $(ASAP7)/drc/asap7.lydrc --out $(B1_DIR)/drc_window

b1_drc_window_bad: $(B1_STAMPS)/final.done
	@rm -rf $(B1_DIR)/drc_window_bad && mkdir -p $(B1_DIR)/drc_window_bad
	$(PYTHON_EXE) tests/cases/b1_gds_fault.py $(B1_RESULTS)/6_final.gds $(B1_DIR)/drc_window_bad/sliver.gds
	@! $(PYTHON_EXE) scripts/drc_window.py --start $(B0_RESULTS)/6_final.gds --changed $(B1_DIR)/drc_window_bad/sliver.gds \
	  --box $(B1_DRC_WINDOW) --deck $(ASAP7)/drc/asap7.lydrc --out $(B1_DIR)/drc_window_bad > $(B1_DIR)/drc_window_bad/check.txt \
	  || { cat $(B1_DIR)/drc_window_bad/check.txt; echo "the window check passed a sliver of M2"; exit 1; }
	@grep -E "^new |^FAIL drc_window" $(B1_DIR)/drc_window_bad/check.txt
	@echo "PASS b1_drc_window_bad: the check failed on a sliver of M2"

# four-state check after each reset on B1's patched RTL
.PHONY: b1_sim_x
b1_sim_x: $(B1_STAMPS)/rtl.done
	$(MAKE) --no-print-directory sim-x SIM_DESIGN="$(SIM_MODELS) $(B1_RTL_FILES)" \
	  SIM_X_BENCH=$(B1_DIR)/tb/asterion_bpu_x_tb.sv SIM_DIR=$(B1_DIR)/sim_x

include tools/eco_b1.mk

.PHONY: b1_report b1_equivalence b1_scan_sim b1_floorplan_check b1_cell_count b1_slvt_share b1_clock_report

# routed timing of B1, as make final_report gives it for A0
b1_report: $(B1_STAMPS)/final.done
	$(run_b1_final_report)

# the routed B1 netlist against B1's RTL, with scan_en held low
b1_equivalence: $(B1_STAMPS)/final.done $(B1_SYNTH_DIR)/$(DESIGN).v
	$(run_b1_equivalence)

# Scan shift of the routed B1 netlist through all eight chains. The target
# of A0 waits on A0's layout, which -o keeps from being laid out again at
# another THREADS.
b1_scan_sim: $(B1_STAMPS)/final.done
	$(MAKE) --no-print-directory scan_sim -o $(STAMP_DIR)/final.done SCAN_SIM_DEF=$(B1_RESULTS)/6_final.def \
	  SCAN_SIM_NETLIST=$(B1_RESULTS)/6_final.v SCAN_SIM_DIR=$(B1_DIR)/scan_sim

# macros, pins and pin order held to the routed B0
b1_floorplan_check: $(B1_STAMPS)/final.done
	python3 scripts/check_floorplan.py --def $(B1_RESULTS)/6_final.def --routed --settings flow/config.mk --lef $(CHECK_LEFS) \
	  --start $(B0_RESULTS)/6_final.def --pins-from $(B0_RESULTS)/6_final.def

# B1's cells are B0's, so B0's synthesized count stands against the plan
b1_cell_count: $(B1_STAMPS)/final.done
	python3 scripts/cell_count.py --def $(B1_RESULTS)/6_final.def --lef $(CHECK_LEFS) --inflight $(INFLIGHT_ENTRIES) \
	  --counts $(B0_SYNTH_DIR)/counts.txt --spec doc/spec.rst

b1_slvt_share: $(B1_STAMPS)/final.done
	python3 scripts/slvt_share.py --def $(B1_RESULTS)/6_final.def --lef $(CHECK_LEFS)

# the project's checks and the hand-off views on the routed B1, by the A0
# targets pointed at B1's folder
B1_AS_FLOW := FLOW_DIR=$(B1_FLOW_DIR) -o $(B1_FLOW_DIR)/stamps/final.done
B1_HANDOFF_DIR := build/handoff_b1

b1_clock_report: $(B1_STAMPS)/final.done
	$(MAKE) --no-print-directory clock_report $(B1_AS_FLOW)

.PHONY: b1_handoff b1_liberty_corners b1_lef_match b1_lef_match_bad
b1_handoff: $(B1_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff $(B1_AS_FLOW) HANDOFF_DIR=$(B1_HANDOFF_DIR)

b1_liberty_corners:
	$(MAKE) --no-print-directory liberty_corners HANDOFF_DIR=$(B1_HANDOFF_DIR)

# B1 keeps B0's die, pins and layers, so its LEF abstract must equal B0's
# byte for byte. The check must fail on a copy of B1's with one pin moved
# by a track.
B1_LEF := $(B1_HANDOFF_DIR)/$(DESIGN).lef
B1_LEF_REFERENCE := build/handoff_b0/$(DESIGN).lef

b1_lef_match:
	@cmp $(B1_LEF) $(B1_LEF_REFERENCE); code=$$?; \
	if [ $$code = 0 ]; then \
	  echo "PASS lef_match: $(B1_LEF) equals $(B1_LEF_REFERENCE)"; \
	elif [ $$code = 1 ]; then \
	  echo "FAIL lef_match: $(B1_LEF) differs from $(B1_LEF_REFERENCE)"; exit 1; \
	else \
	  echo "FAIL lef_match: $(B1_LEF) and $(B1_LEF_REFERENCE) could not be compared"; exit 1; \
	fi

b1_lef_match_bad:
	@rm -rf $(B1_DIR)/lef_match_bad && mkdir -p $(B1_DIR)/lef_match_bad
	python3 tests/cases/move_lef_pin.py $(B1_LEF) $(B1_DIR)/lef_match_bad/$(DESIGN).lef
	@$(MAKE) --no-print-directory b1_lef_match B1_LEF=$(B1_DIR)/lef_match_bad/$(DESIGN).lef > $(B1_DIR)/lef_match_bad/check.txt 2>&1; \
	  code=$$?; cat $(B1_DIR)/lef_match_bad/check.txt; \
	  test $$code != 0 && grep -q '^FAIL lef_match: .* differs from ' $(B1_DIR)/lef_match_bad/check.txt \
	  || { echo "the check did not fail on a LEF with a moved pin"; exit 1; }
	@echo "PASS b1_lef_match_bad: the check failed on a LEF with a moved pin"

# the 1,000 MHz speed grade: B0's function built from its RTL, the patch of
# eco/ applied to a copy, and laid out anew into A0's outline and pins by the
# same flow with its own constraints and settings, in build/1ghz
GRADE_DIR := build/1ghz
GRADE_RTL_DIR := $(GRADE_DIR)/rtl
GRADE_STAMPS := $(GRADE_DIR)/stamps
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_RTL_DIR)/%,$(RTL_FILES))
GRADE_RESULTS := $(GRADE_DIR)/flow/results/asap7/$(DESIGN)/base
GRADE_AS_FLOW := SYNTH_DIR=$(GRADE_DIR)/synth FLOW_DIR=$(GRADE_DIR)/flow RTL_FILES='$(GRADE_RTL_FILES)' \
  FLOW_CONFIG=flow/config_1ghz.mk FUNC_SDC=constraints/func_1ghz.sdc SYNTH_EFFORT=high HANDOFF_DIR=build/handoff_1ghz \
  EQUIVALENCE_DIR=$(GRADE_DIR)/equivalence SCAN_SIM_DIR=$(GRADE_DIR)/scan_sim \
  CELL_PLAN_ROW='standard cells, 1,000 MHz grade' \
  PLACED_CHECK_OPTIONS='--pins-from $(ORFS_RESULTS)/3_place.def' \
  ROUTED_CHECK_OPTIONS='--bound 53.0 --pins-from $(ORFS_RESULTS)/6_final.def --start $(ORFS_RESULTS)/6_final.def' \
  LAYOUT_PICTURE=runs/layout_1ghz.png

# patched copies of the RTL, the model and the testbench, as for B0
$(GRADE_STAMPS)/rtl.sum: FORCE
	$(call fingerprint,$(B0_SOURCES),$(RTL_FILES))

$(GRADE_STAMPS)/rtl.done: $(GRADE_STAMPS)/rtl.sum
	rm -rf $(GRADE_RTL_DIR) $(GRADE_DIR)/model $(GRADE_DIR)/tb
	mkdir -p $(GRADE_RTL_DIR)
	cp -r rtl/. $(GRADE_RTL_DIR)/
	cp -r model tb $(GRADE_DIR)/
	patch -p1 -s -d $(GRADE_DIR) < eco/b0_rtl.patch
	patch -p1 -s -d $(GRADE_DIR) < eco/b0_model.patch
	patch -p1 -s -d $(GRADE_DIR) < eco/b0_tb.patch
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(DESIGN) $(SIM_MODELS) $(GRADE_RTL_FILES)
	touch $@

# A0's signal pins as pin placement commands, which the grade's floorplan
# takes so that it keeps A0's pins and their order
.PHONY: pin_positions
pin_positions: $(STAMP_DIR)/final.done
	python3 scripts/pin_positions.py --def $(ORFS_RESULTS)/6_final.def --name "A0's routed layout (release 1.0)" \
	  --out flow/pins_a0.tcl

# Any target of A0's flow and checks, run on the speed grade: make 1ghz_final,
# make 1ghz_final_report, make 1ghz_handoff and so on.
.PHONY: 1ghz_rtl
1ghz_rtl: $(GRADE_STAMPS)/rtl.done

1ghz_%: $(GRADE_STAMPS)/rtl.done FORCE
	$(MAKE) --no-print-directory $(EXTRA_MAKE_OPTIONS) $* $(GRADE_AS_FLOW)

# four-state check after each reset on the grade's RTL, whose bench sets
# CTRL.alias_check, at the grade's period
.PHONY: 1ghz_sim_x
1ghz_sim_x: $(GRADE_STAMPS)/rtl.done
	$(MAKE) --no-print-directory sim-x SIM_DESIGN="$(SIM_MODELS) $(GRADE_RTL_FILES)" \
	  SIM_X_BENCH=$(GRADE_DIR)/tb/asterion_bpu_x_tb.sv SIM_DIR=$(GRADE_DIR)/sim_x SIM_PERIOD_NS=1

# the 1,067 MHz speed grade: B0's function from its RTL, as for the 1,000 MHz
# grade, with its own constraints and settings, in build/1067. Patches of its
# own, if any, follow B0's on the copy.
GRADE_1067_DIR := build/1067
GRADE_1067_RTL_DIR := $(GRADE_1067_DIR)/rtl
GRADE_1067_STAMPS := $(GRADE_1067_DIR)/stamps
GRADE_1067_RTL_FILES := $(patsubst rtl/%,$(GRADE_1067_RTL_DIR)/%,$(RTL_FILES))
GRADE_1067_RESULTS := $(GRADE_1067_DIR)/flow/results/asap7/$(DESIGN)/base
GRADE_1067_PATCHES := $(sort $(wildcard eco/1067_*.patch))
GRADE_1067_AS_FLOW := SYNTH_DIR=$(GRADE_1067_DIR)/synth FLOW_DIR=$(GRADE_1067_DIR)/flow RTL_FILES='$(GRADE_1067_RTL_FILES)' \
  FLOW_CONFIG=flow/config_1067.mk FLOW_SETTINGS='flow/config.mk flow/config_1ghz.mk flow/config_1067.mk' \
  FUNC_SDC=constraints/func_1067.sdc SYNTH_EFFORT=high HANDOFF_DIR=build/handoff_1067 \
  EQUIVALENCE_DIR=$(GRADE_1067_DIR)/equivalence SCAN_SIM_DIR=$(GRADE_1067_DIR)/scan_sim \
  CELL_PLAN_ROW='standard cells, 1,067 MHz grade' \
  PLACED_CHECK_OPTIONS='--pins-from $(ORFS_RESULTS)/3_place.def' \
  ROUTED_CHECK_OPTIONS='--bound 53.0 --pins-from $(ORFS_RESULTS)/6_final.def --start $(ORFS_RESULTS)/6_final.def' \
  LAYOUT_PICTURE=runs/layout_1067.png

$(GRADE_1067_STAMPS)/rtl.sum: FORCE
	$(call fingerprint,$(B0_SOURCES) $(GRADE_1067_PATCHES),$(RTL_FILES) $(GRADE_1067_PATCHES))

$(GRADE_1067_STAMPS)/rtl.done: $(GRADE_1067_STAMPS)/rtl.sum
	rm -rf $(GRADE_1067_RTL_DIR) $(GRADE_1067_DIR)/model $(GRADE_1067_DIR)/tb
	mkdir -p $(GRADE_1067_RTL_DIR)
	cp -r rtl/. $(GRADE_1067_RTL_DIR)/
	cp -r model tb $(GRADE_1067_DIR)/
	patch -p1 -s -d $(GRADE_1067_DIR) < eco/b0_rtl.patch
	patch -p1 -s -d $(GRADE_1067_DIR) < eco/b0_model.patch
	patch -p1 -s -d $(GRADE_1067_DIR) < eco/b0_tb.patch
	for grade_patch in $(GRADE_1067_PATCHES); do patch -p1 -s -d $(GRADE_1067_DIR) < $$grade_patch || exit 1; done
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(DESIGN) $(SIM_MODELS) $(GRADE_1067_RTL_FILES)
	touch $@

# Any target of A0's flow and checks, run on the 1,067 MHz grade: make
# 1067_final, make 1067_final_report, make 1067_handoff and so on.
.PHONY: 1067_rtl
1067_rtl: $(GRADE_1067_STAMPS)/rtl.done

1067_%: $(GRADE_1067_STAMPS)/rtl.done FORCE
	$(MAKE) --no-print-directory $(EXTRA_MAKE_OPTIONS) $* $(GRADE_1067_AS_FLOW)

# four-state check after each reset on the grade's RTL at its period
.PHONY: 1067_sim_x
1067_sim_x: $(GRADE_1067_STAMPS)/rtl.done
	$(MAKE) --no-print-directory sim-x SIM_DESIGN="$(SIM_MODELS) $(GRADE_1067_RTL_FILES)" \
	  SIM_X_BENCH=$(GRADE_1067_DIR)/tb/asterion_bpu_x_tb.sv SIM_DIR=$(GRADE_1067_DIR)/sim_x SIM_PERIOD_NS=0.9375

# the derivative with a 4K-entry BTB: B1's function with sixteen BTB macros,
# its patches of eco/ applied after B1's to a copy in build/4k, and laid out
# anew in its own outline with the 900 MHz part's constraints and settings
DERIVATIVE_DIR := build/4k
DERIVATIVE_RTL_DIR := $(DERIVATIVE_DIR)/rtl
DERIVATIVE_STAMPS := $(DERIVATIVE_DIR)/stamps
DERIVATIVE_RTL_FILES := $(patsubst rtl/%,$(DERIVATIVE_RTL_DIR)/%,$(RTL_FILES))
DERIVATIVE_RESULTS := $(DERIVATIVE_DIR)/flow/results/asap7/$(DESIGN)/base
DERIVATIVE_PATCHES := $(sort $(wildcard eco/4k_*.patch))
DERIVATIVE_SOURCES := $(B1_SOURCES) $(DERIVATIVE_PATCHES)
DERIVATIVE_FLOORPLAN_SCRIPTS := flow/floorplan_4k.tcl flow/macros_4k.tcl flow/pins_4k.tcl flow/pdn_4k.tcl
DERIVATIVE_AS_FLOW := SYNTH_DIR=$(DERIVATIVE_DIR)/synth FLOW_DIR=$(DERIVATIVE_DIR)/flow RTL_FILES='$(DERIVATIVE_RTL_FILES)' \
  FLOW_CONFIG=flow/config_4k.mk FLOORPLAN_SCRIPTS='$(DERIVATIVE_FLOORPLAN_SCRIPTS)' HANDOFF_DIR=build/handoff_4k \
  EQUIVALENCE_DIR=$(DERIVATIVE_DIR)/equivalence SCAN_SIM_DIR=$(DERIVATIVE_DIR)/scan_sim UNITS_DIR=$(DERIVATIVE_DIR)/units \
  CELL_PLAN_ROW='standard cells, 4K-entry derivative' \
  PLACED_CHECK_OPTIONS='--layout 4k' ROUTED_CHECK_OPTIONS='--layout 4k' \
  LAYOUT_PICTURE=runs/layout_4k.png PLACE_PICTURE=runs/derivative_4k_place.png CONGESTION_PICTURE=runs/derivative_4k_congestion.png

.PHONY: 4k_rtl 4k
4k_rtl: $(DERIVATIVE_STAMPS)/rtl.done

# patched copies of the RTL, the model and the testbench, B0's and B1's
# patches first
$(DERIVATIVE_STAMPS)/rtl.sum: FORCE
	$(call fingerprint,$(DERIVATIVE_SOURCES),$(RTL_FILES) $(DERIVATIVE_PATCHES))

$(DERIVATIVE_STAMPS)/rtl.done: $(DERIVATIVE_STAMPS)/rtl.sum
	rm -rf $(DERIVATIVE_RTL_DIR) $(DERIVATIVE_DIR)/model $(DERIVATIVE_DIR)/tb
	mkdir -p $(DERIVATIVE_RTL_DIR)
	cp -r rtl/. $(DERIVATIVE_RTL_DIR)/
	cp -r model tb $(DERIVATIVE_DIR)/
	for derivative_patch in eco/b0_rtl.patch eco/b0_model.patch eco/b0_tb.patch $(B1_PATCHES) $(DERIVATIVE_PATCHES); do \
	  patch -p1 -s -d $(DERIVATIVE_DIR) < $$derivative_patch || exit 1; \
	done
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(DESIGN) $(SIM_MODELS) $(DERIVATIVE_RTL_FILES)
	touch $@

# the derivative to GDS
4k: $(DERIVATIVE_STAMPS)/rtl.done
	$(MAKE) --no-print-directory final $(DERIVATIVE_AS_FLOW)

# Any target of A0's flow and checks, run on the derivative: make 4k_synth,
# make 4k_place, make 4k_final_report, make 4k_handoff and so on.
4k_%: $(DERIVATIVE_STAMPS)/rtl.done FORCE
	$(MAKE) --no-print-directory $(EXTRA_MAKE_OPTIONS) $* $(DERIVATIVE_AS_FLOW)

# four-state check after each reset on the derivative's RTL
.PHONY: 4k_sim_x
4k_sim_x: $(DERIVATIVE_STAMPS)/rtl.done
	$(MAKE) --no-print-directory sim-x SIM_DESIGN="$(SIM_MODELS) $(DERIVATIVE_RTL_FILES)" \
	  SIM_X_BENCH=$(DERIVATIVE_DIR)/tb/asterion_bpu_x_tb.sv SIM_DIR=$(DERIVATIVE_DIR)/sim_x

FORCE:
