# The project's own checks beside signoff (included by the root Makefile)

CHECK_SLICE_RESULTS = $(SLICE_WORK)/results/asap7/sch_slice/base
CHECK_TOP_RESULTS = $(TOP_WORK)/results/asap7/lucuma_sch/base
# The top's final database, netlist and parasitics come from its second post-route ECO round (top-eco).
CHECK_TOP_FINAL = $(TOP_WORK)/results/asap7/lucuma_sch/eco5

.PHONY: flat-timing flat-timing-broken

# flat timing

# FLAT_STAGE=final reads both levels' final netlists and extracted parasitics. FLAT_STAGE=cts
# or place first writes netlists and estimated parasitics from the databases after the clock
# tree or after placement, for a run before routing; placed clocks are ideal.
FLAT_STAGE ?= final
FLAT_WORK ?= $(CURDIR)/build/flat_timing
FLAT_RESULTS ?= $(FLAT_WORK)
FLAT_THREADS ?= 1
FLAT_PATHS ?= 10
FLAT_SESSIONS = func-slow func-fast shift-slow shift-fast
FLAT_SRAMS = fakeram7_64x21 fakeram7_64x28
FLAT_CASE ?=

ifeq ($(FLAT_STAGE),final)
  FLAT_SLICE_NETLIST ?= $(CHECK_SLICE_RESULTS)/6_final.v
  FLAT_SLICE_SPEF ?= $(CHECK_SLICE_RESULTS)/6_final.spef
  FLAT_TOP_NETLIST ?= $(CHECK_TOP_FINAL)/6_final.v
  FLAT_TOP_SPEF ?= $(CHECK_TOP_FINAL)/6_final.spef
  FLAT_CLOCKED = 1
else ifneq ($(filter cts place,$(FLAT_STAGE)),)
  FLAT_ODB = $(if $(filter cts,$(FLAT_STAGE)),4_cts.odb,3_place.odb)
  FLAT_SLICE_NETLIST = $(FLAT_WORK)/$(FLAT_STAGE)/sch_slice.v
  FLAT_SLICE_SPEF = $(FLAT_WORK)/$(FLAT_STAGE)/sch_slice.spef
  FLAT_TOP_NETLIST = $(FLAT_WORK)/$(FLAT_STAGE)/lucuma_sch.v
  FLAT_TOP_SPEF = $(FLAT_WORK)/$(FLAT_STAGE)/lucuma_sch.spef
  FLAT_CLOCKED = $(if $(filter cts,$(FLAT_STAGE)),1,0)
  FLAT_INPUTS = $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST)
else
  $(error FLAT_STAGE is final, cts or place)
endif

# The slice's libraries of one platform corner (WC or BC), its SRAMs' views included
flat_libraries = $(shell $(ORFS_SLICE) print-$(1)_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -e 's/^[A-Z_]*: //')

flat_session = SIGNOFF_MODE=$(word 1,$(subst -, ,$(1))) FLAT_CORNER=$(word 2,$(subst -, ,$(1))) \
  FLAT_ROW=$(FLAT_RESULTS)/$(1).row FLAT_CLOCKED=$(FLAT_CLOCKED) FLAT_PATHS=$(FLAT_PATHS) \
  FLAT_LIBRARIES='$(call flat_libraries,$(if $(filter slow,$(word 2,$(subst -, ,$(1)))),WC,BC))' \
  FLAT_SRAMS='$(FLAT_SRAMS)' \
  FLAT_SDC=$(TOP_SDC) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_CASE=$(FLAT_CASE) \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/flat_timing.tcl \
  > $(FLAT_RESULTS)/$(1).log 2>&1

