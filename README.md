# Lucuma-SCH

Lucuma-SCH is the guaranteed-rate cell scheduler of a 48-port switch fabric chip,
in ASAP7 at 800 MHz. Every slot of four cycles it matches ingress ports to egress
ports in two request-grant iterations, favouring pairs that hold credit under
their reservation, and drives the crossbar configuration. The design is six
placements of one hardened slice (`sch_slice`, eight ingress and eight egress
ports, sixteen SRAMs) under the top level `lucuma_sch`, which holds the
nomination and grant spine, the egress credit counters, the slot timer and the
register ring.

![Top level after routing: six slices round the spine band](runs/lucuma_sch_route.png)

The specification is in `doc/interface.rst` (pins, registers, matching rules,
resets), the implementation plan with its floorplan, budgets and clocking in
`doc/plan.rst`, and the design review in `doc/design_review.rst`.

## Status

RTL freeze: commit 89324d3. Later RTL changes need a reason from a report, a
review or a failing test.

Both levels were rebuilt from the freeze in a closure pass
(`runs/closure_pass.rst`) and judged by a whole `signoff run` each, in modes
`func` and `shift`. The slice is the one that the flow of commit 69475e4 builds
(its final stage ends with the supply links, the fill of the spare-cell reserve
and a setup ECO). The top was built by the flow of commit 339bec2 against the
clocked slice's views and closed by the hold ECO of commit e8f4097 against the
routed slice of e8f4097; the slice's last fix (69475e4) came after, so the top
must be finished again with it. Each figure below names the run and the commit
of the files that ran it, and `runs/runs.rst` lists every run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| grants per port per slot (workload) | >= 1.0 | 1.0 | whole `signoff run --record` of the slice, `+test=workload` | 69475e4 |
| update to crossbar, idle (cycles) | <= 20 | 16 | same run, `+test=latency` | 69475e4 |
| slice cells (synthesis) | 26,500 planned, 53,000 limit | 46,648 | `make slice-final` | 69475e4 |
| top cells (synthesis) | 12,000 planned, 24,000 limit | 11,955 | `make top-route` | 339bec2 |
| slice utilization at first placement | 52 % | 52.2 % | `make check-final LEVEL=sch_slice` | 69475e4 |
| die aspect | 2:1 | 475.20 x 237.60 um | `make check-final LEVEL=lucuma_sch` on the top after its ECO | e8f4097 |
| channels between slices | <= 12 um | 6.10 um | same run | e8f4097 |
| slice setup and hold, routed | >= 0 at SS and FF | +18.0 ps, +12.8 ps | whole `signoff run --record` of the slice, slack | 69475e4 |
| top setup and hold, routed | >= 0 at SS and FF | +143.4 ps, -40.8 ps at FF (open) | whole `signoff run --record` of the top, slack | e8f4097 |
| flat timing across both levels | >= 0 | setup +48.7 ps, hold -44.5 ps at FF (open) | `make flat-timing` on both final levels | e8f4097 |
| SLVT share of cells | <= 35 % | 13.9 % slice, 4.0 % top | `make check-final` on both final levels | 69475e4, e8f4097 |
| scan chain length | <= 300 flops | 207 to 208 (slice), 187 to 212 (top), 132 chains | `make scan-flush` on both final netlists | e8f4097 |
| static IR drop, slice | 1.5 % | 1.44 % (VSS), 1.18 % (VDD) | whole `signoff run --record` of the slice, ir | 69475e4 |
| static IR drop, top | 1.5 % | 0.58 % (VDD), 0.34 % (VSS) | whole `signoff run --record` of the top, ir | e8f4097 |
| coverage, slice | 90 % of lines and branches | 100 %, 100 % | whole `signoff run --record` of the slice, coverage | 69475e4 |
| coverage, top | 90 % of lines and branches | 99.4 %, 99.3 % | whole `signoff run --record` of the top, coverage | e8f4097 |
| mutants, slice | 26 of 30 and 14 of 20 | 28 and 17 | whole `signoff run --record` of the slice, mutants | 69475e4 |
| mutants, top | 26 of 30 and 14 of 20 | 29 and 17 | whole `signoff run --record` of the top, mutants | e8f4097 |
| signoff, slice | SIGNOFF PASS | SIGNOFF PASS, 27 passed | `signoff run --record` (`runs/signoff.csv`) | 69475e4 |
| signoff, top | SIGNOFF PASS | FAIL, 24 passed; lvs, clocks, electrical and levels failed, slack open | `signoff run --record` (`runs/signoff.csv`) | e8f4097 |

