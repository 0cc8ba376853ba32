# make signoff: both levels to GDS, sign-off of each configuration, then the project's own checks

.PHONY: signoff signoff-resume signoff-summary

# stages and configurations
TOP_FINAL_TARGET ?= top-eco5
# credit-cap revision
ECO_TARGETS ?= slice-eco-final top-ecorev
ECO_CONFIGS ?= signoff/sch_slice-eco.toml signoff/lucuma_sch-eco.toml
SIGNOFF_BUILDS = slice-final $(TOP_FINAL_TARGET) $(ECO_TARGETS)
SIGNOFF_CONFIGS = signoff/sch_slice.toml signoff/lucuma_sch.toml $(ECO_CONFIGS)

# own checks, as TARGET@LEVEL or TARGET; the top's IR drop needs the slice's power, so the slice
# comes first
SIGNOFF_CHECKS = $(foreach check,scan-flush reset-x ir-drop check-final, \
  $(foreach level,sch_slice lucuma_sch,$(check)@$(level) $(check)-broken@$(level))) \
  flat-timing flat-timing-broken check-floorplan check-floorplan-broken reserve-fill-broken \
  $(if $(ECO_TARGETS),check-ecorev-layout check-ecorev-layout-broken gds-layers gds-layers-broken gds-layers-top flat-timing-eco slice-eco-sdc-broken)

config_name = $(basename $(notdir $(1)))
SIGNOFF_KEYS = $(SIGNOFF_BUILDS) $(foreach config,$(SIGNOFF_CONFIGS),signoff-$(call config_name,$(config))) \
  $(SIGNOFF_CHECKS)
SIGNOFF_STEPS_DIR ?= $(SIGNOFF_OUT)/steps

# Steps call make through this variable rather than $(MAKE), so that make -n signoff prints the
# steps instead of running them. Each step runs with -j 1 because the stages hand the flow's make
# several goals at once, which must run in order.
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j 1

# The steps run side by side as far as their order allows, SIGNOFF_JOBS at a time: once the
# slice is final, the top, the slice's credit-cap ECO, the slice's sign-off and its own checks go
# together. Each step has its own thread count, so that the machine is full but not
# oversubscribed; no thread count enters a stage's hash.
# The top's build and sign-off are the longest steps, so they get the most threads; a sign-off
# run's thread count can be set for each configuration (SIGNOFF_CORES_lucuma_sch, say).
SIGNOFF_JOBS ?= 4
SIGNOFF_SLICE_CORES ?= 14
SIGNOFF_TOP_CORES ?= 12
# The credit-cap slice's two detailed routes take about 16 CPU hours together. At 3 threads they
# put the revision's chain behind the top's, while the top's placement, global route and reports
# left about half the machine idle (load 7 to 10 of 15): at a lower priority, 8 threads take that
# slack without slowing the top. A route's memory hardly follows its threads: the closing route
# peaked at 20.1 GB at 14 threads, the ECO route at 17.2 GB with four to five cores busy.
SIGNOFF_ECO_CORES ?= 8
SIGNOFF_CORES ?= 3
SIGNOFF_CORES_lucuma_sch ?= 10
SIGNOFF_CORES_lucuma_sch-eco ?= 6
signoff_cores = $(or $(SIGNOFF_CORES_$(1)),$(SIGNOFF_CORES))
# The steps beside the top's build yield to it.
SIGNOFF_SIDE = nice -n 10

# what each step waits for
slice_checks = $(filter %@sch_slice,$(SIGNOFF_CHECKS)) check-floorplan check-floorplan-broken reserve-fill-broken
top_checks = $(filter %@lucuma_sch,$(SIGNOFF_CHECKS)) flat-timing flat-timing-broken
signoff_after_$(TOP_FINAL_TARGET) = slice-final
signoff_after_slice-eco-final = slice-final
signoff_after_top-ecorev = $(TOP_FINAL_TARGET) slice-eco-final
signoff_after_signoff-sch_slice = slice-final
# A top's levels check reads its slice's own sign-off run, so each top's run waits for it.
signoff_after_signoff-lucuma_sch = $(TOP_FINAL_TARGET) signoff-sch_slice
signoff_after_signoff-sch_slice-eco = slice-eco-final
signoff_after_signoff-lucuma_sch-eco = top-ecorev signoff-sch_slice-eco
$(foreach check,$(slice_checks),$(eval signoff_after_$(check) = slice-final))
$(foreach check,$(top_checks),$(eval signoff_after_$(check) = $(TOP_FINAL_TARGET)))
signoff_after_check-ecorev-layout = top-ecorev
signoff_after_check-ecorev-layout-broken = top-ecorev
signoff_after_gds-layers = slice-eco-final
signoff_after_gds-layers-broken = slice-eco-final
signoff_after_flat-timing-eco = top-ecorev
signoff_after_gds-layers-top = top-ecorev
signoff_after_slice-eco-sdc-broken = slice-eco-final
# The IR check takes a level's cell power from that level's sign-off run, and the top's adds
# the slice's own drop.
signoff_after_ir-drop@sch_slice += signoff-sch_slice
signoff_after_ir-drop-broken@sch_slice += signoff-sch_slice
signoff_after_ir-drop@lucuma_sch += signoff-lucuma_sch ir-drop@sch_slice
signoff_after_ir-drop-broken@lucuma_sch += signoff-lucuma_sch ir-drop@sch_slice

