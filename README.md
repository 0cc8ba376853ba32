# Lucuma-SCH

Lucuma-SCH is the guaranteed-rate cell scheduler of a 48-port switch fabric chip,
in ASAP7 at 800 MHz. Every slot of four cycles it matches ingress ports to egress
ports in two request-grant iterations, favouring pairs that hold credit under
their reservation, and drives the crossbar configuration. The design is six
placements of one hardened slice (`sch_slice`, eight ingress and eight egress
ports, sixteen SRAMs) under the top level `lucuma_sch`, which holds the
nomination and grant spine, the egress credit counters, the slot timer and the
register ring.

![Top with the synchronized resets after detailed routing and five ECO rounds (3e4fc66): six slices round the spine band](runs/lucuma_sch_route.png)

The specification is in `doc/interface.rst` (pins, registers, matching rules,
resets), the implementation plan with its floorplan, budgets and clocking in
`doc/plan.rst`, and the design review in `doc/design_review.rst`.

## Status

RTL freeze: commit 89324d3. Later RTL changes need a reason from a report, a
review or a failing test.

### After 1.1: reset synchronizers

The reset synchronizers now pass the assertion through their two flops as well
as the release (de1a5f7), so each domain's reset changes only at its own clock
edge and reaches every register on a timed path (DR-16, `runs/reset_sync.rst`).
A reset takes effect two cycles after its pin falls, and the specification,
model and testbench follow (4d1c4c3, 6aef3e3). The specification also states
the spacing of two single resets (four `ring_clk` cycles, DR-17) and the
outcomes that it left open. The slice is unchanged; the top was built again
from synthesis, with three more post-route ECO rounds: two that mend its clock
tree (093e6a5) and one that routes the ring clock's root wire across slice 4
on M7 (3e4fc66).

A pulse of `rst_n` must last at least five `clk` cycles, and one of
`ring_rst_n` at least three `ring_clk` cycles. With three cycles of `rst_n`, a
configuration held on the pins through the reset can outlast it into slot 0
(DR-18, `runs/rst_pulse.rst`: bench runs of three-, four- and five-cycle
pulses on the RTL of c95503b, where three cycles fails in cycle 234 and four
and five pass). This is a change to the specification and integration notes
alone (a990c52), so the figures below, from 3e4fc66, still apply to the RTL
and layout of this commit.

Figures below come from one `make signoff SIGNOFF_RUN_FLAGS=--record` at
3e4fc66 (07:25 to 08:59 UTC, one invocation, in the build folder of the
earlier runs: the slices' stages and the top's fifth ECO round, built just
before from the same files, were current, and only the credit-cap top was
built). It ended with `make signoff:
PASS, all 36 steps passed` (`runs/make_signoff_reset_sync.rst`).

Closed here:

- Sign-off of all four configurations: `sch_slice` SIGNOFF PASS (28 passed,
  setup +24.7 ps at SS, hold +10.5 ps at FF, the figures of 1.1),
  `sch_slice-eco` SIGNOFF PASS (29 passed), `lucuma_sch` SIGNOFF PASS (29
  passed: setup +19.6 ps at SS, hold +12.7 ps at FF, port register skew
  59.7 ps at FF (its worst corner) against 62.5, worst slew 0.298 ns against 0.32, IR drop 0.88 %
  against 1.5) and `lucuma_sch-eco` SIGNOFF PASS (29 passed, the same
  figures). Every own check passes and each broken case fails as it should.
- `make reset-edge` (unit bench, in CI) runs each affected unit twice on a
  reset net with 20 ps and 1,100 ps of skew and passes; on the old
  synchronizer, `make reset-edge-broken`, it fails in all three units.
- The testbench's twelve runs pass on the RTL, with `reset_apart` (two single
  resets four `ring_clk` cycles apart, both orders), which fails with the
  resets 0 to 1 ns apart; coverage 99.4 % of lines and 99.2 % of branches,
  mutants 29 of 30 and 17 of 20 (sign-off runs of 6aef3e3 and 3e4fc66).
- Flat timing across both levels passes in both modes at both revisions
  (`make flat-timing`, `make flat-timing-eco`): func setup +15.0 ps at SS and
  hold +10.5 ps at FF; shift hold +10.5 ps at FF.
