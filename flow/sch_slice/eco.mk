# Credit-cap revision of the routed slice in metal and via layers only (included by the root
# Makefile)

# The patched RTL is synthesized with the base's settings in a folder of its own, for the
# equivalence check. The change itself is the hand-mapped patch eco/sch_sweep_spares.v, wired
# onto the base's own spare cells in the routed base database, in the variant eco_metal.

.PHONY: slice-eco-final slice-stamp-eco-synth slice-stamp-eco-metal

ECO_WORK ?= $(CURDIR)/build/eco
SLICE_ECO_SYNTH_WORK ?= $(SLICE_WORK)_eco_synth
SLICE_ECO_NETLIST = $(SLICE_ECO_SYNTH_WORK)/results/asap7/sch_slice/base/1_2_yosys.v
SLICE_ECO_PATCH = $(CURDIR)/eco/sch_sweep_spares.v
SLICE_ECO_FINAL_RESULTS = $(SLICE_WORK)/results/asap7/sch_slice/eco_metal
SLICE_ECO_REPORTS = $(SLICE_WORK)/reports/asap7/sch_slice/eco_metal

ORFS_SLICE_ECO_SYNTH = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_ECO_SYNTH_WORK) NUM_CORES=$(NUM_CORES) SLICE_RTL=$(ECO_WORK)/rtl \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_SLICE_ECO = $(ORFS_SLICE) FLOW_VARIANT=eco_metal

# Patch cells that may take a stronger spare of their function: the compare tree's carry chain
# and the bit-7 rebuild, whose hops between spares spread over the reserve set the slack.
ECO_UPSIZE_CELLS = a_n7 ge7 ge7_6_n ge7_4 ge11_8 ge3_2_n ge11_10_n ge9_8_n ge5_4_n gt7_0
ECO_DRIVE_REACH = 8
# Rounds of the held-wire route. The router does not hold its wires to corner and end-of-line
# spacing against the special wires that stand in for held nets, so after each round its own
# checker reads the routed area with every net a signal net again. A held neighbour in a
# violation with a routed net is released, and the next round starts from the last round's wires
# and the neighbours' own, which the router keeps where they break no rule. The stage stops when
# no neighbour is left to release; violations within one routed net, or between two routed ones,
# are counted in 7_3_check_status.txt and left to sign-off's routing check. A round's violations
# settled by the fifth pass, and the router's own 64 passes on the whole slice took half an hour
# more without a change.
ECO_ROUTE_ROUNDS = 6
ECO_ROUTE_ITERATIONS = 16