# each step's command
signoff_command_slice-final = $(SIGNOFF_MAKE) slice-final NUM_CORES=$(SIGNOFF_SLICE_CORES)
signoff_command_$(TOP_FINAL_TARGET) = $(SIGNOFF_MAKE) $(TOP_FINAL_TARGET) TOP_CORES=$(SIGNOFF_TOP_CORES)
signoff_command_slice-eco-final = $(SIGNOFF_SIDE) $(SIGNOFF_MAKE) slice-eco-final NUM_CORES=$(SIGNOFF_ECO_CORES)
signoff_command_top-ecorev = $(SIGNOFF_MAKE) top-ecorev TOP_CORES=$(SIGNOFF_ECO_CORES)
# The clean run is the release: its sign-off runs take the release bars, which hold the figures
# to runs/signoff.csv as the closing runs committed it and leave nothing open. While closing,
# SIGNOFF_RUN_FLAGS=--record writes the figures instead.
SIGNOFF_RUN_FLAGS ?= --release
$(foreach config,$(SIGNOFF_CONFIGS),$(eval signoff_command_signoff-$(call config_name,$(config)) = \
  $(if $(filter sch_slice%,$(call config_name,$(config))),$(SIGNOFF_SIDE)) signoff run $(SIGNOFF_RUN_FLAGS) $(config) \
  --out $(SIGNOFF_OUT)/$(call config_name,$(config)) -j $(call signoff_cores,$(call config_name,$(config)))))
$(foreach check,$(SIGNOFF_CHECKS),$(eval signoff_command_$(check) = $(if $(filter $(slice_checks),$(check)),$(SIGNOFF_SIDE)) \
  $(SIGNOFF_MAKE) $(subst @, LEVEL=,$(check))))

# Memory: the flat timing sessions hold both levels' netlists and parasitics, and four of them
# beside the slice's ECO route and the top's sign-off ran the machine out of memory, which
# killed the route. In make signoff they run two at a time.
SIGNOFF_FLAT_JOBS ?= 2
signoff_command_flat-timing += FLAT_JOBS=$(SIGNOFF_FLAT_JOBS)
signoff_command_flat-timing-eco += FLAT_JOBS=$(SIGNOFF_FLAT_JOBS)
# the block's GDS comparison took 18 minutes at 2 threads
signoff_command_gds-layers-top += GDS_THREADS=4

# One step: its output goes to KEY.log and its exit status to KEY.status. A step whose build
# failed does not run and fails too, so that no step rebuilds what another builds beside it; a
# step that only has to come after another runs whatever that one's verdict. The line itself always ends well, so that every later step still runs.
signoff_record = { $(2); echo $$? > $(SIGNOFF_STEPS_DIR)/$(1).status; } 2>&1 | tee $(SIGNOFF_STEPS_DIR)/$(1).log

.PHONY: $(addprefix signoff-step-,$(SIGNOFF_KEYS))
$(foreach key,$(SIGNOFF_KEYS),$(eval signoff-step-$(key): $(addprefix signoff-step-,$(signoff_after_$(key)))))
$(addprefix signoff-step-,$(SIGNOFF_KEYS)):
	@key=$(@:signoff-step-%=%); \
	if [ "$(SIGNOFF_KEEP)" = 1 ]; then \
	  if [ -z "$(filter $(@:signoff-step-%=%),$(SIGNOFF_BUILDS))" ] && \
	     [ "`cat $(SIGNOFF_STEPS_DIR)/$$key.status 2>/dev/null`" = 0 ]; then \
	    echo "signoff step $$key passed in an earlier invocation: verdict kept"; \
	    touch $(SIGNOFF_STEPS_DIR)/$$key.kept; exit 0; \
	  fi; \
	  if [ -f $(SIGNOFF_STEPS_DIR)/$$key.log ]; then \
	    cat $(SIGNOFF_STEPS_DIR)/$$key.log >> $(SIGNOFF_STEPS_DIR)/$$key.earlier.log; \
	  fi; \
	fi; \
	for before in $(filter $(SIGNOFF_BUILDS),$(signoff_after_$(@:signoff-step-%=%))); do \
	  if [ "`cat $(SIGNOFF_STEPS_DIR)/$$before.status 2>/dev/null`" != 0 ]; then \
	    echo "$$key: not run, because $$before did not pass" | tee $(SIGNOFF_STEPS_DIR)/$$key.log; \
	    echo 1 > $(SIGNOFF_STEPS_DIR)/$$key.status; exit 0; \
	  fi; \
	done; \
	echo "signoff step $$key begins at `date -u +%H:%M:%S`"; \
	$(call signoff_record,$(@:signoff-step-%=%),$(signoff_command_$(@:signoff-step-%=%))); \
	echo "signoff step $$key ends at `date -u +%H:%M:%S`"