- CI on a clean clone of 3e4fc66 with an empty HOME passed all eight steps in
  999 s, beside the sign-off run, and on 3e548b7, which adds the records, in
  805 s. On a990c52, the five-cycle `rst_n` pulse in the documents, it passed
  all eight steps in 947 s.

Open here:

- Setup at SS at the top is +19.6 ps against 1.1's +142.5 ps, on occupancy
  inputs (`occ_update[242]`). Their paths carry eleven hold buffers (0.31 ns)
  from the repairs at the tree and global route, where sign-off reads +60.6 ps
  of hold at FF. The flow's final report times the port budgets from the
  reference register chosen when the tree was built, which the final tree
  clocks 43 ps early at SS, so the flow read +62.6 ps on that path
  (`runs/top_input_setup.rst`, probes on the layout of 3e4fc66). The surplus
  hold buffers stay in.
- The worst slew at the top is 0.298 ns against 0.32, at an input buffer
  (`input518/Y`), 7 % under the limit.
- The credit-cap revision's benches hold twelve runs already, so
  `reset_apart` runs on the base alone; on the patched RTL it passed in a
  scratch run.
- Release 1.1 (80aeee9) is the last release. The run above is a closing run
  with `--record`, in a build folder that held the slices' stages; no clean
  `make signoff` from an empty build folder has run on this state.
- The ECO scripts of the top's rounds stay in use: each is a repair that runs
  on whatever layout it is given, so none is superseded.
- Two testbench runs drive four-cycle `rst_n` pulses, below the five-cycle
  minimum: `reset_mid_slot` and the first reset of `reset_apart`. Both enter
  reset in a phase in which the held slot still ends inside the reset, so they
  pass and are kept. The late-fall case behind the five-cycle figure is
  reasoned, not simulated.

### Release 1.1

Release 1.1 is commit 80aeee9. It adds spare cells to the base at both levels
and makes the credit-cap revision a change in metal and via layers on them, so
that both revisions share their base masks: the revision differs from the base
in M1 to M6 and V1 to V5 alone. One `make signoff` from a clean clone of
80aeee9 beside the project's folder, into an empty build folder and with an
empty HOME, rebuilt both revisions at both levels to GDS and ended with `make
signoff: PASS, all 36 steps passed` in 3 h 41 min (07:59 to 11:40 UTC, one
invocation): SIGNOFF PASS under the release bars for `sch_slice` (29 passed),
`lucuma_sch` (30), `sch_slice-eco` (30) and `lucuma_sch-eco` (30), lock
included, every recorded figure as committed, and every own check passing
with each broken case failing (`runs/make_signoff_1_1.rst`). The layouts it
rebuilt are those of the closing runs (identical final DEF and netlists).
`make handoff` from that build folder then wrote the views of both revisions
at both levels, the same files as from the closing runs' databases.
Figures come from the closing runs at the commits named, which the release
run gave again (`runs/release_1_1_base.rst`, `runs/spare_trial.rst`,
`runs/eco_metal.rst`).

- Trial (RR-1): the change on spare-like cells in a copy of the routed 1.0
  slice, 117 nets routed with every other wire held, lost 7.4 ps on the worst
  credit path and up to 24.1 ps on one credit output at SS (cb8a6a1).