# The four sessions run side by side (FLAT_JOBS at a time), one thread each by default, and the
# table is read from the rows that they write. A session that stops writes no row, and the run
# fails.
FLAT_JOBS ?= 4
flat-timing: $(FLAT_INPUTS)
	mkdir -p $(FLAT_RESULTS)
	rm -f $(FLAT_RESULTS)/*.row
	-$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS))
	@echo "Flat timing at the $(FLAT_STAGE) stage$(if $(filter final,$(FLAT_STAGE)),, with estimated parasitics$(if $(filter place,$(FLAT_STAGE)), and ideal clocks)), in ps"
	@echo "| mode  | corner | setup WNS | setup TNS | count | hold WNS | hold TNS | count | balance | verdict"
	@cat $(FLAT_RESULTS)/*.row 2>/dev/null || true
	@missing=""; for session in $(FLAT_SESSIONS); do \
	  [ -s $(FLAT_RESULTS)/$$session.row ] || missing="$$missing $$session"; done; \
	if [ -n "$$missing" ]; then echo "flat-timing: FAIL, no result from$$missing (see $(FLAT_RESULTS)/*.log)"; exit 1; fi; \
	if grep -q FAIL $(FLAT_RESULTS)/*.row; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

flat-session-%: $(FLAT_INPUTS)
	mkdir -p $(FLAT_RESULTS)
	@echo "flat timing session $* (log $(FLAT_RESULTS)/$*.log)"
	@$(call flat_session,$*)

# One slice clocked late must fail the clock balance, which needs a clock tree.
flat-timing-broken: $(FLAT_INPUTS)
	$(if $(filter place,$(FLAT_STAGE)),$(error flat-timing-broken needs FLAT_STAGE=final or cts))
	mkdir -p $(FLAT_WORK)/broken
	rm -f $(FLAT_WORK)/broken/*.row
	-$(MAKE) --no-print-directory flat-session-func-fast FLAT_RESULTS=$(FLAT_WORK)/broken \
	  FLAT_CASE=$(CURDIR)/tests/cases/flat_timing_broken.tcl
	@cat $(FLAT_WORK)/broken/func-fast.row
	grep -q "FAIL.*clock balance" $(FLAT_WORK)/broken/func-fast.row
	@echo "flat-timing-broken: PASS (the broken case fails)"

$(FLAT_WORK)/$(FLAT_STAGE)/sch_slice.v: $(CHECK_SLICE_RESULTS)/$(FLAT_ODB)
	mkdir -p $(@D)
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/scripts/flat_netlist.tcl RUN_LOG_NAME_STEM=flat_netlist \
	  NUM_CORES=$(FLAT_THREADS) LOG_DIR=$(@D) CORNERS= FLAT_ODB=$< FLAT_NETLIST=$@ FLAT_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_CLOCKED=$(FLAT_CLOCKED)

$(FLAT_WORK)/$(FLAT_STAGE)/lucuma_sch.v: $(CHECK_TOP_RESULTS)/$(FLAT_ODB)
	mkdir -p $(@D)
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/flat_netlist.tcl RUN_LOG_NAME_STEM=flat_netlist_top \
	  NUM_CORES=$(FLAT_THREADS) LOG_DIR=$(@D) CORNERS= FLAT_ODB=$< FLAT_NETLIST=$@ FLAT_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_CLOCKED=$(FLAT_CLOCKED)

# levels

LEVEL ?= sch_slice
ifeq ($(filter sch_slice lucuma_sch,$(LEVEL)),)
  $(error LEVEL is sch_slice or lucuma_sch)
endif
ORFS_LEVEL = $(if $(filter sch_slice,$(LEVEL)),$(ORFS_SLICE),$(ORFS_TOP))
CHECK_RESULTS = $(if $(filter sch_slice,$(LEVEL)),$(CHECK_SLICE_RESULTS),$(CHECK_TOP_RESULTS))
CHECK_SDC = $(if $(filter sch_slice,$(LEVEL)),$(SLICE_SDC),$(TOP_SDC))

# sign-off's last run of each level
SIGNOFF_OUT ?= $(CURDIR)/build/signoff

# IR drop

# IR_STAGE=final reads the final database and its extracted parasitics, IR_STAGE=place the
# placed database with estimated parasitics. Power is taken at the typical corner, as sign-off
# takes it. The cells' power is sign-off's figure when its power run of the level exists, else
# an estimate at IR_ACTIVITY toggles per clock cycle on the inputs. Each slice at the top draws
# the current map that the slice's own run leaves in IR_WORK, and the top's drop is added to the
# slice's against the specification's limit, which the two levels share.
.PHONY: ir-drop ir-drop-broken
IR_STAGE ?= final
IR_WORK ?= $(CURDIR)/build/ir_drop
IR_THREADS ?= 2
IR_ACTIVITY ?= 0.2
IR_SRAM_MW = 1.5
IR_BUDGET_PCT = 3
IR_BUMP_PITCH ?= 50
IR_BUMP_SIZE ?= 16
IR_SLICE_WORK = $(IR_WORK)/sch_slice

# Each level's share of the limit stands in its sign-off limits.
IR_LIMIT_PCT = $(shell python3 -c 'import sys, tomllib; \
  print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' $(CURDIR)/signoff/$(LEVEL).limits.toml)

IR_RESULTS_sch_slice ?= $(CHECK_SLICE_RESULTS)
IR_RESULTS_lucuma_sch ?= $(if $(filter final,$(IR_STAGE)),$(CHECK_TOP_FINAL),$(CHECK_TOP_RESULTS))
ifeq ($(IR_STAGE),final)
  IR_ODB = $(IR_RESULTS_$(LEVEL))/6_final.odb
  IR_SPEF = $(IR_RESULTS_$(LEVEL))/6_final.spef
else ifeq ($(IR_STAGE),place)
  IR_ODB = $(IR_RESULTS_$(LEVEL))/3_place.odb
  IR_SPEF =
else
  $(error IR_STAGE is final or place)
endif
IR_CELL_MW = $(shell python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
  print(figures["power_mw"] - figures.get("macro_power_mw", 0))' $(SIGNOFF_OUT)/$(LEVEL)/report.json 2>/dev/null)

ir_run = $(ORFS_LEVEL) run RUN_SCRIPT=$(CURDIR)/scripts/ir_drop.tcl RUN_LOG_NAME_STEM=ir_drop \
  LOG_DIR=$(1) NUM_CORES=$(IR_THREADS) CORNERS= CORNER=TC IR_WORK=$(1) IR_ODB=$(IR_ODB) IR_SPEF=$(IR_SPEF) \
  IR_SDC=$(CHECK_SDC) SIGNOFF_MODE=func IR_ACTIVITY=$(IR_ACTIVITY) IR_CELL_MW=$(IR_CELL_MW) \
  IR_SRAM_MW=$(IR_SRAM_MW) IR_SLICE_WORK=$(IR_SLICE_WORK) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
  IR_BUDGET_PCT=$(IR_BUDGET_PCT) IR_BUMP_PITCH=$(IR_BUMP_PITCH) IR_BUMP_SIZE=$(IR_BUMP_SIZE) IR_CASE=$(2)

ir_slice_ready = $(if $(filter lucuma_sch,$(LEVEL)),$(if $(wildcard $(IR_SLICE_WORK)/VDD.map),,$(error \
  the top needs the slice's current map: run make ir-drop LEVEL=sch_slice first)))

ir-drop:
	$(ir_slice_ready)
	$(call ir_run,$(IR_WORK)/$(LEVEL))

# The check must fail on a grid with missing vias, on VDD at its own level and, at the top, on
# both levels' sum.
ir-drop-broken:
	$(ir_slice_ready)
	! $(call ir_run,$(IR_WORK)/$(LEVEL)_broken,$(CURDIR)/tests/cases/ir_drop_broken.tcl)
	grep -q "^FAIL VDD $(LEVEL) " $(IR_WORK)/$(LEVEL)_broken/result.txt
	$(if $(filter lucuma_sch,$(LEVEL)),grep -q "^FAIL VDD levels " $(IR_WORK)/$(LEVEL)_broken/result.txt)

# floorplan, Vt and scan targets of a level's final database

# The slice's utilization is read from its first placement. CHECK_FINAL_ODB can point the check
# at an earlier stage while the final database does not exist.
.PHONY: check-final check-final-broken
CHECK_WORK ?= $(CURDIR)/build/check_final
CHECK_FINAL_ODB ?= 6_final.odb
CHECK_FINAL_CASE = $(CURDIR)/tests/cases/check_final_broken.tcl
CHECK_FINAL_ITEMS_sch_slice = utilization "scan chains" "routing layers" "Vt mix"
CHECK_FINAL_ITEMS_lucuma_sch = channels "band and margins" "macro orientation" "die aspect" "pin sides" \
  "scan chains" "routing layers" "Vt mix"

check_final = $(ORFS_LEVEL) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(1) \
  LOG_DIR=$(CHECK_WORK) NUM_CORES=1 CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_STAGE=final CHECK_PLACED_ODB=$(2) \
  CHECK_CASE=$(3) $(if $(filter lucuma_sch,$(LEVEL)),$(if $(filter 6_final.odb,$(CHECK_FINAL_ODB)),FLOW_VARIANT=eco))

check-final:
	mkdir -p $(CHECK_WORK)
	$(call check_final,check_final_$(LEVEL),$(if $(filter sch_slice,$(LEVEL)),3_place.odb))

check-final-broken:
	mkdir -p $(CHECK_WORK)
	! $(call check_final,check_final_broken_$(LEVEL),$(if $(filter sch_slice,$(LEVEL)),missing_3_place.odb),$(CHECK_FINAL_CASE))
	@for item in $(CHECK_FINAL_ITEMS_$(LEVEL)); do \
	  grep -q "^FAIL  $$item:" $(CHECK_WORK)/check_final_broken_$(LEVEL).log \
	    || { echo "check-final-broken: $$item did not fail"; exit 1; }; done
	@echo "check-final-broken: PASS, every new item fails on the broken $(LEVEL)"

# scan flush and four-state power-up

# Both read a level's final netlist, or write it from the final database when the flow left no
# netlist. SIM_STAGE=4_cts, for example, takes an earlier stage. The flush also reads the chain
# order file that the flow writes beside its databases. At the top it binds the slice's own
# netlist and chains into all six slices. Cells are modelled from the kit's Liberty files.
.PHONY: scan-flush scan-flush-broken reset-x reset-x-broken
SIM_WORK ?= $(CURDIR)/build/checks_sim
SIM_STAGE ?= 6_final
SIM_THREADS ?= 4
SIM_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIM_SRAMS = $(CURDIR)/tb/models/fakeram7_64x21.v $(CURDIR)/tb/models/fakeram7_64x28.v
SIM_RESULTS_sch_slice = $(SLICE_WORK)/results/asap7/sch_slice/base
SIM_RESULTS_lucuma_sch = $(if $(filter 6_final,$(SIM_STAGE)),$(CHECK_TOP_FINAL),$(CHECK_TOP_RESULTS))
sim_netlist = $(firstword $(wildcard $(SIM_RESULTS_$(1))/$(SIM_STAGE).v) $(SIM_RESULTS_$(1))/$(SIM_STAGE).odb)
SIM_NETLIST_sch_slice ?= $(call sim_netlist,sch_slice)
SIM_NETLIST_lucuma_sch ?= $(call sim_netlist,lucuma_sch)
SIM_CHAINS_sch_slice ?= $(SIM_RESULTS_sch_slice)/scan_chains.txt
SIM_CHAINS_lucuma_sch ?= $(SIM_RESULTS_lucuma_sch)/scan_chains.txt
SIM_AT_TOP = $(filter lucuma_sch,$(LEVEL))

# Icarus runs the top's flush in about two minutes, where Verilator had not finished building it
# after half an hour. In shift mode every flop takes SI alone, so by default the combinational
# cells are left empty. One of them on a scan, clock or enable path would then show as X and
# fail the chain. SCAN_CELLS=all simulates every cell.
SCAN_SIMULATOR ?= icarus
SCAN_CELLS ?= shift
SCAN_FLUSH = python3 $(CURDIR)/scripts/sim/scan_flush.py --level $(LEVEL) \
  --netlist $(SIM_NETLIST_$(LEVEL)) --chains $(SIM_CHAINS_$(LEVEL)) \
  $(if $(SIM_AT_TOP),--slice-netlist $(SIM_NETLIST_sch_slice) --slice-chains $(SIM_CHAINS_sch_slice)) \
  --liberty $(SIM_LIBERTY) --sram-models $(SIM_SRAMS) --simulator $(SCAN_SIMULATOR) \
  --threads $(SIM_THREADS) $(if $(filter all,$(SCAN_CELLS)),--all-cells)

scan-flush:
	$(SCAN_FLUSH) --work $(SIM_WORK)/scan_flush_$(LEVEL)

# Two flops of one chain swapped and another chain a flop short must fail exactly those two
# chains, and the flop left out must be reported.
SCAN_BROKEN_LOG = $(SIM_WORK)/scan_flush_broken_$(LEVEL).log

scan-flush-broken:
	mkdir -p $(SIM_WORK)
	$(SCAN_FLUSH) --work $(SIM_WORK)/scan_flush_broken_$(LEVEL) \
	  --case $(CURDIR)/tests/cases/scan_flush_broken.txt > $(SCAN_BROKEN_LOG) 2>&1; \
	  status=$$?; cat $(SCAN_BROKEN_LOG); test $$status -ne 0
	test `grep -c '^FAIL  scan_in\[' $(SCAN_BROKEN_LOG)` -eq 2
	grep -q '^FAIL  scan_in.* position 1[01] (' $(SCAN_BROKEN_LOG)
	grep -q '^FAIL  scan_in.* scan_out\[[0-9]*\] read' $(SCAN_BROKEN_LOG)
	grep -q '^FAIL  .* 1 scan flops are on no chain' $(SCAN_BROKEN_LOG)
	@echo "scan-flush-broken: PASS, the broken chain file fails on $(LEVEL)"

# Power-up in four states, on the final netlists (RESET_SOURCE=rtl runs the RTL instead)
RESET_SOURCE ?= netlist
RESET_X = python3 $(CURDIR)/scripts/sim/reset_x.py --level $(LEVEL) --source $(RESET_SOURCE) \
  $(if $(filter netlist,$(RESET_SOURCE)),--netlist $(SIM_NETLIST_$(LEVEL)) --liberty $(SIM_LIBERTY) \
  $(if $(SIM_AT_TOP),--slice-netlist $(SIM_NETLIST_sch_slice)),--rtl $(CURDIR)/rtl) \
  --include $(CURDIR)/rtl --sram-models $(SIM_SRAMS)

reset-x:
	$(RESET_X) --work $(SIM_WORK)/reset_x_$(LEVEL)_$(RESET_SOURCE)

# A counter bit of the slot timer, or the slice's completion flag, without its reset must
# leave the output behind it unknown.
RESET_BROKEN_OUTPUT_sch_slice = cfg_done
RESET_BROKEN_OUTPUT_lucuma_sch = xbar_slot
RESET_BROKEN_LOG = $(SIM_WORK)/reset_x_broken_$(LEVEL)_$(RESET_SOURCE).log

reset-x-broken:
	mkdir -p $(SIM_WORK)
	$(RESET_X) --work $(SIM_WORK)/reset_x_broken_$(LEVEL)_$(RESET_SOURCE) \
	  --case $(CURDIR)/tests/cases/reset_x_broken.txt > $(RESET_BROKEN_LOG) 2>&1; \
	  status=$$?; cat $(RESET_BROKEN_LOG); test $$status -ne 0
	grep -q '^case: ' $(RESET_BROKEN_LOG)
	grep -q '^FAIL  $(RESET_BROKEN_OUTPUT_$(LEVEL)) ' $(RESET_BROKEN_LOG)
	@echo "reset-x-broken: PASS, the reset taken off fails on $(LEVEL)"

# The credit-cap revision's top is the base top's layout with the revision's slice views and
# GDS, so its database must equal the base top's final database byte for byte. Sign-off's
# frozen check refuses a start database that is the layout itself, so this check stands in for
# it; its broken case compares against the first ECO round's database, which differs.
ECOREV_ODB = $(TOP_WORK)/results/asap7/lucuma_sch/ecorev/6_final.odb
ECOREV_BASE_ODB ?= $(TOP_WORK)/results/asap7/lucuma_sch/eco5/6_final.odb
.PHONY: check-ecorev-layout check-ecorev-layout-broken
check-ecorev-layout:
	@for file in $(ECOREV_ODB) $(ECOREV_BASE_ODB); do \
	  [ -f $$file ] || { echo "check-ecorev-layout: FAIL, $$file is missing"; exit 1; }; done
	@cmp -s $(ECOREV_ODB) $(ECOREV_BASE_ODB) || \
	  { echo "check-ecorev-layout: FAIL, $(ECOREV_ODB) differs from $(ECOREV_BASE_ODB)"; exit 1; }
	@echo "check-ecorev-layout: PASS, the revision's top database equals $(ECOREV_BASE_ODB)"

check-ecorev-layout-broken:
	! $(MAKE) --no-print-directory check-ecorev-layout \
	  ECOREV_BASE_ODB=$(TOP_WORK)/results/asap7/lucuma_sch/eco/6_final.odb
	@echo "check-ecorev-layout-broken: PASS (the broken case fails)"

# Flat timing of the credit-cap revision: the revision's slice and top, final netlists and
# extracted parasitics, in the same four sessions as the base's.
.PHONY: flat-timing-eco
FLAT_ECO_WORK ?= $(CURDIR)/build/flat_timing_eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final FLAT_WORK=$(FLAT_ECO_WORK) FLAT_RESULTS=$(FLAT_ECO_WORK) \
	  FLAT_SLICE_NETLIST=$(SLICE_WORK)/results/asap7/sch_slice/eco_metal/6_final.v \
	  FLAT_SLICE_SPEF=$(SLICE_WORK)/results/asap7/sch_slice/eco_metal/6_final.spef \
	  FLAT_TOP_NETLIST=$(dir $(ECOREV_ODB))6_final.v FLAT_TOP_SPEF=$(dir $(ECOREV_ODB))6_final.spef

# GDS layers of the credit-cap revision

# The revision's slice GDS is compared with the base slice's layer by layer, and it passes when
# only metal and via layers differ and every placed cell is kept. M1 and V0 count as metal and
# via, as the specification words it, but the table groups them apart because a change on the
# cells' own layers would be unusual. Layer names come from the platform's KLayout files.
.PHONY: gds-layers gds-layers-broken
GDS_WORK ?= $(CURDIR)/build/gds_layers
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_THREADS ?= 2
GDS_ALLOW ?= metal,via
BASE_GDS ?= $(CHECK_SLICE_RESULTS)/6_final.gds
ECO_GDS ?= $(SLICE_WORK)/results/asap7/sch_slice/eco_metal/6_final.gds
GDS_LAYERS = FLOW_HOME=$(FLOW_HOME) $(GDS_PYTHON) $(CURDIR)/scripts/gds_layers.py --top sch_slice \
  --allow $(GDS_ALLOW) --threads $(GDS_THREADS)

gds-layers:
	mkdir -p $(GDS_WORK)
	$(GDS_LAYERS) $(BASE_GDS) $(ECO_GDS) --out $(GDS_WORK)/layers.csv

# The same comparison for the block: the base top's GDS against the credit-cap top's, which
# merge the two revisions' slices at the six placements over one top layout.
.PHONY: gds-layers-top
gds-layers-top:
	mkdir -p $(GDS_WORK)
	FLOW_HOME=$(FLOW_HOME) $(GDS_PYTHON) $(CURDIR)/scripts/gds_layers.py --top lucuma_sch \
	  --allow $(GDS_ALLOW) --threads $(GDS_THREADS) $(CHECK_TOP_FINAL)/6_final.gds $(dir $(ECOREV_ODB))6_final.gds \
	  --out $(GDS_WORK)/layers_top.csv

# An LISD box and an M2 box added to the base slice must fail on LISD alone.
GDS_BROKEN_LOG = $(GDS_WORK)/broken.log

gds-layers-broken:
	mkdir -p $(GDS_WORK)
	$(GDS_PYTHON) $(CURDIR)/tests/cases/gds_layers_broken.py $(BASE_GDS) $(GDS_WORK)/broken.gds
	$(GDS_LAYERS) $(BASE_GDS) $(GDS_WORK)/broken.gds --out $(GDS_WORK)/broken.csv > $(GDS_BROKEN_LOG) 2>&1; \
	  status=$$?; cat $(GDS_BROKEN_LOG); test $$status -ne 0
	grep -q '^FAIL  layer LISD 17/0 ' $(GDS_BROKEN_LOG)
	test `grep -c '^FAIL  ' $(GDS_BROKEN_LOG)` -eq 1
	grep -q '^| M2 .* differs .* yes' $(GDS_BROKEN_LOG)
	@echo "gds-layers-broken: PASS, the LISD box fails and the M2 box is let through"
