# Credit-cap ECO revision: the frozen RTL with the sweep patch applied, in a copy of its own

.PHONY: eco-rtl eco-gates eco-gates-broken

ECO_PATCH ?= $(CURDIR)/eco/sch_sweep.patch
ECO_WORK ?= $(CURDIR)/build/eco
ECO_RTL = $(ECO_WORK)/rtl
ECO_STAMPS = $(ECO_WORK)/stamps

# The copy is redone when the patch or any frozen RTL file changes, as the slice stages are.
ECO_RTL_HASH := $(call content_hash,$(sort $(wildcard $(CURDIR)/rtl/*)) $(ECO_PATCH),)
ECO_RTL_STAMP = $(ECO_STAMPS)/rtl-$(ECO_RTL_HASH)

eco-rtl: $(ECO_RTL_STAMP)

$(ECO_RTL_STAMP):
	rm -rf $(ECO_RTL) $(ECO_STAMPS)/rtl-*
	mkdir -p $(ECO_STAMPS)
	cp -r $(CURDIR)/rtl $(ECO_RTL)
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_WORK) -i $(ECO_PATCH)
	touch $@

# Cells of sch_sweep in both revisions, mapped to the LVT library at SS. The ECO must stay
# under 100 added cells and keep the same flops.
ECO_GATE_LIMIT = 100
ECO_LIBERTY = $(foreach group,AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
  SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib*)

eco-gates: $(ECO_RTL_STAMP)
	mkdir -p $(ECO_WORK)/gates
	for file in $(wildcard $(ECO_LIBERTY)); do \
	  case $$file in *.gz) zcat $$file ;; *) cat $$file ;; esac > $(ECO_WORK)/gates/$$(basename $$file .gz); \
	done
	ECO_BASE_RTL=$(CURDIR)/rtl ECO_RTL=$(ECO_RTL) ECO_GATES=$(ECO_WORK)/gates ECO_GATE_LIMIT=$(ECO_GATE_LIMIT) \
	  yosys -q -l $(ECO_WORK)/gates/sweep_gates.log -c $(CURDIR)/eco/sweep_gates.tcl

# The gate check must fail on a patch that adds a multiplier and a flop.
eco-gates-broken:
	! $(MAKE) --no-print-directory eco-gates ECO_WORK=$(ECO_WORK)/broken \
	  ECO_PATCH=$(CURDIR)/tests/cases/eco_gates_broken.patch
	grep -q "^FAIL  flops" $(ECO_WORK)/broken/gates/sweep_gates.txt
	grep -q "^FAIL  added cells" $(ECO_WORK)/broken/gates/sweep_gates.txt
