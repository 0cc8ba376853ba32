Runs
====

Every run that decided something, newest last. Setup slack is at SS in mode
``func`` and hold slack at FF, both with ideal clocks and placement parasitics
until a clock tree exists. Overflow is global-route overflow, DRC the router's
violation count. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - four classes, first synthesis and placement
     - 6bfccda
     - slice
     - placement
     - +5.1
     - 0
     - -8.2
     - -
     - -
     - 6,289 (synthesis)
     - ``slice_synth_classes.rst``
   * - two and eight classes, synthesis only
     - 6bfccda
     - slice
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,485 and 7,485
     - ``slice_synth_classes.rst``
   * - two classes
     - 88384a9
     - slice
     - placement
     - +70.6
     - 0
     - -8.5
     - -
     - -
     - 5,517, 53.1 %
     - ``placement.rst``
   * - two classes
     - 88384a9
     - top
     - placement
     - +260.9
     - 0
     - +9.4
     - 0 (trial)
     - -
     - 1,898
     - ``placement.rst``
   * - buffered scan enable
     - 51523d9
     - slice
     - placement
     - +70.7
     - 0
     - -8.2 (TNS -145.4)
     - -
     - -
     - 53.3 %
     - ``placement.rst``
   * - buffered scan enable, new slice views
     - 51523d9
     - top
     - placement
     - +230.4
     - 0
     - +9.0
     - -
     - -
     - 72.1 % of the top's free area
     - ``placement.rst``
   * - bench against the corrected specification
     - 3226b7b
     - both
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench_reset_timing.rst``
   * - first routed slice, scan chains, SRAMs on the register tree
     - 89324d3
     - slice
     - GDS
     - -6.2
     - -6.2
     - +9.7
     - 0
     - 6
     - 5,912, 56.2 %
     - ``slice_layout.rst``
   * - first routed top, slice views from the slice's clock tree
     - 09b10e9
     - top
     - GDS
     - +135.9
     - 0
     - -71.4 (views of the routed slice)
     - 0
     - 0
     - 21,249 cells
     - ``first_full_pass.rst``
   * - whole sign-off of the routed slice
     - d3475b2
     - slice
     - sign-off
     - +0.3
     - 0
     - +9.7
     - -
     - 6
     - 5,912, 56.7 %
     - ``first_full_pass.rst``
   * - whole sign-off of the routed top
     - 09b10e9
     - top
     - sign-off
     - +135.9
     - 0
     - -71.4
     - -
     - 0
     - -
     - ``first_full_pass.rst``
   * - directed runs of the second plan review, before and after the fixes
     - 104da90
     - both
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``second_review.rst``
   * - first whole sign-off of the routed slice: scan buffer names, bench fault in cycle 0
     - 64222b3
     - slice
     - sign-off
     - +0.3
     - 0
     - +9.7
     - -
     - 6
     - 5,912
     - ``slice_layout.rst``, ``first_full_pass.rst``
   * - own checks on both routed levels: scan flush, reset, flat timing, IR, floorplan
     - a13f77a
     - both
     - own checks
     - +67.9 (flat)
     - 0
     - -56.3 (flat)
     - -
     - -
     - -
     - ``first_full_pass.rst``
   * - closure pass, slice rebuilt: SRAM straps, stack gap, repair margins
     - 6ac69aa
     - slice
     - global route
     - -27.0
     - -65.7
     - +19.9
     - 0
     - -
     - -
     - ``closure_pass.rst``
   * - closure pass, slice final report and setup ECO (threshold-voltage swaps)
     - e8f4097
     - slice
     - final
     - +16.0
     - 0
     - +12.8
     - -
     - 0
     - 5,940, 56.4 %
     - ``closure_pass.rst``
   * - closure pass, first whole sign-off of the slice: lvs wells, ir VSS
     - e8f4097
     - slice
     - sign-off
     - +18.6
     - 0
     - +13.1
     - -
     - 0
     - 5,940, 56.9 %
     - ``closure_pass.rst``
   * - closure pass, top rebuilt: cloned clock gate, slice pin delays, port trims, straps at the halo
     - 339bec2
     - top
     - detailed route
     - +26.4 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 0
     - -
     - ``closure_pass.rst``
   * - closure pass, top hold ECO against the routed slice (threshold-voltage swaps)
     - e8f4097
     - top
     - final
     - +114.8
     - 0
     - -40.8
     - -
     - 0
     - -
     - ``closure_pass.rst``
   * - closure pass, flat timing on both final levels
     - e8f4097
     - both
     - own checks
     - +48.7 (flat)
     - 0
     - -44.5 (flat)
     - -
     - -
     - -
     - ``closure_pass.rst``
   * - closure pass, second whole sign-off of the slice: SIGNOFF PASS
     - 69475e4
     - slice
     - sign-off
     - +18.0
     - 0
     - +12.8
     - -
     - 0
     - 5,940, 56.9 %
     - ``closure_pass.rst``
   * - closure pass, whole sign-off of the top after its hold ECO
     - e8f4097
     - top
     - sign-off
     - +143.4
     - 0
     - -40.8
     - -
     - 0
     - 2,664
     - ``closure_pass.rst``
   * - CI placement gate on a clean clone: supplies open at global placement, then passing with the SRAM grid halo at 0.1 um in y
     - 4c65b49
     - slice
     - global placement
     - -
     - -
     - -
     - -
     - -
     - -
     - ``closure_pass.rst``
   * - top clock tree by region, trial of the tree stage and global route on the closure pass placement
     - d27719f
     - top
     - global route
     - +150.9 (tree)
     - 0
     - +15.0
     - 0
     - -
     - -
     - ``top_clock_tree.rst``
   * - slice rebuilt: whole SRAM supplies, scaled wire estimates, fin_out hold budget; SIGNOFF PASS
     - 4fb1b0b
     - slice
     - sign-off
     - +10.5
     - 0
     - +13.3
     - 0
     - 0
     - 57.0 %
     - ``slice_rebuild.rst``
   * - top rebuilt against the routed slice's views, clock tree by region: final report before the ECO
     - b82ce33
     - top
     - final
     - +142.3
     - 0
     - -28.5
     - 0
     - 0
     - 19,455 cells
     - ``top_clock_tree.rst``
   * - post-route ECO step, trial on the routed slice of 69475e4 with 701 hold buffers; stopped on DRT-1231
     - b82ce33
     - slice
     - ECO route
     - +26.3 (before)
     - 0
     - +22.7 (resizer)
     - -
     - 858
     - -
     - ``post_route_eco.rst``
   * - top: post-route ECO (284 cells added, 107 resized) and whole sign-off: FAIL, 23 passed, open ir, slack, electrical
     - 1b2c0e2
     - top
     - sign-off
     - +81.7
     - 0
     - -6.0 (SS), +1.3 (FF)
     - 0
     - 0
     - 19,739 cells
     - ``post_route_eco.rst``
   * - credit-cap patch on the routed slice: patched and legalized, route stopped on DRT-1231 in its third pass
     - 1b2c0e2
     - slice
     - ECO route
     - +22.1 (before)
     - 0
     - +6.2 (before)
     - -
     - 587
     - 222 added, 47 removed
     - ``ci_and_credit_cap.rst``
   * - CI on a clean clone with an empty HOME: all six steps passed, about 21 minutes
     - 9241351
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ci_and_credit_cap.rst``
   * - CI on a clean clone with an empty HOME: all six steps passed, 21 min 12 s (02:27 to 02:48 UTC)
     - c1b0d23
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_0.rst``
   * - release run (``make signoff``, empty build folder): slice rebuilt from synthesis, whole ``signoff run --record``: SIGNOFF PASS, 28 passed; every own check of the slice passed
     - 393c1f2
     - slice
     - sign-off
     - +10.5
     - 0
     - +13.3
     - 0
     - 0
     - 5,951 (50,940 cells)
     - ``release_1_0.rst``
   * - release run: top rebuilt from synthesis with the 5.4 um grid, routed and through the first post-route ECO round (flow's figures; the second round was stopped in routing)
     - 393c1f2
     - top
     - ECO round 1
     - +102.5
     - 0
     - +14.3 (SS), +1.0 (FF)
     - 0
     - 0
     - 11,955 cells at synthesis
     - ``release_1_0.rst``
   * - release run: credit-cap patch on the rebuilt slice; route stopped on DRT-1231 at the same pin in its third pass, retried after taking out 34 nets' wires; stopped before the retry's third pass
     - 393c1f2
     - slice
     - ECO route
     - +22.1 (before)
     - 0
     - +6.2 (before)
     - -
     - -
     - 222 added, 47 removed
     - ``release_1_0.rst``
   * - smallest case of the buffer-insertion crash, four variants on the rebuilt slice's global-routed database: signal 8 only after a routed estimate
     - c1b0d23
     - slice
     - reproducer
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco_route_crash.rst``
   * - informative ``signoff run --only slack,electrical,clocks,power,ir`` on the rebuilt top's first ECO round (scratch copy of the configuration, no sign-off): slack, clocks, power and IR (0.87 %) pass; electrical fails on 4 capacitance pins (51.2 fF)
     - 638fe31
     - top
     - ECO round 1
     - +123.8
     - 0
     - +10.5
     - -
     - -
     - -
     - ``release_1_0.rst``
   * - flat timing on the rebuilt slice and the top's first ECO round, port budgets against the top's registers: all four sessions pass (old budgets: func FF hold +5.6 ps)
     - 638fe31
     - both
     - ECO round 1
     - +51.2
     - 0
     - +3.2
     - -
     - -
     - -
     - ``release_1_0.rst``
   * - top's ECO round 2 as first committed (4 AND3x1 to AND3x2, 2 hold buffers, 63 nets rerouted, 0 violations), whole sign-off: SIGNOFF FAIL, 28 passed, electrical alone on ``_14167_/Y`` at 46.97 fF against 46.08 fF
     - 9f60711
     - top
     - ECO round 2
     - +123.6
     - 0
     - +11.9
     - -
     - 0
     - 2,634.9
     - ``release_1_0.rst``
   * - flat timing and the own IR check on that layout: flat passes all four sessions (func FF hold +3.4 ps); IR 0.93 % and 1.06 % at the slices' pins, 1.17 % and 1.34 % with the slice's own drop
     - 9f60711
     - both
     - ECO round 2
     - +51.2
     - 0
     - +3.4
     - -
     - -
     - -
     - ``release_1_0.rst``
   * - top's ECO round 2 again with a 5 % capacitance margin (10 AND3x1 to AND3x2, 87 nets rerouted, 0 violations in 88 minutes), whole sign-off: SIGNOFF PASS, 29 passed (IR 0.87 %, port skew 51.5 ps, worst load 44.4 fF)
     - 8d73cf0, run 5b4945c
     - top
     - final
     - +123.6
     - 0
     - +11.9
     - -
     - 0
     - 2,635.0
     - ``release_1_0.rst``
   * - own checks on the final top: scan flush (132 chains), four-state reset, floorplan and final checks, IR drop (0.93 % and 1.06 % at the slices' pins, 1.17 % and 1.34 % with the slice's), flat timing across both levels (func FF hold +3.4 ps, shift FF +2.3 ps), each broken case failing
     - 5b4945c
     - both
     - final
     - +51.2
     - 0
     - +2.3
     - -
     - -
     - -
     - ``release_1_0.rst``
   * - credit-cap slice ECO routed with every signal wire taken out and the guides kept, after the incremental route's DRT-1231 and two runs killed for want of memory: 0 violations in 2 hours 22 minutes at 6 threads
     - 8d73cf0
     - slice
     - ECO route
     - +22.1 (before extraction)
     - 0
     - +6.2 (before extraction)
     - -
     - 0
     - -
     - ``release_1_0.rst``
   * - credit-cap slice, whole sign-off: SIGNOFF FAIL, 28 passed, failed slack (383 endpoints; the SRAM read through the patch's gates); frozen 0 changes, 222 cells added against 300, equivalence, DRC and IR (0.72 %) pass
     - 5b4945c
     - slice
     - credit-cap ECO
     - -81.0
     - -19,743
     - +13.1
     - -
     - 0
     - -
     - ``release_1_0.rst``
   * - trial of threshold-voltage swaps on the routed credit-cap slice (scratch database, not applied): 461 cells to SLVT in six rounds, setup -81.0 to -2.4 ps, then no cell left to swap
     - 1c82cd8
     - slice
     - credit-cap ECO
     - -2.4
     - -13.0
     - +5.8 (flow's reading)
     - -
     - -
     - -
     - ``release_1_0.rst``
   * - ``make release-sch_slice``: the slice under the release bars, its 16 recorded figures matched: SIGNOFF PASS, 29 passed
     - 5b4945c
     - slice
     - final
     - +10.5
     - 0
     - +13.3
     - -
     - 0
     - 5,951.1
     - ``release_1_0.rst``
   * - credit-cap top (the base top's database with the ECO slice's views and GDS), whole sign-off: SIGNOFF FAIL, 28 passed, failed levels alone (the ECO slice's GDS has no passing run)
     - 7911149
     - top
     - credit-cap ECO
     - +123.6
     - 0
     - +11.9
     - -
     - 0
     - 2,635.0
     - ``release_1_0.rst``
   * - ``make release-lucuma_sch``: the top under the release bars, its 17 recorded figures matched: SIGNOFF PASS, 30 passed
     - 6c1dd94
     - top
     - final
     - +123.6
     - 0
     - +11.9
     - -
     - 0
     - 2,635.0
     - ``release_1_0.rst``
   * - credit-cap slice closing, first attempt: Vt swaps, then every base cell dont-touch and repair_timing in the routed ECO step; stopped at once on RSZ-0074 (sweep_word[4], a route to 10 of 12 pins), again after a fresh global route of the whole slice
     - 51c8e69 (its two trial scripts not kept)
     - slice
     - credit-cap ECO
     - -2.4
     - -13.0
     - -
     - -
     - -
     - -
     - ``eco_closure.rst``
   * - credit-cap slice closing stage (``make slice-stamp-eco-close``, 14 threads, 54 minutes): 461 cells to SLVT, 15 of the patch's cells one size up, 46 nets routed again with 0 violations; the flow's final extraction
     - 319ec73
     - slice
     - credit-cap ECO, closed
     - +15.5
     - 0
     - +12.2
     - -
     - 0
     - 5,968.4
     - ``eco_closure.rst``
   * - credit-cap slice, whole sign-off of the closed slice: SIGNOFF PASS, 29 passed; frozen (222 added, 0 moved), equivalence, DRC, IR (0.72 %) pass
     - 319ec73
     - slice
     - credit-cap ECO, closed
     - +12.5
     - 0
     - +12.2
     - -
     - 0
     - 5,968.4
     - ``eco_closure.rst``
   * - credit-cap top against the closed slice's views, whole sign-off: SIGNOFF PASS, 29 passed, levels included
     - 5bf9273
     - top
     - credit-cap ECO
     - +123.6
     - 0
     - +11.9
     - -
     - 0
     - 2,635.0
     - ``eco_closure.rst``
   * - ``make release-sch_slice-eco``: the closed credit-cap slice under the release bars, its 17 recorded figures matched: SIGNOFF PASS, 30 passed
     - 5bf9273
     - slice
     - credit-cap ECO, closed
     - +12.5
     - 0
     - +12.2
     - -
     - 0
     - 5,968.4
     - ``eco_closure.rst``
   * - ``make release-lucuma_sch-eco``: the credit-cap top under the release bars, its 17 recorded figures matched: SIGNOFF PASS, 30 passed
     - 5bf9273
     - top
     - credit-cap ECO
     - +123.6
     - 0
     - +11.9
     - -
     - 0
     - 2,635.0
     - ``eco_closure.rst``
   * - ``make signoff`` from a clean clone of 37dec57, empty build folder: slice rebuilt to the signed-off layout (identical DEF, GDS equal), whole sign-off SIGNOFF PASS, 27 passed (lock not applicable beside the clone); own checks pass
     - 37dec57
     - slice
     - sign-off
     - +10.5
     - 0
     - +13.3
     - 0
     - 0
     - 5,951 (50,940 cells)
     - ``make_signoff_37dec57.rst``
   * - same run: top rebuilt with both post-route ECO rounds to the signed-off layout (identical DEF and netlist, GDS equal); own checks, flat timing and IR pass; after ``make signoff-resume``, whole sign-off SIGNOFF PASS, 28 passed (lock not applicable beside the clone)
     - 37dec57
     - top
     - sign-off
     - +123.6
     - 0
     - +11.9
     - 0
     - 0
     - 2,635.0
     - ``make_signoff_37dec57.rst``
   * - same run, resumed: credit-cap slice's closing stage at 8 threads to the signed-off layout (identical DEF and netlist, GDS equal); whole sign-off SIGNOFF PASS, 28 passed, 222 cells added or moved
     - 37dec57
     - slice
     - credit-cap ECO
     - +12.5
     - 0
     - +12.2
     - 0
     - 0
     - 5,968.4
     - ``make_signoff_37dec57.rst``
   * - same run, resumed: credit-cap top equal to the base top's database; whole sign-off SIGNOFF PASS, 28 passed; ``make signoff: PASS, all 31 steps passed``
     - 37dec57
     - top
     - credit-cap ECO
     - +123.6
     - 0
     - +11.9
     - 0
     - 0
     - 2,635.0
     - ``make_signoff_37dec57.rst``
   * - mutant survivors of the base sign-off: two caught by the new slice testbench, the others not shown at their level's pins
     - c8b86a2
     - both
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutant_survivors.rst``
   * - CI on a clean clone with an empty HOME, the slice testbench as an extra bench: all six steps passed, 1,388 s (14:16 to 14:40 UTC); slice mutants 28 of 30 and 20 of 20, top 29 of 30 and 17 of 20
     - 4abf58d
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - ``make_signoff_37dec57.rst``
   * - mutant survivors of the credit-cap slice, seed 2: four caught by two new slice runs (26 to 28 of 30, 18 to 20 of 20), one open, one not shown at the pins
     - 55c64b8
     - slice
     - credit-cap ECO
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutant_survivors.rst``
   * - CI on a clean clone with an empty HOME, four slice testbench runs: all six steps passed, 1,128 s (16:22 to 16:41 UTC); slice mutants 28 of 30 and 20 of 20, top 29 of 30 and 17 of 20
     - 72318f9
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - ``make_signoff_37dec57.rst``
   * - slice run class_zero: seed-2 draw 9 of the credit-cap slice caught (29 of 30, 20 of 20)
     - 8dab9f0
     - slice
     - credit-cap ECO
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutant_survivors.rst``
   * - metal-only trial on the routed 1.0 slice: 68 spare-like cells, 117 nets routed with the rest held; worst credit path +46.3 to +38.9 ps, slice +10.9 to +10.7 ps
     - cb8a6a1
     - slice
     - trial ECO
     - +10.7
     - 0
     - +13.3
     - -
     - 3
     - -
     - ``spare_trial.rst``
   * - 1.1 base slice, spares and a 60 ps credit-path margin: SIGNOFF PASS, 28 passed
     - fc4df7d
     - slice
     - sign-off
     - +24.7
     - 0
     - +10.5
     - 0
     - 0
     - 6,059
     - ``release_1_1_base.rst``
   * - CI on a clean clone with an empty HOME, spares in the slice's placement: all six steps passed, 974 s (01:54 to 02:10 UTC, beside the top's build)
     - fc4df7d
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_1_base.rst``
   * - credit-cap slice in metal only on the 1.1 base's spares: equiv, frozen and slack pass, routing fails on 66 spacing errors against held wires
     - 6d88d19
     - slice
     - credit-cap ECO
     - +14.5
     - 0
     - +10.5
     - -
     - 66
     - 6,059
     - ``eco_metal.rst``
   * - CI on a clean clone with an empty HOME: all six steps passed, 911 s (03:47 to 04:02 UTC, beside the top's ECO round)
     - 602ea09
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_1_base.rst``
   * - 1.1 base top with 121 spares, against the 1.1 slice: SIGNOFF PASS, 29 passed; flat timing passes (func FF hold +7.4 ps)
     - 602ea09
     - top
     - sign-off
     - +142.5
     - 0
     - +7.4
     - 0
     - 0
     - 2,543
     - ``release_1_1_base.rst``
   * - credit-cap slice in metal only, route rounds with the router's checker on the database (71, 16, 6, 4 violations with routed nets; 65 neighbours released, 200 nets rerouted): SIGNOFF PASS, 29 passed; gds-layers PASS (M1 to M6, V1 to V5)
     - cb4562e
     - slice
     - credit-cap ECO
     - +10.4
     - 0
     - +10.5
     - -
     - 0
     - 6,059
     - ``eco_metal.rst``
   * - credit-cap revision, flat timing across both levels (make flat-timing-eco): PASS in both modes, shift FF hold +10.5 ps
     - cb4562e
     - both
     - flat timing
     - +15.4
     - 0
     - +7.4
     - -
     - -
     - -
     - ``eco_metal.rst``
   * - credit-cap top (the base top's database, the revision's slice views and GDS): SIGNOFF PASS, 29 passed, levels included; gds-layers-top PASS (M1 to M6, V1 to V5)
     - cb4562e
     - top
     - sign-off
     - +142.5
     - 0
     - +7.4
     - 0
     - 0
     - 2,543
     - ``eco_metal.rst``
   * - CI on a clean clone with an empty HOME: all six steps passed, 854 s (07:42 to 07:56 UTC, nothing else running)
     - 9f72be1
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.1: make signoff from a clean clone, all 36 steps passed in 3 h 41 min; SIGNOFF PASS under the release bars for all four configurations (29, 30, 30, 30 passed); make handoff for all four
     - 80aeee9
     - both
     - release
     - -
     - -
     - -
     - -
     - -
     - -
     - ``make_signoff_1_1.rst``
   * - synchronized reset assertion: make signoff --record (00:22 to 02:57 UTC); slices rebuilt as in 1.1, SIGNOFF PASS (28 and 29 passed); top rebuilt with two ECO rounds, SIGNOFF FAIL, 27 passed (port register skew 68.2 ps, ring synchronizer clock slew 291 ps, ring clock root slew 397 ps); flat timing: shift hold -9.9 ps at FF
     - 6aef3e3
     - both
     - sign-off
     - +18.9
     - 0
     - +4.9
     - 0
     - 0
     - 2,580
     - ``reset_sync.rst``
   * - third top ECO round (clock): clocks pass; ring clock root still 397 ps (its repeater legalized off slice 4), first synchronizer flop's scan input -19.3 ps of hold at FF; run stopped after its timing checks
     - 093e6a5
     - top
     - sign-off
     - -
     - -
     - -19.3
     - 0
     - 0
     - -
     - ``reset_sync.rst``
   * - fourth top ECO round: SIGNOFF FAIL, 28 passed, electrical alone (ring clock root slew 0.403 ns against 0.32); clocks pass; flat timing passes at both revisions (func hold +10.5 ps at FF)
     - 093e6a5
     - top
     - sign-off
     - +19.6
     - 0
     - +12.8
     - 0
     - 0
     - 2,606
     - ``reset_sync.rst``
   * - CI on a clean clone with an empty HOME: all eight steps passed, 1,199 s (04:03 to 04:23 UTC, beside the top's fourth ECO round)
     - 093e6a5
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - fifth top ECO round (ring clock root wire guided across slice 4 on M7, 89.2 um): make signoff --record (07:25 to 08:59 UTC), PASS, all 36 steps; SIGNOFF PASS for sch_slice (28), sch_slice-eco (29), lucuma_sch (29) and lucuma_sch-eco (29); worst slew 0.298 ns; flat timing passes at both revisions
     - 3e4fc66
     - both
     - sign-off
     - +19.6
     - 0
     - +12.7
     - 0
     - 0
     - 2,607
     - ``make_signoff_reset_sync.rst``
   * - CI on a clean clone with an empty HOME: all eight steps passed, 999 s (07:28 to 07:45 UTC, beside make signoff)
     - 3e4fc66
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI on a clean clone with an empty HOME: all eight steps passed, 805 s (09:24 to 09:38 UTC), on the commit of the sign-off records
     - 3e548b7
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench runs of rst_n pulses of three, four and five clk cycles entering reset in phase 0 under traffic: three cycles fails in cycle 234 (held configuration in slot 0), four and five pass; the specification asks five
     - c95503b
     - top
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``rst_pulse.rst``
   * - study of the top's worst setup paths on the layout of 3e4fc66 (no change): occupancy inputs through eleven hold buffers; the flow's stage SDC keeps a reference register that the final tree clocks 43 ps early at SS, so the flow read +62.6 ps where sign-off reads +19.6
     - c95503b
     - top
     - sign-off layout
     - +19.6
     - 0
     - +12.7
     - -
     - -
     - -
     - ``top_input_setup.rst``
   * - CI on a clean clone with an empty HOME: all eight steps passed, 947 s (15:29 to 15:45 UTC), on the commit of the five-cycle rst_n pulse
     - a990c52
     - both
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - -
