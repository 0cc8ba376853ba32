# Lucuma-SCH: slice flow stages and the CI flow gate (OpenROAD-flow-scripts, ASAP7)

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# PLACE_UNTIL=global stops the slice after global placement (CI)
PLACE_UNTIL ?= detail
ifeq ($(filter global detail,$(PLACE_UNTIL)),)
  $(error PLACE_UNTIL is global or detail)
endif

.DEFAULT_GOAL := slice-place
.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final \
        slice-clocks-cts slice-clocks-final slice-rc-correlation slice-route-image slice-outline slice-timing slice-image ci-flow \
        slice-gate check-floorplan check-floorplan-broken ci ci-bench ci-top-synth ci-early

# slice

SLICE_RTL ?= $(CURDIR)/rtl
SLICE_FLOW := $(CURDIR)/flow/sch_slice
SLICE_CONFIG := $(SLICE_FLOW)/config.mk
SLICE_SDC := $(CURDIR)/constraints/sch_slice.sdc
SLICE_WORK ?= $(CURDIR)/build/sch_slice
SLICE_STAMPS = $(SLICE_WORK)/stamps
include $(SLICE_FLOW)/rtl.mk

# The platform sets DONT_USE_CELLS with '=', which overrides a design setting, so the list
# goes on make's command line. DFFHQx4 has no scan twin; RVT cells are loaded only for the
# instantiated clock gates and the port driver model.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS_SLICE = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) NUM_CORES=$(NUM_CORES) SLICE_RTL=$(SLICE_RTL) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Each stage is redone when the content of its inputs changes, whatever the file dates: its
# stamp is named by a hash of its input files, of the settings given here and of the
# previous stage's hash.
content_hash = $(firstword $(shell (echo '$(2)'; for file in $(1); do echo "$$file"; \
  cat "$$file" 2>/dev/null || echo missing; done) | sha256sum))

# The wire estimates serve every stage from synthesis on.
SLICE_COMMON = $(SLICE_CONFIG) $(SLICE_FLOW)/rtl.mk $(SLICE_FLOW)/parasitics.tcl
SYNTH_HASH := $(call content_hash,$(SLICE_COMMON) $(SLICE_RTL_FILES) $(SLICE_SDC),$(DONT_USE_CELLS) $(FLOW_HOME))
FLOORPLAN_HASH := $(call content_hash,$(SLICE_COMMON) $(SLICE_FLOW)/macro_place.tcl $(SLICE_FLOW)/pins.tcl \
  $(SLICE_FLOW)/scan_replace.tcl $(CURDIR)/flow/common/scan.tcl $(SLICE_FLOW)/eco_reserve.tcl \
  $(SLICE_FLOW)/spare_cells.tcl $(SLICE_FLOW)/pdn.tcl,$(SYNTH_HASH))
PLACE_HASH := $(call content_hash,$(SLICE_COMMON) $(SLICE_FLOW)/pin_exclusions.tcl \
  $(SLICE_FLOW)/post_global_place.tcl $(SLICE_FLOW)/spares.tcl $(SLICE_FLOW)/spare_cells.tcl \
  $(CURDIR)/flow/common/spares.tcl $(CURDIR)/flow/common/scan_enable.tcl \
  $(CURDIR)/flow/common/connect_supplies.tcl,$(FLOORPLAN_HASH) $(PLACE_UNTIL))

CTS_HASH := $(call content_hash,$(SLICE_FLOW)/cts.mk $(SLICE_FLOW)/pre_cts.tcl \
  $(SLICE_FLOW)/post_cts.tcl $(SLICE_FLOW)/sweep_margin.tcl $(CURDIR)/flow/common/macro_clock.tcl $(CURDIR)/flow/common/slack.tcl \
  $(CURDIR)/flow/common/connect_supplies.tcl,$(PLACE_HASH))
GRT_HASH := $(call content_hash,$(SLICE_FLOW)/route.mk $(SLICE_FLOW)/pre_global_route.tcl \
  $(SLICE_FLOW)/post_global_route.tcl,$(CTS_HASH))