Closed: the specification (with the five cases of the second plan review,
DR-11 to DR-15), the model, the RTL of both levels, the testbench (eleven runs)
and a unit bench of the ring bridge, constraints for modes `func` and `shift`,
the flow of both levels to GDS with scan stitching, clock trees and ECO stages,
and the project's own checks: scan flush through all 132 chains, a four-state
reset simulation of both final netlists, the floorplan, Vt and scan targets and
the slice's IR drop. The slice is signed off: its whole run at commit 69475e4 gave SIGNOFF PASS.
After that run the SRAM grid's halo in y was cut to 0.1 um, under half the stack
gap, so that the supplies are whole from the floorplan on and CI's placement gate
passes. A slice built from that commit on is a new layout that no sign-off run
has judged yet; the signed-off one is the slice of 69475e4.

Open, each in `signoff/pending`: at the top the hold misses from the slices'
`fin_out` into `u_xbar_out.final_grant` (-40.8 ps at FF, 161 endpoints), which
need delay buffers that the threshold-voltage ECO cannot give; port register
skew (138 ps against 62.5 ps, `final_grant` late) and clock slew (527 ps
against 60 ps) at `xbar_cfg` flops whose leaf buffer stands 95 um away, because
the clock gate's copies group their sinks along one axis only; slew and capacitance misses after routing; and two items that follow from
the order of the last runs: the top merged the slice's GDS from before its last
fix, so lvs finds the slice's old n-well islands (42, seven in each slice) and
levels finds a slice GDS that no slice run judged. `make top-eco` rebuilds the
top with the signed-off slice (from its clock tree stage, whose script has
changed since). Flat timing shows the same hold misses (-44.5 ps at FF). The
project's own IR check of the top reads 5.99 % at the slices' centres, where it
draws each slice's current at one node, against sign-off's 0.58 %.

Some mutants survive that the pins do not show: at the top the node's busy
window, the register block's busy flag after a refused access and one saturated
reload (the bridge's serving flag is caught by the unit bench); in the slice
the pair-access accept while a write is in progress, the unreachable underflow
flag, the sweep's active flag at the fixed reset phase and the arbiter's
iteration-1 hold. Figures on SRAM paths and power rest on the SRAMs'
typical-only views and are estimates.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, 1.6 or
later), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and Python 3.
Only SIGNOFF PASS from `signoff run` counts as signed off.

## Test

    bash .ci/run

This installs what is missing from the distribution's packages and runs
`make ci`: the testbench, coverage and mutants at both levels through `signoff
run --only lock,design,bench,coverage,mutants`, the ring bridge's unit bench and
its broken twin, the slice flow through global placement with its gate
(unconstrained endpoints, unmatched constraints, illegal macros, open supplies)
and the floorplan check with its broken case, and `signoff run --early` on both
levels. The two bench runs and the flow run side by side on 5, 5 and 4 cores,
and CI ends with the list of steps that passed. On a clean clone it took 20
minutes, the top's mutants (19 minutes) being the longest step, while other
layout runs kept the machine's load at 12 to 16 on its 15 cores.

## Build

| target | result |
|---|---|
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final` | slice databases, netlist, SPEF and GDS in `build/sch_slice/`; the final stage links stacked SRAMs' straps, fills the spare-cell reserve and ends with a setup ECO |
| `make slice-views` | slice LEF and Liberty per corner, one session a corner, from its furthest stage, in `build/sch_slice/views/` |
| `make slice-rc-correlation` | placement wire estimates against extraction on the routed slice, signal and clock nets |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top databases, netlist, SPEF and GDS with the slices merged, in `build/lucuma_sch/`; each first brings the slice up to date and reads the routed slice's views |
| `make top-eco` | the top's post-route ECO (slew and load repair, hold buffers placed among locked cells and routed incrementally), with its final report and GDS in `build/lucuma_sch/results/asap7/lucuma_sch/eco/`, which sign-off reads |
| `make slice-clocks-final`, `top-clocks` | clock insertion delay and skew at SS and FF |
| `make scan-flush`, `reset-x`, `flat-timing`, `ir-drop`, `check-final` (`LEVEL=sch_slice` or `lucuma_sch`) | the project's own checks; each has a `-broken` twin that must fail |
| `make signoff` | both levels to GDS, `signoff run --record` on each configuration and every own check, with a table of verdicts (hours; outside CI) |
| `make eco-rtl`, `eco-gates` | the credit-cap revision's RTL (the frozen RTL with `eco/sch_sweep.patch`) in `build/eco/rtl`, and its added cells against the limit of 100 |
| `make unit-bench` | the ring bridge's unit bench |

Each stage is redone when the content of its inputs changes. `build/` is a
scratch folder and is never committed.

## Layout

    doc/          specification, plan, design review
    rtl/          RTL, one module per file
    tb/           testbench and the SRAM models
    model/        reference model and case generator
    tests/cases/  generated cases and the floorplan check's broken case
    constraints/  SDC of both levels, modes func and shift
    flow/         flow settings and Tcl hooks per level
    scripts/      own checks
    signoff/      sign-off configuration, locked limits and open items
    runs/         run table, run records and layout pictures
