# Lucuma-SCH top level, credit-cap ECO revision: limits of the specification, the same as the base revision
kind = "block"
kit = "asap7"
cells = 24000                    # twice the top estimate of 12,000

[limits]
ir_drop_pct = 1.5                # the top's share of the 3 % budget per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# occupancy updates, west edge
[[timing.port]]
name = "occ_*"
modes = ["func"]
input_ns = [0.0, 0.500]

# egress credit returns, east edge
[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.560]

# crossbar configuration, east edge
[[timing.port]]
name = "xbar_*"
modes = ["func"]
output_ns = [0.0, 0.625]

# register ring, north edge
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# one grant per port per slot, from the workload run
[[goal]]
figure = "bench_grants_per_port_slot"
min = 1.0

# occupancy update to crossbar configuration, from the latency run
[[goal]]
figure = "bench_occ_to_xbar_cycles"
max = 20

# outline, fixed at RTL freeze: 475.20 x 237.60 um, twice as wide as tall, six slices at 52 % with 6.10 um channels
[[goal]]
figure = "die_area_um2"
max = 112908