ROUTE_HASH := $(call content_hash,$(SLICE_FLOW)/route.mk,$(GRT_HASH))
# The final stage ends with a setup ECO on the routed slice, threshold-voltage swaps that keep
# this margin in ps.
ECO_SETUP_MARGIN = 20
FINAL_HASH := $(call content_hash,$(SLICE_FLOW)/final.mk $(SLICE_FLOW)/final_report.tcl $(SLICE_FLOW)/reserve_fill.tcl \
  $(SLICE_FLOW)/eco_setup.tcl $(SLICE_FLOW)/sweep_margin.tcl,$(ROUTE_HASH) $(ECO_SETUP_MARGIN))

SYNTH_STAMP = $(SLICE_STAMPS)/synth-$(SYNTH_HASH)
FLOORPLAN_STAMP = $(SLICE_STAMPS)/floorplan-$(FLOORPLAN_HASH)
PLACE_STAMP = $(SLICE_STAMPS)/place-$(PLACE_HASH)
CTS_STAMP = $(SLICE_STAMPS)/cts-$(CTS_HASH)
GRT_STAMP = $(SLICE_STAMPS)/grt-$(GRT_HASH)
ROUTE_STAMP = $(SLICE_STAMPS)/route-$(ROUTE_HASH)
FINAL_STAMP = $(SLICE_STAMPS)/final-$(FINAL_HASH)

slice-synth: $(SYNTH_STAMP)
slice-floorplan: $(FLOORPLAN_STAMP)
slice-place: $(PLACE_STAMP)
slice-cts: $(CTS_STAMP)
slice-grt: $(GRT_STAMP)
slice-route: $(ROUTE_STAMP)
slice-final: $(FINAL_STAMP)

$(SYNTH_STAMP):
	rm -f $(SLICE_STAMPS)/synth-*
	$(ORFS_SLICE) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl RUN_LOG_NAME_STEM=1_3_cell_report \
	  REPORT_ODB=1_synth.odb
	mkdir -p $(SLICE_STAMPS) && touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(SLICE_STAMPS)/floorplan-*
	$(ORFS_SLICE) do-floorplan
	mkdir -p $(SLICE_STAMPS) && touch $@

PLACE_STEPS_global = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
PLACE_STEPS_detail = do-place
GATE_ODB = $(if $(filter global,$(PLACE_UNTIL)),3_3_place_gp.odb,3_place.odb)

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(SLICE_STAMPS)/place-*
	$(ORFS_SLICE) $(PLACE_STEPS_$(PLACE_UNTIL))
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl RUN_LOG_NAME_STEM=3_6_cell_report \
	  REPORT_ODB=$(GATE_ODB)
	mkdir -p $(SLICE_STAMPS) && touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(SLICE_STAMPS)/cts-*
	$(ORFS_SLICE) do-cts
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl RUN_LOG_NAME_STEM=4_2_cell_report \
	  REPORT_ODB=4_cts.odb
	mkdir -p $(SLICE_STAMPS) && touch $@

$(GRT_STAMP): | $(CTS_STAMP)
	rm -f $(SLICE_STAMPS)/grt-*
	$(ORFS_SLICE) do-5_1_grt
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl RUN_LOG_NAME_STEM=5_1_cell_report \
	  REPORT_ODB=5_1_grt.odb
	mkdir -p $(SLICE_STAMPS) && touch $@

$(ROUTE_STAMP): | $(GRT_STAMP)
	rm -f $(SLICE_STAMPS)/route-*
	$(ORFS_SLICE) do-5_2_route
	mkdir -p $(SLICE_STAMPS) && touch $@

