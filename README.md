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

The slice was rebuilt from synthesis by the flow of commit 4fb1b0b, with whole
SRAM supplies from the floorplan on, wire estimates scaled to extraction and a
40 ps hold budget on `fin_out` (`runs/slice_rebuild.rst`), and its whole
`signoff run --record` gave SIGNOFF PASS. The top was rebuilt from synthesis
by the flow of commit b82ce33 against that routed slice's views, with the clock
tree by region (`runs/top_clock_tree.rst`), and its post-route ECO of commit
1b2c0e2 (`runs/post_route_eco.rst`) was started on it. The top's ECO was still routing when this commit landed, so no sign-off run has judged the rebuilt top yet, and its rows below name the closure pass's top (e8f4097) where no newer run gave a figure. Each figure below
names the run and the commit of the files that ran it, and `runs/runs.rst` lists
every run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| grants per port per slot (workload) | >= 1.0 | 1.0 | whole `signoff run --record` of the slice, `+test=workload` | 4fb1b0b |
| update to crossbar, idle (cycles) | <= 20 | 16 | same run, `+test=latency` | 4fb1b0b |
| slice cells (synthesis) | 26,500 planned, 53,000 limit | 46,648 | `make slice-final` | 4fb1b0b |
| top cells (synthesis) | 12,000 planned, 24,000 limit | 11,955 | `make top-final` | b82ce33 |
| slice utilization at first placement | 52 % | 52.2 % | `make check-final LEVEL=sch_slice` | 4fb1b0b |
| die outline | slice 13,152 um2, top 112,908 um2, top 2:1 | 149.42 x 88.02 um (13,151.8 um2), 475.20 x 237.60 um | whole `signoff run` of the slice, goals; `make check-final` of the top | 4fb1b0b; e8f4097 |
| channels between slices | <= 12 um | 6.10 um | `make check-final LEVEL=lucuma_sch` | e8f4097 |
| slice setup and hold, routed | >= 0 at SS and FF | +10.5 ps, +13.3 ps | whole `signoff run --record` of the slice, slack | 4fb1b0b |
| top setup and hold, routed | >= 0 at SS and FF | +142.3 ps, -28.5 ps at FF before the ECO (open) | the flow's final report of the rebuilt top, scan enable free | b82ce33 |
| top register skew after the tree | port registers within 62.5 ps of the mean | all registers 49.7 ps apart at SS and 48.2 ps at FF, port registers -13.8 to +12.6 ps | `make top-clocks` after the tree, and the tree stage's own balance | b82ce33 |
| flat timing across both levels | >= 0 | setup +48.7 ps, hold -44.5 ps at FF (open; not run on the rebuilt levels) | `make flat-timing` on both final levels | e8f4097 |
| SLVT share of cells | <= 35 % | 13.8 % slice, 4.6 % top before its ECO | `make check-final LEVEL=sch_slice`, the top's final cell report | 4fb1b0b, b82ce33 |
| scan chain length | <= 300 flops | 207 to 208 (slice, 20 chains); 187 to 212 (top, 132 chains in all) | `make scan-flush` on the final netlists | 4fb1b0b; e8f4097 |
| static IR drop, slice | 1.5 % | 0.72 % | whole `signoff run --record` of the slice, ir | 4fb1b0b |
| static IR drop, top | 1.5 % | 0.58 % (VDD), 0.34 % (VSS) | whole `signoff run --record` of the top, ir | e8f4097 |
| static IR drop, own check | 1.5 % a level, 3 % both | slice 0.24 % and 0.29 %; top 1.74 % and 1.76 % (open), both levels 2.20 % and 2.33 % on the closure pass databases | `make ir-drop` at both levels | 4fb1b0b slice; ae4a8fd on the closure pass top |
| coverage, slice | 90 % of lines and branches | 100 %, 100 % | whole `signoff run --record` of the slice, coverage | 4fb1b0b |
| coverage, top | 90 % of lines and branches | 99.4 %, 99.3 % | whole `signoff run --record` of the top, coverage | e8f4097 |
| mutants, slice | 26 of 30 and 14 of 20 | 28 and 17 | whole `signoff run --record` of the slice, mutants | 4fb1b0b |
| mutants, top | 26 of 30 and 14 of 20 | 29 and 17 | CI on a clean clone, `signoff run --only ...,mutants` | c05c09f |
| signoff, slice | SIGNOFF PASS | SIGNOFF PASS, 28 passed | `signoff run --record` (`runs/signoff.csv`) | 4fb1b0b |
| signoff, top | SIGNOFF PASS | not yet run on the rebuilt top; the closure pass's top gave FAIL, 24 passed | `signoff run --record` (`runs/signoff.csv`) | e8f4097 |

Closed: the specification (with the five cases of the second plan review,
DR-11 to DR-15) and the credit-cap revision's rules, the model with both
revisions, the RTL of both levels, the testbench (eleven runs, twelve on the
credit-cap revision) and a unit bench of the ring bridge, constraints for modes
`func` and `shift`, the flow of both levels to GDS with scan stitching, clock
trees and ECO stages, CI with mutants at both levels (20 minutes on a clean
clone), `make signoff`, and the project's own checks. The slice is signed off:
its whole run at commit 4fb1b0b gave SIGNOFF PASS, and its own checks pass
there (scan flush through 20 chains, four-state reset, floorplan, Vt and scan
targets, IR drop 0.24 % and 0.29 %). The credit-cap revision's RTL passes its
bench (the `credit_cap-eco` run fails on the base RTL, as it must), with 100 %
coverage and 28 and 17 of the mutants; its patch on the routed slice passed
equivalence and the frozen check before routing (`make slice-eco`).

Open, each in `signoff/pending`: the rebuilt top has not yet been judged by a
sign-off run. Before its ECO the flow's final report read hold -28.5 ps at FF
on scan-in paths of the occupancy port registers and the ECO step counted 61
slew and 7 capacitance misses; the ECO added 284 cells and resized 107, and its
incremental route had 4,246 violations after its first pass when this
commit landed. The top's own IR check reads 1.74 % and 1.76 % against its 1.5 %
share with bumps of 16 um every 50 um (2.20 % and 2.33 % with the slice's,
within the 3 % budget). Flat timing and the top's own checks were not run on the
rebuilt levels. The credit-cap revision has no routed database yet, so neither
of its sign-off configurations has run.

Some mutants survive that the pins do not show: at the top the node's busy
window, the register block's busy flag after a refused access and one saturated
reload (the bridge's serving flag is caught by the unit bench); in the slice
the pair-access accept while a write is in progress, the unreachable underflow
flag, the sweep's active flag at the fixed reset phase and the arbiter's
iteration-1 hold. A second draw of mutants on the credit-cap revision (seed 2)
scored 26 of 30, at the bar, with survivors in the ingress class updates. The
top's region clock buffers share their nets' names, which made the top's SPEF
ambiguous (STA-1652); the ECO step renames them, and the clock scripts should
name them apart at the next rebuild. Figures on SRAM paths and power rest on
the SRAMs' typical-only views and are estimates.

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