signoff:
	rm -rf $(SIGNOFF_STEPS_DIR)
	mkdir -p $(SIGNOFF_STEPS_DIR)
	git rev-parse HEAD > $(SIGNOFF_STEPS_DIR)/commit
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-step-,$(SIGNOFF_KEYS))
	$(SIGNOFF_MAKE) signoff-summary

# Resuming. From the slice's synthesis to the top's sign-off, make signoff's longest chain of
# steps takes about eight hours on this machine (15 cores), longer than a working session, and a
# session that ends stops every run. make signoff-resume runs again, in the same build folder,
# every step that has not passed (a build step always, which is quick once its stamps are
# current) and keeps the verdicts of the steps that passed. It refuses unless every file of the
# checkout equals that of the commit that make signoff started from (SIGNOFF_FROM, which make
# signoff writes into the steps folder), apart from the records and documents that no step reads
# (SIGNOFF_RESUME_FREE); then the kept verdicts and the stages' content stamps still describe the
# files checked out. The earlier log of a step that runs again is kept as KEY.earlier.log.
SIGNOFF_RESUME_FREE = README.md doc runs scripts/signoff.mk
SIGNOFF_FROM ?= $(shell cat $(SIGNOFF_STEPS_DIR)/commit 2>/dev/null)
signoff-resume:
	@test -d $(SIGNOFF_STEPS_DIR) || { echo "signoff-resume: no steps folder $(SIGNOFF_STEPS_DIR)"; exit 1; }
	@test -n "$(SIGNOFF_FROM)" || { echo "signoff-resume: no start commit in $(SIGNOFF_STEPS_DIR): give SIGNOFF_FROM"; exit 1; }
	@git rev-parse --verify -q $(SIGNOFF_FROM)^{commit} > /dev/null || \
	  { echo "signoff-resume: $(SIGNOFF_FROM) is not a commit of this checkout"; exit 1; }
	@changed="`git diff --name-only $(SIGNOFF_FROM) -- . $(foreach path,$(SIGNOFF_RESUME_FREE),':!$(path)'); \
	  git ls-files --others --exclude-standard -- . $(foreach path,$(SIGNOFF_RESUME_FREE),':!$(path)')`"; \
	if [ -n "$$changed" ]; then \
	  echo "signoff-resume: refused, these files differ from $(SIGNOFF_FROM), which make signoff started from:"; \
	  echo "$$changed"; exit 1; \
	fi
	echo "resumed at `date -u +%Y-%m-%dT%H:%M:%SZ` from `git rev-parse HEAD`" >> $(SIGNOFF_STEPS_DIR)/resumed
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) SIGNOFF_KEEP=1 $(addprefix signoff-step-,$(SIGNOFF_KEYS))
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
	kept=`cd $(SIGNOFF_STEPS_DIR) && ls *.kept 2>/dev/null | sed 's/\.kept$$//' | tr '\n' ' '`; \
	[ -z "$$kept" ] || echo "Verdicts kept from an earlier invocation (resumed: `cat $(SIGNOFF_STEPS_DIR)/resumed | wc -l` times): $$kept"; \
	if [ -n "$$missed" ]; then \
	  echo "make signoff: FAIL, `echo $$missed | wc -w` of $$count steps did not pass:$$missed"; exit 1; \
	fi; \
	echo "make signoff: PASS, all $$count steps passed"

# Release runs again on a built folder: each configuration's sign-off under the release bars,
# side by side, each in a folder of its own. make signoff already runs them so.
RELEASE_CORES ?= 3
RELEASE_KEYS = $(foreach config,$(SIGNOFF_CONFIGS),release-$(call config_name,$(config)))
.PHONY: release $(RELEASE_KEYS)
release:
	$(MAKE) --no-print-directory -k -j $(words $(RELEASE_KEYS)) $(RELEASE_KEYS)

$(RELEASE_KEYS): release-%:
	signoff run --release signoff/$*.toml --out $(SIGNOFF_OUT)/$*-release -j $(RELEASE_CORES)