# fill cells, the fill under the spare-cell reserve with a check of the SRAM supplies, the final
# report with parasitics for each corner, and the GDS
$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -f $(SLICE_STAMPS)/final-*
	$(ORFS_SLICE) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS_SLICE) run RUN_SCRIPT=$(SLICE_FLOW)/reserve_fill.tcl RUN_LOG_NAME_STEM=6_1_reserve_fill
	$(ORFS_SLICE) do-6_report
	cp $(SLICE_WORK)/logs/asap7/sch_slice/base/6_report.log \
	  $(SLICE_WORK)/logs/asap7/sch_slice/base/6_report_before_eco.log
	$(ORFS_SLICE) run RUN_SCRIPT=$(SLICE_FLOW)/eco_setup.tcl RUN_LOG_NAME_STEM=6_3_eco_setup \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_INPUT=$(SLICE_RESULTS)/6_final.odb \
	  ECO_OUTPUT=$(SLICE_RESULTS)/6_1_fill.odb
	$(ORFS_SLICE) do-6_report
	$(ORFS_SLICE) do-gds
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl RUN_LOG_NAME_STEM=6_2_cell_report \
	  REPORT_ODB=6_final.odb
	mkdir -p $(SLICE_STAMPS) && touch $@

# Clock insertion delay and skew at each corner, one corner a session: after the tree, and
# on the routed slice with its parasitics
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/sch_slice/base
clock_report = $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(1)_clocks_$(2) \
  CORNERS= CORNER=$(3) CLOCK_ODB=$(SLICE_RESULTS)/$(1).odb CLOCK_SDC=$(SLICE_SDC) CLOCK_SPEF=$(4) SIGNOFF_MODE=func

slice-clocks-cts: $(CTS_STAMP)
	$(call clock_report,4_cts,slow,WC,)
	$(call clock_report,4_cts,fast,BC,)

slice-clocks-final: $(FINAL_STAMP)
	$(call clock_report,6_final,slow,WC,$(SLICE_RESULTS)/6_final.spef)
	$(call clock_report,6_final,fast,BC,$(SLICE_RESULTS)/6_final.spef)

slice-route-image: $(ROUTE_STAMP)
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/save_layout.tcl RUN_LOG_NAME_STEM=5_4_image \
	  IMAGE_ODB=5_2_route.odb IMAGE_ROUTING=1 IMAGE_FILE=$(CURDIR)/runs/sch_slice_route.png

# the credit-cap slice in metal only (variant eco_metal)
.PHONY: slice-eco-image
slice-eco-image:
	cat $(SLICE_ECO_FINAL_RESULTS)/7_1_changed_nets.txt $(SLICE_ECO_FINAL_RESULTS)/7_2_released_nets.txt \
	  > $(SLICE_WORK)/eco_image_nets.txt
	$(ORFS_SLICE) FLOW_VARIANT=eco_metal run RUN_SCRIPT=$(CURDIR)/flow/common/save_layout.tcl \
	  RUN_LOG_NAME_STEM=7_9_image IMAGE_ODB=6_final.odb IMAGE_ROUTING=1 IMAGE_FILE=$(CURDIR)/runs/sch_slice_eco_route.png \
	  IMAGE_ONLY_NETS=$(SLICE_WORK)/eco_image_nets.txt
	rm -f $(SLICE_WORK)/eco_image_nets.txt

# Placement wire estimates against extraction on the routed slice, signal and clock nets
RC_DIR = $(SLICE_WORK)/rc_correlation
slice-rc-correlation: $(FINAL_STAMP)
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/scripts/rc_correlation.tcl RUN_LOG_NAME_STEM=6_4_rc_correlation \
	  CORNERS= CORNER=WC RC_ODB=$(SLICE_RESULTS)/6_final.odb RC_SDC=$(SLICE_SDC) RC_DIR=$(RC_DIR)
	python3 $(CURDIR)/scripts/rc_correlation.py $(RC_DIR)/estimate.spef $(SLICE_RESULTS)/6_final.spef \
	  $(RC_DIR)/clock_nets.txt | tee $(RC_DIR)/correlation.txt

# Outline for the utilization target, from the synthesized netlist
slice-outline: $(SYNTH_STAMP)
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/sch_slice/outline.tcl RUN_LOG_NAME_STEM=1_4_outline