# The stamps hash the patched RTL, the ECO netlist and the routed base as they are once built,
# so slice-eco-final brings those up to date first and reads them in a second make.
SLICE_ECO_SYNTH_HASH := $(call content_hash,$(SLICE_COMMON) $(SLICE_SDC) $(sort $(wildcard $(ECO_WORK)/rtl/*)), \
  $(DONT_USE_CELLS) $(FLOW_HOME))
SLICE_ECO_METAL_HASH := $(call content_hash,$(SLICE_FLOW)/eco.mk $(SLICE_FLOW)/eco_metal.tcl \
  $(CURDIR)/flow/common/eco_procs.tcl $(CURDIR)/flow/common/eco_held_route.tcl \
  $(CURDIR)/flow/common/eco_wire_load.tcl $(SLICE_ECO_PATCH) $(SLICE_FLOW)/final.mk \
  $(SLICE_FLOW)/final_report.tcl $(SLICE_ECO_NETLIST), \
  $(SLICE_ECO_SYNTH_HASH) $(notdir $(wildcard $(SLICE_STAMPS)/final-*)) $(ECO_UPSIZE_CELLS) $(ECO_DRIVE_REACH) \
  $(ECO_ROUTE_ROUNDS) $(ECO_ROUTE_ITERATIONS))
SLICE_ECO_SYNTH_STAMP = $(SLICE_STAMPS)/eco_synth-$(SLICE_ECO_SYNTH_HASH)
SLICE_ECO_METAL_STAMP = $(SLICE_STAMPS)/eco_metal-$(SLICE_ECO_METAL_HASH)

slice-eco-final:
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory eco-rtl
	$(MAKE) --no-print-directory slice-stamp-eco-synth
	$(MAKE) --no-print-directory slice-stamp-eco-metal

slice-stamp-eco-synth: $(SLICE_ECO_SYNTH_STAMP)
slice-stamp-eco-metal: $(SLICE_ECO_METAL_STAMP)

$(SLICE_ECO_SYNTH_STAMP):
	rm -f $(SLICE_STAMPS)/eco_synth-*
	$(ORFS_SLICE_ECO_SYNTH) do-yosys-canonicalize do-yosys
	mkdir -p $(SLICE_STAMPS) && touch $@

# patch on the spares, the changed nets routed with every other wire held, the final report
# with a fresh extraction, and the GDS
$(SLICE_ECO_METAL_STAMP): | $(SLICE_ECO_SYNTH_STAMP)
	rm -f $(SLICE_STAMPS)/eco_metal-*
	rm -rf $(SLICE_ECO_FINAL_RESULTS)
	mkdir -p $(SLICE_ECO_FINAL_RESULTS) $(SLICE_ECO_REPORTS)
	$(ORFS_SLICE_ECO) run RUN_SCRIPT=$(SLICE_FLOW)/eco_metal.tcl RUN_LOG_NAME_STEM=7_1_eco_metal \
	  ECO_BASE_ODB=$(SLICE_RESULTS)/6_final.odb ECO_BASE_NETLIST=$(SLICE_RESULTS)/1_2_yosys.v \
	  ECO_NETLIST=$(SLICE_ECO_NETLIST) ECO_MODULE=sch_sweep ECO_PATCH=$(SLICE_ECO_PATCH) \
	  ECO_UPSIZE_CELLS='$(ECO_UPSIZE_CELLS)' ECO_DRIVE_REACH=$(ECO_DRIVE_REACH) \
	  ECO_OUTPUT=$(SLICE_ECO_FINAL_RESULTS)/7_1_eco_metal.odb ECO_OUTPUT_DEF=$(SLICE_ECO_FINAL_RESULTS)/7_1_eco_metal.def \
	  ECO_CHANGED_NETS=$(SLICE_ECO_FINAL_RESULTS)/7_1_changed_nets.txt \
	  ECO_SPARE_MAP=$(SLICE_ECO_REPORTS)/7_1_spare_map.txt
	touch $(SLICE_ECO_FINAL_RESULTS)/7_2_released_nets.txt
	rm -f $(SLICE_ECO_FINAL_RESULTS)/7_2_start_wires.txt
	for round in `seq $(ECO_ROUTE_ROUNDS)`; do \
	  $(ORFS_SLICE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_held_route.tcl \
	    RUN_LOG_NAME_STEM=7_2_eco_held_route_$$round DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_ITERATIONS) \
	    ECO_ROUTE_DEF=$(SLICE_ECO_FINAL_RESULTS)/7_1_eco_metal.def \
	    ECO_CHANGED_NETS=$(SLICE_ECO_FINAL_RESULTS)/7_1_changed_nets.txt \
	    ECO_RELEASED_NETS=$(SLICE_ECO_FINAL_RESULTS)/7_2_released_nets.txt \
	    ECO_START_WIRES=$(SLICE_ECO_FINAL_RESULTS)/7_2_start_wires.txt \
	    ECO_RELEASE_NEXT=$(SLICE_ECO_FINAL_RESULTS)/7_2_release_next.txt \
	    ECO_ROUTE_DRC=$(SLICE_ECO_REPORTS)/7_2_eco_route_drc_$$round.rpt \
	    ECO_ROUTED_WIRES=$(SLICE_ECO_FINAL_RESULTS)/7_2_eco_wires.txt \
	    ECO_ROUTE_STATUS=$(SLICE_ECO_FINAL_RESULTS)/7_2_route_status.txt || exit 1; \
	  $(ORFS_SLICE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_wire_load.tcl \
	    RUN_LOG_NAME_STEM=7_3_eco_wire_load_$$round \
	    ECO_INPUT=$(SLICE_ECO_FINAL_RESULTS)/7_1_eco_metal.odb ECO_ROUTED_WIRES=$(SLICE_ECO_FINAL_RESULTS)/7_2_eco_wires.txt \
	    ECO_CHANGED_NETS=$(SLICE_ECO_FINAL_RESULTS)/7_1_changed_nets.txt \
	    ECO_RELEASED_NETS=$(SLICE_ECO_FINAL_RESULTS)/7_2_released_nets.txt \
	    ECO_RELEASE_NEXT=$(SLICE_ECO_FINAL_RESULTS)/7_2_release_next.txt \
	    ECO_CHECK_DRC=$(SLICE_ECO_REPORTS)/7_3_eco_check_drc_$$round.rpt \
	    ECO_CHECK_STATUS=$(SLICE_ECO_FINAL_RESULTS)/7_3_check_status.txt \
	    ECO_OUTPUT=$(SLICE_ECO_FINAL_RESULTS)/6_1_fill.odb || exit 1; \
	  grep -q "^violations 0 " $(SLICE_ECO_FINAL_RESULTS)/7_3_check_status.txt && break; \
	  cmp -s $(SLICE_ECO_FINAL_RESULTS)/7_2_released_nets.txt $(SLICE_ECO_FINAL_RESULTS)/7_2_release_next.txt && break; \
	  cp $(SLICE_ECO_FINAL_RESULTS)/7_2_release_next.txt $(SLICE_ECO_FINAL_RESULTS)/7_2_released_nets.txt; \
	  cp $(SLICE_ECO_FINAL_RESULTS)/7_2_eco_wires.txt $(SLICE_ECO_FINAL_RESULTS)/7_2_start_wires.txt; \
	done
	@grep -q " blocking 0 " $(SLICE_ECO_FINAL_RESULTS)/7_3_check_status.txt || \
	  { echo "slice-eco-final: the held-wire route left `cat $(SLICE_ECO_FINAL_RESULTS)/7_3_check_status.txt`"; exit 1; }
	@echo "slice-eco-final: the held-wire route ended with `cat $(SLICE_ECO_FINAL_RESULTS)/7_3_check_status.txt`"
	$(MAKE) --no-print-directory slice-eco-sdc
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE_ECO_FINAL_RESULTS)/
	$(ORFS_SLICE_ECO) do-6_report
	$(ORFS_SLICE_ECO) do-gds
	$(ORFS_SLICE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl \
	  RUN_LOG_NAME_STEM=7_4_cell_report REPORT_ODB=6_final.odb
	mkdir -p $(SLICE_STAMPS) && touch $@

# The base flow's SDC carries the flow-only set_max_delay from the credit SRAMs
# (sweep_margin.tcl), which the revision's report must not read: sign-off judges both revisions
# by constraints/sch_slice.sdc, which has none. The copy drops every set_max_delay and stops if
# one is left.
.PHONY: slice-eco-sdc slice-eco-sdc-broken
ECO_SDC_SOURCE ?= $(SLICE_RESULTS)/6_1_fill.sdc
ECO_SDC_TARGET ?= $(SLICE_ECO_FINAL_RESULTS)
slice-eco-sdc:
	@grep -q "set_max_delay" $(SLICE_SDC) && { echo "slice-eco-sdc: $(SLICE_SDC) has a set_max_delay"; exit 1; } || true
	mkdir -p $(ECO_SDC_TARGET)
	awk '/^set_max_delay/ { skip = 1 } skip { if (!/\\$$/) skip = 0; next } { print }' $(ECO_SDC_SOURCE) \
	  > $(ECO_SDC_TARGET)/6_1_fill.sdc
	@! grep -q "max_delay" $(ECO_SDC_TARGET)/6_1_fill.sdc || \
	  { echo "slice-eco-sdc: FAIL, $(ECO_SDC_TARGET)/6_1_fill.sdc keeps a set_max_delay"; exit 1; }
	@test `grep -c "^[a-z]" $(ECO_SDC_TARGET)/6_1_fill.sdc` = \
	  `grep -v "^set_max_delay" $(ECO_SDC_SOURCE) | grep -c "^[a-z]"` || \
	  { echo "slice-eco-sdc: FAIL, commands other than set_max_delay lost"; exit 1; }
	cp $(ECO_SDC_TARGET)/6_1_fill.sdc $(ECO_SDC_TARGET)/6_final.sdc
	@echo "slice-eco-sdc: `grep -c '^set_max_delay' $(ECO_SDC_SOURCE)` set_max_delay dropped from $(ECO_SDC_SOURCE)"

# The copy must stop on an SDC whose set_max_delay it can't take out.
slice-eco-sdc-broken:
	mkdir -p $(SLICE_WORK)/broken
	! $(MAKE) --no-print-directory slice-eco-sdc ECO_SDC_SOURCE=$(CURDIR)/tests/cases/eco_sdc_broken.sdc \
	  ECO_SDC_TARGET=$(SLICE_WORK)/broken/eco_sdc > $(SLICE_WORK)/broken/eco_sdc.log 2>&1
	grep -q "keeps a set_max_delay" $(SLICE_WORK)/broken/eco_sdc.log
	@echo "slice-eco-sdc-broken: PASS (the broken case fails)"
