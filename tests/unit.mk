# Unit benches (Icarus), outside the sign-off bench

UNIT_WORK ?= $(CURDIR)/build/unit
BRIDGE_UNIT_FILES = tests/bridge/sch_ring_bridge_tb.v rtl/sch_ring_bridge.v rtl/sch_sync.v rtl/sch_reset_sync.v

.PHONY: unit-bench

unit-bench:
	mkdir -p $(UNIT_WORK)
	iverilog -g2012 -Wall -Wno-timescale -o $(UNIT_WORK)/sch_ring_bridge_tb $(BRIDGE_UNIT_FILES)
	vvp -n $(UNIT_WORK)/sch_ring_bridge_tb > $(UNIT_WORK)/sch_ring_bridge.log
	cat $(UNIT_WORK)/sch_ring_bridge.log
	grep -q '^UNIT PASS' $(UNIT_WORK)/sch_ring_bridge.log

# The same bench on a bridge whose ring side reloads its toggle from the synchronized
# acknowledge in a ring reset, the fault of DR-13; it must fail.
.PHONY: unit-bench-broken

unit-bench-broken:
	mkdir -p $(UNIT_WORK)/broken
	sed '/else if (!ring_rst_n) begin/a\      request_toggle <= ack_seen;' rtl/sch_ring_bridge.v > $(UNIT_WORK)/broken/sch_ring_bridge.v
	! cmp -s rtl/sch_ring_bridge.v $(UNIT_WORK)/broken/sch_ring_bridge.v
	iverilog -g2012 -Wall -Wno-timescale -o $(UNIT_WORK)/broken/sch_ring_bridge_tb \
	  $(filter-out rtl/sch_ring_bridge.v,$(BRIDGE_UNIT_FILES)) $(UNIT_WORK)/broken/sch_ring_bridge.v
	vvp -n $(UNIT_WORK)/broken/sch_ring_bridge_tb > $(UNIT_WORK)/broken/sch_ring_bridge.log || true
	tail -1 $(UNIT_WORK)/broken/sch_ring_bridge.log
	grep -q '^UNIT FAIL' $(UNIT_WORK)/broken/sch_ring_bridge.log

# Reset edge: every unit twice, at the near and far ends of a reset net skewed within the period
RESET_EDGE_FILES = tests/reset_edge/reset_edge_tb.v rtl/sch_xbar_out.v rtl/sch_regs.v rtl/sch_ring_bridge.v \
  rtl/sch_slot_timer.v rtl/sch_clock_gate.v rtl/sch_sync.v scripts/sim/icg_models.v

.PHONY: reset-edge

reset-edge:
	mkdir -p $(UNIT_WORK)
	iverilog -g2012 -Wall -Wno-timescale -o $(UNIT_WORK)/reset_edge_tb $(RESET_EDGE_FILES) rtl/sch_reset_sync.v
	vvp -n $(UNIT_WORK)/reset_edge_tb > $(UNIT_WORK)/reset_edge.log
	cat $(UNIT_WORK)/reset_edge.log
	tail -1 $(UNIT_WORK)/reset_edge.log | grep -q '^UNIT PASS reset_edge$$'

# The same bench on the synchronizer that asserted the reset straight from the pin. It must fail,
# and in each of the three units that the reset edge can split.
.PHONY: reset-edge-broken

reset-edge-broken:
	mkdir -p $(UNIT_WORK)/broken
	iverilog -g2012 -Wall -Wno-timescale -o $(UNIT_WORK)/broken/reset_edge_tb $(RESET_EDGE_FILES) \
	  tests/cases/sch_reset_sync_async_assert.v
	vvp -n $(UNIT_WORK)/broken/reset_edge_tb > $(UNIT_WORK)/broken/reset_edge.log || true
	tail -1 $(UNIT_WORK)/broken/reset_edge.log
	tail -1 $(UNIT_WORK)/broken/reset_edge.log | grep -q '^UNIT FAIL reset_edge: .*sch_xbar_out copies differ'
	tail -1 $(UNIT_WORK)/broken/reset_edge.log | grep -q 'sch_regs EGRESS_DEPTH copies differ'
	tail -1 $(UNIT_WORK)/broken/reset_edge.log | grep -q 'sch_ring_bridge copies differ'
	tail -1 $(UNIT_WORK)/broken/reset_edge.log | grep -q 'request toggle rule broken'
