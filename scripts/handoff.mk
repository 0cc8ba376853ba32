# Views for chip integration, one folder for each level and revision (included by the root Makefile)

HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_CONFIGS = sch_slice sch_slice-eco lucuma_sch lucuma_sch-eco
HANDOFF_THREADS ?= 2

# HANDOFF_BUILD=0 writes the views from the final databases as they stand, without the layout targets.
HANDOFF_BUILD ?= 1
ifeq ($(filter 0 1,$(HANDOFF_BUILD)),)
  $(error HANDOFF_BUILD is 0 or 1)
endif

.PHONY: handoff handoff-stamp $(addprefix handoff-,$(HANDOFF_CONFIGS))

# final database and layout target of each configuration
HANDOFF_SOURCE_sch_slice = $(SLICE_WORK)/results/asap7/sch_slice/base
HANDOFF_SOURCE_sch_slice-eco = $(SLICE_WORK)/results/asap7/sch_slice/eco_metal
HANDOFF_SOURCE_lucuma_sch = $(TOP_WORK)/results/asap7/lucuma_sch/eco5
HANDOFF_SOURCE_lucuma_sch-eco = $(TOP_WORK)/results/asap7/lucuma_sch/ecorev
HANDOFF_LAYOUT_sch_slice = slice-final
HANDOFF_LAYOUT_sch_slice-eco = slice-eco-final
HANDOFF_LAYOUT_lucuma_sch = top-eco
HANDOFF_LAYOUT_lucuma_sch-eco = top-ecorev

# The top of each revision is timed against the slice views of the same revision.
HANDOFF_SLICE_VIEWS_lucuma_sch = $(SLICE_VIEWS)
HANDOFF_SLICE_VIEWS_lucuma_sch-eco = $(SLICE_WORK)/views/eco

handoff:
	$(MAKE) --no-print-directory handoff-sch_slice
	$(MAKE) --no-print-directory handoff-sch_slice-eco
	$(MAKE) --no-print-directory handoff-lucuma_sch
	$(MAKE) --no-print-directory handoff-lucuma_sch-eco

# The stamp hashes the database as it is once built, so the layout target runs first and the
# views are written by a second make.
$(addprefix handoff-,$(HANDOFF_CONFIGS)): handoff-%:
	$(if $(filter 1,$(HANDOFF_BUILD)),$(MAKE) --no-print-directory $(HANDOFF_LAYOUT_$*))
	$(MAKE) --no-print-directory handoff-stamp HANDOFF_CONFIG=$*

ifneq ($(HANDOFF_CONFIG),)
ifeq ($(filter $(HANDOFF_CONFIGS),$(HANDOFF_CONFIG)),)
  $(error HANDOFF_CONFIG is one of $(HANDOFF_CONFIGS))
endif

HANDOFF_LEVEL = $(firstword $(subst -, ,$(HANDOFF_CONFIG)))
HANDOFF_SOURCE = $(HANDOFF_SOURCE_$(HANDOFF_CONFIG))
HANDOFF_OUTPUT = $(HANDOFF_DIR)/$(HANDOFF_CONFIG)
HANDOFF_WORK = $(HANDOFF_DIR)/work/$(HANDOFF_CONFIG)
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps/$(HANDOFF_CONFIG)
HANDOFF_SDC = $(CURDIR)/constraints/$(HANDOFF_LEVEL).sdc
HANDOFF_DATABASE = $(addprefix $(HANDOFF_SOURCE)/6_final.,odb gds v spef)
HANDOFF_SLICE_VIEWS = $(HANDOFF_SLICE_VIEWS_$(HANDOFF_CONFIG))
HANDOFF_SLICE_VIEW_FILES = $(if $(HANDOFF_SLICE_VIEWS),$(addprefix $(HANDOFF_SLICE_VIEWS)/sch_slice, \
  .lef _slow.lib _typical.lib _fast.lib))

