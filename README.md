# Lucuma-SCH

Lucuma-SCH is the guaranteed-rate cell scheduler of a 48-port switch fabric chip,
in ASAP7 at 800 MHz. Every slot of four cycles it matches ingress ports to egress
ports in two request-grant iterations, favouring pairs that hold credit under
their reservation, and drives the crossbar configuration. The design is six
placements of one hardened slice (`sch_slice`, eight ingress and eight egress
ports, sixteen SRAMs) under the top level `lucuma_sch`, which holds the
nomination and grant spine, the egress credit counters, the slot timer and the
register ring.

![Top level rebuilt in the release run (393c1f2), after detailed routing: six slices round the spine band](runs/lucuma_sch_route.png)

The specification is in `doc/interface.rst` (pins, registers, matching rules,
resets), the implementation plan with its floorplan, budgets and clocking in
`doc/plan.rst`, and the design review in `doc/design_review.rst`.

## Status

RTL freeze: commit 89324d3. Later RTL changes need a reason from a report, a
review or a failing test.

Release 1.0 is not made. Its run, one `make signoff` into an empty build
folder (`runs/release_1_0.rst`), started at commit 393c1f2 and was stopped
while the top's second post-route ECO round was routing: the slice was rebuilt
from synthesis and its whole `signoff run --record` gave SIGNOFF PASS again,
with every own check of the slice passing; the top was rebuilt from synthesis
with the 5.4 um grid and its first ECO round routed with 0 violations, but no
sign-off run has judged the rebuilt top; and the credit-cap revision's route
stopped again on DRT-1231. The top's sign-off figures below therefore still
come from its last whole run, at commit 1b2c0e2, on the layout before the new
grid and the second ECO round. Each figure names the run and the commit of the
files that ran it, and `runs/runs.rst` lists every run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| grants per port per slot (workload) | >= 1.0 | 1.0 | release run, whole `signoff run --record` of the slice, `+test=workload` | 393c1f2 |
| update to crossbar, idle (cycles) | <= 20 | 16 | same run, `+test=latency` | 393c1f2 |
| slice cells (synthesis) | 26,500 planned, 53,000 limit | 46,648 | release run, `make slice-final` | 393c1f2 |
| top cells (synthesis) | 12,000 planned, 24,000 limit | 11,955 | `make top-final` | b82ce33 |
| slice utilization at first placement | 52 % | 52.3 % | release run, `make check-final LEVEL=sch_slice` | 393c1f2 |
| die outline | slice 13,152 um2, top 112,908 um2, top 2:1 | 149.42 x 88.02 um, 475.20 x 237.60 um | whole `signoff run` of each level, goals (the slice's in the release run) | 393c1f2, 1b2c0e2 |
| channels between slices | <= 12 um | 6.10 um | `make check-final LEVEL=lucuma_sch` | 1b2c0e2 |
| slice setup and hold, routed | >= 0 at SS and FF | +10.5 ps, +13.3 ps | release run, whole `signoff run --record` of the slice, slack | 393c1f2 |
| top setup and hold, routed | >= 0 at SS and FF | setup +81.7 ps at SS; hold -6.0 ps at SS on one scan-in endpoint (open), +1.3 ps at FF | whole `signoff run --record` of the top, slack | 1b2c0e2 |
| top port register skew and clock slew | 62.5 ps, 60 ps | 49.0 ps, 24.1 ps (closure pass: 138 ps, 527 ps) | whole `signoff run --record` of the top, clocks | 1b2c0e2 |
| flat timing across both levels | >= 0 | setup +51.2 ps, hold -9.8 ps at FF and -6.0 ps at SS in mode func (open), shift met | `make flat-timing` on both final levels | 1b2c0e2 |
| SLVT share of cells | <= 35 % | 13.8 % slice, 4.6 % top | `make check-final` on both final levels (the slice's in the release run) | 393c1f2, 1b2c0e2 |
| scan chain length | <= 300 flops | 207 to 208 (slice, 20 chains); 187 to 212 (top, 132 chains in all) | `make scan-flush` on both final netlists (the slice's in the release run) | 393c1f2, 1b2c0e2 |
| static IR drop, slice | 1.5 % | 0.72 % | release run, whole `signoff run --record` of the slice, ir | 393c1f2 |
| static IR drop, top | 1.5 % | 3.43 % (VDD), 3.45 % (VSS) with each slice at its own run's 69.0 mW (open) | whole `signoff run --record` of the top, ir | 1b2c0e2 |
| static IR drop, own check | 1.5 % a level, 3 % both | slice 0.24 % and 0.29 %; top 1.70 % and 1.90 % (open); both levels 1.95 % and 2.19 % | `make ir-drop` at both levels (the slice's in the release run) | 393c1f2, 1b2c0e2 |
| coverage, slice | 90 % of lines and branches | 100 %, 100 % | release run, whole `signoff run --record` of the slice, coverage | 393c1f2 |
| coverage, top | 90 % of lines and branches | 99.4 %, 99.3 % | whole `signoff run --record` of the top, coverage | 1b2c0e2 |
| mutants, slice | 26 of 30 and 14 of 20 | 28 and 17 | release run, whole `signoff run --record` of the slice, mutants | 393c1f2 |
| mutants, top | 26 of 30 and 14 of 20 | 29 and 17 | whole `signoff run --record` of the top, mutants | 1b2c0e2 |
| signoff, slice | SIGNOFF PASS | SIGNOFF PASS, 28 passed | release run, `signoff run --record` (`runs/signoff.csv`) | 393c1f2 |
| signoff, top | SIGNOFF PASS | FAIL, 23 passed; open: ir (3.45 %), slack (one endpoint, -6.0 ps), electrical (8 pins); clocks, lvs and levels failed only on stale pending rows | `signoff run --record` (`runs/signoff.csv`) | 1b2c0e2 |

Closed: the specification (with the five cases of the second plan review,
DR-11 to DR-15) and the credit-cap revision's rules, the model with both
revisions, the RTL of both levels, the testbench (eleven runs, twelve on the
credit-cap revision) and a unit bench of the ring bridge, constraints for modes
`func` and `shift`, the flow of both levels to GDS with scan stitching, clock
trees and ECO stages, CI with mutants at both levels (21 minutes on a clean
clone of c1b0d23), `make signoff` with its steps side by side, and the project's
own checks. The slice is signed off: rebuilt from an empty build folder in the
release run (commit 393c1f2), its whole run gave SIGNOFF PASS, and its own
checks pass there (scan flush through 20 chains, four-state reset, floorplan,
utilization, Vt mix, IR drop 0.24 % and 0.29 %, and the final stage's SRAM
supply check), each broken case failing as it must. At the top the clock tree by region closed
the port register skew (49.0 ps against 62.5 ps) and the clock slew (24.1 ps
against 60 ps), the post-route ECO took hold from -34.9 ps to one endpoint at
-6.0 ps, and lvs, levels, DRC, routing, gate simulation, crossings, coverage and
mutants pass; the top's own scan flush (132 chains), four-state reset and
floorplan checks pass on its final netlist. The credit-cap revision's RTL passes
its bench (the `credit_cap-eco` run fails on the base RTL, as it must), with
100 % coverage and 28 and 17 of the mutants; its patch on the routed slice passed
equivalence and the frozen check before routing (`make slice-eco`).

Open, each in `signoff/pending` with the figures of the last run that judged it:

- The rebuilt top is not judged. In the release run it was rebuilt from
  synthesis with the 5.4 um grid (global route without overflow, detailed route
  with 0 violations) and its first post-route ECO round added 500 cells and
  rerouted 1,226 nets with 0 violations; the second round was still routing
  when the session's work was landed. An informative `signoff run --only
  slack,electrical,clocks,power,ir` on the first round's layout, from a scratch
  copy of the configuration that points at that round (no sign-off), passed
  slack (36 of 36 items: setup +123.8 ps at SS, hold +10.5 ps at FF), clocks
  (port skew 51.9 ps, clock slew 25.5 ps), power and IR drop (0.87 % on the new
  grid with each slice at 32.4 mW), and failed electrical on
  four capacitance pins, worst 51.2 fF against 46.08 fF: the four AND3x1 spine
  drivers that the second round resizes to AND3x2. Flat timing on that layout
  passed in both modes at both corners (hold +3.2 ps at FF in func)
  (`runs/release_1_0.rst`).
- IR drop at the top (whole run at 1b2c0e2, 10.8 um grid): 3.43 % and 3.45 %
  against 1.5 %. Sign-off now gives each
  slice its own run's power, 69.0 mW, of which 60.6 mW is the SRAMs' library
  power; the closure pass's run gave the slices none. With the specification's
  1.5 mW per SRAM a slice draws 32.4 mW. The project's own check, with each
  slice's current map and bumps of 16 um every 50 um, reads 1.70 % and 1.90 %
  against the top's 1.5 % share (1.95 % and 2.19 % with the slice's drop, within
  3 %).
- Hold at the top: -6.0 ps at SS on one scan-in path into `xbar_cfg[76]`, which
  the ECO saw on global-route estimates 16 ps better than extraction.
- Slew and capacitance at the top: seven AND3x1 gates of the spine drive slice
  `nom_in` pins across the band at up to 50.7 fF against 46.08 fF, and one pin
  reaches 342 ps against 320 ps.
- Flat timing: hold -9.8 ps at FF on two occupancy input registers and -6.0 ps at
  SS on the same scan-in path. The check took its port budgets from the mean
  clock arrival of every register, the slices' included, where sign-off takes
  the top's registers only; it now leaves the slices' registers out. It has
  not yet run on a final top.
- The credit-cap revision has no routed database: its incremental route stopped
  on DRT-1231 at the same untouched scan-enable pin in three runs, the last on
  the rebuilt slice of the release run, whose retry (the wires of 34 nets round
  the pin taken out) had not reached the failing pass when the run was stopped;
  neither of its sign-off configurations has run.

Some mutants survive that the pins do not show: at the top the node's busy
window, the register block's busy flag after a refused access and one saturated
reload (the bridge's serving flag is caught by the unit bench); in the slice
the pair-access accept while a write is in progress, the unreachable underflow
flag, the sweep's active flag at the fixed reset phase and the arbiter's
iteration-1 hold. A second draw of mutants on the credit-cap revision (seed 2)
scored 26 of 30, at the bar, with survivors in the ingress class updates. The
top's region clock buffers share their nets' names, which made the top's SPEF
ambiguous (STA-1652); the ECO step renames them, and the clock scripts should
name them apart at the next rebuild. Figures on SRAM paths and
power rest on the SRAMs' typical-only views and are estimates.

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
and CI ends with the list of steps that passed. A clean clone of 9241351 with
an empty HOME passed all six steps in about 21 minutes (`runs/ci_and_credit_cap.rst`);
an earlier clean clone took 20
minutes, the top's mutants (19 minutes) being the longest step, while other
layout runs kept the machine's load at 12 to 16 on its 15 cores.

## Build

| target | result |
|---|---|
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final` | slice databases, netlist, SPEF and GDS in `build/sch_slice/`; the final stage fills the spare-cell reserve, checks that every SRAM's grid reaches the core grid (`make reserve-fill-broken` shows it failing) and ends with a setup ECO |
| `make slice-views` | slice LEF and Liberty per corner, one session a corner, from its furthest stage, in `build/sch_slice/views/` |
| `make slice-rc-correlation` | placement wire estimates against extraction on the routed slice, signal and clock nets |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top databases, netlist, SPEF and GDS with the slices merged, in `build/lucuma_sch/`; each first brings the slice up to date and reads the routed slice's views |
| `make top-eco` | the top's post-route ECO in two rounds: slew, load and hold repair, then from the first round's extraction the pins over a limit at any corner and hold with a 12 ps margin; cells placed among locked cells and routed incrementally; final report and GDS in `build/lucuma_sch/results/asap7/lucuma_sch/eco2/`, which sign-off reads |
| `make slice-eco`, `top-ecorev` | the credit-cap revision: the patched `sch_sweep` on the routed slice, routed incrementally; and the base top's layout with the ECO slice's views and GDS |
| `make handoff` | for each level and revision, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode in `build/handoff/CONFIG/` |
| `make slice-clocks-final`, `top-clocks` | clock insertion delay and skew at SS and FF |
| `make scan-flush`, `reset-x`, `flat-timing`, `ir-drop`, `check-final` (`LEVEL=sch_slice` or `lucuma_sch`) | the project's own checks; each has a `-broken` twin that must fail |
| `make signoff` | both levels and both revisions to GDS, `signoff run --record` on each configuration and every own check, side by side in their order with pinned thread counts, and a table of verdicts (hours; outside CI) |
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