# Setup and hold at each corner with the committed SDC, the worst paths and port budgets
slice-timing: $(PLACE_STAMP)
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=3_8_timing \
	  REPORT_ODB=$(GATE_ODB) REPORT_SDC=$(SLICE_SDC) SIGNOFF_MODE=func

slice-image: $(PLACE_STAMP)
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/save_layout.tcl RUN_LOG_NAME_STEM=3_7_image \
	  IMAGE_ODB=3_place.odb IMAGE_FILE=$(CURDIR)/runs/sch_slice_place.png

# CI flow gate

slice-gate: $(PLACE_STAMP)
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/flow_gate.tcl RUN_LOG_NAME_STEM=gate_func \
	  GATE_ODB=$(GATE_ODB) GATE_SDC=$(SLICE_SDC) SIGNOFF_MODE=func
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/flow_gate.tcl RUN_LOG_NAME_STEM=gate_shift \
	  GATE_ODB=$(GATE_ODB) GATE_SDC=$(SLICE_SDC) SIGNOFF_MODE=shift

check-floorplan: $(PLACE_STAMP)
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(GATE_ODB)

# The check must fail on a deliberately broken layout and settings.
check-floorplan-broken: $(PLACE_STAMP)
	! $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_broken \
	  CHECK_ODB=$(GATE_ODB) CHECK_CASE=$(CURDIR)/tests/cases/check_floorplan_broken.tcl
	grep -q "^FAIL  macro orientation" $(SLICE_WORK)/logs/asap7/sch_slice/base/check_floorplan_broken.log
	grep -q "^FAIL  pin sides" $(SLICE_WORK)/logs/asap7/sch_slice/base/check_floorplan_broken.log
	grep -q "^FAIL  routing layers" $(SLICE_WORK)/logs/asap7/sch_slice/base/check_floorplan_broken.log

# The SRAM supply check of the final stage must stop on a grid that misses an SRAM. It reads the
# final database and writes nothing back.
.PHONY: reserve-fill-broken
reserve-fill-broken: $(FINAL_STAMP)
	mkdir -p $(SLICE_WORK)/broken
	! $(ORFS_SLICE) run RUN_SCRIPT=$(SLICE_FLOW)/reserve_fill.tcl RUN_LOG_NAME_STEM=reserve_fill_broken \
	  RESERVE_FILL_INPUT=$(SLICE_RESULTS)/6_final.odb RESERVE_FILL_OUTPUT=$(SLICE_WORK)/broken/reserve_fill.odb \
	  RESERVE_FILL_CASE=$(CURDIR)/tests/cases/reserve_fill_broken.tcl
	grep -q "SRAM grids that reach no M6 strap of their net: .* VDD" \
	  $(SLICE_WORK)/logs/asap7/sch_slice/base/reserve_fill_broken.log
	@echo "reserve-fill-broken: PASS (the broken case fails)"

# Metrics reports are left out to save about half a minute a stage; the gate reports timing.
ci-flow:
	$(MAKE) --no-print-directory slice-gate check-floorplan check-floorplan-broken PLACE_UNTIL=global \
	  SKIP_REPORT_METRICS=1

# CI: each level's bench, coverage and mutants, the bridge's unit bench, and the slice's flow gate
# followed by each level's constraints before routing. The branches run side by side, 14 cores in
# all, each in a folder of its own, and every branch runs to its end. CI then lists the steps that
# passed and fails if any did not.

CI_WORK ?= $(CURDIR)/build/ci
CI_BENCH_CHECKS = lock,design,bench,coverage,mutants
CI_BENCH_CORES ?= 5
CI_FLOW_CORES ?= 4
CI_CORES ?= 8
SIGNOFF = signoff run -j $(CI_CORES)
CI_STEPS = unit-bench unit-bench-broken reset-edge reset-edge-broken ci-bench-top ci-bench-slice ci-flow ci-early
ci_passed = mkdir -p $(CI_WORK)/passed && touch $(CI_WORK)/passed/$(1)

.PHONY: ci-unit ci-bench-top ci-bench-slice ci-gate