- Base slice: 918 spares (528 on a 4 x 6 grid at LVT and SLVT, a 390-cell SLVT
  cluster in the ECO room sized from the 1.0 patch's mix, 81 ties), 1.76 % of
  the cells; the flow repairs the credit SRAMs' read paths 60 ps under the
  period (`flow/sch_slice/sweep_margin.tcl`, flow only). SIGNOFF PASS, 28
  passed, at fc4df7d: setup +24.7 ps at SS, hold +10.5 ps at FF, utilization
  at first placement 53.1 %, SLVT 14.7 %; its own checks pass.
- Base top: 121 spares along the spine and beside the port registers.
  SIGNOFF PASS, 29 passed, at 602ea09: setup +142.5 ps at SS, hold +7.4 ps at
  FF, port register skew 47.6 ps; its own checks pass, and flat timing across
  both levels passes in both modes (func: setup +94.1 ps at SS, hold +7.4 ps at
  FF).
- Credit-cap slice: `make slice-eco-final` wires the 68-cell patch onto the
  base's spares with 0 cells added, removed, moved or resized, and routes the
  141 changed nets with every other wire held; after each round the router's
  checker reads the routed area with every net a signal net, and held
  neighbours in a spacing violation are released into the next round, which
  starts from the last one's wires. Four rounds left no neighbour to release,
  and 200 nets have new wires (59 of them neighbours), against 1,000.
  SIGNOFF PASS, 29 passed, at cb4562e: setup +10.4 ps at SS, hold +10.5 ps at
  FF, DRC and routing clean; `make gds-layers` finds only M1 to M6 and V1 to
  V5 changed, every placed cell the same (`runs/sch_slice_eco_route.png` shows
  the routed nets alone).
- Credit-cap top: the base top's database byte for byte (`make
  check-ecorev-layout`) with the revision's slice views and GDS. SIGNOFF
  PASS, 29 passed, levels included, at cb4562e: setup +142.5 ps at SS, hold
  +7.4 ps at FF, port register skew 47.6 ps, IR 0.87 %; `make gds-layers-top`
  finds the same eleven layers changed in the block's GDS. Flat timing across both levels of the revision passes in
  both modes (`make flat-timing-eco`, cb4562e): func setup +15.4 ps at SS and
  hold +7.4 ps at FF; shift hold +10.5 ps at FF.
- Margin: on the real spares the credit paths lost 83.3 ps at SS (+95.3 to
  +12.0 ps by the flow's extraction), far more than the trial's 24.1 ps,
  because the reserve cluster is 43 um wide. The base kept 95.3 ps on those
  paths, 8.0 ps short of that loss plus the 20 ps asked for; the revision
  still meets setup with +10.4 ps at sign-off. The second base pass (a margin
  of about 105 ps, or a tighter cluster) was not made, because it reopens both
  levels' sign-off.
- `make handoff` wrote the views of all four configurations from the closing
  runs' build folder too.
- CI on a clean clone of 9f72be1 with an empty HOME passed all six steps in
  854 s.

Closed in 1.1: spares at both levels, the trial, the base slice and top, the
credit-cap slice and top in metal and via layers only, each with SIGNOFF PASS
from its closing run and again in the release run (80aeee9); flat timing of
both revisions; the GDS layer comparison of slice and block; `make handoff`
for all four configurations; CI (9f72be1).

Open in 1.1:

- Not met: the base's margin on the credit paths, 8.0 ps short of the
  measured loss plus 20 ps (see the table); the revision meets timing
  without it, and the second base pass was not made.
- The router's checker on the revision's database names 4 violations between
  two routed nets and 15 within one net, which sign-off's routing check and
  the DRC deck do not count (`runs/eco_metal.rst`).
- Only two spare mappings were timed.
- Stage stamp hashes include absolute paths, so a clone at another path
  rebuilds from scratch; reports are not hashed.
- The release run started three hours into a session rather than first
  thing; it finished in one invocation.

Figures of 1.1, each from the closing run at the commit named, which the
release run gave again under the release bars:

| target | specification | 1.1 | run | commit |
|---|---|---|---|---|
| grants per port per slot (full-rate permutation workload); update to crossbar, idle | >= 1.0; <= 20 cycles | 1.0 (saturated uniform traffic, every pair backlogged, gets about 0.9, the limit of the two-iteration matching); 16 | whole `signoff run --record` of the base slice, bench | fc4df7d |
| cells at synthesis | slice 53,000, top 24,000 | 46,648; 11,955 | sign-off of each base level, size | fc4df7d, 602ea09 |
| spare cells | slice 1 to 2 %, top about 1 % | slice 918 (1.76 %), top 121 and 22 ties (0.64 %) | the final stages' cell reports (`runs/release_1_1_base.rst`) | fc4df7d, 602ea09 |
| slice utilization at first placement | 52 % | 53.1 % | `make check-final LEVEL=sch_slice` | fc4df7d |
| channels between slices | <= 12 um | 6.10 um | `make check-final LEVEL=lucuma_sch` | 602ea09 |
| base slice: setup, hold | >= 0 at SS and FF | +24.7 ps, +10.5 ps | whole `signoff run --record` of the slice, slack | fc4df7d |
| base top: setup, hold | >= 0 at SS and FF | +142.5 ps, +7.4 ps | whole `signoff run --record` of the top, slack | 602ea09 |
| port register skew, clock slew | 62.5 ps, 60 ps | 47.6 ps, 24.8 ps | same run, clocks | 602ea09 |
| flat timing across both levels, base | >= 0 | func: setup +94.1 ps at SS, hold +7.4 ps at FF; shift: hold +10.5 ps at FF | `make flat-timing` | 602ea09 |
| SLVT share | <= 35 % | 14.7 % slice, 5.0 % top | `make check-final` on both levels | fc4df7d, 602ea09 |
| scan chains | <= 300 flops | 207 to 208 (slice) | `make check-final LEVEL=sch_slice`, `make scan-flush` | fc4df7d |
| IR drop | 1.5 % a level, 3 % both | sign-off 0.72 % slice, 0.87 % top; own check 1.17 % and 1.34 % across both | sign-off ir; `make ir-drop` | fc4df7d, 602ea09 |
| coverage | 90 % of lines and branches | slice 100 %, 100 %; top 99.4 %, 99.3 % | sign-off coverage | fc4df7d, 602ea09 |
| mutants | 26 of 30 and 14 of 20 | slice 28 and 20; top 29 and 17 | sign-off mutants | fc4df7d, 602ea09 |
| signoff, base slice and top | SIGNOFF PASS | PASS, 28 passed; PASS, 29 passed | `signoff run --record` | fc4df7d, 602ea09 |
| credit-cap slice: cells added or moved; nets rerouted | <= 300; <= 1,000 | 0 (none removed or resized); 200 | whole `signoff run --record signoff/sch_slice-eco.toml`, frozen and goals | cb4562e |
| credit-cap slice: setup, hold | >= 0 at SS and FF | +10.4 ps, +10.5 ps | same run, slack | cb4562e |
| credit-cap revision: layers that differ | metal and via only | M1 to M6, V1 to V5; every placed cell the same | `make gds-layers` (slice), `make gds-layers-top` (block) | cb4562e, aba32c9 |
| signoff, credit-cap slice | SIGNOFF PASS | PASS, 29 passed (DRC and routing clean) | same run | cb4562e |
| signoff, credit-cap top | SIGNOFF PASS | PASS, 29 passed, levels included: setup +142.5 ps, hold +7.4 ps | `signoff run --record signoff/lucuma_sch-eco.toml` | cb4562e |
| credit-cap revision: flat timing | >= 0 | func: setup +15.4 ps at SS, hold +7.4 ps at FF; shift: hold +10.5 ps at FF | `make flat-timing-eco` | cb4562e |
| credit paths' margin in the base | measured loss + 20 ps | loss 83.3 ps, base 95.3 ps: 8.0 ps short (not met) | `flow/common/eco_timing.tcl` on both slices (`runs/eco_metal.rst`) | cb4562e |
| `make signoff` from a clean checkout | every step passes under the release bars | PASS, all 36 steps in 3 h 41 min; four SIGNOFF PASS (29, 30, 30, 30 passed) | `make signoff` (`runs/make_signoff_1_1.rst`) | 80aeee9 |

To build release 1.1, check out 80aeee9 and run `make signoff`, then `make
handoff`. To build release 1.0, check out 37dec57 and run `make signoff`; its
README describes it. The rest of this section describes release 1.0.

### Release 1.0

Release 1.0 is commit 37dec57. One `make signoff` from a clean checkout of it,
into an empty build folder and with an empty HOME, rebuilt both revisions at
both levels to GDS and ended with `make signoff: PASS, all 31 steps passed`:
SIGNOFF PASS for `sch_slice`, `lucuma_sch`, `sch_slice-eco` and
`lucuma_sch-eco`, every own script passing and each broken case failing as it
must (`runs/make_signoff_37dec57.rst`). The run spanned two sessions: it
started at 22:36 UTC and `make signoff-resume` finished it from 04:39 to 06:54,
keeping the 23 verdicts that had passed. Its four sign-off runs had no lock to
compare, because the clone stood away from the project's folder, and `signoff
lock` passes for the same locked files. `make release` then started on that
build folder, but the machine was shut down with its four runs in flight and the
build folder was lost with it, so no release run judged the clean run's own
databases. The release verdicts in the table come from the earlier `make
release-CONFIG` runs on the databases that the clean run reproduced exactly.

The run rebuilt exactly the layouts that had been signed off step by step
before it (identical final DEF and netlists, GDS equal by `strmcmp`, SPEF equal
apart from the date), and every figure it recorded in `runs/signoff.csv` came
out unchanged, so the figures in the table, which name the earlier runs that
first gave them, are those of the release too. Those earlier runs: the base
slice and top from one `make signoff` started at 393c1f2 and resumed step by
step (`runs/release_1_0.rst`; the top's second ECO round at 8d73cf0 and its
sign-off at 5b4945c, no input of the layout having changed between them, with
three stamps written by hand and explained there), and the credit-cap slice
patched on that routed slice at 8d73cf0, closed by its own stage at 319ec73 and
signed off with the files of 5bf9273 (`runs/eco_closure.rst`). Commit 26c2efa,
named as the release before the clean run, differs from 37dec57 only in run
records and one target that draws a layout picture. Each figure names the run
and the commit of the files that ran it, and `runs/runs.rst` lists every run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| grants per port per slot (full-rate permutation workload) | >= 1.0 | 1.0 | release run, whole `signoff run --record` of the slice, `+test=workload` | 393c1f2 |
| update to crossbar, idle (cycles) | <= 20 | 16 | same run, `+test=latency` | 393c1f2 |
| slice cells (synthesis) | 26,500 planned, 53,000 limit | 46,648 | release run, `make slice-final` | 393c1f2 |
| top cells (synthesis) | 12,000 planned, 24,000 limit | 11,955 | release run, `make top-final` | 393c1f2 |
| slice utilization at first placement | 52 % | 52.3 % | release run, `make check-final LEVEL=sch_slice` | 393c1f2 |
| die outline | slice 13,152 um2, top 112,908 um2, top 2:1 | 149.42 x 88.02 um, 475.20 x 237.60 um | release run, whole `signoff run --record` of each level, goals | 393c1f2, 5b4945c |
| channels between slices | <= 12 um | 6.10 um | release run, `make check-final LEVEL=lucuma_sch` | 5b4945c |
| slice setup and hold, routed | >= 0 at SS and FF | +10.5 ps, +13.3 ps | release run, whole `signoff run --record` of the slice, slack | 393c1f2 |
| top setup and hold, routed | >= 0 at SS and FF | setup +123.6 ps at SS; hold +18.0 ps at SS, +11.9 ps at FF | release run, whole `signoff run --record` of the top, slack | 5b4945c |
| top port register skew and clock slew | 62.5 ps, 60 ps | 51.5 ps, 25.6 ps (closure pass: 138 ps, 527 ps) | release run, whole `signoff run --record` of the top, clocks | 5b4945c |
| flat timing across both levels | >= 0 | setup +51.2 ps at SS, hold +3.4 ps at FF in mode func; shift: hold +2.3 ps at FF | release run, `make flat-timing` on both final levels; the clean run of 37dec57 gave the same | 5b4945c, 37dec57 |
| SLVT share of cells | <= 35 % | 13.8 % slice, 4.5 % top | release run, `make check-final` on both final levels | 393c1f2, 5b4945c |
| scan chain length | <= 300 flops | 207 to 208 (slice, 20 chains); 187 to 212 (top, 132 chains in all) | release run, `make scan-flush` on both final netlists | 393c1f2, 5b4945c |
| static IR drop, slice | 1.5 % | 0.72 % | release run, whole `signoff run --record` of the slice, ir | 393c1f2 |
| static IR drop, top | 1.5 % | 0.85 % (VDD), 0.87 % (VSS), each slice at 32.4 mW | release run, whole `signoff run --record` of the top, ir | 5b4945c |
| static IR drop, own check | 1.5 % a level, 3 % both | slice 0.24 % and 0.29 %; top 0.93 % and 1.06 %; both levels 1.17 % and 1.34 % | release run, `make ir-drop` at both levels | 393c1f2, 5b4945c |
| coverage, slice | 90 % of lines and branches | 100 %, 100 % | release run, whole `signoff run --record` of the slice, coverage | 393c1f2 |
| coverage, top | 90 % of lines and branches | 99.4 %, 99.3 % | release run, whole `signoff run --record` of the top, coverage | 5b4945c |
| mutants, slice | 26 of 30 and 14 of 20 | 28 and 17 | release run, whole `signoff run --record` of the slice, mutants | 393c1f2 |
| mutants, top | 26 of 30 and 14 of 20 | 29 and 17 | release run, whole `signoff run --record` of the top, mutants | 5b4945c |
| signoff, slice | SIGNOFF PASS | SIGNOFF PASS, 28 passed; under the release bars 29 passed, the recorded figures matched | release run, `signoff run --record` (`runs/signoff.csv`); `make release-sch_slice` | 393c1f2, 5b4945c |
| signoff, top | SIGNOFF PASS | SIGNOFF PASS, 29 passed; under the release bars 30 passed, the recorded figures matched | release run, `signoff run --record` (`runs/signoff.csv`); `make release-lucuma_sch` | 5b4945c, 6c1dd94 |
| credit-cap slice: cells added or moved | <= 300 | 222 added, 0 moved (47 removed; 461 resized in place) | whole `signoff run --record signoff/sch_slice-eco.toml`, goals and frozen | 5bf9273 |
| credit-cap slice: equivalence with the patched RTL | proved | PASS | same run, equiv | 5bf9273 |
| credit-cap slice: setup and hold, routed | >= 0 at SS and FF | setup +12.5 ps at SS (-81.0 ps before the closing stage); hold +12.2 ps at FF | same run, slack | 5bf9273 |
| credit-cap slice: IR drop, power | 1.5 % | 0.72 %, 69.0 mW | same run, ir and power | 5bf9273 |
| signoff, credit-cap slice | SIGNOFF PASS | SIGNOFF PASS, 29 passed; under the release bars 30 passed, the recorded figures matched | same run (`runs/signoff.csv`); `make release-sch_slice-eco` | 5bf9273 |
| credit-cap revision: flat timing across both levels | >= 0 | setup +23.7 ps at SS, hold +3.4 ps at FF in mode func; shift: hold +2.3 ps at FF | `make flat-timing` on the revision's final netlists and SPEF (`runs/eco_closure.rst`) | 162f663 |
| signoff, credit-cap top | SIGNOFF PASS | SIGNOFF PASS, 29 passed (setup +123.6 ps, hold +11.9 ps against the closed slice's views; levels pass); under the release bars 30 passed, the recorded figures matched | `signoff run --record signoff/lucuma_sch-eco.toml` (`runs/signoff.csv`); `make release-lucuma_sch-eco` | 5bf9273 |
| `make signoff` from a clean checkout | every step passes | PASS, all 31 steps: four SIGNOFF PASS (28 passed each, lock not applicable beside the clone) and every own script | `make signoff`, finished by `make signoff-resume` (`runs/make_signoff_37dec57.rst`) | 37dec57 |

Closed: the specification (with the five cases of the second plan review,
DR-11 to DR-15) and the credit-cap revision's rules, the model with both
revisions, the RTL of both levels, the testbench (eleven runs, twelve on the
credit-cap revision), a slice testbench of five runs and a unit bench of the ring bridge, constraints for modes
`func` and `shift`, the flow of both levels to GDS with scan stitching, clock
trees and ECO stages, CI with mutants at both levels (all six steps passed on a clean clone of
5bf9273 with an empty HOME in 25 minutes, beside a sign-off run), `make signoff`
with its steps side by side, `make release`, the hand-off views (`make handoff`
for all four configurations in the clean build folder of 37dec57 gave LEF,
Liberty at SS, TT and FF, netlists and mode SDCs identical to those written from
the earlier databases), and the project's own checks. Both revisions are signed off at both levels:

- Slice: SIGNOFF PASS, 28 passed (393c1f2); its own checks pass (scan flush
  through 20 chains, four-state reset, floorplan, utilization, Vt mix, IR drop
  0.24 % and 0.29 %, and the final stage's SRAM supply check).
- Top: SIGNOFF PASS, 29 passed (5b4945c): setup +123.6 ps at SS, hold +11.9 ps
  at FF, port register skew 51.5 ps and clock slew 25.6 ps, worst load 44.4 fF
  against 46.08 fF, IR drop 0.87 % on the 5.4 um grid with each slice at
  32.4 mW, 204.3 mW at TT, DRC and routing clean, LVS, levels, gate simulation,
  crossings, coverage and mutants. Its own scan flush (132 chains), four-state
  reset, floorplan and IR checks pass, and flat timing across both levels
  passes in both modes at both corners.
- Credit-cap slice: SIGNOFF PASS, 29 passed (5bf9273): setup +12.5 ps at SS and
  hold +12.2 ps at FF after the closing stage (`make slice-eco-final`:
  threshold-voltage swaps of 461 cells in place and 15 of the patch's cells one
  size up, 46 nets routed again with 0 violations; it had missed setup by
  81.0 ps), 222 cells added and none moved against 300, equivalence with the
  resynthesized patched RTL, frozen against the routed base slice, IR 0.72 %,
  DRC 0 (`runs/eco_closure.rst`).
- Credit-cap top: SIGNOFF PASS, 29 passed (5bf9273), levels included: the base
  top's database byte for byte (`make check-ecorev-layout`) with the closed
  slice's views and GDS; setup +123.6 ps at SS, hold +11.9 ps at FF. Flat
  timing across both levels of the revision passes in both modes at both
  corners (func: setup +23.7 ps at SS, hold +3.4 ps at FF; 162f663).

The second ECO round at the top had first left one spine driver at 46.9 fF
against 46.08 fF (SIGNOFF FAIL on electrical alone, 28 passed): a pin just under
its limit went over once its neighbours were rerouted. The round now also
resizes every driver within 5 % of its own limit (`runs/release_1_0.rst`).

Open:

- `signoff run --release` never ran on 1.0's clean build folder. From 1.1 on,
  `make signoff` runs every sign-off step under the release bars, so the clean
  run is the release.
- The clean run of 37dec57 needed two sessions and three invocations, with its
  longest chain at about 6 h 30 min to 7 h on the machine of that run. A later
  clean `make signoff` of bebd457 on this machine passed all 31 steps in one
  invocation in 4 h 16 min (slice 49 min, the top with both ECO rounds
  118 min); 1.1's chain is to be measured by its own clean run.
- The credit-cap top has no [frozen] table: sign-off's frozen check refuses a
  start that is the layout itself, and `make check-ecorev-layout` compares the
  two databases instead.
- `make signoff`'s memory plan: four flat timing sessions beside the slice's
  ECO route and the top's sign-off once ran the machine out of memory, and the
  kernel killed the route twice (they now run two at a time). In the clean run
  of 37dec57 at least 12.2 GB of 47 stayed free throughout, but its steps
  overlapped as the resumes placed them, not as one uninterrupted run would.

Some mutants survive that the pins of their level do not show
(`runs/mutant_survivors.rst`): at the top the node's busy window, the register
block's busy flag after a refused access and one saturated reload (the bridge's
serving flag is caught by the unit bench); in the slice the pair-access accept
while a write is in progress and the underflow flag, which only a wrap of the
21-bit count reaches. The sweep's active flag and the arbiter's iteration-1
hold need inputs that the top never gives a slice, so the slice testbench
(`tests/slice`, five runs that both slice configurations use as an extra bench)
catches them, although an extra bench does not count at a release. A second draw of mutants on the credit-cap revision (seed 2)
catches 29 of 30 and 20 of 20 with three more slice runs, against 26 and 18
before. Its one survivor, a saturated backlog reload, changes nothing at the pins. The
clock script names the top's region buffers apart from their nets (STA-1652),
and the ECO step stops on any instance named like a net. Figures on SRAM paths and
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
the reset-edge bench with their broken twins, the slice flow through global placement with its gate
(unconstrained endpoints, unmatched constraints, illegal macros, open supplies)
and the floorplan check with its broken case, and `signoff run --early` on both
levels. The two bench runs and the flow run side by side on 5, 5 and 4 cores,
and CI ends with the list of steps that passed. A clean clone of 72318f9, whose
slice testbench has four runs, passed all six steps with an empty HOME on an
otherwise idle machine in 1,128 s (19 minutes), with the slice's mutants at 28
of 30 and 20 of 20 and the top's at 29 of 30 and 17 of 20. The top's mutants
(1,058 s) are the longest step. A clean clone of 4abf58d took 1,388 s and
earlier ones 20 to 25 minutes (`runs/runs.rst`).

## Build

| target | result |
|---|---|
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final` | slice databases, netlist, SPEF and GDS in `build/sch_slice/`; the final stage fills the spare-cell reserve, checks that every SRAM's grid reaches the core grid (`make reserve-fill-broken` shows it failing) and ends with a setup ECO |
| `make slice-views` | slice LEF and Liberty per corner, one session a corner, from its furthest stage, in `build/sch_slice/views/` |
| `make slice-rc-correlation` | placement wire estimates against extraction on the routed slice, signal and clock nets |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top databases, netlist, SPEF and GDS with the slices merged, in `build/lucuma_sch/`; each first brings the slice up to date and reads the routed slice's views |
| `make top-eco`, `top-eco3`, `top-eco4`, `top-eco5` | the top's post-route ECO in five rounds: slew, load and hold repair, then from the first round's extraction the pins over a limit at any corner or within 5 % of their capacitance limit, and hold with a 12 ps margin; the third round, from the second's extraction, gives the clock buffers of region groups more than 50 ps after the mean their SLVT twins and far clock sinks repeaters, and repairs limits and hold with a 16 ps margin (60 ps more on the scan outputs), and the fourth runs the same script on the third's extraction; the fifth makes the net into the ring clock's root, which the limits step had made, a clock net with the tree's rule and a BUFx12 driver and writes its guides straight across slice 4 on M7, and repairs hold with a 16 ps margin; cells placed among locked cells and routed incrementally; final report and GDS in `build/lucuma_sch/results/asap7/lucuma_sch/eco5/`, which sign-off reads |
| `make slice-eco-final`, `top-ecorev` | the credit-cap revision in metal and via layers only: the hand-mapped patch `eco/sch_sweep_spares.v` wired onto the routed base slice's own spare cells, its changed nets routed with every other wire held, in rounds that release the held neighbours which the router's checker, run on the database, finds in a spacing violation with them, final report and GDS in `build/sch_slice/results/asap7/sch_slice/eco_metal/`, which sign-off reads; and the base top's layout with the revision's slice views and GDS |
| `make handoff` | for each level and revision, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode in `build/handoff/CONFIG/` |
| `make slice-eco-image` | `runs/sch_slice_eco_route.png`, the credit-cap slice with only the wires that its stage routed |
| `make slice-clocks-final`, `top-clocks` | clock insertion delay and skew at SS and FF |
| `make scan-flush`, `reset-x`, `flat-timing`, `ir-drop`, `check-final` (`LEVEL=sch_slice` or `lucuma_sch`) | the project's own checks; each has a `-broken` twin that must fail |
| `make flat-timing-eco`, `check-ecorev-layout` | flat timing of the credit-cap revision's two levels (the same check as `flat-timing`), and the revision's top database against the base top's (`check-ecorev-layout-broken` must fail) |
| `make signoff` | both levels and both revisions to GDS, `signoff run --release` on each configuration (`SIGNOFF_RUN_FLAGS=--record` while closing) and every own check, side by side in their order with pinned thread counts, and a table of verdicts (hours; outside CI) |
| `make signoff-resume` | in the same build folder, every step of `make signoff` that has not passed, keeping the verdicts of those that have; refused unless the checkout's files equal those of the commit that `make signoff` started from (`SIGNOFF_FROM`), apart from README, doc/, runs/ and the steps' own makefile |
| `make release` | `signoff run --release` on each configuration again, side by side, on a built folder |
| `make gds-layers` | the credit-cap slice's GDS against the base slice's, layer by layer and by placed cells; passes when only metal and via layers differ (`gds-layers-broken` must fail) |
| `make eco-rtl`, `eco-gates` | the credit-cap revision's RTL (the frozen RTL with `eco/sch_sweep.patch`) in `build/eco/rtl`, and its added cells against the limit of 100 |
| `make unit-bench`, `reset-edge` | the ring bridge's unit bench, and the reset-edge bench (each unit twice on a skewed reset net); each has a `-broken` twin that must fail |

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
