# Credit-cap revision of the top (included by the root Makefile)

# The ECO changes only the slice master, whose pins, outline and grid stay as they were, so the
# top of the ECO revision is the base top's layout. It is reported again against the ECO
# slice's timing views and streamed with the ECO slice's GDS at the six placements.

.PHONY: slice-views-eco top-ecorev top-stamp-ecorev

SLICE_ECO_VIEWS = $(SLICE_WORK)/views/eco
TOP_ECOREV_RESULTS = $(TOP_WORK)/results/asap7/lucuma_sch/ecorev

slice-views-eco: slice-eco-final
	$(MAKE) --no-print-directory slice-views SLICE_VIEWS=$(SLICE_ECO_VIEWS) \
	  SLICE_RESULTS=$(SLICE_ECO_FINAL_RESULTS) SLICE_VIEW_SOURCE=6_final

ORFS_TOP_ECOREV = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) TOP_RTL=$(TOP_RTL) SLICE_VIEWS=$(SLICE_ECO_VIEWS) \
  SLICE_WORK=$(SLICE_WORK) DONT_USE_CELLS='$(DONT_USE_CELLS)' FLOW_VARIANT=ecorev \
  ADDITIONAL_GDS=$(SLICE_ECO_FINAL_RESULTS)/6_final.gds

TOP_ECOREV_HASH := $(call content_hash,$(CURDIR)/flow/lucuma_sch/ecorev.mk $(TOP_FLOW)/final_report.tcl \
  $(wildcard $(SLICE_ECO_VIEWS)/sch_slice*) $(wildcard $(SLICE_ECO_FINAL_RESULTS)/6_final.gds) \
  $(wildcard $(TOP_ECO5_RESULTS)/6_1_fill.odb),$(notdir $(wildcard $(TOP_STAMPS)/eco5-*)))
TOP_ECOREV_STAMP = $(TOP_STAMPS)/ecorev-$(TOP_ECOREV_HASH)

top-ecorev: top-eco5 slice-views-eco
	$(MAKE) --no-print-directory top-stamp-ecorev

top-stamp-ecorev: $(TOP_ECOREV_STAMP)

$(TOP_ECOREV_STAMP):
	rm -f $(TOP_STAMPS)/ecorev-*
	mkdir -p $(TOP_ECOREV_RESULTS)
	cp $(TOP_ECO5_RESULTS)/6_1_fill.odb $(TOP_ECO5_RESULTS)/6_1_fill.sdc $(TOP_ECO5_RESULTS)/6_final.sdc \
	  $(TOP_ECO5_RESULTS)/scan_chains.txt $(TOP_ECOREV_RESULTS)/
	$(ORFS_TOP_ECOREV) do-6_report
	$(ORFS_TOP_ECOREV) do-gds
	$(MAKE) --no-print-directory top-clocks TOP_CLOCK_STAGE=6_final TOP_RESULTS=$(TOP_ECOREV_RESULTS) \
	  SLICE_VIEWS=$(SLICE_ECO_VIEWS)
	mkdir -p $(TOP_STAMPS) && touch $@
