# Credit-cap revision of the routed slice (included by the root Makefile)

# The patched RTL is synthesized with the base's settings in a folder of its own. Its sch_sweep
# then goes into the routed base database as a patch, which is routed, filled and finished as
# the eco variant of the slice.

.PHONY: slice-eco slice-stamp-eco-synth slice-stamp-eco

ECO_WORK ?= $(CURDIR)/build/eco
SLICE_ECO_SYNTH_WORK ?= $(SLICE_WORK)_eco_synth
SLICE_ECO_NETLIST = $(SLICE_ECO_SYNTH_WORK)/results/asap7/sch_slice/base/1_2_yosys.v
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/sch_slice/eco

ORFS_SLICE_ECO_SYNTH = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_ECO_SYNTH_WORK) NUM_CORES=$(NUM_CORES) SLICE_RTL=$(ECO_WORK)/rtl \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# The stamps hash the patched RTL, the ECO netlist and the routed base as they are once built,
# so slice-eco brings those up to date first and reads them in a second make.
SLICE_ECO_SYNTH_HASH := $(call content_hash,$(SLICE_COMMON) $(SLICE_SDC) $(sort $(wildcard $(ECO_WORK)/rtl/*)), \
  $(DONT_USE_CELLS) $(FLOW_HOME))
SLICE_ECO_HASH := $(call content_hash,$(SLICE_FLOW)/eco.mk $(SLICE_FLOW)/eco_patch.tcl \
  $(CURDIR)/flow/common/eco_route.tcl $(SLICE_FLOW)/final.mk $(SLICE_FLOW)/final_report.tcl $(SLICE_ECO_NETLIST), \
  $(SLICE_ECO_SYNTH_HASH) $(notdir $(wildcard $(SLICE_STAMPS)/final-*)))
SLICE_ECO_SYNTH_STAMP = $(SLICE_STAMPS)/eco_synth-$(SLICE_ECO_SYNTH_HASH)
SLICE_ECO_STAMP = $(SLICE_STAMPS)/eco-$(SLICE_ECO_HASH)

slice-eco:
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory eco-rtl
	$(MAKE) --no-print-directory slice-stamp-eco-synth
	$(MAKE) --no-print-directory slice-stamp-eco

slice-stamp-eco-synth: $(SLICE_ECO_SYNTH_STAMP)
slice-stamp-eco: $(SLICE_ECO_STAMP)

$(SLICE_ECO_SYNTH_STAMP):
	rm -f $(SLICE_STAMPS)/eco_synth-*
	$(ORFS_SLICE_ECO_SYNTH) do-yosys-canonicalize do-yosys
	mkdir -p $(SLICE_STAMPS) && touch $@

# The patch step legalizes the new cells and gives their nets guides. The routing step then
# repairs nothing: it routes the patch's nets, refills and reports the slack on global routes.
# The final report extracts the ECO database afresh. Routing only the patch's 368 nets stopped
# twice with DRT-1231 on the same untouched scan-enable pin in the third pass, about an hour in
# (runs/eco_route_crash.rst), so the router takes out every signal wire and routes the whole
# slice again from the base route's guides and the patch's: cells, clock tree and pins stay.
$(SLICE_ECO_STAMP): | $(SLICE_ECO_SYNTH_STAMP)
	rm -f $(SLICE_STAMPS)/eco-*
	$(ORFS_SLICE) FLOW_VARIANT=eco run RUN_SCRIPT=$(SLICE_FLOW)/eco_patch.tcl RUN_LOG_NAME_STEM=7_1_eco_patch \
	  ECO_BASE_ODB=$(SLICE_RESULTS)/6_final.odb ECO_BASE_NETLIST=$(SLICE_RESULTS)/1_2_yosys.v \
	  ECO_NETLIST=$(SLICE_ECO_NETLIST) ECO_MODULE=sch_sweep ECO_OUTPUT=$(SLICE_ECO_RESULTS)/7_1_eco_patch.odb
	$(ORFS_SLICE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=7_2_eco_route \
	  ECO_INPUT=$(SLICE_ECO_RESULTS)/7_1_eco_patch.odb ECO_SPEF=$(SLICE_RESULTS)/6_final.spef ECO_REPAIR= \
	  ECO_ROUTE_ALL=1 ECO_OUTPUT=$(SLICE_ECO_RESULTS)/6_1_fill.odb
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_RESULTS)/6_final.sdc $(SLICE_RESULTS)/scan_chains.txt $(SLICE_ECO_RESULTS)/
	$(ORFS_SLICE) FLOW_VARIANT=eco do-6_report
	$(ORFS_SLICE) FLOW_VARIANT=eco do-gds
	$(ORFS_SLICE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/cell_report.tcl \
	  RUN_LOG_NAME_STEM=7_3_cell_report REPORT_ODB=6_final.odb
	mkdir -p $(SLICE_STAMPS) && touch $@
