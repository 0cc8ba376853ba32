Release 1.0: both levels and both revisions rebuilt from an empty build folder
=============================================================================

The build folder was empty at the start of this run: every database, view and
report below was made from the committed files. ``make signoff`` now runs its
steps side by side in the order that their inputs allow (``scripts/signoff.mk``):
the slice first, at 14 threads; once it is final, the top's build (12 threads),
the slice's credit-cap ECO (3 threads, at a lower priority), the slice's sign-off
and the slice's own checks; the ECO revision's top once both of its inputs are
final; each sign-off run and the top's own checks once its layout is final. A
step whose build failed does not run and counts as a miss.

The slice's stages from synthesis to detailed routing were built first by
``make slice-route`` (commit a6905f9, from 02:29 UTC), and ``make signoff``
(commit 393c1f2, from 04:04 UTC) found them current by the hashes of their
inputs, which no commit between the two changed; every later stage, at both
levels, was built inside ``make signoff``. Thread counts are pinned by step and
enter no stage's hash.

What changed in the flow since the last whole runs
--------------------------------------------------

- Slice, final stage: the supply links of stacked SRAMs are gone. The rebuilt
  slice of 4fb1b0b had shown that they extended no strap (``slice_rebuild.rst``),
  since the floorplan keeps the SRAM grid's halo under half the stack gap. The
  stage keeps the fill under the spare-cell reserve and now checks that each
  SRAM's grid reaches an M6 strap of each net, and stops if one does not. This
  run: ``Reserve fill: 131 reserve blockages filled``, ``32 SRAM supplies reach
  the core grid``. Its broken case (``tests/cases/reserve_fill_broken.tcl``, the
  VDD straps over one SRAM taken off) stops the stage as it must::

      Broken case: 13 VDD straps on M5 taken off ingress\[0\].u_ingress/u_credit/u_macro
      reserve_fill: SRAM grids that reach no M6 strap of their net: ingress\[0\].u_ingress/u_credit/u_macro VDD (0 M5 straps)

- Top, power grid: M7 and M8 straps at 5.4 um a net, from 10.8 um
  (``top_power_grid.rst``).
- Top, post-route ECO: a second round (``eco2``) from the first round's
  extraction repairs the pins over a capacitance or slew limit at any corner and
  then hold with a 12 ps margin (``post_route_eco.rst``).
- Top, sign-off power: each slice is given 32.4 mW, its cells' 8.4 mW from the
  slice's own power run and 1.5 mW for each of its sixteen SRAMs, as the
  statement of work assumes.
- Flat timing: the top's port budgets are set against the top's own registers,
  as in the top's runs and in sign-off, where each slice is a block. With the
  slices' registers in the mean, the budgets moved with the slices' insertion
  delay.
- Credit-cap ECO route: a stop on DRT-1231 takes out the wires of every net of
  the failing cell and of its neighbours within a row, and routes again, up to
  three times.

Slice (``sch_slice``)
---------------------

The slice came out as at 4fb1b0b, figure for figure: the flow of its stages up
to routing had not changed, and the runs repeat exactly at pinned thread
counts. Detailed routing took 60 minutes at 14 threads (87 at 8).

