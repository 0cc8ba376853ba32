# make signoff: both levels to GDS, sign-off of each configuration, then the project's own checks

.PHONY: signoff signoff-summary

# stages and configurations
TOP_FINAL_TARGET ?= top-eco
# credit-cap revision
ECO_TARGETS ?= slice-eco top-ecorev
ECO_CONFIGS ?= signoff/sch_slice-eco.toml signoff/lucuma_sch-eco.toml
SIGNOFF_BUILDS = slice-final $(TOP_FINAL_TARGET) $(ECO_TARGETS)
SIGNOFF_CONFIGS = signoff/sch_slice.toml signoff/lucuma_sch.toml $(ECO_CONFIGS)
SIGNOFF_CORES ?= $(NUM_CORES)

# own checks, as TARGET@LEVEL or TARGET; the top's IR drop needs the slice's power, so the slice
# comes first
SIGNOFF_CHECKS = $(foreach check,scan-flush reset-x ir-drop check-final, \
  $(foreach level,sch_slice lucuma_sch,$(check)@$(level) $(check)-broken@$(level))) \
  flat-timing flat-timing-broken check-floorplan check-floorplan-broken

config_name = $(basename $(notdir $(1)))
SIGNOFF_KEYS = $(SIGNOFF_BUILDS) $(foreach config,$(SIGNOFF_CONFIGS),signoff-$(call config_name,$(config))) \
  $(SIGNOFF_CHECKS)
SIGNOFF_STEPS_DIR ?= $(SIGNOFF_OUT)/steps

# Steps call make through this variable rather than $(MAKE), so that make -n signoff prints the
# steps instead of running them. They run with -j 1 because the stages hand the flow's make
# several goals at once, which must run in order.
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j 1

# One step: its output goes to KEY.log and its exit status to KEY.status. The line itself always
# ends well, so that every later step still runs.
signoff_record = { $(2); echo $$? > $(SIGNOFF_STEPS_DIR)/$(1).status; } 2>&1 | tee $(SIGNOFF_STEPS_DIR)/$(1).log

define signoff_make_step
$(call signoff_record,$(1),$(SIGNOFF_MAKE) $(subst @, LEVEL=,$(1)))

endef

define signoff_run_step
$(call signoff_record,signoff-$(call config_name,$(1)),signoff run --record $(1) \
  --out $(SIGNOFF_OUT)/$(call config_name,$(1)) -j $(SIGNOFF_CORES))

endef

signoff:
	rm -rf $(SIGNOFF_STEPS_DIR)
	mkdir -p $(SIGNOFF_STEPS_DIR)
	$(foreach step,$(SIGNOFF_BUILDS),$(call signoff_make_step,$(step)))
	$(foreach config,$(SIGNOFF_CONFIGS),$(call signoff_run_step,$(config)))
	$(foreach step,$(SIGNOFF_CHECKS),$(call signoff_make_step,$(step)))
	$(SIGNOFF_MAKE) signoff-summary

# A build or own check passes on exit status 0. A sign-off run passes only on SIGNOFF PASS with
# exit status 0, so OPEN and PARTIAL count as misses. A step with no status did not run and fails.
signoff-summary:
	@missed=""; count=0; \
	printf '| %-42s | %-14s |\n' step verdict; \
	printf '|%s|%s|\n' -------------------------------------------- ----------------; \
	for key in $(SIGNOFF_KEYS); do \
	  status=`cat $(SIGNOFF_STEPS_DIR)/$$key.status 2>/dev/null`; \
	  case $$key in \
	    signoff-*) \
	      label="signoff run $${key#signoff-}"; \
	      verdict=`sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $(SIGNOFF_STEPS_DIR)/$$key.log 2>/dev/null | tail -n 1`; \
	      [ -n "$$verdict" ] || verdict=FAIL; \
	      [ "$$status" = 0 ] || [ "$$verdict" != PASS ] || verdict=FAIL;; \
	    *) \
	      label="make `echo $$key | sed 's/@/ LEVEL=/'`"; \
	      if [ "$$status" = 0 ]; then verdict=PASS; else verdict=FAIL; fi;; \
	  esac; \
	  [ -n "$$status" ] || verdict="$$verdict (not run)"; \
	  printf '| %-42s | %-14s |\n' "$$label" "$$verdict"; \
	  count=`expr $$count + 1`; \
	  [ "$$verdict" = PASS ] || missed="$$missed $$key"; \
	done; \
	echo "Logs of each step in $(SIGNOFF_STEPS_DIR)"; \
	if [ -n "$$missed" ]; then \
	  echo "make signoff: FAIL, `echo $$missed | wc -w` of $$count steps did not pass:$$missed"; exit 1; \
	fi; \
	echo "make signoff: PASS, all $$count steps passed"
