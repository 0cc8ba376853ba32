# Sign-off configuration of the hardened slice, credit-cap revision (RTL from make eco-rtl)
include = "signoff/sch_slice-eco.limits.toml"
design = "eco/sch_slice.json"
patience = 3

[files]
synth = "build/sch_slice/results/asap7/sch_slice/eco/1_2_yosys.v"
odb = "build/sch_slice/results/asap7/sch_slice/eco/6_final.odb"
gds = "build/sch_slice/results/asap7/sch_slice/eco/6_final.gds"

# macros, clock tree and slice pins stay as the signed-off base revision placed them
[frozen]
start = "build/sch_slice/results/asap7/sch_slice/base/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]

# the slice master may gain or move at most 300 cells
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[mode]]
name = "func"
sdc = ["constraints/sch_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sch_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# partition budgets: the slice's share of each spine crossing, see the plan's timing budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
