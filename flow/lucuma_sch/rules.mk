# Top level stages and the slice views they read (included by the root Makefile)

TOP_FLOW := $(CURDIR)/flow/lucuma_sch
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_SDC := $(CURDIR)/constraints/lucuma_sch.sdc
TOP_WORK ?= $(CURDIR)/build/lucuma_sch
TOP_RESULTS = $(TOP_WORK)/results/asap7/lucuma_sch/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_RTL ?= $(CURDIR)/rtl
TOP_RTL_FILES = $(sort $(wildcard $(TOP_RTL)/*.v)) $(TOP_RTL)/sch_config.vh

# The slice flow runs beside the top at 8 threads.
TOP_CORES = 4

.PHONY: slice-views slice-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-final \
        top-timing top-clocks top-image top-route-image $(addprefix top-stamp-,synth floorplan place cts grt route final)

# slice views

SLICE_VIEWS ?= $(SLICE_WORK)/views
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/sch_slice/base

# The views come from the furthest stage of the slice that exists: routed, clocked or placed.
SLICE_VIEW_SOURCE ?= $(firstword $(foreach stage,6_final 4_cts 3_place, \
  $(if $(wildcard $(SLICE_RESULTS)/$(stage).odb),$(stage))))
SLICE_VIEW_ODB = $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb
SLICE_VIEW_SPEF = $(wildcard $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).spef)
SLICE_VIEW_FILES = $(SLICE_VIEWS)/sch_slice.lef $(foreach corner,slow typical fast,$(SLICE_VIEWS)/sch_slice_$(corner).lib)

# the settings files that the slice's config.mk reads; the credit-cap ECO's eco.mk is not one
SLICE_VIEW_SETTINGS = rtl.mk cts.mk route.mk final.mk
VIEWS_HASH := $(call content_hash,$(TOP_FLOW)/slice_abstract.tcl $(CURDIR)/flow/common/abstract.tcl $(SLICE_SDC) $(SLICE_CONFIG) \
  $(addprefix $(SLICE_FLOW)/,$(SLICE_VIEW_SETTINGS) parasitics.tcl) $(SLICE_VIEW_ODB) $(SLICE_VIEW_SPEF), \
  $(SLICE_VIEW_SOURCE) $(SLICE_VIEWS))
VIEWS_STAMP = $(SLICE_VIEWS)/stamps/views-$(VIEWS_HASH)

slice-views: $(VIEWS_STAMP)
slice-abstract: slice-views

# Each corner's Liberty is written in a session of its own, because with several corners
# loaded every view gets the slow clock-to-output and the top's hold looks better than it is.
# $(1) view, $(2) platform corner, $(3) 1 to write the LEF as well
slice_view = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_VIEWS)/work NUM_CORES=$(TOP_CORES) SLICE_RTL=$(SLICE_RTL) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' run RUN_SCRIPT=$(TOP_FLOW)/slice_abstract.tcl \
  RUN_LOG_NAME_STEM=view_$(1) CORNERS= CORNER=$(2) ABSTRACT_CORNER=$(1) ABSTRACT_LEF=$(3) \
  ABSTRACT_ODB=$(SLICE_VIEW_ODB) ABSTRACT_SPEF=$(SLICE_VIEW_SPEF) SLICE_SDC=$(SLICE_SDC) \
  SIGNOFF_MODE=func VIEWS_DIR=$(SLICE_VIEWS)

$(VIEWS_STAMP):
	test -n "$(SLICE_VIEW_SOURCE)" || { echo "no placed, clocked or routed slice in $(SLICE_RESULTS)"; exit 1; }
	rm -f $(SLICE_VIEWS)/stamps/views-*
	$(call slice_view,slow,WC,1)
	$(call slice_view,typical,TC,0)
	$(call slice_view,fast,BC,0)
	mkdir -p $(SLICE_VIEWS)/stamps && echo $(SLICE_VIEW_SOURCE) > $@

# top stages

ORFS_TOP = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) TOP_RTL=$(TOP_RTL) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_WORK=$(SLICE_WORK) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
top_report = $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl RUN_LOG_NAME_STEM=$(1) REPORT_ODB=$(2)

# Each stage's stamp hashes the stage's own settings file and scripts, the text of its recipe
# and the previous stage's hash, so that an edit restarts the top at the stage that it belongs
# to. Synthesis also hashes the views' content and the command line that every stage shares. A
# stage target first brings the views up to date and then builds its stamp in a second make,
# which reads the views as they are then.

# Each stage's tool commands are canned so that their text can be hashed. The text goes to the
# shell in single quotes, so its own quotes are left out. The stamp's own lines and the lines that
# run make again stay in the rule, because make sees a $(MAKE) only in the rule's own lines and
# would otherwise run the rest of a canned recipe under make -n as well.
recipe_text = $(subst ',,$(value $(1)))

define top_synth
$(ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth
$(call top_report,1_3_cell_report,1_synth.odb)
endef

define top_floorplan
$(ORFS_TOP) do-floorplan
endef

define top_place
$(ORFS_TOP) do-place
$(call top_report,3_6_cell_report,3_place.odb)
endef

define top_cts
$(ORFS_TOP) do-cts
$(call top_report,4_2_cell_report,4_cts.odb)
endef

# Global routing is judged on its own before the detailed router runs.
define top_grt
$(ORFS_TOP) do-grt
endef

define top_route
$(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endef

# The slice's GDS is merged at each of its six placements.
define top_final
test -f $(SLICE_RESULTS)/6_final.gds || { echo "no slice GDS in $(SLICE_RESULTS)"; exit 1; }
$(ORFS_TOP) do-finish
$(ORFS_TOP) do-gds
$(call top_report,6_2_cell_report,6_final.odb)
endef

TOP_SYNTH_HASH := $(call content_hash,$(TOP_CONFIG) $(TOP_FLOW)/parasitics.tcl $(TOP_RTL_FILES) $(TOP_SDC) \
  $(SLICE_VIEW_FILES),$(DONT_USE_CELLS) $(FLOW_HOME) $(call recipe_text,ORFS_TOP) $(call recipe_text,top_report) \
  $(call recipe_text,top_synth))
TOP_FLOORPLAN_HASH := $(call content_hash,$(TOP_FLOW)/plan.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/macros.tcl \
  $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan_replace.tcl $(CURDIR)/flow/common/scan.tcl $(TOP_FLOW)/pdn.tcl, \
  $(TOP_SYNTH_HASH) $(call recipe_text,top_floorplan))
TOP_PLACE_HASH := $(call content_hash,$(TOP_FLOW)/post_global_place.tcl $(TOP_FLOW)/spares.tcl \
  $(CURDIR)/flow/common/spares.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/scan_enable.tcl \
  $(CURDIR)/flow/common/scan_enable.tcl $(CURDIR)/flow/common/connect_supplies.tcl, \
  $(TOP_FLOORPLAN_HASH) $(call recipe_text,top_place))
TOP_CTS_HASH := $(call content_hash,$(TOP_FLOW)/cts.mk $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/post_cts.tcl \
  $(CURDIR)/flow/common/macro_clock.tcl,$(TOP_PLACE_HASH) $(call recipe_text,top_cts))
TOP_GRT_HASH := $(call content_hash,$(TOP_FLOW)/route.mk $(TOP_FLOW)/global_route.tcl, \
  $(TOP_CTS_HASH) $(call recipe_text,top_grt))
TOP_ROUTE_HASH := $(call content_hash,,$(TOP_GRT_HASH) $(call recipe_text,top_route))
TOP_FINAL_HASH := $(call content_hash,$(TOP_FLOW)/final.mk $(TOP_FLOW)/final_report.tcl $(TOP_FLOW)/final_timing.tcl \
  $(wildcard $(SLICE_RESULTS)/6_final.gds),$(TOP_ROUTE_HASH) $(call recipe_text,top_final))

TOP_SYNTH_STAMP = $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)
TOP_FLOORPLAN_STAMP = $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
TOP_PLACE_STAMP = $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)
TOP_CTS_STAMP = $(TOP_STAMPS)/cts-$(TOP_CTS_HASH)
TOP_GRT_STAMP = $(TOP_STAMPS)/grt-$(TOP_GRT_HASH)
TOP_ROUTE_STAMP = $(TOP_STAMPS)/route-$(TOP_ROUTE_HASH)
TOP_FINAL_STAMP = $(TOP_STAMPS)/final-$(TOP_FINAL_HASH)

# The top is built against the views of the routed slice from its first stage, and each stage
# first brings the slice up to date, so that the top never merges a slice that its own stages
# did not time. A top built against the clocked slice's views met the routed slice's views only
# at its last ECO, where no placement or routing could change.
top-synth top-floorplan top-place top-cts top-grt top-route top-final:
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory slice-views SLICE_VIEW_SOURCE=6_final
	$(MAKE) --no-print-directory $(subst top-,top-stamp-,$@)

top-stamp-synth: $(TOP_SYNTH_STAMP)
top-stamp-floorplan: $(TOP_FLOORPLAN_STAMP)
top-stamp-place: $(TOP_PLACE_STAMP)
top-stamp-cts: $(TOP_CTS_STAMP)
top-stamp-grt: $(TOP_GRT_STAMP)
top-stamp-route: $(TOP_ROUTE_STAMP)
top-stamp-final: $(TOP_FINAL_STAMP)

$(TOP_SYNTH_STAMP):
	rm -f $(TOP_STAMPS)/synth-*
	$(top_synth)
	mkdir -p $(TOP_STAMPS) && touch $@

$(TOP_FLOORPLAN_STAMP): | $(TOP_SYNTH_STAMP)
	rm -f $(TOP_STAMPS)/floorplan-*
	$(top_floorplan)
	mkdir -p $(TOP_STAMPS) && touch $@

$(TOP_PLACE_STAMP): | $(TOP_FLOORPLAN_STAMP)
	rm -f $(TOP_STAMPS)/place-*
	$(top_place)
	mkdir -p $(TOP_STAMPS) && touch $@

$(TOP_CTS_STAMP): | $(TOP_PLACE_STAMP)
	rm -f $(TOP_STAMPS)/cts-*
	$(top_cts)
	$(MAKE) --no-print-directory top-clocks TOP_CLOCK_STAGE=4_cts
	mkdir -p $(TOP_STAMPS) && touch $@

$(TOP_GRT_STAMP): | $(TOP_CTS_STAMP)
	rm -f $(TOP_STAMPS)/grt-*
	$(top_grt)
	mkdir -p $(TOP_STAMPS) && touch $@

$(TOP_ROUTE_STAMP): | $(TOP_GRT_STAMP)
	rm -f $(TOP_STAMPS)/route-*
	$(top_route)
	mkdir -p $(TOP_STAMPS) && touch $@

$(TOP_FINAL_STAMP): | $(TOP_ROUTE_STAMP)
	rm -f $(TOP_STAMPS)/final-*
	$(top_final)
	$(MAKE) --no-print-directory top-clocks TOP_CLOCK_STAGE=6_final
	mkdir -p $(TOP_STAMPS) && touch $@

# Post-route ECO on the routed top, against the routed slice's views, in two rounds. The first
# repairs slew, load and hold on the routed database with its extracted parasitics; the nets
# that it changes are timed on their global routes, which read one scan path 16 ps longer than
# extraction did. The second round starts from the first one's extraction: each pin still over
# a capacitance or slew limit at any corner, and hold with a margin. Each round places its cells
# among locked ones and routes incrementally.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/lucuma_sch/eco
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/lucuma_sch/eco2
ECO_HOLD_MARGIN = 10
ECO2_HOLD_MARGIN = 12
ECO_LIMIT_BUFFER = BUFx4_ASAP7_75t_L
.PHONY: top-eco top-stamp-eco top-eco2

top-eco: top-final
	$(MAKE) --no-print-directory top-stamp-eco

# $(1) round's variant, $(2) input folder, $(3) repairs, $(4) hold margin
top_eco_round = $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=7_1_eco_route \
	  FLOW_VARIANT=$(1) ECO_INPUT=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef ECO_SDC=$(TOP_SDC) \
	  ECO_OUTPUT=$(TOP_WORK)/results/asap7/lucuma_sch/$(1)/6_1_fill.odb ECO_REPAIR="$(3)" ECO_HOLD_MARGIN=$(4) \
	  ECO_LIMIT_BUFFER=$(ECO_LIMIT_BUFFER) && \
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/scan_chains.txt \
	  $(TOP_WORK)/results/asap7/lucuma_sch/$(1)/ && \
	$(ORFS_TOP) FLOW_VARIANT=$(1) do-6_report

define top_eco
mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO2_RESULTS)
$(call top_eco_round,eco,$(TOP_RESULTS),design hold,$(ECO_HOLD_MARGIN))
endef

define top_eco2
$(call top_eco_round,eco2,$(TOP_ECO_RESULTS),limits hold,$(ECO2_HOLD_MARGIN))
$(ORFS_TOP) FLOW_VARIANT=eco2 do-gds
$(ORFS_TOP) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl \
  RUN_LOG_NAME_STEM=7_2_cell_report REPORT_ODB=6_final.odb
endef

TOP_ECO_HASH := $(call content_hash,$(CURDIR)/flow/common/eco_route.tcl $(CURDIR)/flow/common/slack.tcl, \
  $(TOP_FINAL_HASH) $(ECO_HOLD_MARGIN) $(ECO2_HOLD_MARGIN) $(ECO_LIMIT_BUFFER) $(call recipe_text,top_eco_round) \
  $(call recipe_text,top_eco) $(call recipe_text,top_eco2))
TOP_ECO_STAMP = $(TOP_STAMPS)/eco-$(TOP_ECO_HASH)

top-stamp-eco: $(TOP_ECO_STAMP)

$(TOP_ECO_STAMP):
	rm -f $(TOP_STAMPS)/eco-*
	$(top_eco)
	$(MAKE) --no-print-directory top-eco2
	mkdir -p $(TOP_STAMPS) && touch $@

top-eco2:
	$(top_eco2)
	$(MAKE) --no-print-directory top-clocks TOP_CLOCK_STAGE=6_final TOP_RESULTS=$(TOP_ECO2_RESULTS)

# The third round mends the clock on the second round's extraction (eco_clocks.tcl): the region
# groups that come more than ECO_CLOCK_LATE ps after the mean take SLVT clock buffers, and clock
# sinks farther than ECO_CLOCK_REACH um from their driver get repeaters. Pins over a limit and
# hold with a margin of ECO3_HOLD_MARGIN ps follow as before, the scan outputs' hold against a
# tighter budget (eco_scan_out.sdc).
TOP_ECO3_RESULTS = $(TOP_WORK)/results/asap7/lucuma_sch/eco3
ECO_CLOCK_LATE = 50
ECO_CLOCK_REACH = 50
ECO_CLOCK_STEP = 25
ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
ECO3_HOLD_MARGIN = 16
.PHONY: top-eco3 top-stamp-eco3

define top_eco3
mkdir -p $(TOP_ECO3_RESULTS)
cat $(TOP_SDC) $(TOP_FLOW)/eco_scan_out.sdc > $(TOP_ECO3_RESULTS)/eco_repair.sdc
$(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/eco_clocks.tcl RUN_LOG_NAME_STEM=7_1_eco_route \
  FLOW_VARIANT=eco3 ECO_INPUT=$(TOP_ECO2_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO2_RESULTS)/6_final.spef \
  ECO_SDC=$(TOP_ECO3_RESULTS)/eco_repair.sdc ECO_OUTPUT=$(TOP_ECO3_RESULTS)/6_1_fill.odb ECO_REPAIR="limits hold" \
  ECO_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) ECO_LIMIT_BUFFER=$(ECO_LIMIT_BUFFER) ECO_CLOCK_LATE=$(ECO_CLOCK_LATE) \
  ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_CLOCK_STEP=$(ECO_CLOCK_STEP) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER)
cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/scan_chains.txt $(TOP_ECO3_RESULTS)/
$(ORFS_TOP) FLOW_VARIANT=eco3 do-6_report
$(ORFS_TOP) FLOW_VARIANT=eco3 do-gds
$(ORFS_TOP) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl \
  RUN_LOG_NAME_STEM=7_2_cell_report REPORT_ODB=6_final.odb
endef

TOP_ECO3_HASH := $(call content_hash,$(TOP_FLOW)/eco_clocks.tcl $(TOP_FLOW)/eco_scan_out.sdc $(CURDIR)/flow/common/eco_route.tcl \
  $(CURDIR)/flow/common/slack.tcl,$(TOP_ECO_HASH) $(ECO3_HOLD_MARGIN) $(ECO_CLOCK_LATE) $(ECO_CLOCK_REACH) $(ECO_CLOCK_STEP) \
  $(ECO_CLOCK_BUFFER) $(call recipe_text,top_eco3))
TOP_ECO3_STAMP = $(TOP_STAMPS)/eco3-$(TOP_ECO3_HASH)

top-eco3: top-eco
	$(MAKE) --no-print-directory top-stamp-eco3

top-stamp-eco3: $(TOP_ECO3_STAMP)

$(TOP_ECO3_STAMP):
	rm -f $(TOP_STAMPS)/eco3-*
	$(top_eco3)
	$(MAKE) --no-print-directory top-clocks TOP_CLOCK_STAGE=6_final TOP_RESULTS=$(TOP_ECO3_RESULTS)
	mkdir -p $(TOP_STAMPS) && touch $@

# The fourth round is the third's script again on the third round's extraction, for the hold
# that the repeaters moved and the ring clock's wire that one buffer did not split enough (its
# clock repairs find nothing left to do).
TOP_ECO4_RESULTS = $(TOP_WORK)/results/asap7/lucuma_sch/eco4
.PHONY: top-eco4 top-stamp-eco4

define top_eco4
mkdir -p $(TOP_ECO4_RESULTS)
cat $(TOP_SDC) $(TOP_FLOW)/eco_scan_out.sdc > $(TOP_ECO4_RESULTS)/eco_repair.sdc
$(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/eco_clocks.tcl RUN_LOG_NAME_STEM=7_1_eco_route \
  FLOW_VARIANT=eco4 ECO_INPUT=$(TOP_ECO3_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO3_RESULTS)/6_final.spef \
  ECO_SDC=$(TOP_ECO4_RESULTS)/eco_repair.sdc ECO_OUTPUT=$(TOP_ECO4_RESULTS)/6_1_fill.odb ECO_REPAIR="limits hold" \
  ECO_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) ECO_LIMIT_BUFFER=$(ECO_LIMIT_BUFFER) ECO_CLOCK_LATE=$(ECO_CLOCK_LATE) \
  ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_CLOCK_STEP=$(ECO_CLOCK_STEP) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER)
cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/scan_chains.txt $(TOP_ECO4_RESULTS)/
$(ORFS_TOP) FLOW_VARIANT=eco4 do-6_report
$(ORFS_TOP) FLOW_VARIANT=eco4 do-gds
$(ORFS_TOP) FLOW_VARIANT=eco4 run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl \
  RUN_LOG_NAME_STEM=7_2_cell_report REPORT_ODB=6_final.odb
endef

TOP_ECO4_HASH := $(call content_hash,$(TOP_FLOW)/eco_clocks.tcl $(TOP_FLOW)/eco_scan_out.sdc \
  $(CURDIR)/flow/common/eco_route.tcl $(CURDIR)/flow/common/slack.tcl,$(TOP_ECO3_HASH) $(call recipe_text,top_eco4))
TOP_ECO4_STAMP = $(TOP_STAMPS)/eco4-$(TOP_ECO4_HASH)

top-eco4: top-eco3
	$(MAKE) --no-print-directory top-stamp-eco4

top-stamp-eco4: $(TOP_ECO4_STAMP)

$(TOP_ECO4_STAMP):
	rm -f $(TOP_STAMPS)/eco4-*
	$(top_eco4)
	$(MAKE) --no-print-directory top-clocks TOP_CLOCK_STAGE=6_final TOP_RESULTS=$(TOP_ECO4_RESULTS)
	mkdir -p $(TOP_STAMPS) && touch $@

# The fifth round makes the signal net into the ring clock's root, which the earlier rounds'
# split and routed round slice 4 on M2 and M3, a clock net with the tree's rule and a BUFx12
# driver, and gives the round's global route the main route's layer ranges, so that it crosses
# the slice on M7 (eco_clock_root.tcl). Hold is repaired as before; the limits step is left out,
# since it would split that wire again on the old extraction. Sign-off reads eco5.
TOP_ECO5_RESULTS = $(TOP_WORK)/results/asap7/lucuma_sch/eco5
ECO_ROOT_DRIVER = BUFx12_ASAP7_75t_L
ECO_SIGNAL_LAYERS = M2-M7
ECO_CLOCK_LAYERS = M4-M7
.PHONY: top-eco5 top-stamp-eco5

define top_eco5
mkdir -p $(TOP_ECO5_RESULTS)
cat $(TOP_SDC) $(TOP_FLOW)/eco_scan_out.sdc > $(TOP_ECO5_RESULTS)/eco_repair.sdc
$(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/eco_clock_root.tcl RUN_LOG_NAME_STEM=7_1_eco_route \
  FLOW_VARIANT=eco5 ECO_INPUT=$(TOP_ECO4_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO4_RESULTS)/6_final.spef \
  ECO_SDC=$(TOP_ECO5_RESULTS)/eco_repair.sdc ECO_OUTPUT=$(TOP_ECO5_RESULTS)/6_1_fill.odb ECO_REPAIR="hold" \
  ECO_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_ROOT_DRIVER=$(ECO_ROOT_DRIVER) \
  ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS)
cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/scan_chains.txt $(TOP_ECO5_RESULTS)/
$(ORFS_TOP) FLOW_VARIANT=eco5 do-6_report
$(ORFS_TOP) FLOW_VARIANT=eco5 do-gds
$(ORFS_TOP) FLOW_VARIANT=eco5 run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl \
  RUN_LOG_NAME_STEM=7_2_cell_report REPORT_ODB=6_final.odb
endef

TOP_ECO5_HASH := $(call content_hash,$(TOP_FLOW)/eco_clock_root.tcl $(TOP_FLOW)/eco_scan_out.sdc \
  $(CURDIR)/flow/common/eco_route.tcl $(CURDIR)/flow/common/slack.tcl,$(TOP_ECO4_HASH) $(ECO_ROOT_DRIVER) \
  $(ECO_SIGNAL_LAYERS) $(ECO_CLOCK_LAYERS) $(call recipe_text,top_eco5))
TOP_ECO5_STAMP = $(TOP_STAMPS)/eco5-$(TOP_ECO5_HASH)

top-eco5: top-eco4
	$(MAKE) --no-print-directory top-stamp-eco5

top-stamp-eco5: $(TOP_ECO5_STAMP)

$(TOP_ECO5_STAMP):
	rm -f $(TOP_STAMPS)/eco5-*
	$(top_eco5)
	$(MAKE) --no-print-directory top-clocks TOP_CLOCK_STAGE=6_final TOP_RESULTS=$(TOP_ECO5_RESULTS)
	mkdir -p $(TOP_STAMPS) && touch $@

# reports

TOP_TIMING_ODB ?= 3_place.odb
top-timing:
	$(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/timing.tcl RUN_LOG_NAME_STEM=timing_func_$(basename $(TOP_TIMING_ODB)) \
	  TIMING_ODB=$(TOP_TIMING_ODB) TIMING_SDC=$(TOP_SDC) SIGNOFF_MODE=func
	$(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/timing.tcl RUN_LOG_NAME_STEM=timing_shift_$(basename $(TOP_TIMING_ODB)) \
	  TIMING_ODB=$(TOP_TIMING_ODB) TIMING_SDC=$(TOP_SDC) SIGNOFF_MODE=shift

# Insertion delay and skew at each corner, one corner a session: the top's registers and the
# slices' clock pins, then each slice's registers through its view's own insertion delay
TOP_CLOCK_STAGE ?= 4_cts
top_clock_spef = $(if $(filter 6_final,$(TOP_CLOCK_STAGE)),CLOCK_SPEF=$(TOP_RESULTS)/6_final.spef)
top-clocks:
	for pair in WC:slow BC:fast; do \
	  $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clocks_$${pair##*:}_$(TOP_CLOCK_STAGE) CORNERS= CORNER=$${pair%%:*} \
	    CLOCK_ODB=$(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb CLOCK_SDC=$(TOP_SDC) SIGNOFF_MODE=func \
	    $(top_clock_spef) || exit 1; \
	  $(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/clock_balance.tcl \
	    RUN_LOG_NAME_STEM=balance_$${pair##*:}_$(TOP_CLOCK_STAGE) CORNERS= CORNER=$${pair%%:*} \
	    CLOCK_ODB=$(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb CLOCK_SDC=$(TOP_SDC) SIGNOFF_MODE=func \
	    CLOCK_VIEW=$(SLICE_VIEWS)/sch_slice_$${pair##*:}.lib $(top_clock_spef) || exit 1; \
	done

top-image: $(TOP_PLACE_STAMP)
	mkdir -p $(CURDIR)/runs
	$(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/image.tcl RUN_LOG_NAME_STEM=3_8_image \
	  IMAGE_ODB=3_place.odb IMAGE_FILE=$(CURDIR)/runs/lucuma_sch_place.png

top-route-image:
	mkdir -p $(CURDIR)/runs
	$(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/route_image.tcl RUN_LOG_NAME_STEM=6_3_image \
	  IMAGE_ODB=6_final.odb IMAGE_FILE=$(CURDIR)/runs/lucuma_sch_route.png