# Each level's own flow settings give the libraries of a corner.
HANDOFF_SETTINGS_sch_slice = $(SLICE_CONFIG) $(SLICE_FLOW)/parasitics.tcl
HANDOFF_SETTINGS_lucuma_sch = $(TOP_CONFIG) $(TOP_FLOW)/parasitics.tcl
HANDOFF_ORFS_sch_slice = $(ORFS_SLICE)
HANDOFF_ORFS_lucuma_sch = $(ORFS_TOP) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS)
HANDOFF_ORFS = $(HANDOFF_ORFS_$(HANDOFF_LEVEL)) WORK_HOME=$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_THREADS)

HANDOFF_HASH := $(call content_hash,$(CURDIR)/scripts/handoff.mk $(CURDIR)/scripts/handoff_readme.py \
  $(CURDIR)/flow/common/abstract.tcl $(CURDIR)/flow/common/mode_sdc.tcl $(HANDOFF_SDC) \
  $(HANDOFF_SETTINGS_$(HANDOFF_LEVEL)) $(HANDOFF_DATABASE) $(HANDOFF_SLICE_VIEW_FILES), \
  $(HANDOFF_CONFIG) $(HANDOFF_SOURCE) $(HANDOFF_OUTPUT) $(FLOW_HOME))
HANDOFF_STAMP = $(HANDOFF_STAMPS)/views-$(HANDOFF_HASH)

handoff-stamp: $(HANDOFF_STAMP)

# Each corner's Liberty is written in a session of its own, because with several corners
# loaded the fast model gets the slow clock-to-output.
# $(1) view, $(2) platform corner, $(3) 1 to write the LEF as well
handoff_view = $(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=view_$(1) \
  CORNERS= CORNER=$(2) ABSTRACT_CORNER=$(1) ABSTRACT_LEF=$(3) ABSTRACT_ODB=$(HANDOFF_SOURCE)/6_final.odb \
  ABSTRACT_SPEF=$(HANDOFF_SOURCE)/6_final.spef ABSTRACT_SDC=$(HANDOFF_SDC) SIGNOFF_MODE=func \
  VIEWS_DIR=$(HANDOFF_OUTPUT)

# $(1) mode
handoff_sdc = $(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(1) \
  CORNERS= CORNER=WC MODE_ODB=$(HANDOFF_SOURCE)/6_final.odb MODE_SDC=$(HANDOFF_SDC) SIGNOFF_MODE=$(1) \
  MODE_OUTPUT=$(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL)_$(1).sdc

# The platform has one set of extraction rules, so every corner gets the final report's extraction.
$(HANDOFF_STAMP):
	@missing=""; for file in $(HANDOFF_DATABASE) $(HANDOFF_SLICE_VIEW_FILES); do \
	  [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff-$(HANDOFF_CONFIG): FAIL, missing$$missing"; \
	  echo "handoff-$(HANDOFF_CONFIG): make $(HANDOFF_LAYOUT_$(HANDOFF_CONFIG)) builds the $(HANDOFF_CONFIG) database"; \
	  exit 1; fi
	rm -rf $(HANDOFF_STAMPS) $(HANDOFF_OUTPUT)
	mkdir -p $(HANDOFF_OUTPUT)
	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL).gds
	cp $(HANDOFF_SOURCE)/6_final.v $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL).v
	for corner in slow typical fast; do \
	  cp $(HANDOFF_SOURCE)/6_final.spef $(HANDOFF_OUTPUT)/$(HANDOFF_LEVEL)_$$corner.spef || exit 1; done
	$(call handoff_view,slow,WC,1)
	$(call handoff_view,typical,TC,0)
	$(call handoff_view,fast,BC,0)
	$(call handoff_sdc,func)
	$(call handoff_sdc,shift)
	python3 $(CURDIR)/scripts/handoff_readme.py --config $(HANDOFF_CONFIG) --level $(HANDOFF_LEVEL) \
	  --source $(HANDOFF_SOURCE) --views $(HANDOFF_OUTPUT) --repository $(CURDIR) \
	  $(if $(HANDOFF_SLICE_VIEWS),--slice-views $(HANDOFF_SLICE_VIEWS))
	mkdir -p $(HANDOFF_STAMPS) && touch $@
endif