::

    Final, func: slow  setup WNS     13.7 ps TNS        0.0 ps, hold WNS     29.7 ps TNS       0.0 ps
    Final, func: fast  setup WNS    180.9 ps TNS        0.0 ps, hold WNS     13.3 ps TNS       0.0 ps
    SIGNOFF PASS sch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - this run
   * - setup at SS, hold at FF
     - +10.5 ps, +13.3 ps
   * - clock skew, port skew, clock slew
     - 53.0 ps, 30.4 ps, 27.2 ps
   * - power at TT (SRAMs' library power within it)
     - 69.0 mW (60.6 mW)
   * - IR drop
     - 0.72 %
   * - cells placed, SLVT share
     - 50,940, 13.8 %
   * - DRC, router violations
     - 0, 0
   * - mutants
     - 93.3 % (control 85.0 %)
   * - lines and branches covered
     - 100 %, 100 %

The slice's own checks all passed: scan flush through 20 chains of 207 and 208
flops (4,142 flops), four-state reset, floorplan, utilization at first
placement (52.3 %), Vt mix, and IR drop at 0.24 % on VDD and 0.29 % on VSS at
its pins; each broken case failed as it must.

Top (``lucuma_sch``)
--------------------

The top was rebuilt from synthesis against the routed slice's views of this run,
with the 5.4 um grid, at 12 threads beside the slice's ECO and sign-off. Stage
ends (UTC): synthesis 04:25 (11,955 cells, as at b82ce33), floorplan 04:27,
placement 04:37, clock tree 04:46 (3,052 hold buffers), global route 05:02,
detailed route 06:08, final report 06:19, first post-route ECO round with its
extraction 07:33.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS
     - other
   * - global route (estimates)
     - +60.7 ps
     - +14.0 ps
     - overflow 0; 540 hold buffers; 21.0 % of the routing resource used
   * - detailed route, extracted (flow's final report)
     - +103.1 ps
     - -3.8 ps
     - 5,853, 587, 305, 14, 2, 0 violations over six passes
   * - before the first ECO round (its own reading, scan enable free)
     - +97.1 ps
     - -35.1 ps at SS, -39.2 ps at FF
     - 58 slew and 4 capacitance violations
   * - after the first round (global-route estimates on changed nets)
     - +97.1 ps
     - +12.8 ps at SS, +10.1 ps at FF
     - 500 cells added (390 hold buffers), 114 resized, 22 moved; 1,226 nets
       rerouted with 0 violations; 1 slew and 4 capacitance violations
   * - before the second round (first round's extraction)
     - +102.5 ps
     - +14.3 ps at SS, +1.0 ps at FF
     - the four capacitance pins are the AND3x1 spine drivers into slice
       ``nom_in``
   * - second round's repairs
     - 
     - 
     - 2 hold buffers; limits: 4 AND3x1 to AND3x2 and buffers on the slew
       pins; 23 cells added, 4 resized, 0 moved; 63 nets to reroute

The second round was still in detailed routing when the run was stopped at
about 08:15, to land the session's work: no sign-off run has judged the rebuilt
top, and its own checks have not run on it. Its extracted figures after the
first round (above) are the flow's own and are no sign-off figure.

Flat timing
-----------

The flat timing check's port budgets were taken, until this run, from the mean
clock arrival of every register in the flat netlist, the slices' registers
included. Sign-off and the top's own runs see each slice as a block and take
the mean over the top's registers only. The check now leaves the slices'
registers out while the top's constraints are read (``scripts/flat_timing.tcl``).
Its first version renamed OpenSTA's ``all_registers`` out of the ``sta``
namespace, and the constraints then stopped (``invalid command name
"parse_key_args"``); the flat timing check failed on it, as a check that can't
run must, and the rename now stays inside the namespace.

Both versions ran on the rebuilt slice and the top after its first ECO round
(its extracted netlist and SPEF; not the final top), at commit 638fe31 for the
new one and a6905f9 for the old, in ps:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - clock balance
     - verdict
   * - func, SS (new)
     - +51.2
     - +14.3
     - +44.3
     - PASS
   * - func, FF (new)
     - +302.2
     - +3.2
     - +19.6
     - PASS
   * - shift, SS (new)
     - +881.7
     - +14.3
     - +45.1
     - PASS
   * - shift, FF (new)
     - +1037.1
     - +0.5
     - +21.9
     - PASS
   * - func, FF (old: every register in the mean)
     - +274.5
     - +5.6
     - +19.6
     - PASS

The new version sets the port budgets of ``clk`` against
``u_xbar_out.xbar_cfg[170]`` and those of ``ring_clk`` against
``u_ring_node.accepting``, top registers both. On this layout the old mean
read the input paths 2.4 ps easier for hold; the change follows sign-off's
definition, and neither version misses here. The -9.8 ps of the pending row
came from the old top at 1b2c0e2, which no longer exists, so which part of it
the mean caused is not known.

Informative sign-off checks on the first round's layout
-------------------------------------------------------

To see early what the second round must mend, ``signoff run --only
slack,electrical,clocks,power,ir`` ran on a scratch copy of the top's
configuration whose database is the first round's (``eco/``), at 3 threads
beside the build. It is no sign-off: the configuration is not the project's and
the layout is not the final one.

::

    FAIL  electrical   7 of 13 items passed
            fail capacitance/func/FF: 4 pins over; worst _14173_/Y 51.2 fF (at most 46.08), _14494_/Y 50.36 fF (at most 46.08)
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL lucuma_sch_eco1 (not signed off): 4 passed; failed: electrical; not run: ...

Its figures: setup +123.8 ps at SS; hold +17.9 ps at SS and +10.5 ps at FF;
port register skew 51.9 ps (bar 62.5 ps) and clock slew 25.5 ps (bar 60 ps);
power 204.3 mW at TT with each slice at 32.4 mW; static IR drop 0.87 %
(6.1 mV, limit 1.5 %) on the 5.4 um grid, where the last whole run's 10.8 um
grid read 3.43 % and 3.45 % with each slice at 69.0 mW.

The four pins are the ones that the second round's limit repair resized
(``_14173_``, ``_14494_``, ``_14495_``, ``_14169_``, AND3x1 to AND3x2); no slew
pin was over a limit at sign-off.

Credit-cap revision
-------------------

The patch on the routed slice is as before: 222 cells added and 47 removed in
``u_sweep``, none moved, 368 nets to reroute; setup +22.1 ps at SS and hold
+6.2 ps at FF before routing. The incremental route stopped again in its third
pass on the same pin as in the earlier runs::

    [ERROR DRT-1231] Pin ingress\[2\].u_ingress/pair\[19\].backlog\[0\]$_SDFFE_PN0P_/SE does not have access point

The ECO's new retry then took out the wires of 34 nets (every net of that flop
and of the cells within a row of it) and started the route again. The flop's
neighbourhood in the patched database holds the same cells as in the routed
base, fill aside: no new or moved cell stands near it, and the base has no
metal fill. The second attempt had not reached its third pass when the run was
stopped. Both configurations of the revision therefore stay unjudged.

Layout picture
--------------

``runs/lucuma_sch_route.png`` is the rebuilt top after detailed routing, before
the ECO rounds (``make top-route-image`` on this run's ``6_final.odb``). The
slice's pictures are unchanged, since the slice came out as at 4fb1b0b.
