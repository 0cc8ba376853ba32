# Lucuma-SCH slice, credit-cap ECO revision: limits of the specification, the same as the base revision
kind = "block"
kit = "asap7"
cells = 53000                    # twice the slice estimate of 26,500

[limits]
ir_drop_pct = 1.5                # the slice's share of the 3 % budget per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x28 = 1.5
macro_mw.fakeram7_64x21 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline, fixed at RTL freeze: 149.42 x 88.02 um, the slice at 52 % utilization from its first synthesis
[[goal]]
figure = "die_area_um2"
max = 13152