ci:
	rm -rf $(CI_WORK)/passed
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target ci-unit ci-bench ci-gate || status=$$?; \
	passed=""; missed=""; \
	for step in $(CI_STEPS); do \
	  if [ -e $(CI_WORK)/passed/$$step ]; then passed="$$passed $$step"; else missed="$$missed $$step"; fi; \
	done; \
	echo "ci passed:$${passed:- none}"; \
	if [ -n "$$missed" ]; then echo "ci failed or not run:$$missed"; exit 1; fi; \
	exit $$status

ci-unit:
	$(MAKE) --no-print-directory unit-bench UNIT_WORK=$(CI_WORK)/unit
	@$(call ci_passed,unit-bench)
	$(MAKE) --no-print-directory unit-bench-broken UNIT_WORK=$(CI_WORK)/unit
	@$(call ci_passed,unit-bench-broken)
	$(MAKE) --no-print-directory reset-edge UNIT_WORK=$(CI_WORK)/unit
	@$(call ci_passed,reset-edge)
	$(MAKE) --no-print-directory reset-edge-broken UNIT_WORK=$(CI_WORK)/unit
	@$(call ci_passed,reset-edge-broken)

ci-bench: ci-bench-top ci-bench-slice

ci-bench-top:
	signoff run -j $(CI_BENCH_CORES) signoff/lucuma_sch.toml --only $(CI_BENCH_CHECKS) --out $(CI_WORK)/top_bench
	@$(call ci_passed,$@)

ci-bench-slice:
	signoff run -j $(CI_BENCH_CORES) signoff/sch_slice.toml --only $(CI_BENCH_CHECKS) --out $(CI_WORK)/slice_bench
	@$(call ci_passed,$@)

# CI places the slice in a folder of its own, so that it never disturbs build/sch_slice. The
# stages hand the flow's make several goals at once, which must run in order, so this branch
# runs with -j 1 and the flow's tools take the threads.
ci-gate:
	$(MAKE) --no-print-directory -j 1 ci-flow SLICE_WORK=$(CI_WORK)/sch_slice NUM_CORES=$(CI_FLOW_CORES)
	@$(call ci_passed,ci-flow)
	$(MAKE) --no-print-directory -j 1 ci-early SLICE_WORK=$(CI_WORK)/sch_slice CI_CORES=$(CI_FLOW_CORES)
	@$(call ci_passed,ci-early)

# The top without the slice views: sch_slice is a black box with its RTL's ports, which is
# all that the early check of the top's constraints needs. The SRAM libraries stay in, because
# the hierarchy check still walks the slice's RTL down to its macros.
CI_TOP_WORK = $(CI_WORK)/lucuma_sch
CI_TOP_NETLIST = $(CI_TOP_WORK)/results/asap7/lucuma_sch/base/1_2_yosys.v
CI_TOP_LIBS = $$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib $$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

ci-top-synth:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lucuma_sch/config.mk \
	  WORK_HOME=$(CI_TOP_WORK) NUM_CORES=$(CI_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  SYNTH_BLACKBOXES=sch_slice ADDITIONAL_LEFS= ADDITIONAL_LIBS='$(CI_TOP_LIBS)' do-yosys-canonicalize do-yosys

# The slice is judged on the global placement that ci-flow leaves in SLICE_WORK.
ci-early: ci-top-synth
	$(SIGNOFF) signoff/sch_slice.toml \
	  --early $(SLICE_WORK)/results/asap7/sch_slice/base/3_3_place_gp.odb --out $(CI_WORK)/slice_early
	$(SIGNOFF) signoff/lucuma_sch.toml --early $(CI_TOP_NETLIST) --out $(CI_WORK)/top_early

-include flow/lucuma_sch/rules.mk

# own checks (scan flush, four-state reset, flat timing, IR drop, floorplan) and unit benches
-include scripts/checks.mk
-include tests/unit.mk

-include scripts/signoff.mk
-include eco/eco.mk
-include flow/sch_slice/eco.mk
-include flow/lucuma_sch/ecorev.mk
-include scripts/handoff.mk
