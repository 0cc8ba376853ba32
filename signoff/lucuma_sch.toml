# Sign-off configuration of the top level
include = "signoff/lucuma_sch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lucuma_sch/results/asap7/lucuma_sch/base/1_2_yosys.v"
odb = "build/lucuma_sch/results/asap7/lucuma_sch/eco5/6_final.odb"
gds = "build/lucuma_sch/results/asap7/lucuma_sch/eco5/6_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[macro]]
name = "sch_slice"
lef = "build/sch_slice/views/sch_slice.lef"
gds = "build/sch_slice/results/asap7/sch_slice/base/6_final.gds"
lib = { slow = "build/sch_slice/views/sch_slice_slow.lib", fast = "build/sch_slice/views/sch_slice_fast.lib", typical = "build/sch_slice/views/sch_slice_typical.lib" }

# The statement of work sets static IR drop at 1.5 mW per SRAM. The slice's own power run
# gives its SRAMs their library's 60.6 mW of its 69.0 mW, so each slice draws here its cells'
# 8.4 mW from that run and 16 SRAMs at 1.5 mW: 32.4 mW.
[power]
macro_mw.sch_slice = 32.4

[[mode]]
name = "func"
sdc = ["constraints/lucuma_sch.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lucuma_sch.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# the specification calls both ring pins and resets asynchronous to clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each read only by the first stage of its own two-flop reset synchronizer, which passes both the assertion and the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ack_toggle", "u_ring_bridge.request_toggle"]
reason = "request and acknowledge toggles of the ring bridge, each through a two-flop sch_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.second_stage", "u_ring_reset.u_sync.second_stage"]
reason = "each domain's synchronized reset is brought to the other domain through sch_sync, so that both see a power-up"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.held_write", "u_ring_bridge.held_address", "u_ring_bridge.held_wdata"]
to = ["u_ring_bridge.access_write", "u_ring_bridge.access_address", "u_ring_bridge.access_wdata"]
reason = "request fields held stable by the ring side from the request toggle's flip until the acknowledge returns; the clk side loads them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.answer_error", "u_ring_bridge.answer_rdata"]
to = ["u_ring_bridge.reply_error", "u_ring_bridge.reply_rdata"]
reason = "reply fields held stable by the clk side from the acknowledge toggle's flip until the next request; the ring side loads them on the synchronized toggle"

# Budgets in shift mode repeat the functional ones, since the pins keep their neighbours.
[[timing.port]]
name = "occ_*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "xbar_*"
modes = ["shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_pct = [0, 40]

# scan chains, 40 % of the clk period each way in both modes
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
